// Reset synchronizer with a second, synchronously asserted reset input.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // rst_in_n asserts the output at once. rst_sync_n asserts and releases it at the second
  // clock edge, for state that must see a reset at an edge of its own clock.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_sync_n;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset pins directly in test mode. The bypass is a
  // kit mux so that synthesis keeps it as one cell on the reset tree.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n & rst_sync_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
