// Clock controller: gated functional clock, capture pulses and scan clock switch.
module clock_controller (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  input  logic cap_en,
  output logic clk_out
);

  localparam int CAPTURE_DELAY  = 4;                            // cycles after the synchronized scan_en fall
  localparam int CAPTURE_PULSES = 2;
  localparam int OPEN_COUNT     = CAPTURE_DELAY - 1;
  localparam int CLOSE_COUNT    = OPEN_COUNT + CAPTURE_PULSES;
  localparam int COUNT_BITS     = $clog2(CLOSE_COUNT + 1);

  // These flops stay out of the scan chains. Every one of them is cleared
  // while scan_en is high, so each capture starts from the same state.
  logic                  shift_n;
  logic                  shift_done;
  logic [COUNT_BITS-1:0] capture_count;
  logic                  capture_open;
  logic                  gate_en;
  logic                  clk_gated;
  logic                  scan_sel;

  assign shift_n = ~scan_en;

  // SCAN_EN FALL
  sync_2ff u_shift_sync (
    .clk   (clk_func),
    .rst_n (shift_n),
    .d     (1'b1),
    .q     (shift_done)
  );

  // CAPTURE WINDOW
  always_ff @(posedge clk_func or negedge shift_n) begin
    if (!shift_n) begin
      capture_count <= '0;
    end else if (shift_done && capture_count != COUNT_BITS'(CLOSE_COUNT)) begin
      capture_count <= capture_count + 1'b1;
    end
  end

  always_ff @(posedge clk_func or negedge shift_n) begin
    if (!shift_n) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= cap_en
                    && capture_count >= COUNT_BITS'(OPEN_COUNT)
                    && capture_count < COUNT_BITS'(CLOSE_COUNT);
    end
  end

  // FUNCTIONAL CLOCK GATE
  // The test enable is tied low because the gate must stay closed during shift.
  assign gate_en = ~test_mode | capture_open;

  clock_gate u_gate (
    .clk     (clk_func),
    .en      (gate_en),
    .test_en (1'b0),
    .gclk    (clk_gated)
  );

  // SCAN CLOCK SWITCH
  // The select comes straight from the pins. It changes glitch-free only
  // because clk_scan is held low and the gate is closed while scan_en moves.
  sg13g2_and2_1 u_sel_and (
    .A (test_mode),
    .B (scan_en),
    .X (scan_sel)
  );

  clock_mux u_mux (
    .clk_a   (clk_gated),
    .clk_b   (clk_scan),
    .sel     (scan_sel),
    .clk_out (clk_out)
  );

endmodule
