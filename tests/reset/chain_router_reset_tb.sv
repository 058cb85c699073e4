module chain_router_reset_tb;

  // SETTINGS
  localparam logic [2:0] MODULE_ID    = 3'd5;
  localparam int         MAX_ERRORS   = 30;
  localparam int         MAX_COMMANDS = 256;
  localparam int         SLOTS        = 64;
  localparam int         RELEASE      = 16;     // frames of one release
  localparam int         PACING_GAP   = 9;      // frames from one READ to the next after a burst
  localparam int         BURST        = 8;

  // The controller takes its inputs through an input path inside the 5.5 ns port budget, so at
  // each clk_mem edge it sees what the block's pins held seen_ns earlier (2 ns unless +seen_ns
  // gives another). Its own outputs change DRIVE_NS after the edge.
  localparam real DRIVE_NS = 1.0;
  localparam int  RETURN_CYCLES = 8;            // from a READ taken to its first beat

  localparam real WALK_WAIT_NS  = 1000.0;       // host wait after a reset
  localparam real DRAIN_NS      = 640.0;        // a last beat's completion to the tracker
  localparam real FRM_HOLD_NS   = 200.0;        // rst_frm_n low in the handshake test
  localparam int  LEAD          = 1500;         // frames ahead of the held response and read
  localparam int  JUMP          = 200;          // numbering jump of the offset write and SYNC
  localparam int  EVENT_FRAMES  = 12;           // from the CFG_RD to the event that retires all
  localparam int  HELD_AHEAD    = 12;           // frames ahead of a READ whose beats are held
  localparam int  SLOT_LEAD     = 440;          // first release after 48 READs at the pacing gap
  localparam int  NBI_PHASE     = 2;            // cycles from a south start to a north input start
  localparam int  STRAY_AHEAD   = 64;           // frames ahead of a READ in the stray test
  localparam int  STREAM_READS  = 4;            // READs outstanding in the stream case
  localparam int  WRITE_SLOT    = 5;            // write slot of the write case
  localparam int  SLOT_FREE_FRAMES = 4;         // from the last beat at mc_wd to a WDATA for that slot
  localparam int  REUSE_FIRST_AHEAD  = 600;     // frames ahead of the READ cut by the reset
  localparam int  REUSE_SECOND_AHEAD = 120;     // frames ahead of the READ of the same slot after it

  // Registers
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_NORTH_OFFSET = 8'h02;
  localparam logic [7:0] REG_FRAME        = 8'h03;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_COUNTER      = 8'h10;
  localparam int         COUNTERS         = 14;

  localparam int TAG_BAD      = 4;
  localparam int NO_SLOT      = 5;
  localparam int WSLOT_BUSY   = 8;
  localparam int LATE         = 10;
  localparam int RETIRE_ALL   = 11;
  localparam int BEAT_DROP    = 12;
  localparam int CFG_RSP_DROP = 13;

  // Frame types
  localparam logic [3:0] TYPE_SYNC   = 4'd1;
  localparam logic [3:0] TYPE_READ   = 4'd2;
  localparam logic [3:0] TYPE_WRITE  = 4'd3;
  localparam logic [3:0] TYPE_WDATA  = 4'd4;
  localparam logic [3:0] TYPE_CFG_WR = 4'd5;
  localparam logic [3:0] TYPE_CFG_RD = 4'd6;

  // What the host expects in a north frame
  localparam int PLAN_NONE     = 0;             // idle
  localparam int PLAN_ROW      = 1;             // row of a release with a good CRC
  localparam int PLAN_RESPONSE = 2;             // configuration read response
  localparam int PLAN_BAD      = 3;             // any frame with a bad CRC
  localparam int PLAN_KEEP     = 4;             // row of a release, kept for the test to judge

  localparam int SENT  = 0;
  localparam int TAKEN = 1;

  localparam int KIND_READ  = 0;
  localparam int KIND_WRITE = 1;

  // PLUSARGS
  string test;
  string variant;
  string fault;
  int    seed;
  real   frm_period;
  real   mem_period;
  real   offset_ns;                             // handshake test: rst_frm_n before the clk_mem edge
  real   offset_cycles;                         // other tests: rst_mem_n after the edge, in clk_frm cycles
  real   mem_hold_ns;
  real   seen_ns;
  int    stray_gap;                             // stray test: clk_mem cycles from the last beat to the stray
  real   apart_ns;                              // both pins: rst_mem_n after rst_frm_n
  real   wd_hold_ns;                            // write case: mc_wd_ready low this long from the fall
  int    reuse_beat;                            // claim reuse test: the beat offered at the fall

  // CLOCKS
  // Edges are placed from absolute times, so that a period such as 11.111 ns is kept exactly.
  logic clk_frm  = 1'b0;
  logic clk_mem  = 1'b0;
  logic clk_scan = 1'b0;

  task automatic run_clock_frm();
    realtime next_edge = 0;
    forever begin
      #(next_edge - $realtime);
      clk_frm = ~clk_frm;
      next_edge += frm_period / 2.0;
    end
  endtask

  task automatic run_clock_mem();
    realtime next_edge;
    next_edge = (seed % 7) * mem_period / 7.0;
    forever begin
      #(next_edge - $realtime);
      clk_mem = ~clk_mem;
      next_edge += mem_period / 2.0;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "frm_handshake";
    if (!$value$plusargs("case=%s", variant)) variant = "";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", frm_period)) frm_period = 10.0;
    if (!$value$plusargs("mem_period_ns=%f", mem_period)) mem_period = 11.111;
    if (!$value$plusargs("offset_ns=%f", offset_ns)) offset_ns = 1.0;
    if (!$value$plusargs("offset_cycles=%f", offset_cycles)) offset_cycles = 0.5;
    if (!$value$plusargs("seen_ns=%f", seen_ns)) seen_ns = 2.0;
    if (!$value$plusargs("stray_gap=%d", stray_gap)) stray_gap = 0;
    if (!$value$plusargs("apart_ns=%f", apart_ns)) apart_ns = 0.0;
    if (!$value$plusargs("wd_hold_ns=%f", wd_hold_ns)) wd_hold_ns = 0.0;
    if (!$value$plusargs("beat=%d", reuse_beat)) reuse_beat = 0;
    mem_hold_ns = 16.0 * (frm_period > mem_period ? frm_period : mem_period);
    fork
      run_clock_frm();
      run_clock_mem();
    join_none
  end

  always #20 clk_scan = ~clk_scan;

  // DUT
  logic        rst_frm_n = 1'b0;
  logic        rst_mem_n = 1'b0;
  logic [7:0]  scan_out;
  logic [23:0] sbi_data = '0;
  logic        sbi_sof = 1'b0;
  logic [23:0] sbo_data;
  logic        sbo_sof;
  logic [35:0] nbi_data = '0;
  logic        nbi_sof = 1'b0;
  logic [35:0] nbo_data;
  logic        nbo_sof;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        mc_cmd_ready = 1'b0;
  logic        mc_wd_valid;
  logic [63:0] mc_wd_data;
  logic        mc_wd_last;
  logic        mc_wd_ready = 1'b0;
  logic        mc_rd_valid = 1'b0;
  logic [5:0]  mc_rd_id = '0;
  logic [4:0]  mc_rd_beat = '0;
  logic [63:0] mc_rd_data = '0;
  logic        mc_rd_ready;

  chain_router dut (
    .clk_frm      (clk_frm),
    .clk_mem      (clk_mem),
    .clk_scan     (clk_scan),
    .rst_frm_n    (rst_frm_n),
    .rst_mem_n    (rst_mem_n),
    .test_mode    (1'b0),
    .test_cap_frm (1'b0),
    .test_cap_mem (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .mod_id       (MODULE_ID),
    .sbi_data     (sbi_data),
    .sbi_sof      (sbi_sof),
    .sbo_data     (sbo_data),
    .sbo_sof      (sbo_sof),
    .nbi_data     (nbi_data),
    .nbi_sof      (nbi_sof),
    .nbo_data     (nbo_data),
    .nbo_sof      (nbo_sof),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_ready (mc_cmd_ready),
    .mc_wd_valid  (mc_wd_valid),
    .mc_wd_data   (mc_wd_data),
    .mc_wd_last   (mc_wd_last),
    .mc_wd_ready  (mc_wd_ready),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_id     (mc_rd_id),
    .mc_rd_beat   (mc_rd_beat),
    .mc_rd_data   (mc_rd_data),
    .mc_rd_ready  (mc_rd_ready)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL %s: %s", test, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // CRC AND DATA
  function automatic logic [15:0] crc16(input logic [127:0] bits, input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [31:0] command_address(input int index);
    return 32'(index) * 32'h9E37_79B1 + 32'(seed) * 32'h0123_4567 + 32'h0000_0100;
  endfunction

  function automatic logic [63:0] read_word(input logic [31:0] address, input int beat);
    return {address ^ (32'(beat) * 32'h0100_0193), (address * 32'd33 + 32'(beat)) ^ 32'hA5A5_5A5A};
  endfunction

  function automatic logic [63:0] write_word(input logic [31:0] address, input int beat);
    return {~address + 32'(beat), (address ^ 32'h3C3C_C3C3) * 32'd7 + 32'(beat)};
  endfunction

  // The controller returns the beats of a read in this order.
  function automatic int beat_order(input int index);
    return (index * 13 + 5) % 32;
  endfunction

  // PAYLOADS
  function automatic logic [79:0] payload_sync(input logic [11:0] number);
    logic [79:0] payload = '0;
    payload[79:76] = TYPE_SYNC;
    payload[75:64] = number;
    return payload;
  endfunction

  function automatic logic [79:0] payload_read(input logic [6:0] tag, input logic [11:0] frame,
                                               input logic [31:0] address);
    logic [79:0] payload = '0;
    payload[79:76] = TYPE_READ;
    payload[75:73] = MODULE_ID;
    payload[72:66] = tag;
    payload[65:54] = frame;
    payload[53:22] = address;
    return payload;
  endfunction

  function automatic logic [79:0] payload_write(input logic [3:0] slot, input logic [31:0] address);
    logic [79:0] payload = '0;
    payload[79:76] = TYPE_WRITE;
    payload[75:73] = MODULE_ID;
    payload[72:69] = slot;
    payload[68:37] = address;
    return payload;
  endfunction

  function automatic logic [79:0] payload_wdata(input logic [3:0] slot, input logic [4:0] beat,
                                                input logic [63:0] data);
    logic [79:0] payload = '0;
    payload[79:76] = TYPE_WDATA;
    payload[75:73] = MODULE_ID;
    payload[72:69] = slot;
    payload[68:64] = beat;
    payload[63:0]  = data;
    return payload;
  endfunction

  function automatic logic [79:0] payload_cfg_wr(input logic [7:0] register, input logic [31:0] value);
    logic [79:0] payload = '0;
    payload[79:76] = TYPE_CFG_WR;
    payload[75:73] = MODULE_ID;
    payload[72:65] = register;
    payload[64:33] = value;
    return payload;
  endfunction

  function automatic logic [79:0] payload_cfg_rd(input logic [7:0] register, input logic [11:0] frame);
    logic [79:0] payload = '0;
    payload[79:76] = TYPE_CFG_RD;
    payload[75:73] = MODULE_ID;
    payload[72:65] = register;
    payload[64:53] = frame;
    return payload;
  endfunction

  // HOST STATE
  int      next_frame = 0;                      // number of the next south frame (12 bits)
  int      frames_sent = 0;                     // every south frame since the start
  int      sbi_number = 0;                      // number of the frame whose start marker is on sbi_sof
  realtime last_e0 = 0;                         // edge that loaded word 0 of the latest frame
  int      host_offset = 0;                     // NORTH_OFFSET as the host wrote it
  int      n_tags = 48;
  bit      north_feed = 1'b0;                   // idle frames on nbi from a module further down

  int          plan_kind  [4096];
  int          plan_item  [4096];
  int          plan_row   [4096];
  bit          response_seen  [4096];
  bit          read_ok = 1'b0;                  // the latest register read got its response
  logic [31:0] response_value [4096];

  // Commands sent, in order. A READ's slot is checked when the host knows the free list.
  int          command_count = 0;
  int          command_kind       [MAX_COMMANDS];
  int          command_tag        [MAX_COMMANDS];
  int          command_frame      [MAX_COMMANDS];
  logic [31:0] command_addr       [MAX_COMMANDS];
  int          command_state      [MAX_COMMANDS];
  int          command_slot       [MAX_COMMANDS];
  int          command_expect     [MAX_COMMANDS];
  bit          command_hold       [MAX_COMMANDS];
  bit          hold_new_reads = 1'b0;           // the controller holds the beats of the next READs

  // The controller returns beat move_beat of the next READs last, or first, when it is set.
  int          command_moved      [MAX_COMMANDS];
  bit          command_moved_last [MAX_COMMANDS];
  int          move_beat = -1;
  bit          move_last = 1'b0;

  logic [143:0] kept_frame [4096];
  bit           kept_seen  [4096];

  function automatic void clear_plan();
    for (int frame = 0; frame < 4096; frame++) begin
      plan_kind[frame] = PLAN_NONE;
      response_seen[frame] = 1'b0;
      kept_seen[frame] = 1'b0;
    end
  endfunction

  function automatic int ahead(input int frames);
    return (next_frame + 1 + host_offset + frames) % 4096;
  endfunction

  function automatic int frames_for(input real ns);
    return int'(ns / (4.0 * frm_period)) + 1;
  endfunction

  // SOUTH LINK
  // The host sends back-to-back frames at all times, so every wait below is a number of frames.
  // A module further down, when there is one, sends idle frames NBI_PHASE cycles later.
  function automatic logic [35:0] idle_north_word(input int word);
    return word == 3 ? {20'd0, ~crc16('0, 128)} : 36'd0;
  endfunction

  task automatic send_frame(input logic [79:0] payload);
    logic [95:0] frame;
    frame = {payload, crc16({48'd0, payload}, 80)};
    for (int word = 0; word < 4; word++) begin
      @(negedge clk_frm);
      sbi_sof    = word == 0;
      sbi_data   = frame[95 - 24 * word -: 24];
      sbi_number = next_frame % 4096;
      if (word == 0) last_e0 = $realtime + frm_period / 2.0;
      nbi_sof  = north_feed && (word + 4 - NBI_PHASE) % 4 == 0;
      nbi_data = north_feed ? idle_north_word((word + 4 - NBI_PHASE) % 4) : 36'd0;
    end
    next_frame = (next_frame + 1) % 4096;
    frames_sent++;
  endtask

  task automatic send_idle(input int frames);
    repeat (frames) send_frame('0);
  endtask

  task automatic send_sync(input int number);
    next_frame = number % 4096;
    send_frame(payload_sync(12'(number)));
  endtask

  // Edge e0 of the frame that is sent after the given number of frames from now.
  function automatic realtime e0_after(input int frames);
    return last_e0 + 4.0 * frm_period * (frames + 1);
  endfunction

  task automatic send_read(input int tag, input int frame, input int expect_slot, input int plan,
                           output int index);
    index = command_count;
    command_kind[index]   = KIND_READ;
    command_tag[index]    = tag;
    command_frame[index]  = frame;
    command_addr[index]   = command_address(index);
    command_state[index]  = SENT;
    command_slot[index]   = -1;
    command_expect[index] = expect_slot;
    command_hold[index]   = hold_new_reads;
    command_moved[index]  = move_beat;
    command_moved_last[index] = move_last;
    command_count++;
    for (int row = 0; row < RELEASE; row++) begin
      plan_kind[(frame + row) % 4096] = plan;
      plan_item[(frame + row) % 4096] = index;
      plan_row[(frame + row) % 4096]  = row;
    end
    send_frame(payload_read(7'(tag), 12'(frame), command_addr[index]));
  endtask

  // 32 WDATA frames, then the WRITE
  task automatic send_write(input int slot, output int index);
    index = command_count;
    command_kind[index]   = KIND_WRITE;
    command_tag[index]    = -1;
    command_frame[index]  = -1;
    command_addr[index]   = command_address(index);
    command_state[index]  = SENT;
    command_slot[index]   = slot;
    command_expect[index] = -1;
    command_hold[index]   = 1'b0;
    command_moved[index]  = -1;
    command_count++;
    for (int beat = 0; beat < 32; beat++)
      send_frame(payload_wdata(4'(slot), 5'(beat), write_word(command_addr[index], beat)));
    send_frame(payload_write(4'(slot), command_addr[index]));
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] value);
    send_frame(payload_cfg_wr(register, value));
  endtask

  // The response leaves in the north frame 5 frames after the one that follows the command.
  task automatic read_register(input logic [7:0] register, output logic [31:0] value);
    int frame;
    frame = ahead(5);
    plan_kind[frame] = PLAN_RESPONSE;
    plan_item[frame] = int'(register);
    response_seen[frame] = 1'b0;
    send_frame(payload_cfg_rd(register, 12'(frame)));
    for (int wait_frames = 0; wait_frames < 16 && !response_seen[frame]; wait_frames++) send_idle(1);
    read_ok = response_seen[frame];
    if (!read_ok) begin
      fail($sformatf("no response to the read of register 0x%02h in north frame %0d", register, frame));
      value = '0;
    end else begin
      value = response_value[frame];
    end
  endtask

  function automatic string counter_name(input int counter);
    case (counter)
      TAG_BAD:      return "TAG_BAD";
      NO_SLOT:      return "NO_SLOT";
      WSLOT_BUSY:   return "WSLOT_BUSY";
      LATE:         return "LATE";
      RETIRE_ALL:   return "RETIRE_ALL";
      BEAT_DROP:    return "BEAT_DROP";
      CFG_RSP_DROP: return "CFG_RSP_DROP";
      default:      return $sformatf("counter %0d", counter);
    endcase
  endfunction

  task automatic read_counter(input int counter, output int count);
    logic [31:0] value;
    read_register(REG_COUNTER + 8'(counter), value);
    count = read_ok ? int'(value[15:0]) : -1;
  endtask

  // Every counter but the one named is cleared, with its STATUS bit.
  task automatic clear_counters(input int keep = -1);
    logic [31:0] bits = 32'hFFFF_FFFF;
    if (keep >= 0) bits[keep] = 1'b0;
    write_register(REG_STATUS, bits);
    for (int counter = 0; counter < COUNTERS; counter++)
      if (counter != keep) write_register(REG_COUNTER + 8'(counter), 32'd0);
  endtask

  // Every counter but the one named reads zero.
  task automatic check_status(input int counter, input string when);
    logic [31:0] status;
    int          count;
    read_register(REG_STATUS, status);
    if (!read_ok) return;
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == counter || !status[i]) continue;
      read_counter(i, count);
      fail($sformatf("%s reads %0d %s (STATUS %h)", counter_name(i), count, when, status));
    end
  endtask

  task automatic check_walks(input string when);
    logic [31:0] value;
    read_register(REG_FRAME, value);
    if (read_ok && value[18:17] != 2'b11)
      fail($sformatf("FRAME reads %h %s, slot walks not both reported", value, when));
  endtask

  // NORTH LINK
  // Inputs change at falling edges and outputs at rising ones, so the bench reads each at the
  // other edge. Cycle k ends at rising edge k. A north frame is numbered from the latest south
  // start marker four or more cycles before its own, plus NORTH_OFFSET, which the module takes
  // two cycles after the write's e7.
  int           frm_cycle = 0;
  int           south_cycle  [4];
  int           south_number [4];
  int           south_index = 0;
  int           north_word = 4;
  int           north_number = -1;
  int           north_offset_seen = 0;
  logic [143:0] north_frame;
  int           rows_checked = 0;
  int           frames_checked = 0;

  // Frame S of the held response, and the north frame whose start places the LATE reset.
  int           watch_frame = -1;
  bit           watch_seen = 1'b0;
  bit           watch_idle = 1'b0;
  realtime      watch_time = 0;
  int           decision_frame = -1;
  realtime      offset_change_at = -1;
  int           offset_change_to = 0;

  function automatic int north_number_at(input int cycle);
    int number = -1;
    int latest = -1;
    for (int i = 0; i < 4; i++) begin
      if (south_cycle[i] <= cycle - 4 && south_cycle[i] > latest) begin
        latest = south_cycle[i];
        number = south_number[i];
      end
    end
    return number < 0 ? -1 : (number + north_offset_seen) % 4096;
  endfunction

  task automatic check_north(input int number, input logic [143:0] frame);
    logic [15:0]  crc;
    logic         crc_good;
    logic         idle;
    logic [127:0] expected;
    int           read;
    int           row;
    crc = crc16(frame[143:16], 128);
    crc_good = frame[15:0] == crc;
    idle = frame[143:16] == '0 && frame[15:0] == ~crc;
    frames_checked++;
    if (number == watch_frame) begin
      watch_seen = 1'b1;
      watch_idle = idle;
      watch_time = $realtime;
    end
    case (plan_kind[number])
      PLAN_ROW: begin
        read = plan_item[number];
        row = plan_row[number];
        expected = {read_word(command_addr[read], 2 * row), read_word(command_addr[read], 2 * row + 1)};
        if (!crc_good || frame[143:16] != expected)
          fail($sformatf("north frame %0d, row %0d of READ %0d (tag %0d): data %h crc %h, expected %h with a good CRC",
                         number, row, read, command_tag[read], frame[143:16], frame[15:0], expected));
        else
          rows_checked++;
      end
      PLAN_RESPONSE: begin
        if (!crc_good || frame[143:136] != 8'(plan_item[number]) || frame[135:48] != '0) begin
          fail($sformatf("north frame %0d: %h is no good response of register 0x%02h",
                         number, frame, plan_item[number]));
        end else begin
          response_value[number] = frame[47:16];
          response_seen[number] = 1'b1;
        end
      end
      PLAN_BAD: begin
        if (crc_good) fail($sformatf("north frame %0d: %h has a good CRC where no data could be complete", number, frame));
      end
      PLAN_KEEP: begin
        kept_frame[number] = frame;
        kept_seen[number] = 1'b1;
      end
      default: begin
        if (!idle) begin
          if (crc_good && frame[135:48] == '0)
            fail($sformatf("north frame %0d: a response of register 0x%02h (value %h) where an idle frame was due",
                           number, frame[143:136], frame[47:16]));
          else
            fail($sformatf("north frame %0d: %h where an idle frame was due", number, frame));
        end
      end
    endcase
    plan_kind[number] = PLAN_NONE;
  endtask

  initial for (int i = 0; i < 4; i++) south_cycle[i] = -100;

  always @(posedge clk_frm) begin
    frm_cycle++;
    if (sbi_sof) begin
      south_cycle[south_index]  = frm_cycle;
      south_number[south_index] = sbi_number;
      south_index = (south_index + 1) % 4;
    end
  end

  // A frame cut by a reset of clk_frm is not checked.
  always @(negedge clk_frm) begin
    if (!rst_frm_n) begin
      north_word = 4;
    end else begin
      if (offset_change_at >= 0 && $realtime >= offset_change_at) begin
        north_offset_seen = offset_change_to;
        offset_change_at = -1;
      end
      if (nbo_sof) begin
        north_word = 0;
        north_number = north_number_at(frm_cycle + 1);

        // nbo_sof rose at E1 of this frame, so E3 of its decision is two edges later.
        if (north_number >= 0 && north_number == decision_frame) begin
          decision_frame = -1;
          request_mem($realtime - frm_period / 2.0 + (2.0 + offset_cycles) * frm_period);
        end
      end
      if (north_word < 4) begin
        north_frame[143 - 36 * north_word -: 36] = nbo_data;
        north_word++;
        if (north_word == 4 && north_number >= 0) check_north(north_number, north_frame);
      end
    end
  end

  // RESET PULSES
  // A pulse is requested with its fall time, absolute, and its length.
  realtime frm_fall_at;
  realtime frm_hold;
  realtime frm_fell = -1;
  realtime frm_rose = -1;
  event    frm_request;
  int      frm_pulses = 0;
  realtime mem_fall_at;
  realtime mem_hold;
  realtime mem_fell = -1;
  realtime mem_rose = -1;
  event    mem_request;
  int      mem_pulses = 0;

  initial forever begin
    @(frm_request);
    if (frm_fall_at < $realtime) begin
      fail($sformatf("rst_frm_n fall requested at %0.3f ns, in the past", frm_fall_at));
    end else begin
      #(frm_fall_at - $realtime);
      rst_frm_n = 1'b0;
      frm_fell = $realtime;
      #(frm_hold);
      rst_frm_n = 1'b1;
      frm_rose = $realtime;
      note($sformatf("rst_frm_n low from %0.3f to %0.3f ns", frm_fell, frm_rose));
    end
    frm_pulses++;
  end

  initial forever begin
    @(mem_request);
    if (mem_fall_at < $realtime) begin
      fail($sformatf("rst_mem_n fall requested at %0.3f ns, in the past", mem_fall_at));
    end else begin
      #(mem_fall_at - $realtime);
      rst_mem_n = 1'b0;
      mem_fell = $realtime;
      #(mem_hold);
      rst_mem_n = 1'b1;
      mem_rose = $realtime;
      note($sformatf("rst_mem_n low from %0.3f to %0.3f ns", mem_fell, mem_rose));
    end
    mem_pulses++;
  end

  function automatic void request_frm(input realtime at, input realtime hold);
    frm_fall_at = at;
    frm_hold = hold;
    -> frm_request;
  endfunction

  function automatic void request_mem(input realtime at);
    mem_fall_at = at;
    mem_hold = mem_hold_ns;
    -> mem_request;
  endfunction

  task automatic wait_frm_pulse(input int count);
    while (frm_pulses < count) send_idle(1);
  endtask

  task automatic wait_mem_pulse(input int count);
    while (mem_pulses < count) send_idle(1);
  endtask

  // The handshake tests differ in the pins that fall. With both, rst_mem_n falls apart_ns after
  // rst_frm_n, or before it when negative.
  function automatic string reset_fall();
    if (test == "mem_handshake") return "rst_mem_n falls";
    if (test == "both_handshake" && apart_ns == 0.0) return "both pins fall";
    if (test == "both_handshake") return $sformatf("both pins fall (rst_mem_n %0.3f ns later)", apart_ns);
    return "rst_frm_n falls";
  endfunction

  function automatic void request_reset(input realtime at);
    if (test != "mem_handshake") request_frm(at, FRM_HOLD_NS);
    if (test == "mem_handshake") request_mem(at);
    if (test == "both_handshake") request_mem(at + apart_ns);
  endfunction

  task automatic wait_reset_pulses();
    if (test != "mem_handshake") wait_frm_pulse(1);
    if (test != "frm_handshake") wait_mem_pulse(1);
  endtask

  // CONTROLLER MODEL
  // The pins of the block as the controller sees them, seen_ns after they change.
  typedef struct {
    realtime     time_ns;
    logic        cmd_valid;
    logic [63:0] cmd_data;
    logic        rd_ready;
    logic        wd_valid;
    logic [63:0] wd_data;
    logic        wd_last;
  } pins_t;

  pins_t pin_history [$];

  always @(mc_cmd_valid or mc_cmd_data or mc_rd_ready or mc_wd_valid or mc_wd_data or mc_wd_last) begin
    pins_t entry;
    entry.time_ns   = $realtime;
    entry.cmd_valid = mc_cmd_valid;
    entry.cmd_data  = mc_cmd_data;
    entry.rd_ready  = mc_rd_ready;
    entry.wd_valid  = mc_wd_valid;
    entry.wd_data   = mc_wd_data;
    entry.wd_last   = mc_wd_last;
    pin_history.push_back(entry);
    while (pin_history.size() > 1 && pin_history[1].time_ns < $realtime - 50.0) void'(pin_history.pop_front());
  end

  function automatic pins_t pins_seen(input realtime at);
    pins_t value;
    value.time_ns   = -1;
    value.cmd_valid = 1'b0;
    value.cmd_data  = '0;
    value.rd_ready  = 1'b0;
    value.wd_valid  = 1'b0;
    value.wd_data   = '0;
    value.wd_last   = 1'b0;
    foreach (pin_history[i]) if (pin_history[i].time_ns <= at) value = pin_history[i];
    return value;
  endfunction

  // Reads taken, in order. The beats of a read held by the test wait until the holds are lifted.
  int          read_count = 0;
  int          read_slot    [MAX_COMMANDS];
  int          read_command [MAX_COMMANDS];
  int          read_start   [MAX_COMMANDS];
  int          read_beats   [MAX_COMMANDS];
  bit          read_live    [MAX_COMMANDS];
  bit          read_hold    [MAX_COMMANDS];
  bit          slot_pending [SLOTS];
  bit          holds_lifted = 1'b0;

  // In the handshake tests the controller holds back the last beat of every read that it has
  // taken by the first clk_mem edge after a fall of rst_frm_n, until the bench lets them go. The
  // reset retired their tags, so the wait delays no release.
  bit          last_hold_armed = 1'b0;
  bit          last_hold_marked = 1'b0;
  bit          last_beats_go = 1'b0;
  bit          read_last_hold [MAX_COMMANDS];

  int          mem_cycle = 0;
  int          presenting = -1;                 // read whose beat is on mc_rd
  bit          cmd_ready_next = 1'b0;
  bit          cmd_stall = 1'b0;                // hold mc_cmd_ready low
  bit          rd_valid_next = 1'b0;
  logic [5:0]  rd_id_next = '0;
  logic [4:0]  rd_beat_next = '0;
  logic [63:0] rd_data_next = '0;
  bit          command_held = 1'b0;
  logic [63:0] held_data;
  int          handshakes = 0;
  int          slot_misses = 0;
  bit          fault_done = 1'b0;

  // The handshake test arms one of these: the reset after the 10th beat of a read, or in the cycle
  // after the controller takes the command on mc_cmd, which is a pop cycle while cmd_fifo holds
  // another command.
  int          burst_read = -1;
  bit          pop_armed = 1'b0;

  // Stray beats repeat beats already delivered, with their data, once the command named here has
  // all 32 of its beats taken and the test lets them go. After a fall of rst_frm_n, every beat on
  // mc_rd at an edge where mc_rd_ready is low, up to the first beat that passes with it high, may
  // be the claimed one, and each of them is repeated.
  typedef struct {
    logic [5:0]  id;
    logic [4:0]  beat;
    logic [63:0] data;
  } beat_t;

  int          stray_command = -1;
  bit          strays_go = 1'b0;
  int          stray_start = 0;                 // clk_mem cycle from which a stray may go
  beat_t       stray_queue [$];
  beat_t       stray_beats [$];                 // every stray queued, for the messages
  bit          stray_on = 1'b0;
  bit          claim_watch = 1'b0;
  beat_t       claim_beats [$];

  // The claim reuse test cuts the read of this command with a fall of rst_frm_n before the edge
  // at which its last beat is offered.
  int          reuse_command = -1;
  int          reuse_edge = -1;                 // clk_mem cycle of that edge
  realtime     reuse_edge_at = -1;
  bit          reuse_ready = 1'b0;              // mc_rd_ready just before the edge
  int          reuse_counted = -1;              // clk_mem cycle at which the controller counted the last beat

  function automatic int reads_outstanding();
    int count = 0;
    for (int read = 0; read < read_count; read++) if (read_live[read]) count++;
    return count;
  endfunction

  function automatic void take_command(input logic [63:0] data);
    int found = -1;
    int slot;
    handshakes++;
    if (fault == "command" && !fault_done && frm_fell >= 0) begin
      data[0] = ~data[0];
      fault_done = 1'b1;
    end
    for (int index = 0; index < command_count && found < 0; index++)
      if (command_addr[index] == data[31:0] && command_state[index] == SENT) found = index;
    if (found < 0) begin
      fail($sformatf("mc_cmd_data %h taken at %0.3f ns is no command that the block was given, or one taken before",
                     data, $realtime));
      return;
    end
    if (command_kind[found] == KIND_WRITE) begin
      command_state[found] = TAKEN;
      if (data != {2'b10, 2'b00, 4'(command_slot[found]), 24'd0, command_addr[found]})
        fail($sformatf("mc_cmd_data %h taken at %0.3f ns: WRITE %0d to write slot %0d, expected %h", data, $realtime,
                       found, command_slot[found], {2'b10, 2'b00, 4'(command_slot[found]), 24'd0, command_addr[found]}));
      write_queue.push_back(found);
      return;
    end
    slot = int'(data[61:56]);
    command_state[found] = TAKEN;
    command_slot[found]  = slot;
    if (data[63:62] != 2'b01 || data[55:32] != '0) begin
      fail($sformatf("mc_cmd_data %h taken at %0.3f ns: READ %0d (address %h) with a wrong operation or nonzero bits 55:32",
                     data, $realtime, found, command_addr[found]));
      return;
    end
    if (slot_pending[slot])
      fail($sformatf("READ %0d (tag %0d) taken at %0.3f ns in read slot %0d, which still has a read outstanding",
                     found, command_tag[found], $realtime, slot));
    if (command_expect[found] >= 0 && slot != command_expect[found]) begin
      slot_misses++;
      if (slot_misses <= 4)
        $display("BENCH FAIL %s: READ %0d (tag %0d) took read slot %0d, expected slot %0d, the lowest free one",
                 test, found, command_tag[found], slot, command_expect[found]);
    end
    slot_pending[slot] = 1'b1;
    read_slot[read_count]    = slot;
    read_command[read_count] = found;
    read_start[read_count]   = mem_cycle + RETURN_CYCLES;
    read_beats[read_count]   = 0;
    read_live[read_count]    = 1'b1;
    read_hold[read_count]    = command_hold[found];
    read_last_hold[read_count] = 1'b0;
    read_count++;
  endfunction

  // A moved beat goes last or first, and the others keep their order.
  function automatic int beat_of(input int read, input int index);
    int moved;
    int position;
    moved = command_moved[read_command[read]];
    if (moved < 0) return beat_order(index);
    position = 0;
    while (beat_order(position) != moved) position++;
    if (command_moved_last[read_command[read]])
      return index == 31 ? moved : beat_order(index < position ? index : index + 1);
    return index == 0 ? moved : beat_order(index <= position ? index - 1 : index);
  endfunction

  function automatic bit last_beat_held(input int read);
    return read_live[read] && read_last_hold[read] && !last_beats_go && read_beats[read] == 31;
  endfunction

  function automatic bit may_present(input int read);
    return read_live[read] && (!read_hold[read] || holds_lifted) && mem_cycle >= read_start[read] &&
           !last_beat_held(read);
  endfunction

  function automatic int next_read();
    for (int read = 0; read < read_count; read++) if (may_present(read)) return read;
    return -1;
  endfunction

  // Write bursts, in the order of their WRITEs on mc_cmd. The write case arms the reset after the
  // 10th beat of its WRITE.
  int          write_queue [$];
  int          write_beat = 0;
  int          writes_done = 0;
  int          reset_write = -1;

  function automatic void take_write_beat(input logic [63:0] data, input logic last);
    int          command;
    logic [63:0] expected;
    if (write_queue.size() == 0) begin
      fail($sformatf("mc_wd beat %h taken at %0.3f ns with no WRITE taken on mc_cmd", data, $realtime));
      return;
    end
    command = write_queue[0];
    expected = write_word(command_addr[command], write_beat);
    if (fault == "write" && command == reset_write && write_beat == 20) data[0] = ~data[0];
    if (data != expected)
      fail($sformatf("WRITE %0d (write slot %0d) beat %0d: mc_wd_data %h taken at %0.3f ns, expected %h",
                     command, command_slot[command], write_beat, data, $realtime, expected));
    if (last != (write_beat == 31))
      fail($sformatf("WRITE %0d (write slot %0d) beat %0d: mc_wd_last %b taken at %0.3f ns",
                     command, command_slot[command], write_beat, last, $realtime));
    write_beat++;
    if (command == reset_write && write_beat == 10) begin
      request_reset($realtime + mem_period - offset_ns);
      note($sformatf("10 beats of WRITE %0d taken, %s %0.3f ns before the clk_mem edge at %0.3f ns",
                     command, reset_fall(), offset_ns, $realtime + mem_period));
    end
    if (write_beat == 32) begin
      note($sformatf("the 32 beats of WRITE %0d (write slot %0d) taken on mc_wd", command, command_slot[command]));
      void'(write_queue.pop_front());
      write_beat = 0;
      writes_done++;
    end
  endfunction

  function automatic void queue_strays(input int read);
    beat_t stray;
    if (variant == "last") begin
      stray.id   = 6'(read_slot[read]);
      stray.beat = 5'(beat_of(read, 31));
      stray.data = read_word(command_addr[read_command[read]], beat_of(read, 31));
      stray_queue.push_back(stray);
    end else begin
      foreach (claim_beats[i]) stray_queue.push_back(claim_beats[i]);
    end
    foreach (stray_queue[i]) stray_beats.push_back(stray_queue[i]);
    stray_start = mem_cycle + stray_gap;
  endfunction

  always @(posedge clk_mem) begin
    pins_t seen;
    pins_t held;
    beat_t beat;
    seen = pins_seen($realtime - seen_ns);
    held = pins_seen($realtime - 0.01);
    mem_cycle++;

    if (mem_cycle == reuse_edge) begin
      reuse_edge_at = $realtime;
      reuse_ready = held.rd_ready;
    end

    if (claim_watch && frm_fell >= 0 && mc_rd_valid) begin
      if (held.rd_ready) begin
        claim_watch = 1'b0;
      end else begin
        beat.id   = mc_rd_id;
        beat.beat = mc_rd_beat;
        beat.data = mc_rd_data;
        if (claim_beats.size() == 0 || claim_beats[$].id != beat.id || claim_beats[$].beat != beat.beat)
          claim_beats.push_back(beat);
      end
    end

    if (!rst_mem_n) begin
      // Outstanding reads are dropped with the shared reset.
      for (int read = 0; read < read_count; read++) read_live[read] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) slot_pending[slot] = 1'b0;
      presenting = -1;
      cmd_ready_next = 1'b0;
      rd_valid_next = 1'b0;
      command_held = 1'b0;
      stray_on = 1'b0;
      write_queue.delete();
      write_beat = 0;
    end else begin
      // Commands
      if (command_held && (!seen.cmd_valid || seen.cmd_data != held_data))
        fail($sformatf("mc_cmd_data %h was withdrawn at %0.3f ns before the controller took it", held_data, $realtime));
      if (mc_cmd_ready && seen.cmd_valid) take_command(seen.cmd_data);
      command_held = seen.cmd_valid && !mc_cmd_ready;
      held_data = seen.cmd_data;

      if (pop_armed && seen.cmd_valid && !mc_cmd_ready) begin
        // mc_cmd_ready is high at the next edge A, so mem_port pops at A + 1.
        pop_armed = 1'b0;
        cmd_stall = 1'b0;
        request_reset($realtime + 2.0 * mem_period - offset_ns);
        note($sformatf("command taken at the next clk_mem edge, %s %0.3f ns before the pop edge at %0.3f ns",
                       reset_fall(), offset_ns, $realtime + 2.0 * mem_period));
      end
      cmd_ready_next = !cmd_stall;

      if (seen.wd_valid && mc_wd_ready) take_write_beat(seen.wd_data, seen.wd_last);

      // Read beats
      if (mc_rd_valid && seen.rd_ready && stray_on) begin
        stray_on = 1'b0;
        note($sformatf("stray beat %0d of read slot %0d taken", mc_rd_beat, mc_rd_id));
        rd_valid_next = 1'b0;
      end else if (mc_rd_valid && seen.rd_ready && presenting >= 0) begin
        read_beats[presenting]++;
        if (read_beats[presenting] == 32) begin
          read_live[presenting] = 1'b0;
          slot_pending[read_slot[presenting]] = 1'b0;
          if (read_command[presenting] == stray_command) queue_strays(presenting);
        end
        if (read_command[presenting] == reuse_command && read_beats[presenting] == 31) begin
          reuse_edge = mem_cycle + 1;
          request_frm($realtime + mem_period - offset_ns, mem_hold_ns);
          note($sformatf("31 beats of read slot %0d taken, rst_frm_n falls %0.3f ns before the clk_mem edge at %0.3f ns, where beat %0d is offered",
                         read_slot[presenting], offset_ns, $realtime + mem_period, beat_of(presenting, 31)));
        end
        if (read_command[presenting] == reuse_command && read_beats[presenting] == 32) reuse_counted = mem_cycle;
        if (presenting == burst_read && read_beats[presenting] == 10) begin
          burst_read = -1;
          request_reset($realtime + mem_period - offset_ns);
          note($sformatf("10 beats of read slot %0d taken, %s %0.3f ns before the clk_mem edge at %0.3f ns",
                         read_slot[presenting], reset_fall(), offset_ns, $realtime + mem_period));
        end
        rd_valid_next = 1'b0;
      end
      if (stray_on) begin
        // held until taken
      end else if (!rd_valid_next && strays_go && stray_queue.size() > 0 && mem_cycle >= stray_start) begin
        beat = stray_queue.pop_front();
        stray_on      = 1'b1;
        rd_valid_next = 1'b1;
        rd_id_next    = beat.id;
        rd_beat_next  = beat.beat;
        rd_data_next  = beat.data;
      end else if (!rd_valid_next || presenting < 0 || !read_live[presenting]) begin
        if (presenting < 0 || !may_present(presenting)) presenting = next_read();
        if (presenting >= 0) begin
          rd_valid_next = 1'b1;
          rd_id_next    = 6'(read_slot[presenting]);
          rd_beat_next  = 5'(beat_of(presenting, read_beats[presenting]));
          rd_data_next  = read_word(command_addr[read_command[presenting]], beat_of(presenting, read_beats[presenting]));
        end else begin
          rd_valid_next = 1'b0;
        end
      end

      if (last_hold_armed && !last_hold_marked && frm_fell >= 0) begin
        last_hold_marked = 1'b1;
        for (int read = 0; read < read_count; read++) read_last_hold[read] = read_live[read];
      end
    end

  end

  always @(posedge clk_mem) begin
    #(DRIVE_NS);
    mc_cmd_ready = cmd_ready_next;
    mc_wd_ready  = rst_mem_n && !(frm_fell >= 0 && $realtime < frm_fell + wd_hold_ns);
    mc_rd_valid  = rd_valid_next;
    mc_rd_id     = rd_id_next;
    mc_rd_beat   = rd_beat_next;
    mc_rd_data   = rd_data_next;
  end

  task automatic wait_reads_returned();
    while (reads_outstanding() > 0) send_idle(1);
    send_idle(frames_for(DRAIN_NS));
  endtask

  function automatic int reads_unheld();
    int count = 0;
    for (int read = 0; read < read_count; read++) if (read_live[read] && !last_beat_held(read)) count++;
    return count;
  endfunction

  task automatic wait_reads_held();
    while (reads_unheld() > 0) send_idle(1);
    send_idle(frames_for(DRAIN_NS));
  endtask

  // RUNS
  task automatic start_up(input bit pins, input bit chain_end);
    logic [31:0] value;
    int          command_frame;
    if (pins) begin
      repeat (20) @(negedge clk_mem);
      rst_frm_n = 1'b1;
      rst_mem_n = 1'b1;
    end

    send_idle(frames_for(WALK_WAIT_NS));
    write_register(REG_CTRL, {31'd0, chain_end});
    write_register(REG_NORTH_OFFSET, 32'd0);
    host_offset = 0;
    north_offset_seen = 0;
    send_sync(12'h100);
    send_idle(8);

    command_frame = next_frame;
    read_register(REG_FRAME, value);
    if (value[18:16] != 3'b111 || value[11:0] != 12'(command_frame + 1))
      fail($sformatf("FRAME reads %h after SYNC, expected frame %0d, synced and both slot walks done",
                     value, (command_frame + 1) % 4096));
    read_register(REG_ID, value);
    if (value[31:16] != 16'h4352 || value[2:0] != MODULE_ID) fail($sformatf("ID reads %h", value));
    n_tags = int'(value[15:8]);
    if (n_tags != 48) begin
      fail($sformatf("ID gives %0d tags, where the slot checks assume 48", n_tags));
      n_tags = 48;
    end

    // The SYNC numbered the north frames anew, which RETIRE_ALL counts. After a reset BEAT_DROP is
    // kept, since the beats of reads outstanding at the reset may already have come.
    clear_counters(pins ? -1 : BEAT_DROP);
  endtask

  // Every read slot in use at once. The controller holds the beats of the first READs, so their
  // slots wait once their tags are decided, and the live READs that follow are scheduled past the
  // last of them. Each READ must take the lowest free slot.
  task automatic use_every_slot(input int held, input int live, input int plan, output int last_frame);
    int index;
    int first;
    int count;

    hold_new_reads = 1'b1;
    for (int read = 0; read < held; read++) begin
      send_read(read, ahead(HELD_AHEAD), read, PLAN_BAD, index);
      if (read >= BURST - 1) send_idle(PACING_GAP - 1);
    end
    hold_new_reads = 1'b0;
    send_idle(HELD_AHEAD + RELEASE + 8);
    clear_counters();

    first = ahead(SLOT_LEAD);
    for (int read = 0; read < live; read++) begin
      send_read(read, (first + RELEASE * read) % 4096, held + read, plan, index);
      send_idle(PACING_GAP - 1);
    end
    last_frame = (first + RELEASE * (live - 1)) % 4096;

    count = 0;
    for (int command = command_count - held - live; command < command_count; command++) begin
      if (command_state[command] == TAKEN) begin
        count++;
      end else begin
        fail($sformatf("READ %0d (tag %0d) never reached mc_cmd", command, command_tag[command]));
        for (int row = 0; row < RELEASE; row++) plan_kind[(command_frame[command] + row) % 4096] = PLAN_NONE;
      end
    end
    note($sformatf("%0d of %0d READs taken on mc_cmd", count, held + live));
    if (slot_misses > 0)
      fail($sformatf("%0d of %0d READs took another read slot than the lowest free one", slot_misses, held + live));
    else
      note($sformatf("each of the %0d READs took the lowest free read slot", held + live));
  endtask

  task automatic check_every_slot();
    int last_frame;
    int count;
    int rows_before;

    rows_before = rows_checked;
    use_every_slot(SLOTS - n_tags, n_tags, PLAN_ROW, last_frame);
    read_counter(NO_SLOT, count);
    if (count != 0) fail($sformatf("NO_SLOT reads %0d after %0d READs, expected 0", count, SLOTS));
    else note($sformatf("NO_SLOT reads 0 after %0d READs", SLOTS));

    // The held beats free the first slots, and the live reads are released in turn.
    holds_lifted = 1'b1;
    while ((last_frame + RELEASE + 2 - next_frame + 4096) % 4096 < 2048) send_idle(1);
    wait_reads_returned();
    if (rows_checked - rows_before != RELEASE * n_tags)
      fail($sformatf("%0d release rows checked on the north link, expected %0d", rows_checked - rows_before, RELEASE * n_tags));
    else
      note($sformatf("%0d release rows with their data on the north link", rows_checked - rows_before));
    check_status(-1, "at the end");
  endtask

  // 1. A reset during a read burst or stream, in a pop cycle on mc_cmd, or during a write burst
  // After the walk the write slot of the burst must take a new WRITE, and every read slot a READ.
  task automatic check_write_slot(input int first);
    int index;
    int count;
    int frames;

    // With the burst still held after the walk, its slot must still be busy.
    if (wd_hold_ns > 0.0) begin
      if (writes_done > 0) begin
        fail($sformatf("the burst of WRITE %0d ended before its slot could be checked busy", first));
      end else begin
        send_frame(payload_wdata(4'(fault == "busy" ? WRITE_SLOT + 1 : WRITE_SLOT), 5'd31, '1));
        send_idle(8);
        read_counter(WSLOT_BUSY, count);
        if (count != 1)
          fail($sformatf("WSLOT_BUSY reads %0d after a WDATA to write slot %0d while its burst is held, expected 1",
                         count, WRITE_SLOT));
        else
          note($sformatf("WSLOT_BUSY reads 1 after a WDATA to write slot %0d while its burst is held", WRITE_SLOT));
        clear_counters();
      end
    end

    frames = 0;
    while (writes_done < 1 && frames < frames_for(wd_hold_ns + 2000.0)) begin
      send_idle(1);
      frames++;
    end
    if (writes_done < 1) begin
      fail($sformatf("the burst of WRITE %0d never completed on mc_wd, %0d of its beats taken", first, write_beat));
      return;
    end

    send_idle(SLOT_FREE_FRAMES);
    send_write(WRITE_SLOT, index);
    frames = 0;
    while (writes_done < 2 && frames < frames_for(3000.0)) begin
      send_idle(1);
      frames++;
    end
    if (writes_done < 2)
      fail($sformatf("WRITE %0d to write slot %0d after the reset never completed on mc_wd", index, WRITE_SLOT));
    else
      note($sformatf("WRITE %0d to write slot %0d after the reset taken whole on mc_wd", index, WRITE_SLOT));
    check_status(-1, "after the WRITE that follows the reset");
  endtask

  // The reads outstanding at the fall of rst_frm_n now wait on their last beat, so their slots
  // must stay out of the free list, and a READ must take the lowest other slot. A slot that the
  // block completed early, on a beat taken twice, is taken here, and the held beat then lands in
  // the new read. Once the last beats go, the READ's release must carry its own data and
  // BEAT_DROP must read 0, since the controller delivers each beat exactly once.
  task automatic check_held_slots();
    int expect_slot = 0;
    int held = 0;
    int index;
    int first;
    int count;
    int frames;
    int rows_before;

    for (int read = 0; read < read_count; read++) if (last_beat_held(read)) held++;
    while (expect_slot < SLOTS - 1 && slot_pending[expect_slot]) expect_slot++;
    note($sformatf("last beat held back for %0d reads, so the next READ must take read slot %0d", held, expect_slot));

    rows_before = rows_checked;
    first = ahead(STRAY_AHEAD);
    send_read(0, first, -1, PLAN_ROW, index);
    frames = 0;
    while (command_state[index] != TAKEN && frames < 32) begin
      send_idle(1);
      frames++;
    end
    last_beats_go = 1'b1;
    if (command_state[index] != TAKEN) begin
      fail($sformatf("READ %0d after the reset never reached mc_cmd", index));
      for (int row = 0; row < RELEASE; row++) plan_kind[(first + row) % 4096] = PLAN_NONE;
    end else if (command_slot[index] != expect_slot) begin
      fail($sformatf("READ %0d after the reset took read slot %0d, expected slot %0d, with the last beat of %0d reads held back",
                     index, command_slot[index], expect_slot, held));
    end

    wait_reads_returned();
    wait_release(first);
    if (command_state[index] == TAKEN && rows_checked - rows_before != RELEASE)
      fail($sformatf("%0d release rows of READ %0d after the reset checked, expected %0d",
                     rows_checked - rows_before, index, RELEASE));
    read_counter(BEAT_DROP, count);
    if (count != 0)
      fail($sformatf("BEAT_DROP reads %0d once the reads outstanding at the reset are complete, expected 0", count));
    else
      note("BEAT_DROP reads 0 once the reads outstanding at the reset are complete");
  endtask

  task automatic run_handshake();
    int index;
    int first;
    last_hold_armed = 1'b1;
    start_up(1'b1, 1'b1);

    if (variant == "burst") begin
      burst_read = 0;
      send_read(0, ahead(300), 0, PLAN_ROW, index);
    end else if (variant == "stream") begin
      burst_read = 0;
      for (int read = 0; read < STREAM_READS; read++) send_read(read, ahead(300 + RELEASE * read), read, PLAN_ROW, index);
    end else if (variant == "pop") begin
      cmd_stall = 1'b1;
      send_read(0, ahead(300), 0, PLAN_ROW, index);
      send_read(1, ahead(316), 1, PLAN_ROW, index);
      send_idle(8);
      pop_armed = 1'b1;
    end else if (variant == "write" && test == "frm_handshake") begin
      reset_write = command_count;
      send_write(WRITE_SLOT, first);
    end else begin
      fail($sformatf("unknown case %s", variant));
      return;
    end
    wait_reset_pulses();
    clear_plan();
    start_up(1'b0, 1'b1);
    wait_reads_held();
    for (int command = 0; command < command_count; command++)
      if (command_kind[command] == KIND_WRITE && command_state[command] == TAKEN)
        note($sformatf("WRITE %0d before the reset: taken", command));
      else if (command_kind[command] == KIND_WRITE)
        note($sformatf("WRITE %0d before the reset: never taken", command));
      else if (command_state[command] == TAKEN)
        note($sformatf("READ %0d before the reset: taken in read slot %0d", command, command_slot[command]));
      else
        note($sformatf("READ %0d before the reset: never taken", command));
    if (variant == "write") check_write_slot(first);
    check_held_slots();
    check_every_slot();
  endtask

  // 2. A held response at a retirement of every tag during a reset of clk_mem alone
  task automatic run_rsp_drop();
    int          response_frame;
    int          response_sent;
    int          count;
    realtime     event_e7;

    if (variant == "relock") north_feed = 1'b1;
    start_up(1'b1, variant != "relock");

    response_frame = ahead(LEAD);
    response_sent = frames_sent;
    send_frame(payload_cfg_rd(REG_ID, 12'(response_frame)));
    send_idle(EVENT_FRAMES - 2);

    // The event frame follows the next one.
    event_e7 = e0_after(1) + 7.0 * frm_period;
    request_mem(event_e7 + offset_cycles * frm_period);
    send_idle(1);
    if (variant == "offset") begin
      write_register(REG_NORTH_OFFSET, 32'(host_offset + JUMP));
      host_offset = (host_offset + JUMP) % 4096;
      offset_change_to = host_offset;
      offset_change_at = event_e7 + 2.0 * frm_period;
    end else if (variant == "sync") begin
      send_sync(next_frame + JUMP);
    end else if (variant == "relock") begin
      write_register(REG_CTRL, 32'd1);
    end else begin
      fail($sformatf("unknown case %s", variant));
      return;
    end
    note($sformatf("%s at e7 %0.3f ns, response held for north frame %0d", variant, event_e7, response_frame));
    watch_frame = response_frame;
    watch_seen = 1'b0;

    wait_mem_pulse(1);
    send_idle(frames_for(WALK_WAIT_NS));
    // A response still held takes the register, so this read gets none.
    read_counter(CFG_RSP_DROP, count);
    if (count < 0)
      fail($sformatf("CFG_RSP_DROP cannot be read after the %s during the clk_mem reset", variant));
    else if (count != 1)
      fail($sformatf("CFG_RSP_DROP reads %0d after the %s during the clk_mem reset, expected 1", count, variant));
    else
      note($sformatf("CFG_RSP_DROP reads 1 after the %s during the clk_mem reset", variant));

    // Frame S of the new count and of the old one both pass.
    while (frames_sent - response_sent < LEAD + 4) send_idle(1);
    if (!watch_seen)
      fail($sformatf("north frame %0d never passed", response_frame));
    else if (!watch_idle)
      fail($sformatf("north frame %0d (S in the new count) carries a frame of this module, not an idle one", response_frame));
    else
      note($sformatf("north frame %0d (S in the new count), which ended at %0.3f ns, is idle", response_frame, watch_time));
    read_counter(CFG_RSP_DROP, count);
    if (count >= 0 && count != 1) fail($sformatf("CFG_RSP_DROP reads %0d at the end, expected 1", count));
  endtask

  // 3. Counts decided just before rst_mem_n falls
  task automatic run_counts();
    int      index;
    int      count;
    int      counter;
    int      reference;
    int      last_frame;
    realtime event_e7;

    start_up(1'b1, 1'b1);
    reference = 1;
    if (variant == "tag_bad") begin
      counter = TAG_BAD;
      send_read(5, ahead(LEAD), -1, PLAN_BAD, index);
      send_idle(1);
      send_read(5, ahead(LEAD + RELEASE), -1, PLAN_BAD, index);
      request_mem(last_e0 + (7.0 + offset_cycles) * frm_period);
    end else if (variant == "late") begin
      // The READ's beats are held, so its release is incomplete at the decision, at E3 of north
      // frame S - 3. E1 is the edge after which nbo_sof is high.
      counter = LATE;
      hold_new_reads = 1'b1;
      send_read(3, ahead(HELD_AHEAD + 8), -1, PLAN_BAD, index);
      hold_new_reads = 1'b0;
      decision_frame = (command_frame[index] - 3 + 4096) % 4096;
    end else if (variant == "no_slot") begin
      counter = NO_SLOT;
      use_every_slot(SLOTS - n_tags + 1, n_tags - 1, PLAN_BAD, last_frame);
      send_read(n_tags - 1, ahead(SLOT_LEAD), -1, PLAN_BAD, index);
      request_mem(last_e0 + (7.0 + offset_cycles) * frm_period);
    end else if (variant == "retire_all") begin
      // The same SYNC outside a reset gives the count to expect.
      counter = RETIRE_ALL;
      send_sync(next_frame + JUMP);
      send_idle(12);
      read_counter(RETIRE_ALL, reference);
      note($sformatf("a SYNC that moves the counter outside a reset counts RETIRE_ALL %0d", reference));
      if (reference < 1) fail($sformatf("RETIRE_ALL reads %0d after a SYNC that moved the counter", reference));
      clear_counters();
      event_e7 = e0_after(5) + 7.0 * frm_period;
      request_mem(event_e7 + offset_cycles * frm_period);
      send_idle(5);
      send_sync(next_frame + JUMP);
    end else begin
      fail($sformatf("unknown case %s", variant));
      return;
    end

    wait_mem_pulse(1);
    send_idle(frames_for(WALK_WAIT_NS));
    check_walks("after the clk_mem reset");
    read_counter(counter, count);
    if (count < 0)
      fail($sformatf("%s cannot be read after the walk", counter_name(counter)));
    else if (count != reference)
      fail($sformatf("%s reads %0d after the walk, expected %0d (rst_mem_n fell %0.3f clk_frm cycles after the edge)",
                     counter_name(counter), count, reference, offset_cycles));
    else
      note($sformatf("%s reads %0d after the walk", counter_name(counter), count));
  endtask

  // 4. Stray repeats of a beat already taken
  task automatic wait_release(input int frame);
    while ((frame + RELEASE + 2 - next_frame + 4096) % 4096 < 2048) send_idle(1);
    send_idle(8);
  endtask

  function automatic string stray_list();
    string text = "";
    foreach (stray_beats[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("slot %0d beat %0d", stray_beats[i].id, stray_beats[i].beat)};
    return text;
  endfunction

  task automatic run_stray();
    int index;
    int first;
    int count;
    int rows_before;

    start_up(1'b1, 1'b1);
    stray_command = command_count;
    rows_before = rows_checked;
    if (variant == "last") begin
      strays_go = 1'b1;
      first = ahead(STRAY_AHEAD);
      send_read(0, first, 0, PLAN_ROW, index);
    end else if (variant == "claim") begin
      claim_watch = 1'b1;
      burst_read = 0;
      send_read(0, ahead(300), 0, PLAN_ROW, index);
      wait_frm_pulse(1);
      clear_plan();
      start_up(1'b0, 1'b1);
    end else begin
      fail($sformatf("unknown case %s", variant));
      return;
    end
    wait_reads_returned();
    if (variant == "claim") begin
      if (claim_beats.size() == 0) begin
        fail("no beat was on mc_rd while mc_rd_ready was low after the fall of rst_frm_n");
        return;
      end
      read_counter(BEAT_DROP, count);
      if (count != 0) fail($sformatf("BEAT_DROP reads %0d after the reset, before any stray beat", count));
      strays_go = 1'b1;
    end

    while (stray_beats.size() == 0 || stray_queue.size() > 0 || stray_on) send_idle(1);
    send_idle(frames_for(DRAIN_NS));
    note($sformatf("stray beats taken: %s", stray_list()));
    read_counter(BEAT_DROP, count);
    if (count != stray_beats.size())
      fail($sformatf("BEAT_DROP reads %0d after stray repeats of %s, expected %0d", count, stray_list(), stray_beats.size()));
    else
      note($sformatf("BEAT_DROP reads %0d after stray repeats of %s", count, stray_list()));
    check_status(BEAT_DROP, "after the stray beats");
    if (variant == "last") begin
      wait_release(first);
      if (rows_checked - rows_before != RELEASE)
        fail($sformatf("%0d release rows of the first READ checked, expected %0d", rows_checked - rows_before, RELEASE));
    end

    // The next READ takes the same slot and is released whole.
    rows_before = rows_checked;
    first = ahead(STRAY_AHEAD);
    send_read(1, first, 0, PLAN_ROW, index);
    wait_reads_returned();
    wait_release(first);
    if (command_state[index] != TAKEN)
      fail($sformatf("READ %0d after the stray beats never reached mc_cmd", index));
    else if (command_slot[index] != 0)
      fail($sformatf("READ %0d after the stray beats took read slot %0d, expected slot 0", index, command_slot[index]));
    if (rows_checked - rows_before != RELEASE)
      fail($sformatf("%0d release rows of the READ after the stray beats checked, expected %0d",
                     rows_checked - rows_before, RELEASE));
    else
      note($sformatf("READ %0d after the stray beats: slot 0, %0d release rows with their data", index, RELEASE));
    read_counter(BEAT_DROP, count);
    if (count != stray_beats.size())
      fail($sformatf("BEAT_DROP reads %0d at the end, expected %0d", count, stray_beats.size()));
    check_status(BEAT_DROP, "at the end");
  endtask

  // 5. A beat claimed at a fall of rst_frm_n, and the same slot and beat in a later read
  task automatic wait_taken(input int index, input string what);
    int frames = 0;
    while (command_state[index] != TAKEN && frames < 32) begin
      send_idle(1);
      frames++;
    end
    if (command_state[index] != TAKEN) fail($sformatf("READ %0d %s never reached mc_cmd", index, what));
  endtask

  // The controller counts the last beat of the first read at the edge after the fall, and the block
  // takes and claims it. The second read of the slot opens with the same beat, which must be
  // written as new data.
  task automatic run_claim_reuse();
    int          earlier;
    int          later;
    int          following;
    int          first;
    int          frame;
    int          count;
    int          bad_crcs;
    int          inverted;
    int          rows_before;
    logic [15:0] crc;
    logic [63:0] word;
    logic [63:0] expected;

    if (reuse_beat < 0 || reuse_beat > 31) begin
      fail($sformatf("beat %0d is no beat of a read", reuse_beat));
      return;
    end
    start_up(1'b1, 1'b1);

    // First read, beat b last and cut by the reset
    reuse_command = command_count;
    move_beat = reuse_beat;
    move_last = 1'b1;
    send_read(0, ahead(REUSE_FIRST_AHEAD), -1, PLAN_ROW, earlier);
    wait_taken(earlier, "before the reset");
    if (command_state[earlier] != TAKEN) return;
    if (command_slot[earlier] != 0)
      fail($sformatf("READ %0d before the reset took read slot %0d, expected slot 0", earlier, command_slot[earlier]));

    for (int frames = 0; frm_pulses < 1 && frames < frames_for(3000.0); frames++) send_idle(1);
    if (frm_pulses < 1) begin
      fail($sformatf("rst_frm_n never fell, with %0d beats of READ %0d counted", read_beats[0], earlier));
      return;
    end
    if (reuse_counted != reuse_edge)
      fail($sformatf("beat %0d of READ %0d was not counted at the clk_mem edge at %0.3f ns, %0.3f ns after rst_frm_n fell, with an input path of %0.3f ns",
                     reuse_beat, earlier, reuse_edge_at, offset_ns, seen_ns));
    if (reuse_ready)
      fail($sformatf("mc_rd_ready still high at the clk_mem edge at %0.3f ns, %0.3f ns after rst_frm_n fell",
                     reuse_edge_at, offset_ns));
    if (reads_outstanding() > 0)
      fail($sformatf("%0d reads outstanding at the controller after the fall, expected none", reads_outstanding()));

    clear_plan();
    start_up(1'b0, 1'b1);

    // Second read of slot 0, beat b first
    move_last = 1'b0;
    first = ahead(REUSE_SECOND_AHEAD);
    send_read(1, first, -1, PLAN_KEEP, later);
    move_beat = -1;
    wait_taken(later, "after the reset");
    if (command_state[later] != TAKEN) return;
    if (command_slot[later] != 0)
      fail($sformatf("READ %0d after the reset took read slot %0d, expected slot 0", later, command_slot[later]));
    wait_reads_returned();
    wait_release(first);

    bad_crcs = 0;
    inverted = 0;
    for (int row = 0; row < RELEASE; row++) begin
      frame = (first + row) % 4096;
      if (!kept_seen[frame]) begin
        fail($sformatf("row %0d of READ %0d after the reset (north frame %0d) never came", row, later, frame));
        continue;
      end
      crc = crc16(kept_frame[frame][143:16], 128);
      if (kept_frame[frame][15:0] != crc) bad_crcs++;
      if (kept_frame[frame][15:0] == ~crc) inverted++;
      for (int half = 0; half < 2; half++) begin
        word = half == 0 ? kept_frame[frame][143:80] : kept_frame[frame][79:16];
        expected = read_word(command_addr[later], 2 * row + half);
        if (word != expected)
          fail($sformatf("row %0d of READ %0d after the reset (north frame %0d): beat %0d reads %h, expected %h as sent%s",
                         row, later, frame, 2 * row + half, word, expected,
                         word == read_word(command_addr[earlier], 2 * row + half) ?
                           $sformatf(", the data of READ %0d before the reset", earlier) : ""));
      end
    end
    if (bad_crcs > 0)
      fail($sformatf("%0d of %0d rows of READ %0d after the reset have a bad CRC, %0d of them inverted, expected none",
                     bad_crcs, RELEASE, later, inverted));
    else
      note($sformatf("READ %0d after the reset: %0d rows with good CRCs", later, RELEASE));
    read_counter(LATE, count);
    if (count != 0)
      fail($sformatf("LATE reads %0d after the release of READ %0d, expected 0", count, later));
    else
      note($sformatf("LATE reads 0 after the release of READ %0d", later));

    // The release frees slot 0.
    first = ahead(STRAY_AHEAD);
    send_read(2, first, -1, PLAN_ROW, following);
    wait_taken(following, "after the release");
    if (command_state[following] == TAKEN && command_slot[following] != 0)
      fail($sformatf("READ %0d after the release of READ %0d took read slot %0d, expected slot 0",
                     following, later, command_slot[following]));
    else if (command_state[following] == TAKEN)
      note($sformatf("READ %0d after the release of READ %0d took read slot 0", following, later));
    rows_before = rows_checked;
    wait_reads_returned();
    wait_release(first);
    if (command_state[following] == TAKEN && rows_checked - rows_before != RELEASE)
      fail($sformatf("%0d release rows of READ %0d checked, expected %0d", rows_checked - rows_before, following, RELEASE));
    check_status(LATE, "at the end");
  endtask

  initial begin
    clear_plan();
    #1;
    $display("%s %s at clk_frm %0.3f ns, clk_mem %0.3f ns, offset %0.3f ns or %0.3f cycles, controller input path %0.3f ns, seed %0d",
             test, variant, frm_period, mem_period, offset_ns, offset_cycles, seen_ns, seed);
    if (test == "frm_handshake" || test == "mem_handshake" || test == "both_handshake") run_handshake();
    else if (test == "rsp_drop") run_rsp_drop();
    else if (test == "counts") run_counts();
    else if (test == "stray") run_stray();
    else if (test == "claim_reuse") run_claim_reuse();
    else fail($sformatf("unknown test %s", test));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400us;
    $display("BENCH FAIL %s: watchdog at %0t", test, $realtime);
    $finish;
  end

endmodule
