// Both clock controllers of the routed netlist driven through every mode change, with annotated delays.
`timescale 1ns/1ps
`include "probes.vh"

module ctl_gls_tb;

  localparam realtime FRM_HIGH      = `FRM_HIGH;          // the grade's periods, from probes.vh
  localparam realtime FRM_LOW       = `FRM_LOW;
  localparam realtime MEM_HIGH      = `MEM_HIGH;
  localparam realtime MEM_LOW       = `MEM_LOW;
  localparam realtime SCAN_HALF     = 20.000;
  localparam realtime PIN_MARGIN    = 1.000;
  localparam realtime PHASE_SLACK   = 0.150;              // duty-cycle distortion allowed through a tree
  localparam realtime SAMPLE_SKEW   = 1.000;
  localparam realtime STA_TOLERANCE = 0.050;              // simulated against timed latency of a probe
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
  mode_t mode      = MODE_CHANGE;
  logic  armed     = 1'b0;
  logic  enables_held = 1'b1;
  int    changes   = 0;
  int    errors    = 0;

  realtime mem_fall      = 0.0;
  realtime scan_en_delay = 0.0;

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

  // DEVICE UNDER TEST
  // Both resets stay asserted, so the logic behind the trees is quiet and
  // only the controllers and the clock pins move.
  chain_router dut (
    .clk_frm      (clk_frm),
    .clk_mem      (clk_mem),
    .clk_scan     (clk_scan),
    .rst_frm_n    (1'b0),
    .rst_mem_n    (1'b0),
    .test_mode    (test_mode),
    .test_cap_frm (test_cap_frm),
    .test_cap_mem (test_cap_mem),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (),
    .mod_id       (3'd0),
    .sbi_data     (24'd0),
    .sbi_sof      (1'b0),
    .sbo_data     (),
    .sbo_sof      (),
    .nbi_data     (36'd0),
    .nbi_sof      (1'b0),
    .nbo_data     (),
    .nbo_sof      (),
    .mc_cmd_valid (),
    .mc_cmd_data  (),
    .mc_cmd_ready (1'b0),
    .mc_wd_valid  (),
    .mc_wd_data   (),
    .mc_wd_last   (),
    .mc_wd_ready  (1'b0),
    .mc_rd_valid  (1'b0),
    .mc_rd_id     (6'd0),
    .mc_rd_beat   (5'd0),
    .mc_rd_data   (64'd0),
    .mc_rd_ready  ()
  );

  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf_file=%s", sdf_file)) begin
      $display("FAIL ctl-gls: no +sdf_file given");
      $fatal(1, "no SDF");
    end
    $sdf_annotate(sdf_file, dut);
  end

  // PROBES
  wire root_frm = dut.u_ctl_frm_u_mux_u_nand_out.Y;
  wire root_mem = dut.u_ctl_mem_u_mux_u_nand_out.Y;
  wire leaf_frm = `LEAF_FRM;
  wire leaf_mem = `LEAF_MEM;
  wire gated_frm = `GATED_FRM;
  wire gated_mem = `GATED_MEM;

  // GATE ENABLES
  // Both resets are held, so every functional enable is low and a probed gate
  // would pass only the shift edges that SCE lets through. Its GATE pin is
  // forced open instead, and released for one capture in which the gated
  // probe must see no pulse.
  initial begin
    force `ENABLE_FRM = 1'b1;
    force `ENABLE_MEM = 1'b1;
  end

  task automatic release_enables;
    release `ENABLE_FRM;
    release `ENABLE_MEM;
    enables_held = 1'b0;
    #(PIN_MARGIN);
    if (`ENABLE_FRM !== 1'b0 || `ENABLE_MEM !== 1'b0) begin
      $display("ERROR: gate enables %b and %b once released, 0 expected with both resets held",
               `ENABLE_FRM, `ENABLE_MEM);
      errors++;
    end
  endtask

  task automatic hold_enables;
    force `ENABLE_FRM = 1'b1;
    force `ENABLE_MEM = 1'b1;
    enables_held = 1'b1;
  endtask

  probe_monitor #(
    .LABEL       ("clk_frm root"),
    .PERIOD      (FRM_HIGH + FRM_LOW),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW)
  ) u_root_frm (
    .clk_func (clk_frm),
    .clk_scan (clk_scan),
    .probe    (root_frm),
    .scan_en  (scan_en),
    .cap_en   (test_cap_frm),
    .mode     (mode),
    .armed    (armed)
  );

  probe_monitor #(
    .LABEL       ("clk_frm leaf"),
    .PERIOD      (FRM_HIGH + FRM_LOW),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW)
  ) u_leaf_frm (
    .clk_func (clk_frm),
    .clk_scan (clk_scan),
    .probe    (leaf_frm),
    .scan_en  (scan_en),
    .cap_en   (test_cap_frm),
    .mode     (mode),
    .armed    (armed)
  );

  probe_monitor #(
    .LABEL       ("clk_frm gated"),
    .PERIOD      (FRM_HIGH + FRM_LOW),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW)
  ) u_gated_frm (
    .clk_func (clk_frm),
    .clk_scan (clk_scan),
    .probe    (gated_frm),
    .scan_en  (scan_en),
    .cap_en   (test_cap_frm && enables_held),
    .mode     (mode),
    .armed    (armed)
  );

  probe_monitor #(
    .LABEL       ("clk_mem root"),
    .PERIOD      (MEM_HIGH + MEM_LOW),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW)
  ) u_root_mem (
    .clk_func (clk_mem),
    .clk_scan (clk_scan),
    .probe    (root_mem),
    .scan_en  (scan_en),
    .cap_en   (test_cap_mem),
    .mode     (mode),
    .armed    (armed)
  );

  probe_monitor #(
    .LABEL       ("clk_mem leaf"),
    .PERIOD      (MEM_HIGH + MEM_LOW),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW)
  ) u_leaf_mem (
    .clk_func (clk_mem),
    .clk_scan (clk_scan),
    .probe    (leaf_mem),
    .scan_en  (scan_en),
    .cap_en   (test_cap_mem),
    .mode     (mode),
    .armed    (armed)
  );

  probe_monitor #(
    .LABEL       ("clk_mem gated"),
    .PERIOD      (MEM_HIGH + MEM_LOW),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW)
  ) u_gated_mem (
    .clk_func (clk_mem),
    .clk_scan (clk_scan),
    .probe    (gated_mem),
    .scan_en  (scan_en),
    .cap_en   (test_cap_mem && enables_held),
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

  // The fall of scan_en is moved by +scan_en_delay against both functional
  // clocks, with clk_scan held low.
  task automatic enter_capture(input logic cap_frm, input logic cap_mem);
    test_cap_frm = cap_frm;
    test_cap_mem = cap_mem;
    #(PIN_MARGIN + scan_en_delay);
    $display("%t  shift -> capture (test_cap_frm=%b test_cap_mem=%b)", $realtime, cap_frm, cap_mem);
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
    $display("grade %s: clk_frm %.3f ns, clk_mem %.3f ns", `GRADE, FRM_HIGH + FRM_LOW, MEM_HIGH + MEM_LOW);
    if ($value$plusargs("scan_en_delay=%f", scan_en_delay)) begin
      $display("scan_en falls %.3f ns later than in the base protocol", scan_en_delay);
    end
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    test_cap_frm = 1'b0;
    test_cap_mem = 1'b0;
    mode         = MODE_FUNC;

    // Each probe measures its latency in func mode before the checks start.
    wait (u_root_frm.latency >= 0.0 && u_leaf_frm.latency >= 0.0 && u_gated_frm.latency >= 0.0
          && u_root_mem.latency >= 0.0 && u_leaf_mem.latency >= 0.0 && u_gated_mem.latency >= 0.0);
    @(negedge clk_mem);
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

    // capture of both behind closed gates
    enter_shift_from_capture();
    run_scan_clock();
    release_enables();
    enter_capture(1'b1, 1'b1);

    // capture with no enable
    enter_shift_from_capture();
    hold_enables();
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

  task automatic check_latency(input string name, input realtime simulated, input realtime timed);
    $display("%s: latency from the clock port %.3f ns simulated, %.3f ns timed", name, simulated, timed);
    if (simulated < timed - STA_TOLERANCE || simulated > timed + STA_TOLERANCE) begin
      $display("ERROR: %s latency %.3f ns is not the timed %.3f ns, the delays are not annotated", name, simulated, timed);
      errors++;
    end
  endtask

  task automatic finish_run;
    u_root_frm.u_monitor.summary();
    u_leaf_frm.u_monitor.summary();
    u_gated_frm.u_monitor.summary();
    u_root_mem.u_monitor.summary();
    u_leaf_mem.u_monitor.summary();
    u_gated_mem.u_monitor.summary();
    errors += u_root_frm.u_monitor.errors + u_leaf_frm.u_monitor.errors + u_gated_frm.u_monitor.errors
            + u_root_mem.u_monitor.errors + u_leaf_mem.u_monitor.errors + u_gated_mem.u_monitor.errors;
    check_latency("clk_frm root", u_root_frm.latency, `STA_ROOT_FRM);
    check_latency("clk_frm leaf", u_leaf_frm.latency, `STA_LEAF_FRM);
    check_latency("clk_frm gated", u_gated_frm.latency, `STA_GATED_FRM);
    check_latency("clk_mem root", u_root_mem.latency, `STA_ROOT_MEM);
    check_latency("clk_mem leaf", u_leaf_mem.latency, `STA_LEAF_MEM);
    check_latency("clk_mem gated", u_gated_mem.latency, `STA_GATED_MEM);

    // A run that saw too little proves nothing, so missing coverage is an error.
    if (changes != 15) begin
      $display("ERROR: %0d mode changes made, 15 expected", changes);
      errors++;
    end
    check_counts("clk_frm root", u_root_frm.u_monitor.captures, u_root_frm.u_monitor.pulses, 6);
    check_counts("clk_frm leaf", u_leaf_frm.u_monitor.captures, u_leaf_frm.u_monitor.pulses, 6);
    check_counts("clk_frm gated", u_gated_frm.u_monitor.captures, u_gated_frm.u_monitor.pulses, 4);
    check_counts("clk_mem root", u_root_mem.u_monitor.captures, u_root_mem.u_monitor.pulses, 6);
    check_counts("clk_mem leaf", u_leaf_mem.u_monitor.captures, u_leaf_mem.u_monitor.pulses, 6);
    check_counts("clk_mem gated", u_gated_mem.u_monitor.captures, u_gated_mem.u_monitor.pulses, 4);

    if (errors == 0) begin
      $display("PASS ctl-gls: %0d mode changes, 5 captures per domain at root, leaf and gated register, one of them behind closed gates, no short phase, no X", changes);
      $finish;
    end else begin
      $display("FAIL ctl-gls: %0d errors", errors);
      $fatal(1, "clock controller check failed");
    end
  endtask

  // A gated probe must see no pulse in the capture behind its closed gate, so
  // it counts two capture pulses fewer than root and leaf.
  task automatic check_counts(input string name, input int captures, input int pulses, input int expected);
    if (captures != 5 || pulses != expected) begin
      $display("ERROR: %s checked %0d captures with %0d capture pulses, 5 captures with %0d pulses expected",
               name, captures, pulses, expected);
      errors++;
    end
  endtask

  initial begin
    #60000;
    $display("FAIL ctl-gls: time-out at %t", $realtime);
    $fatal(1, "time-out");
  end

endmodule

// The monitor sees every reference signal delayed by the probe's own latency,
// measured from the first rising clk_func edge, so that the protocol reaches
// it in the order in which the probe's edges arrive. The scan_en fall reaches
// the controller's synchronizer through the scan enable tree, about 1 ns after
// a clock edge that arrives with it at the ports, so the first pulse may come
// one clk_func edge later than in the zero-delay bench.
module probe_monitor #(
  parameter          LABEL       = "clk",
  parameter realtime PERIOD      = 10.0,
  parameter realtime PHASE_SLACK = 0.100,
  parameter realtime SAMPLE_SKEW = 1.000
) (
  input logic  clk_func,
  input logic  clk_scan,
  input logic  probe,
  input logic  scan_en,
  input logic  cap_en,
  input mode_t mode,
  input logic  armed
);

  realtime latency   = -1.0;
  realtime func_rise = 0.0;
  logic    func_late = 1'b0;
  logic    scan_late = 1'b0;
  logic    scan_en_late;
  logic    cap_en_late;
  mode_t   mode_late  = MODE_CHANGE;
  logic    armed_late = 1'b0;

  // LATENCY
  initial begin
    @(posedge clk_func);
    func_rise = $realtime;
    @(posedge probe);
    latency      = $realtime - func_rise;
    func_late    = clk_func;
    scan_late    = clk_scan;
    scan_en_late = scan_en;
    cap_en_late  = cap_en;
    mode_late    = mode;
  end

  // DELAYED REFERENCES
  always @(clk_func) if (latency >= 0.0) func_late <= #(latency) clk_func;
  always @(clk_scan) if (latency >= 0.0) scan_late <= #(latency) clk_scan;
  always @(scan_en) if (latency >= 0.0) scan_en_late <= #(latency) scan_en;
  always @(cap_en) if (latency >= 0.0) cap_en_late <= #(latency) cap_en;
  always @(mode) if (latency >= 0.0) mode_late <= #(latency) mode;
  always @(armed) if (latency >= 0.0) armed_late <= #(latency) armed;

  clock_monitor #(
    .NAME        (LABEL),
    .PERIOD      (PERIOD),
    .PHASE_SLACK (PHASE_SLACK),
    .SAMPLE_SKEW (SAMPLE_SKEW),
    .SHIFT_QUIET (1'b1),
    .LAST_FIRST  (8)
  ) u_monitor (
    .clk_func (func_late),
    .clk_scan (scan_late),
    .clk_out  (probe),
    .scan_en  (scan_en_late),
    .cap_en   (cap_en_late),
    .mode     (mode_late),
    .armed    (armed_late)
  );

endmodule
