// Four-state check of one clock gate's pins at every edge of its clock.
`timescale 1ns/1ps

module clock_gate_monitor #(
  parameter string PATH = ""
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic gclk,
  input  logic armed,
  output int   edges,
  output int   errors
);

  localparam realtime SETTLE = 0.010;                  // gclk is read this long after the edge

  bit         reported = 1'b0;
  logic       en_at_edge;
  logic       test_en_at_edge;
  logic [3:0] sample;

  initial begin
    edges  = 0;
    errors = 0;
  end

  // The enables are read as they stand at the edge, gclk once the gate has
  // followed it. The pins are gathered in a module variable first, because
  // Icarus flagged known pins when $isunknown took the concatenation directly.
  always @(clk) begin
    if (armed) begin
      en_at_edge      = en;
      test_en_at_edge = test_en;
      #(SETTLE);
      edges++;
      sample = {en_at_edge, test_en_at_edge, clk, gclk};
      if ($isunknown(sample)) begin
        errors++;
        if (!reported) begin
          $display("ERROR %t clock gate %s: en = %b, test_en = %b, clk = %b, gclk = %b",
                   $realtime, PATH, en_at_edge, test_en_at_edge, clk, gclk);
          reported = 1'b1;
        end
      end
    end
  end

endmodule
