// Command issue and write-data streaming toward the SDRAM controller.
module mem_port (
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND FIFO
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_pop,

  // CONTROLLER
  output logic        mc_cmd_valid,
  output logic [63:0] mc_cmd_data,
  input  logic        mc_cmd_ready,
  output logic        mc_wd_valid,
  output logic [63:0] mc_wd_data,
  output logic        mc_wd_last,
  input  logic        mc_wd_ready,

  // SLOT HANDSHAKES
  output logic        rd_issue,
  output logic [5:0]  rd_issue_slot,
  output logic        ws_issue,
  output logic [3:0]  ws_issue_slot,
  output logic        ws_done,
  output logic [3:0]  ws_done_slot,

  // MACRO READ PORT
  output logic        wb_rd_en,
  output logic [8:0]  wb_rd_addr,
  input  logic [63:0] wb_rd_data,

  input  logic        scan_en
);

  // Beats issued and not yet taken by the controller. Five cover the four-edge loop from
  // issue to acceptance, so a burst runs at one beat a cycle while mc_wd_ready stays high.
  localparam logic [2:0] CREDITS = 3'd5;

  // COMMAND REGISTER AND WRITE QUEUE
  logic       cmd_write;
  logic       cmd_accept;
  logic       write_accept;
  logic       queue_valid;
  logic [3:0] queue_slot;

  // BURST CONTROL
  logic       burst_active;
  logic       burst_start;
  logic       burst_done;
  logic [3:0] burst_slot;
  logic       read_left;
  logic       read_en;
  logic [4:0] read_beat;
  logic       issue;
  logic       final_issue;
  logic [2:0] outstanding;

  // READ PIPELINE
  logic        mem_valid;
  logic        mem_last;
  logic        cap_valid;
  logic        cap_last;
  logic [63:0] cap_data;

  // SKID BUFFER
  logic [3:0][63:0] skid_data;
  logic [3:0]       skid_last;
  logic [1:0]       skid_head;
  logic [1:0]       skid_tail;
  logic [2:0]       skid_count;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;

  // OUTPUT STAGE
  logic wd_accept;
  logic out_free;
  logic out_next_valid;
  logic out_load;

  // GATED CLOCKS
  logic cmd_clk;
  logic cap_clk;
  logic out_clk;

  // COMMAND POP
  // A command is popped only into an empty register, which keeps mc_cmd_ready away from the FIFO
  // pointers. A WRITE also waits while another WRITE sits in the queue, so bursts keep command order.
  assign cmd_write = cmd_data[63];
  assign cmd_pop   = cmd_valid & ~mc_cmd_valid & ~(cmd_write & queue_valid);

  assign ws_issue      = cmd_pop & cmd_write;
  assign ws_issue_slot = cmd_data[59:56];

  assign cmd_accept   = mc_cmd_valid & mc_cmd_ready;
  assign write_accept = cmd_accept & mc_cmd_data[63];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
    end else if (cmd_pop) begin
      mc_cmd_valid <= 1'b1;
    end else if (mc_cmd_ready) begin
      mc_cmd_valid <= 1'b0;
    end
  end

  clock_gate u_cg_cmd (
    .clk     (clk),
    .en      (cmd_pop),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_cmd_data <= '0;
    end else begin
      mc_cmd_data <= cmd_data;
    end
  end

  // READ ISSUE
  // The read slot turns pending when its command leaves the FIFO, not when the controller takes it.
  // A command held on mc_cmd through a reset of clk_frm alone then keeps its slot out of the walk.
  assign rd_issue      = cmd_pop & ~cmd_write;
  assign rd_issue_slot = cmd_data[61:56];

  // WRITE QUEUE
  assign burst_start = queue_valid & ~burst_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      if (write_accept) begin
        queue_valid <= 1'b1;
      end else if (burst_start) begin
        queue_valid <= 1'b0;
      end

      if (write_accept) begin
        assert (!queue_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      queue_slot <= mc_cmd_data[59:56];
    end
  end

  // BURST CONTROL
  assign issue       = read_left & (outstanding != CREDITS);
  assign final_issue = issue & (read_en ? read_beat == 5'd30 : read_beat == 5'd31);
  assign burst_done  = wd_accept & mc_wd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      read_left    <= 1'b0;
      ws_done      <= 1'b0;
    end else begin
      if (burst_start) begin
        burst_active <= 1'b1;
      end else if (burst_done) begin
        burst_active <= 1'b0;
      end

      if (burst_start) begin
        read_left <= 1'b1;
      end else if (final_issue) begin
        read_left <= 1'b0;
      end

      ws_done <= burst_done;

      if (burst_start) begin
        assert (read_beat == 5'd0 && outstanding == 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_slot <= queue_slot;
    end
  end

  // A new burst starts no earlier than the edge after ws_done rises, so the slot is still in place
  assign ws_done_slot = burst_slot;

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      case ({issue, wd_accept})
        2'b10:   outstanding <= outstanding + 3'd1;
        2'b01:   outstanding <= outstanding - 3'd1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  // MACRO READ
  // The beat counter is also the macro address and steps at the edge that samples it
  assign wb_rd_en   = read_en;
  assign wb_rd_addr = {burst_slot, read_beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_beat <= '0;
      mem_valid <= 1'b0;
      mem_last  <= 1'b0;
      cap_valid <= 1'b0;
      cap_last  <= 1'b0;
    end else begin
      read_en <= issue;
      if (read_en) begin
        read_beat <= read_beat + 5'd1;
      end

      mem_valid <= read_en;
      mem_last  <= read_en & (read_beat == 5'd31);

      cap_valid <= mem_valid;
      cap_last  <= mem_last;
    end
  end

  // Capture the macro output with no logic in front, because it settles 6.62 ns after the sampling edge.
  // The gate opens one edge after each macro read, the only edges whose word is used.
  clock_gate u_cg_capture (
    .clk     (clk),
    .en      (mem_valid),
    .test_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_data <= wb_rd_data;
  end

  // SKID BUFFER
  assign wd_accept  = mc_wd_valid & mc_wd_ready;
  assign out_free   = ~mc_wd_valid | mc_wd_ready;
  assign skid_empty = skid_count == 3'd0;
  assign skid_pop   = out_free & ~skid_empty;
  assign skid_push  = cap_valid & ~(out_free & skid_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end

      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end

      case ({skid_push, skid_pop})
        2'b10:   skid_count <= skid_count + 3'd1;
        2'b01:   skid_count <= skid_count - 3'd1;
        default: skid_count <= skid_count;
      endcase

      if (skid_push && !skid_pop) begin
        assert (skid_count != 3'd4);
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_skid
    logic entry_en;
    logic entry_clk;

    // The entry at the tail is free, so it loads every captured word, pushed or not.
    // Only the tail pointer follows mc_wd_ready, which thereby stays out of the gate enables.
    assign entry_en = cap_valid && skid_tail == 2'(i);

    clock_gate u_cg_skid (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      skid_data[i] <= cap_data;
      skid_last[i] <= cap_last;
    end
  end

  // WRITE DATA OUTPUT
  assign out_next_valid = ~skid_empty | cap_valid;
  assign out_load       = out_free & out_next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_wd_valid <= 1'b0;
    end else if (out_free) begin
      mc_wd_valid <= out_next_valid;
    end
  end

  clock_gate u_cg_out (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_wd_data <= '0;
      mc_wd_last <= 1'b0;
    end else begin
      mc_wd_data <= skid_empty ? cap_data : skid_data[skid_head];
      mc_wd_last <= skid_empty ? cap_last : skid_last[skid_head];
    end
  end

endmodule
