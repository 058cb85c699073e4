// Command FIFO from clk_frm to clk_mem, eight 64-bit words.
module cmd_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_push,
  input  logic        wr_wake,
  input  logic [63:0] wr_data,
  output logic        wr_room,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  input  logic        scan_en
);

  gray_fifo #(
    .WIDTH      (64),
    .DEPTH_LOG2 (3),
    .ROOM       (1),
    .GATE_WORDS (1'b1)
  ) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_push  (wr_push),
    .wr_wake  (wr_wake),
    .wr_data  (wr_data),
    .wr_room  (wr_room),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_pop   (rd_pop),
    .scan_en  (scan_en)
  );

endmodule
