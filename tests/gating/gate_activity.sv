// Clock and enable counts of every clock gate, bound into clock_gate for the workload run.
module gate_activity (
  input logic clk,
  input logic en,
  input logic test_en
);

  longint clk_edges     = 0;
  longint enabled_edges = 0;
  longint test_edges    = 0;
  realtime last_edge    = 0.0;
  realtime period       = 0.0;                      // shortest interval between rising edges

  // The latch of the gate closes at the rising edge, so the enable is taken as it stands there.
  always @(posedge clk) begin
    if (clk_edges > 0 && (period == 0.0 || $realtime - last_edge < period)) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    clk_edges++;
    if (en === 1'b1 || test_en === 1'b1) enabled_edges++;
    if (test_en === 1'b1) test_edges++;
  end

  final begin
    $display("GATE_ACTIVITY %m period_ns=%0.4f clk_edges=%0d enabled_edges=%0d test_en_edges=%0d",
             period, clk_edges, enabled_edges, test_edges);
  end

endmodule

bind clock_gate gate_activity u_activity (
  .clk     (clk),
  .en      (en),
  .test_en (test_en)
);
