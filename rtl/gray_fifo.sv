// Asynchronous flop FIFO with Gray-coded pointers.
module gray_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 3,
  parameter int ROOM       = 1,                                 // free entries that raise wr_room
  parameter bit GATE_WORDS = 1'b0                               // one clock gate per word
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic             wr_wake  = 1'b1,                     // high in every cycle that can push
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_room,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  input  logic             scan_en  = 1'b0
);

  localparam int DEPTH    = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray_wsync;
  logic [PTR_BITS-1:0] rd_bin_wsync;
  logic [PTR_BITS-1:0] wr_used;
  logic [PTR_BITS-1:0] wr_used_next;
  logic                wr_full;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_rsync;

  // WRITE SIDE
  if (GATE_WORDS) begin : g_gated
    // The word under the write pointer is clocked in every cycle of wr_wake with room, pushed or
    // not, which keeps the push logic out of the enables. With room that word holds no entry.
    // Words clocked apart are no longer one memory for synthesis, so each is its own register.
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
      logic             word_en;
      logic             word_clk;
      logic [WIDTH-1:0] word;

      assign word_en = wr_wake && wr_room && wr_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(w);

      clock_gate u_cg_word (
        .clk     (wr_clk),
        .en      (word_en),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= wr_data;
      end

      assign storage[w] = word;
    end
  end else begin : g_plain
    always_ff @(posedge wr_clk) begin
      if (wr_push) begin
        storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
      end
    end
  end

  assign wr_bin_next = wr_bin + PTR_BITS'(wr_push);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_gray_sync
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_wsync[i])
    );
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_gray_decode
    assign rd_bin_wsync[i] = ^rd_gray_wsync[PTR_BITS-1:i];
  end

  assign wr_used      = wr_bin - rd_bin_wsync;
  assign wr_used_next = wr_bin_next - rd_bin_wsync;
  assign wr_full      = wr_used == PTR_BITS'(DEPTH);

  // The read pointer seen here only lags, so the room is never overstated.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_room <= 1'b0;
    end else begin
      wr_room <= wr_used_next <= PTR_BITS'(DEPTH - ROOM);
    end
  end

  // READ SIDE
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_gray_sync
    sync_2ff u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_rsync[i])
    );
  end

  assign rd_valid    = rd_gray != wr_gray_rsync;
  assign rd_bin_next = rd_bin + PTR_BITS'(rd_pop && rd_valid);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // The head word is gated by rd_valid so that an entry still being written
  // never reaches the read domain.
  assign rd_data = rd_valid ? storage[rd_bin[DEPTH_LOG2-1:0]] : '0;

  // CHECKS
  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      assert (!(wr_push && wr_full));
      if (GATE_WORDS) begin
        assert (!(wr_push && !(wr_wake && wr_room)));
      end
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      assert (!(rd_pop && !rd_valid));
    end
  end

endmodule
