// Four-state check of the chain_router control outputs and clock gates after reset in functional mode.
`timescale 1ns/1ps

module chain_router_xsim_tb;

  localparam realtime FRM_HALF     = 5.000;
  localparam realtime MEM_HIGH     = 5.556;
  localparam realtime MEM_LOW      = 5.555;
  localparam int      RESET_CYCLES = 16;                  // clk_mem cycles, the specified minimum
  localparam int      RUN_CYCLES   = 300;                 // clk_frm cycles after release
  localparam int      ERROR_PRINTS = 20;
  localparam int      GATE_SETTLE  = 4;                   // edges of each clock after release
  localparam logic [2:0] MODULE_ID = 3'd5;

  localparam logic [3:0] TYPE_IDLE   = 4'd0;
  localparam logic [3:0] TYPE_SYNC   = 4'd1;
  localparam logic [3:0] TYPE_CFG_WR = 4'd5;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_NORTH_OFFSET = 8'h02;

  logic        clk_frm   = 1'b0;
  logic        clk_mem   = 1'b0;
  logic        clk_scan  = 1'b0;
  logic        rst_frm_n = 1'b1;
  logic        rst_mem_n = 1'b1;
  logic [7:0]  scan_out;
  logic [23:0] sbi_data  = '0;
  logic        sbi_sof   = 1'b0;
  logic [23:0] sbo_data;
  logic        sbo_sof;
  logic [35:0] nbi_data  = '0;
  logic        nbi_sof   = 1'b0;
  logic [35:0] nbo_data;
  logic        nbo_sof;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        mc_wd_valid;
  logic [63:0] mc_wd_data;
  logic        mc_wd_last;
  logic        mc_rd_ready;

  // CLOCKS
  always #(FRM_HALF) clk_frm = ~clk_frm;

  always begin
    #(MEM_LOW)  clk_mem = 1'b1;
    #(MEM_HIGH) clk_mem = 1'b0;
  end

  // DEVICE UNDER TEST
  chain_router dut (
    .clk_frm      (clk_frm),
    .clk_mem      (clk_mem),
    .clk_scan     (clk_scan),
    .rst_frm_n    (rst_frm_n),
    .rst_mem_n    (rst_mem_n),
    .test_mode    (1'b0),
    .test_cap_frm (1'b0),
    .test_cap_mem (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .mod_id       (MODULE_ID),
    .sbi_data     (sbi_data),
    .sbi_sof      (sbi_sof),
    .sbo_data     (sbo_data),
    .sbo_sof      (sbo_sof),
    .nbi_data     (nbi_data),
    .nbi_sof      (nbi_sof),
    .nbo_data     (nbo_data),
    .nbo_sof      (nbo_sof),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_ready (1'b1),
    .mc_wd_valid  (mc_wd_valid),
    .mc_wd_data   (mc_wd_data),
    .mc_wd_last   (mc_wd_last),
    .mc_wd_ready  (1'b1),
    .mc_rd_valid  (1'b0),
    .mc_rd_id     (6'd0),
    .mc_rd_beat   (5'd0),
    .mc_rd_data   (64'd0),
    .mc_rd_ready  (mc_rd_ready)
  );

  // FRAME BUILDING
  function automatic logic [15:0] crc16(input logic [127:0] bits, input int width);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [95:0] south_frame(input logic [79:0] payload);
    return {payload, crc16({48'd0, payload}, 80)};
  endfunction

  function automatic logic [79:0] sync_payload(input logic [11:0] frame_number);
    return {TYPE_SYNC, frame_number, 64'd0};
  endfunction

  function automatic logic [79:0] cfg_wr_payload(input logic [7:0] register, input logic [31:0] value);
    return {TYPE_CFG_WR, MODULE_ID, register, value, 33'd0};
  endfunction

  // SOUTH LINK
  // Frames run back to back from time zero. Queued frames replace IDLE.
  logic [95:0] south_queue [$];
  logic [95:0] south_current;
  int          south_word = 0;

  always @(negedge clk_frm) begin
    if (south_word == 0) begin
      south_current = south_queue.size() > 0 ? south_queue.pop_front() : south_frame({TYPE_IDLE, 76'd0});
    end
    sbi_sof    <= (south_word == 0);
    sbi_data   <= south_current[95 - 24 * south_word -: 24];
    south_word  = (south_word + 1) % 4;
  end

  // NORTH LINK
  // Idle frames as a chain end sends them: zero data and the CRC inverted.
  logic [143:0] north_idle;
  int           north_word = 0;

  initial begin
    north_idle = {128'd0, ~crc16(128'd0, 128)};
  end

  always @(negedge clk_frm) begin
    nbi_sof    <= (north_word == 0);
    nbi_data   <= north_idle[143 - 36 * north_word -: 36];
    north_word  = (north_word + 1) % 4;
  end

  // CONTROL OUTPUT CHECK
  logic frm_armed = 1'b0;
  logic mem_armed = 1'b0;
  int   frm_cycles = 0;
  int   mem_cycles = 0;
  int   errors     = 0;
  int   sbo_starts = 0;
  int   nbo_starts = 0;
  int   rd_ready_cycles = 0;

  task automatic report_unknown(input string signal, input logic [7:0] value, input string domain);
    if (errors < ERROR_PRINTS) begin
      $display("ERROR %t %s cycle: %s = %b", $realtime, domain, signal, value);
    end
    errors++;
  endtask

  // Each domain is judged from the falling edge after the first rising edge
  // that its reset pin has seen asserted.
  always @(posedge clk_frm) begin
    if (!rst_frm_n) frm_armed <= 1'b1;
  end

  always @(posedge clk_mem) begin
    if (!rst_mem_n) mem_armed <= 1'b1;
  end

  always @(negedge clk_frm) begin
    if (frm_armed) begin
      frm_cycles++;
      if ($isunknown(sbo_sof))  report_unknown("sbo_sof", {7'd0, sbo_sof}, "clk_frm");
      if ($isunknown(nbo_sof))  report_unknown("nbo_sof", {7'd0, nbo_sof}, "clk_frm");
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out, "clk_frm");
      sbo_starts += (sbo_sof === 1'b1);
      nbo_starts += (nbo_sof === 1'b1);
    end
  end

  always @(negedge clk_mem) begin
    if (mem_armed) begin
      mem_cycles++;
      if ($isunknown(mc_cmd_valid)) report_unknown("mc_cmd_valid", {7'd0, mc_cmd_valid}, "clk_mem");
      if ($isunknown(mc_wd_valid))  report_unknown("mc_wd_valid", {7'd0, mc_wd_valid}, "clk_mem");
      if ($isunknown(mc_wd_last))   report_unknown("mc_wd_last", {7'd0, mc_wd_last}, "clk_mem");
      if ($isunknown(mc_rd_ready))  report_unknown("mc_rd_ready", {7'd0, mc_rd_ready}, "clk_mem");
      if ($isunknown(scan_out))     report_unknown("scan_out", scan_out, "clk_mem");
      rd_ready_cycles += (mc_rd_ready === 1'b1);
    end
  end

  // CLOCK GATES
  // The probes are generated from the elaborated design, one for every clock
  // gate cell, and judge its pins from a few edges of each clock after release.
  logic gates_armed = 1'b0;
  int   gates;
  int   functional_gates;
  int   gate_errors;
  int   gates_idle;

  clock_gate_probes u_gate_probes (
    .armed      (gates_armed),
    .gates      (gates),
    .functional (functional_gates),
    .errors     (gate_errors),
    .idle       (gates_idle)
  );

  task automatic arm_gate_check;
    repeat (GATE_SETTLE) @(posedge clk_frm);
    repeat (GATE_SETTLE) @(posedge clk_mem);
    gates_armed = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets for the minimum length
    // The pins fall after time zero, because an asynchronous clear only acts
    // on a negedge event and a level set at time zero gives none.
    #1.0;
    rst_frm_n = 1'b0;
    rst_mem_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_mem);
    #2.0;
    rst_frm_n = 1'b1;
    rst_mem_n = 1'b1;
    $display("%t  resets released after %0d clk_mem cycles", $realtime, RESET_CYCLES);
    fork
      arm_gate_check();
    join_none

    // south traffic
    repeat (16) @(posedge clk_frm);
    south_queue.push_back(south_frame(sync_payload(12'h100)));
    south_queue.push_back(south_frame({TYPE_IDLE, 76'd0}));
    south_queue.push_back(south_frame(cfg_wr_payload(REG_NORTH_OFFSET, 32'd3)));
    south_queue.push_back(south_frame({TYPE_IDLE, 76'd0}));
    south_queue.push_back(south_frame(cfg_wr_payload(REG_CTRL, 32'd0)));

    repeat (RUN_CYCLES) @(posedge clk_frm);
    finish_run();
  end

  task automatic finish_run;
    $display("clk_frm: %0d cycles checked, %0d sbo_sof and %0d nbo_sof starts", frm_cycles, sbo_starts, nbo_starts);
    $display("clk_mem: %0d cycles checked, mc_rd_ready high in %0d", mem_cycles, rd_ready_cycles);
    $display("clock gates: %0d probed, %0d functional, %0d unknown samples", gates, functional_gates, gate_errors);

    // Frames must have passed both links, or the outputs were never exercised.
    if (sbo_starts < 50 || nbo_starts < 50) begin
      $display("ERROR: too few frame starts on sbo_sof or nbo_sof");
      errors++;
    end
    if (frm_cycles < RUN_CYCLES || mem_cycles < RESET_CYCLES) begin
      $display("ERROR: too few cycles checked");
      errors++;
    end
    if (gates == 0 || gates_idle > 0) begin
      $display("ERROR: %0d clock gates probed, %0d of them saw no clock edge", gates, gates_idle);
      errors++;
    end
    if (gate_errors > 0) begin
      $display("ERROR: %0d unknown clock gate samples after both resets", gate_errors);
      errors += gate_errors;
    end

    if (errors == 0) begin
      $display("PASS xsim: no control output X or Z in %0d clk_frm and %0d clk_mem cycles, no gate pin X or Z at %0d gates",
               frm_cycles, mem_cycles, gates);
      $finish;
    end else begin
      $display("FAIL xsim: %0d unknown samples or errors", errors);
      $fatal(1, "four-state check failed");
    end
  endtask

  initial begin
    #20000;
    $display("FAIL xsim: time-out at %t", $realtime);
    $fatal(1, "time-out");
  end

endmodule
