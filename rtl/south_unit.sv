// South link repeater, frame assembly with CRC check, decode and dispatch.
module south_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  mod_id,

  // SOUTHBOUND LINK
  input  logic [23:0] sbi_data,
  input  logic        sbi_sof,
  output logic [23:0] sbo_data,
  output logic        sbo_sof,

  // FRAME NUMBERING
  input  logic [11:0] north_offset,
  output logic [11:0] frame_count,
  output logic        synced,
  output logic        sync_moved,

  // DISPATCH
  output logic        dsp_read,
  output logic        dsp_write,
  output logic        dsp_wdata,
  output logic        dsp_cfg_wr,
  output logic        dsp_cfg_rd,
  output logic [6:0]  dsp_tag,
  output logic [11:0] dsp_sched,
  output logic [31:0] dsp_addr,
  output logic [3:0]  dsp_wslot,
  output logic [4:0]  dsp_beat,
  output logic [63:0] dsp_wdata_bits,
  output logic [7:0]  dsp_reg,
  output logic [31:0] dsp_reg_data,

  // EVENTS
  output logic        ev_crc,
  output logic        ev_unknown,
  output logic        ev_unsynced,
  output logic        ev_window,

  input  logic        scan_en
);

  localparam logic [3:0]  TYPE_IDLE   = 4'd0;
  localparam logic [3:0]  TYPE_SYNC   = 4'd1;
  localparam logic [3:0]  TYPE_READ   = 4'd2;
  localparam logic [3:0]  TYPE_WRITE  = 4'd3;
  localparam logic [3:0]  TYPE_WDATA  = 4'd4;
  localparam logic [3:0]  TYPE_CFG_WR = 4'd5;
  localparam logic [3:0]  TYPE_CFG_RD = 4'd6;
  localparam logic [2:0]  NO_WORD     = 3'd4;
  localparam logic [15:0] CRC_SEED    = 16'hFFFF;
  localparam logic [15:0] CRC_POLY    = 16'h1021;

  // REPEATER
  logic [23:0] input_data;
  logic        input_sof;
  logic [23:0] middle_data;
  logic        middle_sof;

  // ASSEMBLY
  logic [2:0]  word_index;      // position of the input register word, NO_WORD outside a frame
  logic [2:0]  word_index_next;
  logic [95:0] frame_bits;
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_after_8;
  logic [15:0] crc_after_24;
  logic        frame_done;

  // DECODE
  logic        decode_valid;
  logic        decode_crc_good;
  logic        decode_id_match;
  logic [3:0]  decode_type;
  logic [75:0] payload;         // P[75:0], held from e5 until the next frame decodes
  logic        decode_clk;

  // CHECKS
  logic        frame_good;
  logic        addressed;
  logic        scheduled;
  logic [11:0] sync_next;
  logic [11:0] frames_ahead;
  logic        window_ok;
  logic        sync_load;

  // FRAME NUMBERING
  logic        count_en;
  logic        count_clk;

  function automatic logic [15:0] crc_bit(input logic [15:0] value, input logic data_bit);
    return {value[14:0], 1'b0} ^ ((value[15] ^ data_bit) ? CRC_POLY : 16'h0000);
  endfunction

  // REPEATER
  always_ff @(posedge clk) begin
    input_data  <= sbi_data;
    middle_data <= input_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_sof  <= 1'b0;
      middle_sof <= 1'b0;
      sbo_data   <= '0;
      sbo_sof    <= 1'b0;
    end else begin
      input_sof  <= sbi_sof;
      middle_sof <= input_sof;
      sbo_data   <= middle_data;
      sbo_sof    <= middle_sof;
    end
  end

  // WORD POSITION
  always_comb begin
    if (sbi_sof) begin
      word_index_next = 3'd0;
    end else if (word_index == NO_WORD) begin
      word_index_next = NO_WORD;
    end else begin
      word_index_next = word_index + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= NO_WORD;
      frame_done <= 1'b0;
    end else begin
      word_index <= word_index_next;
      frame_done <= word_index == 3'd3;
    end
  end

  // RUNNING CRC
  // Word 3 holds only 8 payload bits, so its update stops after the first 8 steps.
  always_comb begin
    crc_start    = (word_index == 3'd0) ? CRC_SEED : crc;
    crc_after_8  = crc_start;
    crc_after_24 = crc_start;
    for (int i = 23; i >= 0; i--) begin
      crc_after_24 = crc_bit(crc_after_24, input_data[i]);
      if (i == 16) begin
        crc_after_8 = crc_after_24;
      end
    end
  end

  // Both run every cycle without an enable. After word 3 the frame register holds exactly the last
  // four words, and word 0 reseeds the CRC. Synthesis merges frame_bits[23:0] with middle_data,
  // since both load input_data.
  always_ff @(posedge clk) begin
    frame_bits <= {frame_bits[71:0], input_data};
    crc        <= (word_index == 3'd3) ? crc_after_8 : crc_after_24;
  end

  // DECODE AT E5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= frame_done;
    end
  end

  clock_gate u_cg_decode (
    .clk     (clk),
    .en      (frame_done),
    .test_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_crc_good <= crc == frame_bits[15:0];
    decode_id_match <= frame_bits[91:89] == mod_id;
    decode_type     <= frame_bits[95:92];
    payload         <= frame_bits[91:16];
  end

  // FIELDS
  assign dsp_tag        = payload[72:66];
  assign dsp_sched      = (decode_type == TYPE_CFG_RD) ? payload[64:53] : payload[65:54];
  assign dsp_addr       = (decode_type == TYPE_WRITE) ? payload[68:37] : payload[53:22];
  assign dsp_wslot      = payload[72:69];
  assign dsp_beat       = payload[68:64];
  assign dsp_wdata_bits = payload[63:0];
  assign dsp_reg        = payload[72:65];
  assign dsp_reg_data   = payload[64:33];

  // CHECKS
  // The window uses F in the cycle before dispatch. With back-to-back frames F last advanced at e5
  // and next advances at e9, so this equals F in the dispatch cycle.
  assign frame_good   = decode_valid && decode_crc_good;
  assign addressed    = frame_good && decode_id_match && decode_type != TYPE_IDLE && decode_type != TYPE_SYNC;
  assign scheduled    = decode_type == TYPE_READ || decode_type == TYPE_CFG_RD;
  assign frames_ahead = dsp_sched - frame_count - north_offset;
  assign window_ok    = frames_ahead >= 12'd4 && frames_ahead <= 12'd2047;
  assign sync_next    = payload[75:64] + 12'd1;

  // DISPATCH AT E6
  // A SYNC taken before the module is synced does not pulse sync_moved, because no tag can be live then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_read    <= 1'b0;
      dsp_write   <= 1'b0;
      dsp_wdata   <= 1'b0;
      dsp_cfg_wr  <= 1'b0;
      dsp_cfg_rd  <= 1'b0;
      ev_crc      <= 1'b0;
      ev_unknown  <= 1'b0;
      ev_unsynced <= 1'b0;
      ev_window   <= 1'b0;
      sync_load   <= 1'b0;
      sync_moved  <= 1'b0;
    end else begin
      dsp_read    <= addressed && decode_type == TYPE_READ && synced && window_ok;
      dsp_write   <= addressed && decode_type == TYPE_WRITE;
      dsp_wdata   <= addressed && decode_type == TYPE_WDATA;
      dsp_cfg_wr  <= addressed && decode_type == TYPE_CFG_WR;
      dsp_cfg_rd  <= addressed && decode_type == TYPE_CFG_RD && synced && window_ok;
      ev_crc      <= decode_valid && !decode_crc_good;
      ev_unknown  <= addressed && decode_type > TYPE_CFG_RD;
      ev_unsynced <= addressed && scheduled && !synced;
      ev_window   <= addressed && scheduled && synced && !window_ok;
      sync_load   <= frame_good && decode_type == TYPE_SYNC;
      sync_moved  <= frame_good && decode_type == TYPE_SYNC && synced && frame_count != sync_next;
    end
  end

  // FRAME COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (sync_load) begin
      synced <= 1'b1;
    end
  end

  assign count_en = sync_load | input_sof;

  clock_gate u_cg_count (
    .clk     (clk),
    .en      (count_en),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (sync_load) begin
      frame_count <= sync_next + {11'd0, input_sof};
    end else begin
      frame_count <= frame_count + 12'd1;
    end
  end

endmodule
