// Command and burst timing of mem_port in clk_mem cycles, bound into mem_port for the pacing trace.
module mem_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic [63:0] cmd_data,
  input logic        cmd_pop,
  input logic        mc_cmd_valid,
  input logic [63:0] mc_cmd_data,
  input logic        mc_cmd_ready,
  input logic        burst_start,
  input logic        burst_done,
  input logic        ws_done
);

  localparam int MAX_WRITES = 256;

  int cycle = 0;
  int commands = 0;
  int writes_accepted = 0;
  int writes_started = 0;
  int writes_done = 0;
  int lost_slots = 0;

  int pop_cycle    [MAX_WRITES];
  int valid_cycle  [MAX_WRITES];
  int accept_cycle [MAX_WRITES];
  int start_cycle  [MAX_WRITES];
  int done_cycle   [MAX_WRITES];
  int flag_cycle   [MAX_WRITES];
  int write_pops = 0;
  int write_valids = 0;
  int last_accept = -1;
  logic valid_before = 1'b0;

  // Every signal is read as it stands before the edge, so an event is numbered by the edge that acts on it.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = 0;
    end else begin
      cycle++;

      if (cmd_pop && cmd_data[63]) begin
        pop_cycle[write_pops] = cycle;
        write_pops++;
      end

      // The first edge that sees mc_cmd_valid high is the earliest at which the command can be taken
      if (mc_cmd_valid && !valid_before && mc_cmd_data[63]) begin
        valid_cycle[write_valids] = cycle;
        write_valids++;
      end
      valid_before = mc_cmd_valid && !mc_cmd_ready;

      if (mc_cmd_ready && !mc_cmd_valid && cmd_valid) begin
        lost_slots++;
        $display("TRACE lost slot at cycle %0d: a %s waits in cmd_fifo, mc_cmd_valid low, %0d cycles after the last acceptance",
                 cycle, cmd_data[63] ? "WRITE" : "READ", cycle - last_accept);
      end

      if (mc_cmd_valid && mc_cmd_ready) begin
        commands++;
        last_accept = cycle;
        if (mc_cmd_data[63]) begin
          accept_cycle[writes_accepted] = cycle;
          writes_accepted++;
        end
      end

      if (burst_start) begin
        start_cycle[writes_started] = cycle;
        writes_started++;
      end

      if (burst_done) begin
        done_cycle[writes_done] = cycle;
        writes_done++;
      end

      if (ws_done) flag_cycle[writes_done - 1] = cycle;
    end
  end

  final begin
    for (int write = 0; write < writes_done; write++) begin
      $display("TRACE write %0d: pop %0d, first edge with mc_cmd_valid %0d (+%0d), accepted %0d (+%0d), burst start %0d (+%0d), last beat %0d (+%0d), ws_done %0d (+%0d)%s",
               write, pop_cycle[write], valid_cycle[write], valid_cycle[write] - pop_cycle[write],
               accept_cycle[write], accept_cycle[write] - valid_cycle[write],
               start_cycle[write], start_cycle[write] - accept_cycle[write],
               done_cycle[write], done_cycle[write] - start_cycle[write],
               flag_cycle[write], flag_cycle[write] - done_cycle[write],
               write > 0 ? $sformatf(", start %0d after the previous last beat, %0d after the previous start, pop %0d after the previous start",
                                     start_cycle[write] - done_cycle[write - 1],
                                     start_cycle[write] - start_cycle[write - 1],
                                     pop_cycle[write] - start_cycle[write - 1]) : "");
    end
    $display("TRACE %0d commands taken, %0d write bursts done, %0d acceptance slots lost", commands, writes_done, lost_slots);
  end

endmodule

bind mem_port mem_port_trace u_trace (
  .clk          (clk),
  .rst_n        (rst_n),
  .cmd_valid    (cmd_valid),
  .cmd_data     (cmd_data),
  .cmd_pop      (cmd_pop),
  .mc_cmd_valid (mc_cmd_valid),
  .mc_cmd_data  (mc_cmd_data),
  .mc_cmd_ready (mc_cmd_ready),
  .burst_start  (burst_start),
  .burst_done   (burst_done),
  .ws_done      (ws_done)
);
