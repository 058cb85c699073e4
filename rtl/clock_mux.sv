// Two-input clock mux built as a NAND-NAND pair of kit cells.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;
  logic pass_a_n;
  logic pass_b_n;

  // Kit cells are instantiated directly so that synthesis cannot restructure
  // the clock path.
  sg13g2_inv_1 u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  sg13g2_nand2_1 u_nand_a (
    .A (clk_a),
    .B (sel_n),
    .Y (pass_a_n)
  );

  sg13g2_nand2_1 u_nand_b (
    .A (clk_b),
    .B (sel),
    .Y (pass_b_n)
  );

  sg13g2_nand2_1 u_nand_out (
    .A (pass_a_n),
    .B (pass_b_n),
    .Y (clk_out)
  );

endmodule
