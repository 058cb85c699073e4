// Shift of a random stream through all eight scan chains of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS       = 8;
  localparam int      MAX_SHIFTS   = 4096;
  localparam realtime FRM_HALF     = 5.000;
  localparam realtime MEM_HIGH     = 5.556;
  localparam realtime MEM_LOW      = 5.555;
  localparam realtime SCAN_HALF    = 20.000;
  localparam realtime SAMPLE_AHEAD = 1.000;               // scan_out is read this long before the rising edge
  localparam int      ERROR_PRINTS = 10;                  // per chain

  logic        clk_frm   = 1'b0;
  logic        clk_mem   = 1'b0;
  logic        clk_scan  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic [23:0] sbo_data;
  logic        sbo_sof;
  logic [35:0] nbo_data;
  logic        nbo_sof;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        mc_wd_valid;
  logic [63:0] mc_wd_data;
  logic        mc_wd_last;
  logic        mc_rd_ready;

  // CLOCKS
  // The functional clocks keep running in shift and must not reach the chains.
  always #(FRM_HALF) clk_frm = ~clk_frm;

  always begin
    #(MEM_LOW)  clk_mem = 1'b1;
    #(MEM_HIGH) clk_mem = 1'b0;
  end

  // DEVICE UNDER TEST
  // Resets stay released, so every flop starts unknown and only the shift
  // can clear it. Held inputs are low as the tester drives them.
  chain_router dut (
    .clk_frm      (clk_frm),
    .clk_mem      (clk_mem),
    .clk_scan     (clk_scan),
    .rst_frm_n    (1'b1),
    .rst_mem_n    (1'b1),
    .test_mode    (test_mode),
    .test_cap_frm (1'b0),
    .test_cap_mem (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mod_id       (3'd0),
    .sbi_data     (24'd0),
    .sbi_sof      (1'b0),
    .sbo_data     (sbo_data),
    .sbo_sof      (sbo_sof),
    .nbi_data     (36'd0),
    .nbi_sof      (1'b0),
    .nbo_data     (nbo_data),
    .nbo_sof      (nbo_sof),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_ready (1'b0),
    .mc_wd_valid  (mc_wd_valid),
    .mc_wd_data   (mc_wd_data),
    .mc_wd_last   (mc_wd_last),
    .mc_wd_ready  (1'b0),
    .mc_rd_valid  (1'b0),
    .mc_rd_id     (6'd0),
    .mc_rd_beat   (5'd0),
    .mc_rd_data   (64'd0),
    .mc_rd_ready  (mc_rd_ready)
  );

  // CHAIN LENGTHS AND STREAM
  int         length [CHAINS];
  int         longest = 0;
  int         shifts;
  int         seed = 1;
  logic [7:0] stream  [MAX_SHIFTS];
  logic [7:0] samples [MAX_SHIFTS];

  task automatic read_arguments;
    string name;
    int    value;
    bit    missing;
    missing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name  = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("FAIL scan-shift: no length for chain %0d (+length%0d=N)", chain, chain);
        missing = 1'b1;
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
    void'($value$plusargs("seed=%d", seed));

    // The stream is longer than twice the longest chain, so every chain is
    // flushed first and then compared over more bits than it holds.
    shifts = 2 * longest + 256;
    if (missing || shifts > MAX_SHIFTS) begin
      $display("FAIL scan-shift: chain lengths missing or over %0d shifts", MAX_SHIFTS);
      $fatal(1, "bad arguments");
    end
  endtask

  // SEQUENCE
  initial begin
    int state;
    $timeformat(-9, 3, " ns", 0);
    read_arguments();
    state = seed;
    for (int shift = 0; shift < shifts; shift++) begin
      stream[shift] = 8'($random(state));
    end

    // shift mode while clk_scan is low
    #1.0;
    test_mode = 1'b1;
    #1.0;
    scan_en = 1'b1;
    #(SCAN_HALF);

    // The stream bit of each shift is applied at the falling edge before it.
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = stream[shift];
      #(SCAN_HALF - SAMPLE_AHEAD);
      samples[shift] = scan_out;
      #(SAMPLE_AHEAD) clk_scan = 1'b1;
      #(SCAN_HALF) clk_scan = 1'b0;
    end

    judge();
  end

  // CHECK
  // scan_out read before shift k must equal scan_in of shift k - length.
  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int shift = delay; shift < shifts; shift++) begin
      if (samples[shift][chain] !== stream[shift - delay][chain]) count++;
    end
    return count;
  endfunction

  task automatic judge;
    int errors = 0;
    int failed = 0;
    int   unknown;
    int   wrong;
    int   found;
    logic observed;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong   = 0;
      for (int shift = length[chain]; shift < shifts; shift++) begin
        observed = samples[shift][chain];
        expected = stream[shift - length[chain]][chain];
        if (observed !== 1'b0 && observed !== 1'b1) begin
          if (unknown < ERROR_PRINTS) begin
            $display("ERROR chain %0d: scan_out[%0d] is %b before shift %0d", chain, chain, observed, shift);
          end
          unknown++;
        end else if (observed !== expected) begin
          if (wrong < ERROR_PRINTS) begin
            $display("ERROR chain %0d: scan_out[%0d] is %b before shift %0d, scan_in of shift %0d was %b",
                     chain, chain, observed, shift, shift - length[chain], expected);
          end
          wrong++;
        end
      end

      if (unknown + wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], shifts - length[chain]);
        continue;
      end

      // The delay that the chain really has, if any fits the whole stream.
      found = -1;
      for (int delay = 1; delay < shifts - 64 && found < 0; delay++) begin
        if (mismatches(chain, delay) == 0) found = delay;
      end
      if (found > 0) begin
        $display("ERROR chain %0d: shifts through %0d flops, the report gives %0d", chain, found, length[chain]);
      end else begin
        $display("ERROR chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay", chain, chain, chain);
      end
      $display("ERROR chain %0d: %0d wrong and %0d unknown bits out of %0d", chain, wrong, unknown,
               shifts - length[chain]);
      errors += unknown + wrong;
      failed++;
    end

    if (errors == 0) begin
      $display("PASS scan-shift: %0d chains, %0d shifts, longest chain %0d flops, seed %0d", CHAINS, shifts,
               longest, seed);
      $finish;
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  endtask

endmodule
