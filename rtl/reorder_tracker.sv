// Reorder tracker: live read tags, read slot ownership and the release decision.
module reorder_tracker #(
  parameter int N_TAGS   = 64,
  parameter int TAG_BITS = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frm_rst_n,                        // event registers

  // SOUTH DISPATCH
  input  logic                dsp_read,
  input  logic [TAG_BITS-1:0] dsp_tag,
  input  logic [11:0]         dsp_sched,
  input  logic [31:0]         dsp_addr,
  input  logic                sync_moved,

  // NORTH FRAME START
  input  logic                nf_start,
  input  logic [11:0]         nf_target,
  input  logic                nf_jump,

  // READ COMMANDS
  input  logic                cmd_room,
  output logic                rd_cmd_push,
  output logic [63:0]         rd_cmd_data,

  // COMPLETIONS
  input  logic                cpl_valid,
  input  logic [2:0]          cpl_kind,
  input  logic [5:0]          cpl_slot,

  // CONFIGURATION RESPONSE
  input  logic                rsp_valid,
  input  logic [11:0]         rsp_frame,
  output logic                rsp_taken,
  output logic                rsp_late,

  // RELEASE
  output logic                rel_valid,
  output logic                rel_cfg,
  output logic                rel_bad,
  output logic [5:0]          rel_slot,
  input  logic                rel_done,

  // STATUS AND EVENTS
  output logic                rd_slots_ready,
  output logic                ev_tag,
  output logic                ev_noslot,
  output logic                ev_rd_full,
  output logic                ev_rd_notready,
  output logic                ev_late,
  output logic                ev_retire_all,
  output logic                ev_beat_drop,

  // SCAN
  input  logic                scan_en
);

  localparam int SLOTS      = 64;
  localparam int INDEX_BITS = $clog2(N_TAGS);
  localparam int GROUP_BITS = INDEX_BITS - 3;
  localparam int GROUPS     = (N_TAGS + 7) / 8;
  localparam int PAD_TAGS   = GROUPS * 8;

  localparam logic [2:0] CPL_BEAT     = 3'd0;
  localparam logic [2:0] CPL_LAST     = 3'd1;
  localparam logic [2:0] CPL_WALK     = 3'd2;
  localparam logic [2:0] CPL_WALK_END = 3'd3;
  localparam logic [2:0] CPL_DROP     = 3'd4;

  localparam logic [5:0] FULL_BEATS   = 6'd32;
  localparam logic [3:0] COVER_FRAMES = 4'd15;

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    lowest_of_8 = '0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        lowest_of_8 = 3'(k);
      end
    end
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = '0;
    for (int k = 15; k >= 0; k--) begin
      if (bits[k]) begin
        lowest_of_16 = 4'(k);
      end
    end
  endfunction

  // TAG ENTRIES
  // The gated fields are written by one process per entry, which Verilator sees as several
  // clocks driving one variable.
  /* verilator lint_off MULTIDRIVEN */
  logic [N_TAGS-1:0]                tag_live;
  logic [N_TAGS-1:0]                tag_live_next;
  logic [N_TAGS-1:0]                tag_due;     // sampled at E1
  logic [N_TAGS-1:0][11:0]          tag_frame;
  logic [N_TAGS-1:0][5:0]           tag_slot;
  logic [N_TAGS-1:0][5:0]           tag_beats;
  logic [N_TAGS-1:0]                tag_take;

  // READ SLOTS
  // A slot with none of free, owned and sending set is waiting.
  logic [SLOTS-1:0]                 slot_free;
  logic [SLOTS-1:0]                 slot_owned;  // slot-to-tag entry valid
  logic [SLOTS-1:0]                 slot_sending;
  logic [SLOTS-1:0]                 slot_done;   // last beat written
  logic [SLOTS-1:0][INDEX_BITS-1:0] slot_tag;
  /* verilator lint_on MULTIDRIVEN */

  // RETIRE ALL
  // nf_jump is only ever set together with nf_start.
  logic retire_all;

  assign retire_all = sync_moved || nf_jump;

  // READ DISPATCH
  logic                  tag_in_range;
  logic [INDEX_BITS-1:0] tag_index;
  logic                  tag_bad;
  logic [7:0]            free_group_any;
  logic [7:0][2:0]       free_group_first;
  logic [2:0]            free_group;
  logic                  slot_available;
  logic [5:0]            slot_first_free;
  logic                  take;

  assign tag_in_range = dsp_tag < TAG_BITS'(N_TAGS);
  assign tag_index    = dsp_tag[INDEX_BITS-1:0];

  // Live-bit lookup
  // The south unit holds the READ's tag from e5, a cycle before dsp_read, so the
  // lookup is made on the next state of the live bits and registered. This keeps
  // the 64-way lookup off the path from the payload to the slot state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_bad <= 1'b0;
    end else begin
      tag_bad <= !tag_in_range || tag_live_next[tag_index];
    end
  end

  // Lowest free slot
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      free_group_any[g]   = |slot_free[g*8 +: 8];
      free_group_first[g] = lowest_of_8(slot_free[g*8 +: 8]);
    end
  end

  assign slot_available  = |free_group_any;
  assign free_group      = lowest_of_8(free_group_any);
  assign slot_first_free = {free_group, free_group_first[free_group]};

  assign take        = dsp_read && rd_slots_ready && !tag_bad && slot_available && cmd_room;
  assign rd_cmd_push = take;
  assign rd_cmd_data = {2'b01, slot_first_free, 24'd0, dsp_addr};

  always_comb begin
    for (int i = 0; i < N_TAGS; i++) begin
      tag_take[i] = take && tag_index == INDEX_BITS'(i);
    end
  end

  // Dispatch drop events
  // Not registered, so that a READ is still counted while the crossing is in reset. The event
  // registers take the clk_frm reset alone, so that a count decided before a reset of clk_mem
  // still reaches its counter.
  assign ev_rd_notready = dsp_read && !rd_slots_ready;

  always_ff @(posedge clk or negedge frm_rst_n) begin
    if (!frm_rst_n) begin
      ev_tag         <= 1'b0;
      ev_noslot      <= 1'b0;
      ev_rd_full     <= 1'b0;
    end else begin
      ev_tag         <= dsp_read && rd_slots_ready && tag_bad;
      ev_noslot      <= dsp_read && rd_slots_ready && !tag_bad && !slot_available;
      ev_rd_full     <= dsp_read && rd_slots_ready && !tag_bad && slot_available && !cmd_room;
    end
  end

  // COMPLETIONS
  logic                  cpl_counts;
  logic                  cpl_last;
  logic                  cpl_walk;
  logic                  beat_valid;
  logic [INDEX_BITS-1:0] beat_tag;
  logic [5:0]            beat_count_next;

  assign cpl_counts = cpl_valid && (cpl_kind == CPL_BEAT || cpl_kind == CPL_LAST);
  assign cpl_last   = cpl_valid && cpl_kind == CPL_LAST;
  assign cpl_walk   = cpl_valid && cpl_kind == CPL_WALK;

  // Slot-to-tag lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cpl_counts && slot_owned[cpl_slot];
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= slot_tag[cpl_slot];
  end

  // Beat count increment
  assign beat_count_next = tag_beats[beat_tag] + 6'd1;

  // Walk end and dropped beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_slots_ready <= 1'b0;
    end else if (cpl_valid && cpl_kind == CPL_WALK_END) begin
      rd_slots_ready <= 1'b1;
    end
  end

  // A retirement while the crossing is in reset is counted as well.
  always_ff @(posedge clk or negedge frm_rst_n) begin
    if (!frm_rst_n) begin
      ev_beat_drop  <= 1'b0;
      ev_retire_all <= 1'b0;
    end else begin
      ev_beat_drop  <= cpl_valid && cpl_kind == CPL_DROP;
      ev_retire_all <= retire_all;
    end
  end

  // E1: DUE COMPARE
  logic stage1_valid;
  logic stage1_tags;
  logic stage1_rsp;
  logic stage1_rsp_stale;                                     // response frame already passed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] rsp_ahead;                                     // only the sign bit is read
  /* verilator lint_on UNUSEDSIGNAL */

  // A response whose frame passed without a decision, during a reset of the
  // crossing, would hold the response register for 4096 frames; it is dropped.
  assign rsp_ahead = rsp_frame - nf_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tags  <= 1'b0;
      stage1_rsp   <= 1'b0;
      stage1_rsp_stale <= 1'b0;
    end else begin
      stage1_valid <= nf_start;
      stage1_tags  <= nf_start && !retire_all;
      stage1_rsp   <= nf_start && !retire_all && rsp_valid && rsp_frame == nf_target;
      stage1_rsp_stale <= nf_start && !retire_all && rsp_valid && rsp_ahead[11];
    end
  end

  // tag_due holds one decision until its E3, so frame starts must be at least two cycles apart unless the later one retires all.
  always_ff @(posedge clk) begin
    if (nf_start) begin
      for (int i = 0; i < N_TAGS; i++) begin
        tag_due[i] <= tag_live[i] && tag_frame[i] == nf_target;
      end
    end
  end

  // E2: GROUP WINNERS
  logic [INDEX_BITS-1:0]        head;
  logic [PAD_TAGS-1:0]          due_all;
  logic [PAD_TAGS-1:0]          due_ahead;   // at or after the head pointer
  logic [PAD_TAGS-1:0]          due_pick;
  logic [PAD_TAGS-1:0][5:0]     tag_slot_pad;
  logic [GROUPS-1:0]            group_any;
  logic [GROUPS-1:0]            group_many;
  logic [GROUPS-1:0]            group_hit_next;
  logic [GROUPS-1:0][2:0]       group_index_next;
  logic [GROUPS-1:0][5:0]       group_slot_next;
  logic                         due_multiple_next;
  logic [SLOTS-1:0]             slot_due_next;

  logic                         stage2_valid;
  logic                         stage2_tags;
  logic                         stage2_rsp;
  logic [GROUPS-1:0]            group_hit;
  logic [GROUPS-1:0][2:0]       group_index;
  logic [GROUPS-1:0][5:0]       group_slot;
  logic                         due_multiple;
  logic [SLOTS-1:0]             slot_due;

  // Head window
  always_comb begin
    due_all      = '0;
    due_ahead    = '0;
    tag_slot_pad = '0;
    for (int i = 0; i < N_TAGS; i++) begin
      due_all[i]      = tag_due[i];
      due_ahead[i]    = tag_due[i] && INDEX_BITS'(i) >= head;
      tag_slot_pad[i] = tag_slot[i];
    end
    due_pick = (|due_ahead) ? due_ahead : due_all;
  end

  // First due entry of each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]        = |due_all[g*8 +: 8];
      group_many[g]       = |(due_all[g*8 +: 8] & (due_all[g*8 +: 8] - 8'd1));
      group_hit_next[g]   = |due_pick[g*8 +: 8];
      group_index_next[g] = lowest_of_8(due_pick[g*8 +: 8]);
      group_slot_next[g]  = tag_slot_pad[g*8 + 32'(group_index_next[g])];
    end
  end

  assign due_multiple_next = (|group_many) || (|(group_any & (group_any - GROUPS'(1))));

  // Slots of due tags
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_due_next[s] = slot_owned[s] && tag_due[slot_tag[s]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_tags  <= 1'b0;
      stage2_rsp   <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_tags  <= stage1_tags && !retire_all;
      stage2_rsp   <= stage1_rsp && !retire_all;
    end
  end

  always_ff @(posedge clk) begin
    group_hit    <= group_hit_next;
    group_index  <= group_index_next;
    group_slot   <= group_slot_next;
    due_multiple <= due_multiple_next;
    slot_due     <= slot_due_next;
  end

  // E3: DECISION
  logic [3:0]                 cover_left;
  logic [PAD_TAGS-1:0]        tag_complete;
  logic [GROUPS-1:0]          group_complete;
  logic [GROUP_BITS-1:0]      group_first;
  logic                       tags_due;
  logic                       decide;
  logic                       covered;
  logic                       win;
  logic [INDEX_BITS-1:0]      win_tag;
  logic [5:0]                 win_slot;
  logic                       win_complete;
  logic [INDEX_BITS-1:0]      head_next;
  logic                       rsp_candidate;
  logic                       rsp_release;
  logic                       rsp_held;

  always_comb begin
    tag_complete = '0;
    for (int i = 0; i < N_TAGS; i++) begin
      tag_complete[i] = tag_beats[i] == FULL_BEATS;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_complete[g] = tag_complete[g*8 + 32'(group_index[g])];
    end
  end

  // Group reduction and slot lookup
  assign group_first  = GROUP_BITS'(lowest_of_16(16'(group_hit)));
  assign tags_due     = |group_hit;
  assign win_tag      = {group_first, group_index[group_first]};
  assign win_slot     = group_slot[group_first];
  assign win_complete = group_complete[group_first];

  // A retire-all in any cycle of the decision removes its tags and the response.
  assign decide  = stage2_valid && stage2_tags && !retire_all;
  assign covered = cover_left != 4'd0;
  assign win     = decide && tags_due && !covered;

  assign head_next = (win_tag == INDEX_BITS'(N_TAGS - 1)) ? '0 : win_tag + 1'b1;

  // Response candidate
  // A held response is numbered in the old count when every tag is retired, so
  // it is dropped as well. rsp_held masks the cycle in which a drop or release
  // is already on its way to the register, so that no response counts twice.
  assign rsp_held      = rsp_valid && !rsp_taken && !rsp_late;
  assign rsp_candidate = stage2_valid && stage2_rsp && rsp_valid && !retire_all;
  assign rsp_release   = rsp_candidate && !covered && !win;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      cover_left <= '0;
      rel_valid  <= 1'b0;
      rel_cfg    <= 1'b0;
      rel_bad    <= 1'b0;
      rel_slot   <= '0;
      rsp_taken  <= 1'b0;
    end else begin
      if (win) begin
        head       <= head_next;
        cover_left <= COVER_FRAMES;
        rel_slot   <= win_slot;
      end else if (stage2_valid && covered) begin
        cover_left <= cover_left - 4'd1;
      end
      rel_valid <= win || rsp_release;
      rel_cfg   <= rsp_release;
      rel_bad   <= win && !win_complete;
      rsp_taken <= rsp_release;
    end
  end

  // Response drops and late releases
  // The response register lives in the clk_frm reset alone, so its drop does too. A retirement
  // while the crossing is in reset drops a held response as any other retirement does.
  always_ff @(posedge clk or negedge frm_rst_n) begin
    if (!frm_rst_n) begin
      rsp_late <= 1'b0;
      ev_late  <= 1'b0;
    end else begin
      rsp_late <= (rsp_candidate && !rsp_release) || stage1_rsp_stale || (retire_all && rsp_held);
      ev_late  <= decide && ((tags_due && (covered || due_multiple)) || (win && !win_complete));
    end
  end

  // TAG STATE
  always_comb begin
    for (int i = 0; i < N_TAGS; i++) begin
      tag_live_next[i] = tag_take[i] || (tag_live[i] && !retire_all && !(decide && tag_due[i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_live <= '0;
    end else begin
      tag_live <= tag_live_next;
    end
  end

  // Entry gates
  // An entry that is not live loads its frame, slot and a zero count on every READ that
  // names it, taken or not. A dropped READ leaves the entry not live, where these fields
  // are never read, and the enables stay clear of the live-bit lookup and the free-slot search.
  logic [N_TAGS-1:0] tag_accept;
  logic [N_TAGS-1:0] tag_beat;
  logic [N_TAGS-1:0] tag_count;

  always_comb begin
    for (int i = 0; i < N_TAGS; i++) begin
      tag_accept[i] = dsp_read && dsp_tag == TAG_BITS'(i) && !tag_live[i];
      tag_beat[i]   = beat_valid && beat_tag == INDEX_BITS'(i);
      tag_count[i]  = tag_accept[i] || tag_beat[i];
    end
  end

  for (genvar i = 0; i < N_TAGS; i++) begin : g_entry
    logic accept_clk;
    logic count_clk;

    clock_gate u_cg_accept (
      .clk     (clk),
      .en      (tag_accept[i]),
      .test_en (scan_en),
      .gclk    (accept_clk)
    );

    clock_gate u_cg_count (
      .clk     (clk),
      .en      (tag_count[i]),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge accept_clk) begin
      tag_frame[i] <= dsp_sched;
      tag_slot[i]  <= slot_first_free;
    end

    always_ff @(posedge count_clk) begin
      tag_beats[i] <= tag_accept[i] ? 6'd0 : beat_count_next;
    end
  end

  // SLOT STATE
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_walk;
  logic [SLOTS-1:0] slot_win;
  logic [SLOTS-1:0] slot_retire;
  logic [SLOTS-1:0] slot_finish;
  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] slot_done_now;
  logic [SLOTS-1:0] slot_free_next;
  logic [SLOTS-1:0] slot_owned_next;
  logic [SLOTS-1:0] slot_sending_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_take[s]   = take && slot_first_free == 6'(s);
      slot_last[s]   = cpl_last && cpl_slot == 6'(s);
      slot_walk[s]   = cpl_walk && cpl_slot == 6'(s);
      slot_win[s]    = win && win_slot == 6'(s);
      slot_retire[s] = slot_owned[s] && (retire_all || (decide && slot_due[s] && !slot_win[s]));
      slot_finish[s] = rel_done && slot_sending[s];
    end
  end

  // A last beat in the cycle of a retire or a release end counts as done.
  assign slot_waiting  = ~(slot_free | slot_owned | slot_sending);
  assign slot_done_now = slot_done | (slot_last & (slot_owned | slot_sending));

  assign slot_free_next    = (slot_free & ~slot_take)
                           | (slot_waiting & (slot_last | slot_walk))
                           | ((slot_retire | slot_finish) & slot_done_now);
  assign slot_owned_next   = (slot_owned & ~slot_retire & ~slot_win) | slot_take;
  assign slot_sending_next = (slot_sending & ~slot_finish) | slot_win;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free    <= '0;
      slot_owned   <= '0;
      slot_sending <= '0;
      slot_done    <= '0;
    end else begin
      slot_free    <= slot_free_next;
      slot_owned   <= slot_owned_next;
      slot_sending <= slot_sending_next;
      slot_done    <= slot_done_now & (slot_owned_next | slot_sending_next);
    end
  end

  // Slot-to-tag gates
  // Every free slot loads the tag of each READ, so that the enable needs no free-slot
  // search. Only the slot that is taken becomes owned, and the entry of a slot that is
  // not owned is never read.
  logic [SLOTS-1:0] slot_load;

  assign slot_load = {SLOTS{dsp_read}} & slot_free;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic tag_clk;

    clock_gate u_cg_tag (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      slot_tag[s] <= tag_index;
    end
  end

  // INVARIANTS
  // The checks sample rst_n synchronously, which is harmless because they drive no logic.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((slot_free & slot_owned) == '0)
        else $error("read slot both free and owned");
      assert ((slot_free & slot_sending) == '0 && (slot_owned & slot_sending) == '0)
        else $error("sending read slot also free or owned");
      assert ((slot_sending & (slot_sending - 1'b1)) == '0)
        else $error("more than one release sending");
      assert (!rel_done || slot_sending != '0)
        else $error("rel_done with no slot sending");
      assert (!rd_cmd_push || cmd_room)
        else $error("read command pushed without room");
      assert (!dsp_read || tag_bad == (!tag_in_range || tag_live[tag_index]))
        else $error("registered live-bit lookup differs from the live bit of the READ's tag");
      assert (!nf_jump || nf_start)
        else $error("numbering jump without a north frame start");
      assert (!(nf_start && stage1_valid && !retire_all))
        else $error("north frame starts one cycle apart without a retire-all");
      assert (!win || (slot_due[win_slot] && slot_tag[win_slot] == win_tag))
        else $error("release winner does not own its slot");
      assert (!(beat_valid && tag_live[beat_tag] && tag_beats[beat_tag] == FULL_BEATS))
        else $error("beat beyond the 32nd for a live tag");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
