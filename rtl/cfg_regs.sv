// Configuration and status registers, event counters and the configuration read response.
module cfg_regs #(
  parameter int N_TAGS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   mod_id,

  // DISPATCH
  input  logic         dsp_write,
  input  logic         dsp_wdata,
  input  logic         dsp_cfg_wr,
  input  logic         dsp_cfg_rd,
  input  logic [7:0]   dsp_reg,
  // No writable field reaches above bit 13.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  dsp_reg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  dsp_sched,

  // LIVE STATUS
  input  logic [11:0]  frame_count,
  input  logic         synced,
  input  logic         rd_slots_ready,
  input  logic         wr_slots_ready,
  input  logic [15:0]  wslot_busy,
  input  logic [15:0]  wslot_full,

  // CONTROL
  output logic         chain_end,
  output logic [11:0]  north_offset,

  // RESPONSE REGISTER
  output logic         rsp_valid,
  output logic [11:0]  rsp_frame,
  output logic [127:0] rsp_data,
  input  logic         rsp_taken,
  input  logic         rsp_late,

  // EVENTS
  input  logic         ev_crc,
  input  logic         ev_unknown,
  input  logic         ev_unsynced,
  input  logic         ev_window,
  input  logic         ev_tag,
  input  logic         ev_noslot,
  input  logic         ev_rd_full,
  input  logic         ev_rd_notready,
  input  logic         ev_late,
  input  logic         ev_retire_all,
  input  logic         ev_beat_drop,
  input  logic         ev_wbusy,
  input  logic         ev_wnotfull,
  input  logic [3:0]   ev_wnotfull_slot,
  input  logic         ev_wr_full,
  input  logic         ev_wr_notready,

  input  logic         scan_en
);

  localparam int COUNTERS = 14;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_NORTH_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_FRAME        = 8'h03;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_WBUSY        = 8'h05;
  localparam logic [7:0] ADDR_WDROP        = 8'h06;

  localparam logic [15:0] ID_MAGIC = 16'h4352;
  localparam logic [7:0]  ID_TAGS  = 8'(N_TAGS);

  // REGISTERS
  logic [COUNTERS-1:0]       status;
  logic [15:0]               counter [COUNTERS];
  logic                      wdrop_valid;
  logic [3:0]                wdrop_slot;

  // WRITE DECODE
  logic                      write_status;
  logic                      write_wdrop;
  logic                      write_counter;

  // EVENTS
  logic                      rsp_busy_drop;
  logic [COUNTERS-1:0][1:0]  increment;  // events per counter in this cycle
  logic [COUNTERS-1:0]       counts;
  logic [COUNTERS-1:0]       wake;       // counts or may count in this cycle

  // GATED CLOCKS
  logic                      status_en;
  logic                      status_clk;
  logic                      offset_en;
  logic                      offset_clk;
  logic                      rsp_load;
  logic                      rsp_clk;

  // READ
  logic [31:0]               read_value;
  logic [7:0]                rsp_reg;
  logic [31:0]               rsp_value;

  // WRITE DECODE
  assign write_status  = dsp_cfg_wr && dsp_reg == ADDR_STATUS;
  assign write_wdrop   = dsp_cfg_wr && dsp_reg == ADDR_WDROP;
  assign write_counter = dsp_cfg_wr && dsp_reg[7:4] == 4'h1;

  // EVENT MAP
  // A CFG_RD that finds the response register busy and a late response can fall in one cycle,
  // so CFG_RSP_DROP takes two counts.
  assign rsp_busy_drop = dsp_cfg_rd && rsp_valid;

  always_comb begin
    increment[0]  = {1'b0, ev_crc};
    increment[1]  = {1'b0, ev_unknown};
    increment[2]  = {1'b0, ev_unsynced};
    increment[3]  = {1'b0, ev_window};
    increment[4]  = {1'b0, ev_tag};
    increment[5]  = {1'b0, ev_noslot};
    increment[6]  = {1'b0, ev_rd_full || ev_wr_full};
    increment[7]  = {1'b0, ev_rd_notready || ev_wr_notready};
    increment[8]  = {1'b0, ev_wbusy};
    increment[9]  = {1'b0, ev_wnotfull};
    increment[10] = {1'b0, ev_late};
    increment[11] = {1'b0, ev_retire_all};
    increment[12] = {1'b0, ev_beat_drop};
    increment[13] = {1'b0, rsp_busy_drop} + {1'b0, rsp_late};

    for (int i = 0; i < COUNTERS; i++) begin
      counts[i] = increment[i] != 2'd0;
    end
  end

  // Write drops are decided from the write buffer's slot lookups, too deep for a gate enable.
  // Their counters and STATUS wake on any WRITE or WDATA dispatch instead and count as before.
  always_comb begin
    wake    = counts;
    wake[6] = ev_rd_full || dsp_write;
    wake[8] = dsp_write || dsp_wdata;
    wake[9] = dsp_write;
  end

  // COUNTERS
  // A write clears the counter even when it counts in the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] counter_sum;
    logic        clear;
    logic        count_en;
    logic        count_clk;

    assign counter_sum = {1'b0, counter[i]} + {15'd0, increment[i]};
    assign clear       = write_counter && dsp_reg[3:0] == 4'(i);
    assign count_en    = wake[i] || clear;

    clock_gate u_cg_counter (
      .clk     (clk),
      .en      (count_en),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= '0;
      end else if (counter_sum[16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= counter_sum[15:0];
      end
    end
  end

  // STATUS
  // A STATUS bit that sets in the cycle it is cleared stays set.
  assign status_en = (|wake) || write_status;

  clock_gate u_cg_status (
    .clk     (clk),
    .en      (status_en),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write_status) begin
      status <= (status & ~dsp_reg_data[COUNTERS-1:0]) | counts;
    end else begin
      status <= status | counts;
    end
  end

  // NORTH OFFSET
  assign offset_en = dsp_cfg_wr && dsp_reg == ADDR_NORTH_OFFSET;

  clock_gate u_cg_offset (
    .clk     (clk),
    .en      (offset_en),
    .test_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_offset <= '0;
    end else begin
      north_offset <= dsp_reg_data[11:0];
    end
  end

  // CONTROL AND WRITE DROP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_end    <= 1'b0;
      wdrop_valid  <= 1'b0;
      wdrop_slot   <= '0;
    end else begin
      // READ and WRITE drops are reported at least three cycles apart, so each pair is merged by an OR.
      assert (!(ev_rd_full && ev_wr_full));
      assert (!(ev_rd_notready && ev_wr_notready));

      if (dsp_cfg_wr && dsp_reg == ADDR_CTRL) begin
        chain_end <= dsp_reg_data[0];
      end

      if (write_wdrop) begin
        wdrop_valid <= 1'b0;
        wdrop_slot  <= '0;
      end else if (ev_wnotfull) begin
        wdrop_valid <= 1'b1;
        wdrop_slot  <= ev_wnotfull_slot;
      end
    end
  end

  // READ MUX
  // The address is known only from the dispatch cycle, so the whole read mux sits in front of the
  // response register. It is an address decode and a 21-input AND-OR, about ten gate levels.
  always_comb begin
    read_value = '0;
    case (dsp_reg)
      ADDR_ID:           read_value = {ID_MAGIC, ID_TAGS, 5'd0, mod_id};
      ADDR_CTRL:         read_value = {31'd0, chain_end};
      ADDR_NORTH_OFFSET: read_value = {20'd0, north_offset};
      ADDR_FRAME:        read_value = {13'd0, wr_slots_ready, rd_slots_ready, synced, 4'd0, frame_count};
      ADDR_STATUS:       read_value = {{(32 - COUNTERS){1'b0}}, status};
      ADDR_WBUSY:        read_value = {wslot_full, wslot_busy};
      ADDR_WDROP:        read_value = {wdrop_valid, 27'd0, wdrop_slot};
      default: begin
        if (dsp_reg[7:4] == 4'h1 && dsp_reg[3:0] < 4'(COUNTERS)) begin
          read_value = {16'd0, counter[dsp_reg[3:0]]};
        end
      end
    endcase
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      assert (!((rsp_taken || rsp_late) && !rsp_valid));

      if (rsp_load) begin
        rsp_valid <= 1'b1;
      end else if (rsp_taken || rsp_late) begin
        rsp_valid <= 1'b0;
      end
    end
  end

  assign rsp_load = dsp_cfg_rd && !rsp_valid;

  clock_gate u_cg_response (
    .clk     (clk),
    .en      (rsp_load),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_frame <= dsp_sched;
    rsp_reg   <= dsp_reg;
    rsp_value <= read_value;
  end

  assign rsp_data = {rsp_reg, 88'd0, rsp_value};

endmodule
