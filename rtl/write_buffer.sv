// Write-slot bookkeeping of the write buffer in both clock domains.
module write_buffer (
  // FRAME CLOCK SIDE
  input  logic        clk_frm,
  input  logic        xfrm_rst_n,

  // MEMORY CLOCK SIDE
  input  logic        clk_mem,
  input  logic        mem_rst_n,
  input  logic        xmem_rst_n,

  // DISPATCH
  input  logic        dsp_write,
  input  logic        dsp_wdata,
  input  logic [3:0]  dsp_wslot,
  input  logic [4:0]  dsp_beat,
  input  logic [31:0] dsp_addr,
  input  logic [63:0] dsp_wdata_bits,

  // COMMAND FIFO
  input  logic        cmd_room,
  output logic        wr_cmd_push,
  output logic [63:0] wr_cmd_data,

  // MACRO WRITE PORT
  output logic        wb_wr_en,
  output logic [8:0]  wb_wr_addr,
  output logic [63:0] wb_wr_data,

  // STATUS AND EVENTS
  output logic        wr_slots_ready,
  output logic [15:0] wslot_busy,
  output logic [15:0] wslot_full,
  output logic        ev_wbusy,
  output logic        ev_wnotfull,
  output logic [3:0]  ev_wnotfull_slot,
  output logic        ev_wr_full,
  output logic        ev_wr_notready,

  // MEMORY PORT
  input  logic        ws_issue,
  input  logic [3:0]  ws_issue_slot,
  input  logic        ws_done,
  input  logic [3:0]  ws_done_slot,

  input  logic        scan_en
);

  localparam logic KIND_FREE     = 1'b0;
  localparam logic KIND_WALK_END = 1'b1;

  // FRAME CLOCK STATE
  logic [15:0]       busy;
  logic [511:0]      fill_mask;   // bit {slot, beat}
  logic              write_clk;

  // WRITE-FREE FIFO
  logic       free_push;
  logic [4:0] free_push_data;
  logic       free_room;
  logic       free_valid;
  logic [4:0] free_data;
  logic       free_kind;
  logic [3:0] free_slot;

  // MEMORY CLOCK STATE
  logic [15:0] pending;
  logic        pending_en;
  logic        pending_clk;
  logic        walk_busy;
  logic [4:0]  walk_step;   // 0 to 15 are slots, 16 is the walk end
  logic        walk_move;
  logic        walk_end;
  logic        walk_push;

  // DISPATCH CHECKS
  logic any_write;
  logic slot_open;
  logic slot_full;

  assign any_write = dsp_write | dsp_wdata;
  assign slot_open = wr_slots_ready & ~busy[dsp_wslot];
  assign slot_full = wslot_full[dsp_wslot];

  assign ev_wr_notready   = any_write & ~wr_slots_ready;
  assign ev_wbusy         = any_write & wr_slots_ready & busy[dsp_wslot];
  assign ev_wnotfull      = dsp_write & slot_open & ~slot_full;
  assign ev_wnotfull_slot = dsp_wslot;
  assign ev_wr_full       = dsp_write & slot_open & slot_full & ~cmd_room;

  // WRITE COMMAND
  assign wr_cmd_push = dsp_write & slot_open & slot_full & cmd_room;
  assign wr_cmd_data = {2'b10, 2'b00, dsp_wslot, 24'b0, dsp_addr};

  // MACRO WRITE REGISTERS
  always_ff @(posedge clk_frm or negedge xfrm_rst_n) begin
    if (!xfrm_rst_n) begin
      wb_wr_en <= 1'b0;
    end else begin
      wb_wr_en <= dsp_wdata & slot_open;
    end
  end

  // The macro takes a write only in the cycle after a WDATA dispatch, so address and data load then alone
  clock_gate u_cg_write (
    .clk     (clk_frm),
    .en      (dsp_wdata),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wb_wr_addr <= {dsp_wslot, dsp_beat};
    wb_wr_data <= dsp_wdata_bits;
  end

  // SLOT STATUS
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      wslot_full[s] = &fill_mask[s*32 +: 32];
    end
  end

  assign wslot_busy = busy;

  assign free_kind = free_data[4];
  assign free_slot = free_data[3:0];

  // BUSY MAP AND FILL MASKS
  // The mask bit is set by the registered write port, with the macro write one edge after dispatch.
  // The next dispatch comes a frame later, so a WRITE always sees its last beat.
  // Each slot has its own gate. Its enable takes any WRITE naming the slot and any free report
  // rather than wr_cmd_push and the decoded report, which keeps the fill-mask AND and the FIFO
  // read mux out of the enable. The clock is then idle in every read-only cycle.
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic slot_en;
    logic slot_clk;

    assign slot_en = (dsp_write && dsp_wslot == 4'(s))
                  || (wb_wr_en && wb_wr_addr[8:5] == 4'(s))
                  || free_valid;

    clock_gate u_cg_slot (
      .clk     (clk_frm),
      .en      (slot_en),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge xfrm_rst_n) begin
      if (!xfrm_rst_n) begin
        busy[s]               <= 1'b1;
        fill_mask[s*32 +: 32] <= '0;
      end else begin
        if (wr_cmd_push && dsp_wslot == 4'(s)) begin
          busy[s] <= 1'b1;
        end

        if (wb_wr_en && wb_wr_addr[8:5] == 4'(s)) begin
          fill_mask[s*32 +: 32] <= fill_mask[s*32 +: 32] | (32'd1 << wb_wr_addr[4:0]);
        end

        if (free_valid && free_kind == KIND_FREE && free_slot == 4'(s)) begin
          busy[s]               <= 1'b0;
          fill_mask[s*32 +: 32] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_frm or negedge xfrm_rst_n) begin
    if (!xfrm_rst_n) begin
      wr_slots_ready <= 1'b0;
    end else begin
      if (free_valid && free_kind == KIND_WALK_END) begin
        wr_slots_ready <= 1'b1;
      end

      // Free reports after the walk end name only busy slots
      if (free_valid && free_kind == KIND_FREE && wr_slots_ready) begin
        assert (busy[free_slot]);
      end
    end
  end

  // PENDING BITS
  assign pending_en = ws_issue | ws_done;

  clock_gate u_cg_pending (
    .clk     (clk_mem),
    .en      (pending_en),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      pending <= '0;
    end else begin
      if (ws_done) begin
        pending[ws_done_slot] <= 1'b0;
      end

      if (ws_issue) begin
        pending[ws_issue_slot] <= 1'b1;
      end

      if (ws_issue) begin
        assert (!pending[ws_issue_slot]);
      end

      if (ws_done) begin
        assert (pending[ws_done_slot]);
      end
    end
  end

  // SLOT WALK
  // The walker waits for two free entries and yields to ws_done, so a burst end never meets a full FIFO.
  assign walk_end  = walk_step[4];
  assign walk_move = walk_busy & ~ws_done & free_room;
  assign walk_push = walk_move & (walk_end | ~pending[walk_step[3:0]]);

  always_ff @(posedge clk_mem or negedge xmem_rst_n) begin
    if (!xmem_rst_n) begin
      walk_busy <= 1'b1;
      walk_step <= '0;
    end else if (walk_move) begin
      walk_step <= walk_step + 5'd1;
      if (walk_end) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // Step 16 reads as {KIND_WALK_END, slot 0}
  assign free_push      = ws_done | walk_push;
  assign free_push_data = ws_done ? {KIND_FREE, ws_done_slot} : walk_step;

  gray_fifo #(
    .WIDTH      (5),
    .DEPTH_LOG2 (4),
    .ROOM       (2)
  ) u_free_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (xmem_rst_n),
    .wr_push  (free_push),
    .wr_data  (free_push_data),
    .wr_room  (free_room),
    .rd_clk   (clk_frm),
    .rd_rst_n (xfrm_rst_n),
    .rd_valid (free_valid),
    .rd_data  (free_data),
    .rd_pop   (free_valid)
  );

endmodule
