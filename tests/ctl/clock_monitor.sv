// Pulse and phase monitor for one clock controller output.
`timescale 1ns/1ps

typedef enum logic [1:0] {
  MODE_FUNC,
  MODE_SHIFT,
  MODE_CAPTURE,
  MODE_CHANGE
} mode_t;

module clock_monitor #(
  parameter          NAME        = "clk",
  parameter realtime PERIOD      = 10.0,
  parameter realtime PHASE_SLACK = 0.002,                  // a phase may fall this short of half the period
  parameter realtime SAMPLE_SKEW = 0.010,
  parameter bit      SHIFT_QUIET = 1'b0,                   // ignore clk_func edges in shift
  parameter int      LAST_FIRST  = 7                       // latest clk_func edge of the first pulse
) (
  input logic  clk_func,
  input logic  clk_scan,
  input logic  clk_out,
  input logic  scan_en,
  input logic  cap_en,
  input mode_t mode,
  input logic  armed
);

  localparam realtime TOLERANCE   = 0.002;
  localparam int      FIRST_PULSE_MIN = 6;                // rising clk_func edges after the fall of scan_en
  localparam int      ERROR_PRINTS    = 20;

  int      errors       = 0;
  int      captures     = 0;
  int      pulses       = 0;
  int      func_checks  = 0;
  int      shift_checks = 0;
  int      edge_count   = 0;
  realtime min_high     = 1.0e9;
  realtime min_low      = 1.0e9;
  realtime last_edge    = -1.0;
  int      edges_since_fall = 0;
  int      first_pulse_edge = -1;
  int      capture_pulses   = 0;
  realtime pulse_time [2];
  mode_t   last_mode    = MODE_CHANGE;
  logic    capture_enabled;

  task automatic fail(input string message);
    if (errors < ERROR_PRINTS) begin
      $display("ERROR %t %s: %s", $realtime, NAME, message);
    end
    errors++;
  endtask

  // NO UNKNOWN OUTPUT
  always @(clk_out or posedge armed) begin
    if (armed && $isunknown(clk_out)) begin
      fail($sformatf("clk_out is %b", clk_out));
    end
  end

  // PHASE WIDTH
  always @(clk_out) begin
    if (armed && !$isunknown(clk_out)) begin
      if (last_edge >= 0.0) begin
        if (clk_out === 1'b1 && $realtime - last_edge < min_low) begin
          min_low = $realtime - last_edge;
        end
        if (clk_out === 1'b0 && $realtime - last_edge < min_high) begin
          min_high = $realtime - last_edge;
        end
        if ($realtime - last_edge < PERIOD / 2.0 - PHASE_SLACK) begin
          fail($sformatf("%s phase of %.3f ns, under half the functional period",
                         clk_out ? "low" : "high", $realtime - last_edge));
        end
      end
      last_edge = $realtime;
      edge_count++;
    end
  end

  // FOLLOWING THE SELECTED CLOCK
  // With delays, a clk_func edge in shift can fall between a clk_out edge and
  // the delayed clk_scan edge that it follows, and the sample would see them
  // apart. A gate-level bench therefore sets SHIFT_QUIET.
  logic func_sampled;

  assign func_sampled = SHIFT_QUIET && mode == MODE_SHIFT ? 1'b0 : clk_func;

  always @(func_sampled or clk_scan or clk_out) begin
    #(SAMPLE_SKEW);
    if (armed && mode == MODE_FUNC) begin
      func_checks++;
      if (clk_out !== clk_func) begin
        fail($sformatf("func mode, clk_out=%b but clk_func=%b", clk_out, clk_func));
      end
    end
    if (armed && mode == MODE_SHIFT) begin
      shift_checks++;
      if (clk_out !== clk_scan) begin
        fail($sformatf("shift mode, clk_out=%b but clk_scan=%b", clk_out, clk_scan));
      end
    end
  end

  // QUIET WHILE PINS MOVE
  always @(clk_out) begin
    if (armed && mode == MODE_CHANGE && !$isunknown(clk_out)) begin
      fail("clk_out edge while the mode pins were moving");
    end
  end

  // CAPTURE PULSES
  always @(negedge scan_en) begin
    edges_since_fall = 0;
  end

  always @(posedge clk_func) begin
    edges_since_fall <= edges_since_fall + 1;
  end

  always @(posedge clk_out) begin
    if (mode == MODE_CAPTURE) begin
      if (capture_pulses < 2) begin
        pulse_time[capture_pulses] = $realtime;
      end
      if (capture_pulses == 0) begin
        first_pulse_edge = edges_since_fall + 1;
      end
      capture_pulses++;
    end
  end

  always @(mode) begin
    if (mode == MODE_CAPTURE) begin
      capture_pulses  = 0;
      first_pulse_edge = -1;
      capture_enabled = cap_en;
    end
    if (last_mode == MODE_CAPTURE && mode != MODE_CAPTURE) begin
      check_capture();
    end
    last_mode = mode;
  end

  task automatic check_capture;
    captures++;
    if (!capture_enabled) begin
      if (capture_pulses != 0) begin
        fail($sformatf("%0d pulses in a capture without enable", capture_pulses));
      end
      $display("%t  %s capture without enable: %0d pulses", $realtime, NAME, capture_pulses);
      return;
    end

    pulses += capture_pulses;
    if (capture_pulses != 2) begin
      fail($sformatf("%0d pulses in an enabled capture, 2 expected", capture_pulses));
      return;
    end
    if (pulse_time[1] - pulse_time[0] > PERIOD + TOLERANCE
        || pulse_time[1] - pulse_time[0] < PERIOD - TOLERANCE) begin
      fail($sformatf("capture pulses %.3f ns apart, functional period is %.3f ns",
                     pulse_time[1] - pulse_time[0], PERIOD));
    end
    if (first_pulse_edge < FIRST_PULSE_MIN || first_pulse_edge > LAST_FIRST) begin
      fail($sformatf("first capture pulse on clk_func edge %0d after the scan_en fall", first_pulse_edge));
    end
    $display("%t  %s capture: 2 pulses %.3f ns apart, first on clk_func edge %0d after the scan_en fall",
             $realtime, NAME, pulse_time[1] - pulse_time[0], first_pulse_edge);
  endtask

  task automatic summary;
    $display("%s: %0d clk_out edges, shortest high %.3f ns, shortest low %.3f ns (limit %.3f ns), %0d func and %0d shift samples, %0d errors",
             NAME, edge_count, min_high, min_low, PERIOD / 2.0 - PHASE_SLACK, func_checks, shift_checks, errors);
    if (func_checks == 0 || shift_checks == 0) begin
      fail("no func or shift samples taken");
    end
  endtask

endmodule
