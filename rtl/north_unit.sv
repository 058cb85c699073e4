// North link pass, frame numbering and the merge of own frames.
module north_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xrst_n,

  // NORTHBOUND LINK
  input  logic [35:0]  nbi_data,
  input  logic         nbi_sof,
  output logic [35:0]  nbo_data,
  output logic         nbo_sof,
  input  logic         sbi_sof,

  // NUMBERING
  input  logic         chain_end,
  input  logic [11:0]  frame_count,
  input  logic [11:0]  north_offset,
  output logic         nf_start,
  output logic [11:0]  nf_target,
  output logic         nf_jump,

  // RELEASE
  input  logic         rel_valid,
  input  logic         rel_cfg,
  input  logic         rel_bad,
  input  logic [5:0]   rel_slot,
  output logic         rel_done,
  // Bits 119:32 of a response are zero by format and are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // READ-RETURN MACROS
  output logic         rb_rd_en,
  output logic [9:0]   rb_rd_addr,
  input  logic [127:0] rb_rd_data,

  // SCAN
  input  logic         scan_en
);

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_SEED = 16'hFFFF;
  localparam logic [15:0] IDLE_CRC = 16'h95F5;                  // CRC of 128 zero bits, inverted

  // CRC MATRIX
  // The 64-bit CRC step is expanded at elaboration into one XOR mask per output
  // bit over {crc, data}, so that each bit maps to a balanced tree and not to a
  // 64-stage ripple.
  function automatic logic [1279:0] crc_matrix();
    logic [1279:0] state;
    logic [79:0]   feedback;
    for (int k = 0; k < 16; k++) begin
      state[80*k +: 80] = 80'd1 << (64 + k);
    end
    for (int i = 63; i >= 0; i--) begin
      feedback = state[80*15 +: 80] ^ (80'd1 << i);
      for (int k = 15; k > 0; k--) begin
        state[80*k +: 80] = CRC_POLY[k] ? state[80*(k-1) +: 80] ^ feedback : state[80*(k-1) +: 80];
      end
      state[0 +: 80] = feedback;
    end
    return state;
  endfunction

  localparam logic [1279:0] CRC_MATRIX = crc_matrix();

  function automatic logic [15:0] crc_update(input logic [15:0] crc_in, input logic [63:0] data);
    logic [15:0] crc;
    for (int k = 0; k < 16; k++) begin
      crc[k] = ^({crc_in, data} & CRC_MATRIX[80*k +: 80]);
    end
    return crc;
  endfunction

  // PASS PATH
  logic [35:0] in_data;
  logic        in_sof;
  logic [35:0] hop_data;
  logic        hop_sof;
  logic [35:0] merge_data;
  logic        merge_sof;
  logic        south_sof;                                       // sbi_sof at the west pins
  logic        south_sof_hop;
  logic        frame_sof;
  logic [1:0]  phase;                                           // slot cycle at the merge mux
  logic        slot_last;
  logic        merge_sel;
  logic [35:0] shift_word [3];

  assign frame_sof = chain_end ? south_sof : in_sof;
  assign slot_last = phase == 2'd3;

  always_ff @(posedge clk) begin
    in_data  <= nbi_data;
    hop_data <= in_data;

    // Idle frames at a chain end
    if (chain_end) begin
      merge_data <= {20'd0, (phase == 2'd2) ? IDLE_CRC : 16'd0};
    end else begin
      merge_data <= hop_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sof        <= 1'b0;
      hop_sof       <= 1'b0;
      merge_sof     <= 1'b0;
      south_sof     <= 1'b0;
      south_sof_hop <= 1'b0;
      phase         <= 2'd0;
      nbo_data      <= '0;
      nbo_sof       <= 1'b0;
    end else begin
      in_sof        <= nbi_sof;
      hop_sof       <= in_sof;
      south_sof     <= sbi_sof;
      south_sof_hop <= south_sof;
      merge_sof     <= chain_end ? south_sof_hop : hop_sof;

      // Phase lock
      // A start marker in the input register is two cycles ahead of slot cycle 0.
      if (frame_sof) begin
        phase <= 2'd3;
      end else begin
        phase <= phase + 2'd1;
      end

      // Merge and output register
      nbo_data <= merge_sel ? shift_word[0] : merge_data;
      nbo_sof  <= merge_sof;
    end
  end

  // NUMBERING
  // Frame starts reach the tracker only once the phase has locked. A start marker out of
  // phase later (a relock) puts two starts closer than a frame, so it counts as a jump.
  logic [11:0] target_next;
  logic        numbered;
  logic        locked;
  logic        relock;

  assign target_next = frame_count + north_offset + 12'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nf_start <= 1'b0;
      nf_jump  <= 1'b0;
      numbered <= 1'b0;
      locked   <= 1'b0;
      relock   <= 1'b0;
    end else begin
      relock   <= frame_sof && locked && phase != 2'd2;
      nf_start <= slot_last && locked;
      nf_jump  <= slot_last && locked && numbered && (relock || target_next != nf_target + 12'd1);
      if (frame_sof) begin
        locked <= 1'b1;
      end
      if (slot_last && locked) begin
        numbered <= 1'b1;
      end
    end
  end

  logic target_clk;

  clock_gate u_cg_target (
    .clk     (clk),
    .en      (slot_last),
    .test_en (scan_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk) begin
    nf_target <= target_next;
  end

  // ROW READS
  logic       tag_start;
  logic       rsp_start;
  logic       reading;
  logic [1:0] row_cycle;
  logic       row_issue;
  logic       release_bad;
  logic       release_clk;

  assign tag_start = rel_valid && !rel_cfg;
  assign rsp_start = rel_valid && rel_cfg;
  assign row_issue = reading && row_cycle == 2'd3;

  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      reading   <= 1'b0;
      row_cycle <= 2'd0;
      rb_rd_en  <= 1'b0;
    end else begin
      assert (!(tag_start && reading));

      rb_rd_en <= tag_start || row_issue;
      if (tag_start) begin
        reading   <= 1'b1;
        row_cycle <= 2'd0;
      end else if (reading) begin
        row_cycle <= row_cycle + 2'd1;
        if (row_issue && rb_rd_addr[3:0] == 4'd14) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // The slot half of the row address loads only at a release, on its own gate, and the
  // row half steps on the ungated clock, so Verilator sees two clocks on rb_rd_addr.
  clock_gate u_cg_release (
    .clk     (clk),
    .en      (tag_start),
    .test_en (scan_en),
    .gclk    (release_clk)
  );

  /* verilator lint_off MULTIDRIVEN */
  always_ff @(posedge release_clk) begin
    rb_rd_addr[9:4] <= rel_slot;
    release_bad     <= rel_bad;
  end

  always_ff @(posedge clk) begin
    if (tag_start) begin
      rb_rd_addr[3:0] <= 4'd0;
    end else if (row_issue) begin
      rb_rd_addr[3:0] <= rb_rd_addr[3:0] + 4'd1;
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  // FRAME BUILD
  logic [127:0] capture;
  logic [127:0] transfer;
  logic         transfer_bad;
  logic [7:0]   rsp_register;
  logic [31:0]  rsp_value;
  logic [15:0]  crc_high;
  logic [15:0]  crc_full;
  logic [143:0] hold;
  logic         hold_full;
  logic [1:0]   row_pipe;                                       // row at the macro, row in capture
  logic [2:0]   rsp_pipe;                                       // response waiting for the transfer slot
  logic [2:0]   build_pipe;                                     // transfer, first CRC half, second CRC half

  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      row_pipe   <= '0;
      rsp_pipe   <= '0;
      build_pipe <= '0;
      rel_done   <= 1'b0;
      hold_full  <= 1'b0;
      merge_sel  <= 1'b0;
    end else begin
      row_pipe   <= {row_pipe[0], rb_rd_en};
      rsp_pipe   <= {rsp_pipe[1:0], rsp_start};
      build_pipe <= {build_pipe[1:0], row_pipe[1] || rsp_pipe[2]};
      rel_done   <= row_pipe[0] && rb_rd_addr[3:0] == 4'd15;
      hold_full  <= build_pipe[2] || (hold_full && !slot_last);
      if (slot_last) begin
        merge_sel <= hold_full;
      end
    end
  end

  // BUILD GATES
  logic capture_clk;
  logic response_clk;
  logic transfer_clk;
  logic crc_high_clk;
  logic crc_full_clk;
  logic hold_clk;

  clock_gate u_cg_capture (
    .clk     (clk),
    .en      (row_pipe[0]),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  clock_gate u_cg_response (
    .clk     (clk),
    .en      (rsp_start),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  clock_gate u_cg_transfer (
    .clk     (clk),
    .en      (row_pipe[1] || rsp_pipe[2]),
    .test_en (scan_en),
    .gclk    (transfer_clk)
  );

  clock_gate u_cg_crc_high (
    .clk     (clk),
    .en      (build_pipe[0]),
    .test_en (scan_en),
    .gclk    (crc_high_clk)
  );

  clock_gate u_cg_crc_full (
    .clk     (clk),
    .en      (build_pipe[1]),
    .test_en (scan_en),
    .gclk    (crc_full_clk)
  );

  clock_gate u_cg_hold (
    .clk     (clk),
    .en      (build_pipe[2]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  // The macro output goes straight into the capture register, because DOUT arrives late
  // in the cycle. Its gate opens only in the cycle of a row read.
  always_ff @(posedge capture_clk) begin
    capture <= rb_rd_data;
  end

  always_ff @(posedge response_clk) begin
    rsp_register <= rsp_data[127:120];
    rsp_value    <= rsp_data[31:0];
  end

  // Transfer register
  always_ff @(posedge transfer_clk) begin
    if (row_pipe[1]) begin
      transfer     <= capture;
      transfer_bad <= release_bad;
    end else begin
      transfer     <= {rsp_register, 88'd0, rsp_value};
      transfer_bad <= 1'b0;
    end
  end

  // CRC stages and hold register
  always_ff @(posedge crc_high_clk) begin
    crc_high <= crc_update(CRC_SEED, transfer[127:64]);
  end

  always_ff @(posedge crc_full_clk) begin
    crc_full <= crc_update(crc_high, transfer[63:0]);
  end

  always_ff @(posedge hold_clk) begin
    hold <= {transfer, crc_full ^ {16{transfer_bad}}};
  end

  // OUTPUT SHIFT
  // Word 3 is taken from the hold register one cycle after the load. The next
  // frame reaches the hold register two cycles after the load, so word 3 is
  // still there, and the shift register needs only three words.
  always_ff @(posedge clk) begin
    if (slot_last) begin
      shift_word[0] <= hold[143:108];
      shift_word[1] <= hold[107:72];
      shift_word[2] <= hold[71:36];
    end else begin
      shift_word[0] <= shift_word[1];
      shift_word[1] <= shift_word[2];
      shift_word[2] <= hold[35:0];
    end
  end

endmodule
