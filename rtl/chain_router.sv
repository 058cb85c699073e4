// Chain router of the memory-module buffer: link repeat, termination, buffering and north merge.
module chain_router #(
  parameter int N_TAGS = 48
) (
  // CLOCKS AND RESETS
  input  logic        clk_frm,
  input  logic        clk_mem,
  input  logic        clk_scan,
  input  logic        rst_frm_n,
  input  logic        rst_mem_n,

  // TEST
  input  logic        test_mode,
  input  logic        test_cap_frm,
  input  logic        test_cap_mem,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [2:0]  mod_id,

  // SOUTHBOUND LINK
  input  logic [23:0] sbi_data,
  input  logic        sbi_sof,
  output logic [23:0] sbo_data,
  output logic        sbo_sof,

  // NORTHBOUND LINK
  input  logic [35:0] nbi_data,
  input  logic        nbi_sof,
  output logic [35:0] nbo_data,
  output logic        nbo_sof,

  // SDRAM CONTROLLER
  output logic        mc_cmd_valid,
  output logic [63:0] mc_cmd_data,
  input  logic        mc_cmd_ready,
  output logic        mc_wd_valid,
  output logic [63:0] mc_wd_data,
  output logic        mc_wd_last,
  input  logic        mc_wd_ready,
  input  logic        mc_rd_valid,
  input  logic [5:0]  mc_rd_id,
  input  logic [4:0]  mc_rd_beat,
  input  logic [63:0] mc_rd_data,
  output logic        mc_rd_ready
);

  localparam int TAG_BITS = 7;

  // Scan chains are stitched after synthesis; the outputs are driven by the last flop of each chain.
  assign scan_out = '0;

  // CLOCK CONTROLLERS
  logic clk_frm_g;
  logic clk_mem_g;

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

  // RESETS
  logic frm_rst_n;
  logic mem_rst_n;
  logic xfrm_rst_n;
  logic xmem_rst_n;

  reset_sync u_rst_frm (
    .clk        (clk_frm_g),
    .rst_in_n   (rst_frm_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (frm_rst_n)
  );

  reset_sync u_rst_mem (
    .clk        (clk_mem_g),
    .rst_in_n   (rst_mem_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (mem_rst_n)
  );

  // Crossing structures and the state that they feed are held in reset while either domain is.
  // A pin that falls alone reaches them only through the synchronizer, so that the reset asserts
  // at an edge of their own clock and never clears state mid-cycle that the other domain keeps.
  // With both pins low no domain keeps state, and the reset asserts at once.
  logic both_rst_n;
  logic either_rst_n;

  assign both_rst_n   = rst_frm_n & rst_mem_n;
  assign either_rst_n = rst_frm_n | rst_mem_n;

  reset_sync u_rst_xfrm (
    .clk        (clk_frm_g),
    .rst_in_n   (either_rst_n),
    .rst_sync_n (both_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (xfrm_rst_n)
  );

  reset_sync u_rst_xmem (
    .clk        (clk_mem_g),
    .rst_in_n   (either_rst_n),
    .rst_sync_n (both_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (xmem_rst_n)
  );

  // mc_rd_ready alone falls at once with either pin, so that the port takes nothing while a
  // domain is in reset.
  logic ready_rst_n;

  reset_sync u_rst_ready (
    .clk        (clk_mem_g),
    .rst_in_n   (both_rst_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (ready_rst_n)
  );

  // DISPATCH FROM THE SOUTH UNIT
  logic                dsp_read;
  logic                dsp_write;
  logic                dsp_wdata;
  logic                dsp_cfg_wr;
  logic                dsp_cfg_rd;
  logic [TAG_BITS-1:0] dsp_tag;
  logic [11:0]         dsp_sched;
  logic [31:0]         dsp_addr;
  logic [3:0]          dsp_wslot;
  logic [4:0]          dsp_beat;
  logic [63:0]         dsp_wdata_bits;
  logic [7:0]          dsp_reg;
  logic [31:0]         dsp_reg_data;
  logic                sync_moved;
  logic [11:0]         frame_count;
  logic                synced;

  // CONFIGURATION
  logic        chain_end;
  logic [11:0] north_offset;
  logic        rsp_valid;
  logic [11:0] rsp_frame;
  logic [127:0] rsp_data;
  logic        rsp_taken;
  logic        rsp_late;

  // RELEASE
  logic        nf_start;
  logic [11:0] nf_target;
  logic        nf_jump;
  logic        rel_valid;
  logic        rel_cfg;
  logic        rel_bad;
  logic [5:0]  rel_slot;
  logic        rel_done;

  // COMMANDS TOWARD CLK_MEM
  logic        cmd_room;
  logic        rd_cmd_push;
  logic [63:0] rd_cmd_data;
  logic        wr_cmd_push;
  logic [63:0] wr_cmd_data;
  logic        cmd_push;
  logic [63:0] cmd_push_data;
  logic        cmd_valid;
  logic [63:0] cmd_data;
  logic        cmd_pop;

  // COMPLETIONS TOWARD CLK_FRM
  logic        cpl_valid;
  logic [2:0]  cpl_kind;
  logic [5:0]  cpl_slot;

  // MEMORY PORT HANDSHAKES
  logic        rd_issue;
  logic [5:0]  rd_issue_slot;
  logic        ws_issue;
  logic [3:0]  ws_issue_slot;
  logic        ws_done;
  logic [3:0]  ws_done_slot;

  // READ BUFFER MACRO PORTS
  logic        rb_wr_even;
  logic        rb_wr_odd;
  logic [9:0]  rb_wr_addr;
  logic [63:0] rb_wr_data;
  logic        rb_rd_en;
  logic [9:0]  rb_rd_addr;
  logic [127:0] rb_rd_data;

  // WRITE BUFFER MACRO PORTS
  logic        wb_wr_en;
  logic [8:0]  wb_wr_addr;
  logic [63:0] wb_wr_data;
  logic        wb_rd_en;
  logic [8:0]  wb_rd_addr;
  logic [63:0] wb_rd_data;

  // EVENTS AND STATUS
  logic        ev_crc;
  logic        ev_unknown;
  logic        ev_unsynced;
  logic        ev_window;
  logic        ev_tag;
  logic        ev_noslot;
  logic        ev_rd_full;
  logic        ev_rd_notready;
  logic        ev_late;
  logic        ev_retire_all;
  logic        ev_beat_drop;
  logic        ev_wbusy;
  logic        ev_wnotfull;
  logic [3:0]  ev_wnotfull_slot;
  logic        ev_wr_full;
  logic        ev_wr_notready;
  logic        rd_slots_ready;
  logic        wr_slots_ready;
  logic [15:0] wslot_busy;
  logic [15:0] wslot_full;

  // SOUTH UNIT
  south_unit u_south (
    .clk            (clk_frm_g),
    .rst_n          (frm_rst_n),
    .mod_id         (mod_id),
    .sbi_data       (sbi_data),
    .sbi_sof        (sbi_sof),
    .sbo_data       (sbo_data),
    .sbo_sof        (sbo_sof),
    .north_offset   (north_offset),
    .frame_count    (frame_count),
    .synced         (synced),
    .sync_moved     (sync_moved),
    .dsp_read       (dsp_read),
    .dsp_write      (dsp_write),
    .dsp_wdata      (dsp_wdata),
    .dsp_cfg_wr     (dsp_cfg_wr),
    .dsp_cfg_rd     (dsp_cfg_rd),
    .dsp_tag        (dsp_tag),
    .dsp_sched      (dsp_sched),
    .dsp_addr       (dsp_addr),
    .dsp_wslot      (dsp_wslot),
    .dsp_beat       (dsp_beat),
    .dsp_wdata_bits (dsp_wdata_bits),
    .dsp_reg        (dsp_reg),
    .dsp_reg_data   (dsp_reg_data),
    .ev_crc         (ev_crc),
    .ev_unknown     (ev_unknown),
    .ev_unsynced    (ev_unsynced),
    .ev_window      (ev_window),
    .scan_en        (scan_en)
  );

  // CONFIGURATION REGISTERS
  cfg_regs #(
    .N_TAGS (N_TAGS)
  ) u_cfg (
    .clk              (clk_frm_g),
    .rst_n            (frm_rst_n),
    .mod_id           (mod_id),
    .dsp_write        (dsp_write),
    .dsp_wdata        (dsp_wdata),
    .dsp_cfg_wr       (dsp_cfg_wr),
    .dsp_cfg_rd       (dsp_cfg_rd),
    .dsp_reg          (dsp_reg),
    .dsp_reg_data     (dsp_reg_data),
    .dsp_sched        (dsp_sched),
    .frame_count      (frame_count),
    .synced           (synced),
    .rd_slots_ready   (rd_slots_ready),
    .wr_slots_ready   (wr_slots_ready),
    .wslot_busy       (wslot_busy),
    .wslot_full       (wslot_full),
    .chain_end        (chain_end),
    .north_offset     (north_offset),
    .rsp_valid        (rsp_valid),
    .rsp_frame        (rsp_frame),
    .rsp_data         (rsp_data),
    .rsp_taken        (rsp_taken),
    .rsp_late         (rsp_late),
    .ev_crc           (ev_crc),
    .ev_unknown       (ev_unknown),
    .ev_unsynced      (ev_unsynced),
    .ev_window        (ev_window),
    .ev_tag           (ev_tag),
    .ev_noslot        (ev_noslot),
    .ev_rd_full       (ev_rd_full),
    .ev_rd_notready   (ev_rd_notready),
    .ev_late          (ev_late),
    .ev_retire_all    (ev_retire_all),
    .ev_beat_drop     (ev_beat_drop),
    .ev_wbusy         (ev_wbusy),
    .ev_wnotfull      (ev_wnotfull),
    .ev_wnotfull_slot (ev_wnotfull_slot),
    .ev_wr_full       (ev_wr_full),
    .ev_wr_notready   (ev_wr_notready),
    .scan_en          (scan_en)
  );

  // REORDER TRACKER
  reorder_tracker #(
    .N_TAGS   (N_TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_tracker (
    .clk            (clk_frm_g),
    .rst_n          (xfrm_rst_n),
    .frm_rst_n      (frm_rst_n),
    .dsp_read       (dsp_read),
    .dsp_tag        (dsp_tag),
    .dsp_sched      (dsp_sched),
    .dsp_addr       (dsp_addr),
    .sync_moved     (sync_moved),
    .nf_start       (nf_start),
    .nf_target      (nf_target),
    .nf_jump        (nf_jump),
    .cmd_room       (cmd_room),
    .rd_cmd_push    (rd_cmd_push),
    .rd_cmd_data    (rd_cmd_data),
    .cpl_valid      (cpl_valid),
    .cpl_kind       (cpl_kind),
    .cpl_slot       (cpl_slot),
    .rsp_valid      (rsp_valid),
    .rsp_frame      (rsp_frame),
    .rsp_taken      (rsp_taken),
    .rsp_late       (rsp_late),
    .rel_valid      (rel_valid),
    .rel_cfg        (rel_cfg),
    .rel_bad        (rel_bad),
    .rel_slot       (rel_slot),
    .rel_done       (rel_done),
    .rd_slots_ready (rd_slots_ready),
    .ev_tag         (ev_tag),
    .ev_noslot      (ev_noslot),
    .ev_rd_full     (ev_rd_full),
    .ev_rd_notready (ev_rd_notready),
    .ev_late        (ev_late),
    .ev_retire_all  (ev_retire_all),
    .ev_beat_drop   (ev_beat_drop),
    .scan_en        (scan_en)
  );

  // NORTH UNIT
  north_unit u_north (
    .clk          (clk_frm_g),
    .rst_n        (frm_rst_n),
    .xrst_n       (xfrm_rst_n),
    .nbi_data     (nbi_data),
    .nbi_sof      (nbi_sof),
    .nbo_data     (nbo_data),
    .nbo_sof      (nbo_sof),
    .sbi_sof      (sbi_sof),
    .chain_end    (chain_end),
    .frame_count  (frame_count),
    .north_offset (north_offset),
    .nf_start     (nf_start),
    .nf_target    (nf_target),
    .nf_jump      (nf_jump),
    .rel_valid    (rel_valid),
    .rel_cfg      (rel_cfg),
    .rel_bad      (rel_bad),
    .rel_slot     (rel_slot),
    .rel_done     (rel_done),
    .rsp_data     (rsp_data),
    .rb_rd_en     (rb_rd_en),
    .rb_rd_addr   (rb_rd_addr),
    .rb_rd_data   (rb_rd_data),
    .scan_en      (scan_en)
  );

  // COMMAND FIFO
  // A READ and a WRITE are never dispatched in the same cycle.
  assign cmd_push      = rd_cmd_push | wr_cmd_push;
  assign cmd_push_data = rd_cmd_push ? rd_cmd_data : wr_cmd_data;

  cmd_fifo u_cmd_fifo (
    .wr_clk   (clk_frm_g),
    .wr_rst_n (xfrm_rst_n),
    .wr_push  (cmd_push),
    .wr_wake  (dsp_read | dsp_write),
    .wr_data  (cmd_push_data),
    .wr_room  (cmd_room),
    .rd_clk   (clk_mem_g),
    .rd_rst_n (xmem_rst_n),
    .rd_valid (cmd_valid),
    .rd_data  (cmd_data),
    .rd_pop   (cmd_pop),
    .scan_en  (scan_en)
  );

  // WRITE BUFFER
  write_buffer u_write_buffer (
    .clk_frm          (clk_frm_g),
    .xfrm_rst_n       (xfrm_rst_n),
    .clk_mem          (clk_mem_g),
    .mem_rst_n        (mem_rst_n),
    .xmem_rst_n       (xmem_rst_n),
    .dsp_write        (dsp_write),
    .dsp_wdata        (dsp_wdata),
    .dsp_wslot        (dsp_wslot),
    .dsp_beat         (dsp_beat),
    .dsp_addr         (dsp_addr),
    .dsp_wdata_bits   (dsp_wdata_bits),
    .cmd_room         (cmd_room),
    .wr_cmd_push      (wr_cmd_push),
    .wr_cmd_data      (wr_cmd_data),
    .wb_wr_en         (wb_wr_en),
    .wb_wr_addr       (wb_wr_addr),
    .wb_wr_data       (wb_wr_data),
    .wr_slots_ready   (wr_slots_ready),
    .wslot_busy       (wslot_busy),
    .wslot_full       (wslot_full),
    .ev_wbusy         (ev_wbusy),
    .ev_wnotfull      (ev_wnotfull),
    .ev_wnotfull_slot (ev_wnotfull_slot),
    .ev_wr_full       (ev_wr_full),
    .ev_wr_notready   (ev_wr_notready),
    .ws_issue         (ws_issue),
    .ws_issue_slot    (ws_issue_slot),
    .ws_done          (ws_done),
    .ws_done_slot     (ws_done_slot),
    .scan_en          (scan_en)
  );

  // MEMORY PORT
  mem_port u_mem_port (
    .clk           (clk_mem_g),
    .rst_n         (mem_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_pop       (cmd_pop),
    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd_data   (mc_cmd_data),
    .mc_cmd_ready  (mc_cmd_ready),
    .mc_wd_valid   (mc_wd_valid),
    .mc_wd_data    (mc_wd_data),
    .mc_wd_last    (mc_wd_last),
    .mc_wd_ready   (mc_wd_ready),
    .rd_issue      (rd_issue),
    .rd_issue_slot (rd_issue_slot),
    .ws_issue      (ws_issue),
    .ws_issue_slot (ws_issue_slot),
    .ws_done       (ws_done),
    .ws_done_slot  (ws_done_slot),
    .wb_rd_en      (wb_rd_en),
    .wb_rd_addr    (wb_rd_addr),
    .wb_rd_data    (wb_rd_data),
    .scan_en       (scan_en)
  );

  // READ BUFFER
  read_buffer u_read_buffer (
    .clk_mem       (clk_mem_g),
    .mem_rst_n     (mem_rst_n),
    .xmem_rst_n    (xmem_rst_n),
    .ready_rst_n   (ready_rst_n),
    .clk_frm       (clk_frm_g),
    .xfrm_rst_n    (xfrm_rst_n),
    .mc_rd_valid   (mc_rd_valid),
    .mc_rd_id      (mc_rd_id),
    .mc_rd_beat    (mc_rd_beat),
    .mc_rd_data    (mc_rd_data),
    .mc_rd_ready   (mc_rd_ready),
    .rd_issue      (rd_issue),
    .rd_issue_slot (rd_issue_slot),
    .rb_wr_even    (rb_wr_even),
    .rb_wr_odd     (rb_wr_odd),
    .rb_wr_addr    (rb_wr_addr),
    .rb_wr_data    (rb_wr_data),
    .cpl_valid     (cpl_valid),
    .cpl_kind      (cpl_kind),
    .cpl_slot      (cpl_slot),
    .scan_en       (scan_en)
  );

  // READ-RETURN MACROS
  // Row layout: even beat in frame bits 127:64, odd beat in 63:0.
  ram_2p_1024x32 u_rb_e_lo (
    .a_clk  (clk_mem_g),
    .a_wen  (rb_wr_even),
    .a_addr (rb_wr_addr),
    .a_din  (rb_wr_data[31:0]),
    .b_clk  (clk_frm_g),
    .b_ren  (rb_rd_en),
    .b_addr (rb_rd_addr),
    .b_dout (rb_rd_data[95:64])
  );

  ram_2p_1024x32 u_rb_e_hi (
    .a_clk  (clk_mem_g),
    .a_wen  (rb_wr_even),
    .a_addr (rb_wr_addr),
    .a_din  (rb_wr_data[63:32]),
    .b_clk  (clk_frm_g),
    .b_ren  (rb_rd_en),
    .b_addr (rb_rd_addr),
    .b_dout (rb_rd_data[127:96])
  );

  ram_2p_1024x32 u_rb_o_lo (
    .a_clk  (clk_mem_g),
    .a_wen  (rb_wr_odd),
    .a_addr (rb_wr_addr),
    .a_din  (rb_wr_data[31:0]),
    .b_clk  (clk_frm_g),
    .b_ren  (rb_rd_en),
    .b_addr (rb_rd_addr),
    .b_dout (rb_rd_data[31:0])
  );

  ram_2p_1024x32 u_rb_o_hi (
    .a_clk  (clk_mem_g),
    .a_wen  (rb_wr_odd),
    .a_addr (rb_wr_addr),
    .a_din  (rb_wr_data[63:32]),
    .b_clk  (clk_frm_g),
    .b_ren  (rb_rd_en),
    .b_addr (rb_rd_addr),
    .b_dout (rb_rd_data[63:32])
  );

  // WRITE-BUFFER MACROS
  ram_2p_512x32 u_wb_lo (
    .a_clk  (clk_frm_g),
    .a_wen  (wb_wr_en),
    .a_addr (wb_wr_addr),
    .a_din  (wb_wr_data[31:0]),
    .b_clk  (clk_mem_g),
    .b_ren  (wb_rd_en),
    .b_addr (wb_rd_addr),
    .b_dout (wb_rd_data[31:0])
  );

  ram_2p_512x32 u_wb_hi (
    .a_clk  (clk_frm_g),
    .a_wen  (wb_wr_en),
    .a_addr (wb_wr_addr),
    .a_din  (wb_wr_data[63:32]),
    .b_clk  (clk_mem_g),
    .b_ren  (wb_rd_en),
    .b_addr (wb_rd_addr),
    .b_dout (wb_rd_data[63:32])
  );

endmodule
