// Both clock controllers driven through every mode change of the test protocol.
`timescale 1ns/1ps

module clock_controller_tb;

  localparam realtime FRM_HIGH      = 5.000;
  localparam realtime FRM_LOW       = 5.000;
  localparam realtime MEM_HIGH      = 5.556;
  localparam realtime MEM_LOW       = 5.555;              // 11.111 ns at 1 ps resolution
  localparam realtime SCAN_HALF     = 20.000;
  localparam realtime PIN_MARGIN    = 1.000;
  localparam int      SHIFT_CYCLES  = 6;
  localparam int      SETTLE_CYCLES = 4;
  localparam int      CAPTURE_WAIT  = 16;                 // clk_mem cycles after the fall of scan_en

  logic  clk_frm   = 1'b0;
  logic  clk_mem   = 1'b0;
  logic  clk_scan  = 1'b0;
  logic  test_mode;
  logic  scan_en;
  logic  test_cap_frm;
  logic  test_cap_mem;
  logic  clk_frm_g;
  logic  clk_mem_g;
  mode_t mode      = MODE_CHANGE;
  logic  armed     = 1'b0;
  int    changes   = 0;

  realtime mem_fall = 0.0;

  // CLOCKS
  always begin
    #(FRM_LOW)  clk_frm = 1'b1;
    #(FRM_HIGH) clk_frm = 1'b0;
  end

  always begin
    #(MEM_LOW)  clk_mem = 1'b1;
    #(MEM_HIGH) clk_mem = 1'b0;
  end

  always @(negedge clk_mem) begin
    mem_fall = $realtime;
  end

  // DEVICES UNDER TEST
  clock_controller u_ctl_frm (
    .clk_func  (clk_frm),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cap_en    (test_cap_frm),
    .clk_out   (clk_frm_g)
  );

  clock_controller u_ctl_mem (
    .clk_func  (clk_mem),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cap_en    (test_cap_mem),
    .clk_out   (clk_mem_g)
  );

  // MONITORS
  clock_monitor #(
    .NAME   ("clk_frm"),
    .PERIOD (FRM_HIGH + FRM_LOW)
  ) u_mon_frm (
    .clk_func (clk_frm),
    .clk_scan (clk_scan),
    .clk_out  (clk_frm_g),
    .scan_en  (scan_en),
    .cap_en   (test_cap_frm),
    .mode     (mode),
    .armed    (armed)
  );

  clock_monitor #(
    .NAME   ("clk_mem"),
    .PERIOD (MEM_HIGH + MEM_LOW)
  ) u_mon_mem (
    .clk_func (clk_mem),
    .clk_scan (clk_scan),
    .clk_out  (clk_mem_g),
    .scan_en  (scan_en),
    .cap_en   (test_cap_mem),
    .mode     (mode),
    .armed    (armed)
  );

  // PROTOCOL STEPS
  // test_mode may only move while both functional clocks are low. The step
  // waits for a clk_frm fall and takes it only if clk_mem has at least
  // PIN_MARGIN of its low phase left.
  task automatic wait_clocks_low;
    bit found;
    found = 1'b0;
    while (!found) begin
      @(negedge clk_frm);
      #(PIN_MARGIN);
      found = (clk_mem === 1'b0) && ($realtime - mem_fall < MEM_LOW - 2.0 * PIN_MARGIN);
    end
  endtask

  task automatic settle;
    repeat (SETTLE_CYCLES) @(posedge clk_mem);
    #(PIN_MARGIN);
  endtask

  task automatic run_scan_clock;
    repeat (SHIFT_CYCLES) begin
      #(SCAN_HALF) clk_scan = 1'b1;
      #(SCAN_HALF) clk_scan = 1'b0;
    end
    #(SCAN_HALF);
  endtask

  task automatic enter_shift_from_func;
    $display("%t  func -> shift", $realtime);
    wait_clocks_low();
    test_mode = 1'b1;
    mode      = MODE_CHANGE;
    settle();
    scan_en = 1'b1;
    mode    = MODE_SHIFT;
    changes++;
  endtask

  task automatic enter_func_from_shift;
    $display("%t  shift -> func", $realtime);
    test_cap_frm = 1'b0;
    test_cap_mem = 1'b0;
    mode         = MODE_CHANGE;
    scan_en      = 1'b0;
    settle();
    wait_clocks_low();
    test_mode = 1'b0;
    mode      = MODE_FUNC;
    changes++;
  endtask

  task automatic enter_capture(input logic cap_frm, input logic cap_mem);
    $display("%t  shift -> capture (test_cap_frm=%b test_cap_mem=%b)", $realtime, cap_frm, cap_mem);
    test_cap_frm = cap_frm;
    test_cap_mem = cap_mem;
    #(PIN_MARGIN);
    scan_en = 1'b0;
    mode    = MODE_CAPTURE;
    changes++;
    repeat (CAPTURE_WAIT) @(posedge clk_mem);
    #(PIN_MARGIN);
  endtask

  task automatic enter_shift_from_capture;
    $display("%t  capture -> shift", $realtime);
    scan_en = 1'b1;
    mode    = MODE_SHIFT;
    changes++;
    test_cap_frm = 1'b0;
    test_cap_mem = 1'b0;
  endtask

  task automatic enter_func_from_capture;
    $display("%t  capture -> func", $realtime);
    wait_clocks_low();
    test_mode = 1'b0;
    mode      = MODE_FUNC;
    changes++;
  endtask

  task automatic run_func;
    repeat (20) @(posedge clk_mem);
    #(PIN_MARGIN);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    test_cap_frm = 1'b0;
    test_cap_mem = 1'b0;
    mode         = MODE_FUNC;
    #(PIN_MARGIN);
    armed = 1'b1;
    run_func();

    // func and shift directly
    enter_shift_from_func();
    run_scan_clock();
    enter_func_from_shift();
    run_func();

    // capture of clk_frm alone
    enter_shift_from_func();
    run_scan_clock();
    enter_capture(1'b1, 1'b0);

    // capture of clk_mem alone
    enter_shift_from_capture();
    run_scan_clock();
    enter_capture(1'b0, 1'b1);

    // capture of both
    enter_shift_from_capture();
    run_scan_clock();
    enter_capture(1'b1, 1'b1);

    // capture with no enable
    enter_shift_from_capture();
    run_scan_clock();
    enter_capture(1'b0, 1'b0);
    enter_func_from_capture();
    run_func();

    // back to shift and out again
    enter_shift_from_func();
    run_scan_clock();
    enter_func_from_shift();
    run_func();

    finish_run();
  end

  task automatic finish_run;
    int errors;

    u_mon_frm.summary();
    u_mon_mem.summary();
    errors = u_mon_frm.errors + u_mon_mem.errors;

    // A run that saw too little proves nothing, so missing coverage is an error.
    if (changes != 13) begin
      $display("ERROR: %0d mode changes made, 13 expected", changes);
      errors++;
    end
    if (u_mon_frm.captures != 4 || u_mon_mem.captures != 4) begin
      $display("ERROR: captures checked clk_frm=%0d clk_mem=%0d, 4 expected on each",
               u_mon_frm.captures, u_mon_mem.captures);
      errors++;
    end
    if (u_mon_frm.pulses != 4 || u_mon_mem.pulses != 4) begin
      $display("ERROR: capture pulses clk_frm=%0d clk_mem=%0d, 4 expected on each",
               u_mon_frm.pulses, u_mon_mem.pulses);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS ctl-sim: %0d mode changes, 4 captures per domain, no short phase, no X", changes);
      $finish;
    end else begin
      $display("FAIL ctl-sim: %0d errors", errors);
      $fatal(1, "clock controller check failed");
    end
  endtask

  initial begin
    #50000;
    $display("FAIL ctl-sim: time-out at %t", $realtime);
    $fatal(1, "time-out");
  end

endmodule
