// Read-return buffer control: beat writes, read slot bookkeeping and completions.
module read_buffer (
  input  logic        clk_mem,
  input  logic        mem_rst_n,
  input  logic        xmem_rst_n,
  input  logic        ready_rst_n,
  input  logic        clk_frm,
  input  logic        xfrm_rst_n,

  // CONTROLLER READ DATA
  input  logic        mc_rd_valid,
  input  logic [5:0]  mc_rd_id,
  input  logic [4:0]  mc_rd_beat,
  input  logic [63:0] mc_rd_data,
  output logic        mc_rd_ready,

  // MEMORY PORT
  input  logic        rd_issue,
  input  logic [5:0]  rd_issue_slot,

  // READ-RETURN MACROS
  output logic        rb_wr_even,
  output logic        rb_wr_odd,
  output logic [9:0]  rb_wr_addr,
  output logic [63:0] rb_wr_data,

  // COMPLETIONS
  output logic        cpl_valid,
  output logic [2:0]  cpl_kind,
  output logic [5:0]  cpl_slot,

  // SCAN
  input  logic        scan_en
);

  localparam int SLOTS = 64;

  localparam logic [2:0] KIND_BEAT     = 3'd0;
  localparam logic [2:0] KIND_LAST     = 3'd1;
  localparam logic [2:0] KIND_FREE     = 3'd2;
  localparam logic [2:0] KIND_WALK_END = 3'd3;
  localparam logic [2:0] KIND_DROP     = 3'd4;

  // INPUT REGISTERS
  logic        in_valid;
  logic [5:0]  in_slot;
  logic [4:0]  in_beat;
  logic [63:0] in_data;

  // Beat acceptance
  // mc_rd_ready falls at once with either reset pin, so after a fall of rst_frm_n late in a
  // cycle the controller may count the next edge's beat as taken or not, by its input delay.
  // The block takes beats on ready_taken, the value that the ready flop was given, which falls
  // an edge after the crossing reset. A beat taken while mc_rd_ready is low is claimed, and a
  // controller that did not count it holds it and presents it again, which is then ignored.
  // The claim lasts only while mc_rd presents the claimed beat with mc_rd_ready low: it ends at
  // the first edge at which mc_rd_valid is low, another slot or beat is presented, or the beat
  // passes with mc_rd_ready high (its repeat, ignored at that edge).
  logic        ready_taken;
  logic        claim_valid;
  logic [5:0]  claim_slot;
  logic [4:0]  claim_beat;
  logic        repeat_beat;
  logic        take_beat;

  assign repeat_beat = claim_valid && mc_rd_id == claim_slot && mc_rd_beat == claim_beat;
  assign take_beat   = mc_rd_valid && ready_taken && !repeat_beat;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take_beat;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      claim_valid <= 1'b0;
      claim_slot  <= '0;
      claim_beat  <= '0;
    end else if (take_beat && !mc_rd_ready) begin
      claim_valid <= 1'b1;
      claim_slot  <= mc_rd_id;
      claim_beat  <= mc_rd_beat;
    end else if (!(repeat_beat && mc_rd_valid && !mc_rd_ready)) begin
      claim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_mem) begin
    in_slot <= mc_rd_id;
    in_beat <= mc_rd_beat;
    in_data <= mc_rd_data;
  end

  // SLOT STATE
  logic [SLOTS-1:0] pending;
  /* verilator lint_off MULTIDRIVEN */
  logic [4:0]       beat_count [SLOTS];                          // one gated process per slot
  /* verilator lint_on MULTIDRIVEN */
  logic [SLOTS-1:0] slot_hit;
  logic             hit;
  logic [4:0]       hit_count;
  logic             last_beat;

  assign hit       = in_valid && pending[in_slot];
  assign hit_count = beat_count[in_slot];
  assign last_beat = hit_count == 5'd31;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_hit[slot] = in_valid && pending[slot] && in_slot == 6'(slot);
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      pending <= '0;
    end else begin
      assert (!(rd_issue && pending[rd_issue_slot]));
      assert (!(rd_issue && beat_count[rd_issue_slot] != 5'd0));

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rd_issue && rd_issue_slot == 6'(slot)) begin
          pending[slot] <= 1'b1;
        end else if (slot_hit[slot]) begin
          pending[slot] <= !last_beat;
        end
      end
    end
  end

  // Beat counters
  // A new READ leaves its counter alone. It is already zero, since the 32nd
  // beat wraps it and mem_rst_n clears it.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic count_clk;

    clock_gate u_cg_count (
      .clk     (clk_mem),
      .en      (slot_hit[slot]),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge mem_rst_n) begin
      if (!mem_rst_n) begin
        beat_count[slot] <= '0;
      end else begin
        beat_count[slot] <= hit_count + 5'd1;
      end
    end
  end

  // BEAT WRITE
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      rb_wr_even <= 1'b0;
      rb_wr_odd  <= 1'b0;
    end else begin
      rb_wr_even <= hit && !in_beat[0];
      rb_wr_odd  <= hit && in_beat[0];
    end
  end

  always_ff @(posedge clk_mem) begin
    rb_wr_addr <= {in_slot, in_beat[4:1]};
    rb_wr_data <= in_data;
  end

  // SLOT WALK
  logic [6:0] walk_count;                                       // slot under report, 64 for the walk end
  logic       walk_done;
  logic       walk_end;
  logic       walk_step;
  logic       walk_report;
  logic       cpl_room;

  assign walk_end    = walk_count[6];
  assign walk_step   = !walk_done && cpl_room;
  assign walk_report = walk_end || !pending[walk_count[5:0]];

  logic walk_clk;

  clock_gate u_cg_walk (
    .clk     (clk_mem),
    .en      (walk_step),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge xmem_rst_n) begin
    if (!xmem_rst_n) begin
      walk_count <= '0;
      walk_done  <= 1'b0;
    end else begin
      walk_count <= walk_count + 7'd1;
      walk_done  <= walk_end;
    end
  end

  // COMPLETION PUSH
  logic       cpl_push;
  logic [8:0] cpl_word;
  logic [8:0] cpl_head;

  always_ff @(posedge clk_mem or negedge xmem_rst_n) begin
    if (!xmem_rst_n) begin
      cpl_push <= 1'b0;
    end else begin
      assert (!(in_valid && !walk_done));

      cpl_push <= in_valid || (walk_step && walk_report);
    end
  end

  // READY
  // The port flop is cleared at once by either pin (ready_rst_n), the copy that takes beats only
  // by mem_rst_n. Outside the cycles after a fall of rst_frm_n the two are equal.
  always_ff @(posedge clk_mem or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      mc_rd_ready <= 1'b0;
    end else begin
      mc_rd_ready <= walk_done && cpl_room;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      ready_taken <= 1'b0;
    end else begin
      ready_taken <= walk_done && cpl_room;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!walk_done) begin
      cpl_word <= {walk_end ? KIND_WALK_END : KIND_FREE, walk_count[5:0]};
    end else if (!hit) begin
      cpl_word <= {KIND_DROP, in_slot};
    end else begin
      cpl_word <= {last_beat ? KIND_LAST : KIND_BEAT, in_slot};
    end
  end

  // COMPLETION FIFO
  gray_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (4),
    .ROOM       (4)                                             // beats already past mc_rd_ready
  ) u_cpl_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (xmem_rst_n),
    .wr_push  (cpl_push),
    .wr_data  (cpl_word),
    .wr_room  (cpl_room),
    .rd_clk   (clk_frm),
    .rd_rst_n (xfrm_rst_n),
    .rd_valid (cpl_valid),
    .rd_data  (cpl_head),
    .rd_pop   (cpl_valid)
  );

  assign cpl_kind = cpl_head[8:6];
  assign cpl_slot = cpl_head[5:0];

endmodule
