module chain_router_stream_tb;

  // SETTINGS
  localparam logic [2:0] MODULE_ID = 3'd5;
  localparam int MAX_COMMANDS = 256;
  localparam int MAX_WRITES   = 64;
  localparam int MAX_READS    = 128;
  localparam int MAX_ERRORS   = 30;

  // Pacing stream: a burst of 8 commands in 8 frames, then groups of four commands one every
  // 9 frames (a WRITE and three READs), with the 32 free frames of a group filling the slot of
  // the next group's WRITE. The burst holds +burst_writes WRITEs from filled slots and READs
  // after them. At clk_frm 9 ns and clk_mem 10.5 ns the block holds at most 9 commands (8 words
  // and the mc_cmd register) while the controller takes one in 336 ns against one sent every
  // 324 ns. Command 8 + j is sent (64 + 36 j) clk_frm cycles after the first, when the controller
  // has taken at most 1 + floor((576 + 324 j) / 336) commands, so a command must be dropped from
  // j = 77 on, and over 128 commands after the burst at least two are.
  localparam int BURST       = 8;
  localparam int GROUPS      = 32;
  localparam int GROUP_SIZE  = 4;
  localparam int PACING_GAP  = 9;
  localparam int READ_LEAD   = 120;       // frames from a READ to its release
  localparam int RELEASE     = 16;        // frames of one release

  // Write-rule stream (+write_run=N): every write slot filled before the burst, then commands one
  // every 9 frames in runs of N WRITEs with a single READ between runs. A run starts only when N
  // filled slots wait, so once the filled slots are used the runs are parted by READs while the
  // free frames refill the slots that their bursts have released.
  localparam int WRITE_SLOTS      = 16;
  localparam int RULE_COMMANDS    = 128;    // after the burst
  localparam int SLOT_FREE_FRAMES = 4;      // from the last beat at mc_wd to a WDATA for that slot

  // Write stream: 32 WDATA frames and the slot's WRITE, through the 16 slots in turn. Throughput
  // and the power window run from the first beat of write 16 to that of write 47.
  localparam int STREAM_WRITES = 48;
  localparam int STEADY_FIRST  = 16;
  localparam int STEADY_LAST   = 47;

  // Registers
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_NORTH_OFFSET = 8'h02;
  localparam logic [7:0] REG_FRAME        = 8'h03;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_WBUSY        = 8'h05;
  localparam logic [7:0] REG_COUNTER      = 8'h10;
  localparam int         CMD_FULL         = 6;

  // Frame types
  localparam logic [3:0] TYPE_IDLE   = 4'd0;
  localparam logic [3:0] TYPE_SYNC   = 4'd1;
  localparam logic [3:0] TYPE_READ   = 4'd2;
  localparam logic [3:0] TYPE_WRITE  = 4'd3;
  localparam logic [3:0] TYPE_WDATA  = 4'd4;
  localparam logic [3:0] TYPE_CFG_WR = 4'd5;
  localparam logic [3:0] TYPE_CFG_RD = 4'd6;

  localparam int PLAN_NONE     = 0;
  localparam int PLAN_ROW      = 1;
  localparam int PLAN_RESPONSE = 2;

  localparam int KIND_READ  = 1;
  localparam int KIND_WRITE = 2;

  localparam int SENT    = 0;
  localparam int SEEN    = 1;
  localparam int MISSING = 2;

  // PLUSARGS
  string   test;
  string   fault;
  int      seed;
  int      burst_writes;
  int      write_run;
  string   accept;
  real     frm_period;
  real     mem_period;

  // CLOCKS
  // Edges are placed from absolute times, so that a period such as 10.125 ns is kept exactly.
  logic clk_frm  = 1'b0;
  logic clk_mem  = 1'b0;
  logic clk_scan = 1'b0;
  int   window_phase;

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
    if (!$value$plusargs("test=%s", test)) test = "pacing";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("burst_writes=%d", burst_writes)) burst_writes = 0;
    if (!$value$plusargs("write_run=%d", write_run)) write_run = 0;
    if (!$value$plusargs("accept=%s", accept)) accept = "slot";
    if (!$value$plusargs("period_ns=%f", frm_period)) frm_period = 10.0;
    if (!$value$plusargs("mem_period_ns=%f", mem_period)) mem_period = 11.111;
    window_phase = (seed * 11) % 32;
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
    .nbi_data     (36'd0),
    .nbi_sof      (1'b0),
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
    return 32'(index) * 32'h9E37_79B1 + 32'(seed) * 32'h0123_4567;
  endfunction

  function automatic logic [63:0] write_word(input int write, input int beat);
    logic [31:0] key;
    key = 32'(write * 32 + beat);
    return {key * 32'h85EB_CA6B + 32'(seed), ~(key * 32'hC2B2_AE35) ^ 32'(seed << 8)};
  endfunction

  function automatic logic [63:0] read_word(input logic [31:0] address, input int beat);
    return {address ^ (32'(beat) * 32'h0100_0193), (address * 32'd33 + 32'(beat)) ^ 32'hA5A5_5A5A};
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
  int next_frame = 0;                     // number of the next south frame, not wrapped
  int sbi_number = 0;                     // number of the frame whose start marker is on sbi_sof
  int n_tags = 48;

  int plan_kind [4096];
  int plan_item [4096];
  int plan_row  [4096];
  bit          response_seen  [4096];
  logic [31:0] response_value [4096];

  int          command_count = 0;
  int          command_kind    [MAX_COMMANDS];
  int          command_item    [MAX_COMMANDS];
  logic [31:0] command_addr    [MAX_COMMANDS];
  int          command_state   [MAX_COMMANDS];

  int          write_slot [MAX_WRITES];

  int          read_count = 0;
  int          read_frame   [MAX_READS];
  logic [31:0] read_address [MAX_READS];
  bit          read_dropped [MAX_READS];
  int          tag_release  [128];

  // SOUTH LINK
  task automatic send_frame(input logic [79:0] payload);
    logic [95:0] frame;
    frame = {payload, crc16({48'd0, payload}, 80)};
    for (int word = 0; word < 4; word++) begin
      @(negedge clk_frm);
      sbi_sof    = word == 0;
      sbi_data   = frame[95 - 24 * word -: 24];
      sbi_number = next_frame % 4096;
    end
    next_frame++;
  endtask

  task automatic send_idle(input int frames);
    repeat (frames) send_frame('0);
  endtask

  task automatic send_wdata(input int write, input int beat);
    send_frame(payload_wdata(4'(write_slot[write]), 5'(beat), write_word(write, beat)));
  endtask

  task automatic add_command(input int kind, input int item, input logic [31:0] address);
    command_kind[command_count]  = kind;
    command_item[command_count]  = item;
    command_addr[command_count]  = address;
    command_state[command_count] = SENT;
    command_count++;
  endtask

  task automatic send_write(input int write);
    logic [31:0] address;
    address = command_address(command_count);
    add_command(KIND_WRITE, write, address);
    send_frame(payload_write(4'(write_slot[write]), address));
  endtask

  // A READ is scheduled 16 frames after the previous one, and no sooner than READ_LEAD frames
  // ahead, which covers a full cmd_fifo ahead of it and the 180-cycle return.
  task automatic send_read();
    int          read;
    int          tag;
    int          frame;
    logic [31:0] address;
    read = read_count;
    tag = read % n_tags;
    frame = next_frame + 1 + READ_LEAD;
    if (read > 0 && frame - read_frame[read - 1] < RELEASE) frame = read_frame[read - 1] + RELEASE;
    if (frame - next_frame - 1 > 2047) fail($sformatf("read %0d scheduled %0d frames ahead", read, frame - next_frame - 1));
    if (tag_release[tag] >= next_frame) fail($sformatf("read %0d would take tag %0d, live until frame %0d", read, tag, tag_release[tag]));
    tag_release[tag] = frame + RELEASE;
    address = command_address(command_count);
    read_frame[read] = frame;
    read_address[read] = address;
    read_dropped[read] = 1'b0;
    for (int row = 0; row < RELEASE; row++) begin
      plan_kind[(frame + row) % 4096] = PLAN_ROW;
      plan_item[(frame + row) % 4096] = read;
      plan_row[(frame + row) % 4096]  = row;
    end
    read_count++;
    add_command(KIND_READ, read, address);
    send_frame(payload_read(7'(tag), 12'(frame % 4096), address));
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] value);
    send_frame(payload_cfg_wr(register, value));
  endtask

  // The response leaves in the north frame 5 frames after the one that follows the command.
  task automatic read_register(input logic [7:0] register, output logic [31:0] value);
    int frame;
    frame = (next_frame + 6) % 4096;
    plan_kind[frame] = PLAN_RESPONSE;
    plan_item[frame] = int'(register);
    response_seen[frame] = 1'b0;
    send_frame(payload_cfg_rd(register, 12'(frame)));
    for (int wait_frames = 0; wait_frames < 16 && !response_seen[frame]; wait_frames++) send_idle(1);
    if (!response_seen[frame]) begin
      fail($sformatf("no response to the read of register 0x%02h in north frame %0d", register, frame));
      value = 'x;
    end else begin
      value = response_value[frame];
    end
  endtask

  // NORTH LINK
  // Inputs change at falling edges and outputs at rising ones, so the bench reads each at the
  // other edge. Cycle k ends at rising edge k. A north frame is numbered from the latest south
  // start marker four or more cycles before its own (NORTH_OFFSET is 0), and must hold what was
  // scheduled for it, or else be idle.
  int          frm_cycle = 0;
  int          south_cycle  [4];
  int          south_number [4];
  int          south_index = 0;
  int          north_word = 4;
  int          north_number = -1;
  logic [143:0] north_frame;
  int          rows_checked = 0;
  int          idle_checked = 0;

  function automatic int north_number_at(input int cycle);
    int number = -1;
    int latest = -1;
    for (int i = 0; i < 4; i++) begin
      if (south_cycle[i] <= cycle - 4 && south_cycle[i] > latest) begin
        latest = south_cycle[i];
        number = south_number[i];
      end
    end
    return number;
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
    case (plan_kind[number])
      PLAN_ROW: begin
        read = plan_item[number];
        row = plan_row[number];
        expected = {read_word(read_address[read], 2 * row), read_word(read_address[read], 2 * row + 1)};
        if (read_dropped[read]) begin
          if (!idle) fail($sformatf("north frame %0d, row %0d of dropped read %0d, is not idle", number, row, read));
        end else if (!crc_good || frame[143:16] != expected) begin
          fail($sformatf("north frame %0d, row %0d of read %0d: data %h crc %h, expected %h with a good CRC",
                         number, row, read, frame[143:16], frame[15:0], expected));
        end else begin
          rows_checked++;
        end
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
      default: begin
        if (!idle) fail($sformatf("north frame %0d: %h where an idle frame was due", number, frame));
        else idle_checked++;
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

  always @(negedge clk_frm) begin
    if (nbo_sof) begin
      north_word = 0;
      north_number = north_number_at(frm_cycle + 1);
    end
    if (north_word < 4) begin
      north_frame[143 - 36 * north_word -: 36] = nbo_data;
      north_word++;
      if (north_word == 4 && north_number >= 0) check_north(north_number, north_frame);
    end
  end

  // CONTROLLER MODEL
  // In the pacing run mc_cmd_ready is high in one clk_mem cycle in 32, the slowest that the
  // interface allows. With +accept=early a WRITE is taken in the first cycle it is presented, and
  // any command from the 32nd cycle after the previous acceptance on. Taking WRITEs early raises
  // the wait of each burst behind the one before, the worst case for the write rule when the
  // controller takes a late command at once. mc_wd_ready is always high.
  int          mem_cycle = 0;
  int          handshakes = 0;
  int          missing = 0;
  int          next_command = 0;
  int          backlog_max = 0;
  int          last_take = 0;
  int          early_takes = 0;
  bit          command_held = 1'b0;
  logic [63:0] held_data;

  int          burst_write [MAX_WRITES];
  int          burst_count = 0;
  int          burst_head = 0;
  int          burst_beat = 0;
  realtime     burst_start [MAX_WRITES];
  int          burst_end_frame [MAX_WRITES];
  int          beats_checked = 0;

  bit          slot_pending [64];
  int          return_slot  [MAX_READS];
  logic [31:0] return_addr  [MAX_READS];
  int          return_start [MAX_READS];
  int          return_count = 0;
  int          return_head = 0;
  int          return_index = 0;
  int          reads_returned = 0;
  bit          rd_taken = 1'b0;

  task automatic take_beat(input logic [63:0] data, input logic last);
    int          write;
    logic [63:0] expected;
    logic        seen_last;
    if (burst_head == burst_count) begin
      fail($sformatf("mc_wd beat %h with no WRITE taken on mc_cmd", data));
      return;
    end
    write = burst_write[burst_head];
    expected = write_word(write, burst_beat);
    seen_last = last;
    if (fault == "data" && write == 20 && burst_beat == 7) expected[0] = ~expected[0];
    if (fault == "last" && write == 20 && burst_beat == 31) seen_last = 1'b0;
    if (burst_beat == 0) burst_start[write] = $realtime + mem_period / 2.0;
    if (data != expected)
      fail($sformatf("write %0d (slot %0d) beat %0d: mc_wd_data %h, expected %h",
                     write, write_slot[write], burst_beat, data, expected));
    if (seen_last != (burst_beat == 31))
      fail($sformatf("write %0d (slot %0d) beat %0d: mc_wd_last %b", write, write_slot[write], burst_beat, seen_last));
    beats_checked++;
    burst_beat++;
    if (burst_beat == 32) begin
      burst_end_frame[write] = next_frame;
      burst_beat = 0;
      burst_head++;
    end
  endtask

  // Commands are matched by address, which is unique to each. Those passed over were dropped.
  task automatic take_command(input logic [63:0] data);
    int found = -1;
    int kind;
    int item;
    int slot;
    handshakes++;
    for (int index = next_command; index < command_count && found < 0; index++)
      if (command_addr[index] == data[31:0]) found = index;
    if (found < 0) begin
      fail($sformatf("mc_cmd_data %h matches no command sent and not yet issued", data));
      return;
    end
    for (int index = next_command; index < found; index++) begin
      command_state[index] = MISSING;
      missing++;
      if (command_kind[index] == KIND_READ) read_dropped[command_item[index]] = 1'b1;
      $display("BENCH FAIL %s: command %0d (%s, address %h) never reached mc_cmd", test, index,
               command_kind[index] == KIND_READ ? "READ" : "WRITE", command_addr[index]);
    end
    command_state[found] = SEEN;
    next_command = found + 1;
    kind = command_kind[found];
    item = command_item[found];
    slot = int'(data[61:56]);
    if (data[55:32] != '0) fail($sformatf("mc_cmd_data %h: bits 55:32 are not zero", data));
    if (kind == KIND_WRITE) begin
      if (data[63:62] != 2'b10 || data[61:56] != {2'b00, 4'(write_slot[item])})
        fail($sformatf("mc_cmd_data %h: expected a write of slot %0d", data, write_slot[item]));
      burst_write[burst_count] = item;
      burst_count++;
    end else begin
      if (data[63:62] != 2'b01) fail($sformatf("mc_cmd_data %h: expected a read", data));
      if (slot_pending[slot]) fail($sformatf("mc_cmd_data %h: read slot %0d still has a read outstanding", data, slot));
      slot_pending[slot] = 1'b1;
      return_slot[return_count]  = slot;
      return_addr[return_count]  = data[31:0];
      return_start[return_count] = mem_cycle + 8;
      return_count++;
    end
  endtask

  // Each transfer is taken at the falling edge before the rising edge at which it happens.
  always @(negedge clk_mem) begin
    mem_cycle++;

    if (!rst_mem_n) mc_cmd_ready = 1'b0;
    else if (test == "pacing" && accept == "early") mc_cmd_ready = mem_cycle - last_take >= 32 || mc_cmd_valid && mc_cmd_data[63];
    else if (test == "pacing") mc_cmd_ready = mem_cycle % 32 == window_phase;
    else mc_cmd_ready = 1'b1;
    mc_wd_ready = rst_mem_n;

    if (mc_wd_valid && mc_wd_ready) take_beat(mc_wd_data, mc_wd_last);

    if (command_held && (!mc_cmd_valid || mc_cmd_data != held_data))
      fail($sformatf("mc_cmd_data %h was withdrawn before the controller took it", held_data));
    command_held = mc_cmd_valid && !mc_cmd_ready;
    held_data = mc_cmd_data;
    if (mc_cmd_valid && mc_cmd_ready) begin
      if (mem_cycle - last_take < 32) early_takes++;
      last_take = mem_cycle;
      take_command(mc_cmd_data);
    end
    if (command_count - handshakes - missing > backlog_max) backlog_max = command_count - handshakes - missing;

    // Read data
    if (!(mc_rd_valid && !rd_taken)) begin
      if (return_head < return_count && mem_cycle >= return_start[return_head]) begin
        mc_rd_valid = 1'b1;
        mc_rd_id    = 6'(return_slot[return_head]);
        mc_rd_beat  = 5'(beat_order(return_index));
        mc_rd_data  = read_word(return_addr[return_head], beat_order(return_index));
      end else begin
        mc_rd_valid = 1'b0;
      end
    end
    rd_taken = mc_rd_valid && mc_rd_ready;
    if (rd_taken) begin
      return_index++;
      if (return_index == 32) begin
        slot_pending[return_slot[return_head]] = 1'b0;
        return_head++;
        return_index = 0;
        reads_returned++;
      end
    end
  end

  // RUNS
  task automatic start_up();
    logic [31:0] value;
    int          command_frame;
    repeat (20) @(negedge clk_mem);
    rst_frm_n = 1'b1;
    rst_mem_n = 1'b1;

    // The read-slot walk ends within 1 us of the resets.
    send_idle(int'(1000.0 / (4.0 * frm_period)) + 1);
    write_register(REG_CTRL, 32'd1);
    write_register(REG_NORTH_OFFSET, 32'd0);
    next_frame = 12'h100;
    send_frame(payload_sync(12'h100));
    send_idle(8);

    command_frame = next_frame;
    read_register(REG_FRAME, value);
    if (value[18:16] != 3'b111 || value[11:0] != 12'(command_frame + 1))
      fail($sformatf("FRAME reads %h after SYNC, expected frame %0d, synced and both slot walks done", value, (command_frame + 1) % 4096));
    read_register(REG_ID, value);
    if (value[31:16] != 16'h4352 || value[2:0] != MODULE_ID)
      fail($sformatf("ID reads %h", value));
    n_tags = int'(value[15:8]);
    if (n_tags < 48 || n_tags > 96) begin
      fail($sformatf("ID gives %0d tags", n_tags));
      n_tags = 48;
    end

    // The SYNC moved the count, which RETIRE_ALL counts.
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    for (int counter = 0; counter < 14; counter++) write_register(REG_COUNTER + 8'(counter), 32'd0);
  endtask

  task automatic check_counters(input int reported);
    logic [31:0] status;
    logic [31:0] value;
    read_register(REG_STATUS, status);
    for (int counter = 0; counter < 14; counter++) begin
      if (counter == reported) continue;
      if (status[counter]) begin
        read_register(REG_COUNTER + 8'(counter), value);
        fail($sformatf("counter %0d reads %0d, STATUS %h", counter, value[15:0], status));
      end
    end
    if (status[31:14] != '0) fail($sformatf("STATUS reads %h", status));
    read_register(REG_WBUSY, value);
    if (value[15:0] != '0) fail($sformatf("write slots still busy at the end, WBUSY %h", value));
  endtask

  task automatic wait_frames_until(input int frame);
    while (frame - next_frame > 0) send_idle(1);
  endtask

  task automatic run_pacing();
    logic [31:0] cmd_full;
    int          writes;
    int          last_frame;
    int          dropped;

    if (write_run > 0) begin
      send_write_runs();
    end else begin
      // Filled slots for the burst and the first group
      for (int write = 0; write <= burst_writes; write++) begin
        write_slot[write] = write % 16;
        for (int beat = 0; beat < 32; beat++) send_wdata(write, beat);
      end

      for (int command = 0; command < BURST; command++) begin
        if (command < burst_writes) send_write(command);
        else send_read();
      end

      for (int group = 0; group < GROUPS; group++) begin
        int refill;
        refill = burst_writes + group + 1;
        write_slot[refill] = refill % 16;
        for (int command = 0; command < GROUP_SIZE; command++) begin
          if (command == 0) send_write(burst_writes + group);
          else send_read();
          for (int beat = 8 * command; beat < 8 * command + PACING_GAP - 1; beat++) send_wdata(refill, beat);
        end
      end
    end

    last_frame = read_frame[read_count - 1] + RELEASE + 2;
    wait_frames_until(last_frame);
    for (int index = next_command; index < command_count; index++) begin
      command_state[index] = MISSING;
      missing++;
      if (command_kind[index] == KIND_READ) read_dropped[command_item[index]] = 1'b1;
      $display("BENCH FAIL %s: command %0d (%s, address %h) never reached mc_cmd", test, index,
               command_kind[index] == KIND_READ ? "READ" : "WRITE", command_addr[index]);
    end
    next_command = command_count;

    read_register(REG_COUNTER + 8'(CMD_FULL), cmd_full);
    check_counters(CMD_FULL);

    dropped = missing;
    writes = 0;
    for (int index = 0; index < command_count; index++) if (command_kind[index] == KIND_WRITE) writes++;
    $display("FIGURE pacing_commands %0d", command_count);
    $display("FIGURE pacing_writes %0d", writes);
    $display("FIGURE pacing_reads %0d", read_count);
    $display("FIGURE command_backlog_max %0d", backlog_max);
    if (write_run > 0) begin
      $display("FIGURE write_run %0d", write_run);
      $display("FIGURE write_runs_full %0d", full_runs);
      $display("FIGURE early_takes %0d", early_takes);
    end
    $display("FIGURE cmd_full %0d", cmd_full[15:0]);
    if (dropped != 0 || cmd_full[15:0] != 0 || handshakes != command_count) begin
      errors++;
      $display("BENCH FAIL %s: %0d of %0d commands dropped (CMD_FULL reads %0d, %0d mc_cmd handshakes) at clk_frm %0.3f ns and clk_mem %0.3f ns",
               test, dropped, command_count, cmd_full[15:0], handshakes, frm_period, mem_period);
    end
    if (dropped != int'(cmd_full[15:0])) begin
      errors++;
      $display("BENCH FAIL %s: %0d commands missing at mc_cmd, but CMD_FULL reads %0d", test, dropped, cmd_full[15:0]);
    end
    if (burst_head != burst_count || burst_beat != 0)
      fail($sformatf("%0d of %0d write bursts complete", burst_head, burst_count));
    if (reads_returned != return_count)
      fail($sformatf("%0d of %0d reads returned", reads_returned, return_count));
    if (rows_checked != RELEASE * (read_count - dropped_reads()))
      fail($sformatf("%0d release rows checked on the north link, expected %0d", rows_checked,
                     RELEASE * (read_count - dropped_reads())));
  endtask

  // WRITE RUNS
  int refill_write = WRITE_SLOTS;
  int refill_beat = 0;
  int writes_filled = 0;
  int full_runs = 0;

  // One free frame of the stream: the next beat of the oldest write whose slot has been released
  // by its previous write's burst, or an idle frame.
  task automatic send_refill_frame();
    int previous;
    previous = refill_write - WRITE_SLOTS;
    if (refill_write < MAX_WRITES && burst_head > previous
        && next_frame - burst_end_frame[previous] >= SLOT_FREE_FRAMES) begin
      write_slot[refill_write] = refill_write % WRITE_SLOTS;
      send_wdata(refill_write, refill_beat);
      refill_beat++;
      if (refill_beat == 32) begin
        refill_beat = 0;
        refill_write++;
        writes_filled = refill_write;
      end
    end else begin
      send_idle(1);
    end
  endtask

  task automatic send_write_runs();
    int writes_sent = 0;
    int run = 0;

    for (int write = 0; write < WRITE_SLOTS; write++) begin
      write_slot[write] = write;
      for (int beat = 0; beat < 32; beat++) send_wdata(write, beat);
    end
    writes_filled = WRITE_SLOTS;

    for (int command = 0; command < BURST + RULE_COMMANDS; command++) begin
      if (run < write_run && writes_sent < writes_filled && (run > 0 || writes_filled - writes_sent >= write_run)) begin
        send_write(writes_sent);
        writes_sent++;
        run++;
        if (run == write_run) full_runs++;
      end else begin
        send_read();
        run = 0;
      end
      if (command >= BURST)
        for (int frame = 0; frame < PACING_GAP - 1; frame++) send_refill_frame();
    end
  endtask

  function automatic int dropped_reads();
    int count = 0;
    for (int read = 0; read < read_count; read++) if (read_dropped[read]) count++;
    return count;
  endfunction

  task automatic run_write_stream();
    realtime span;
    real     gbps;
    for (int write = 0; write < STREAM_WRITES; write++) begin
      write_slot[write] = write % 16;
      for (int beat = 0; beat < 32; beat++) send_wdata(write, beat);
      send_write(write);
    end

    for (int wait_frames = 0; wait_frames < 64 && burst_head < STREAM_WRITES; wait_frames++) send_idle(1);
    check_counters(-1);

    if (handshakes != command_count || missing != 0)
      fail($sformatf("%0d of %0d WRITEs reached mc_cmd", handshakes - missing, command_count));
    if (burst_head != STREAM_WRITES || burst_beat != 0) begin
      fail($sformatf("%0d of %0d write bursts complete", burst_head, STREAM_WRITES));
    end else begin
      span = burst_start[STEADY_LAST] - burst_start[STEADY_FIRST];
      gbps = 2048.0 * (STEADY_LAST - STEADY_FIRST) / span;
      $display("FIGURE write_gbps %0.3f", gbps);
      $display("FIGURE write_beats %0d", beats_checked);
      $display("FIGURE stream_start_ns %0.1f", burst_start[STEADY_FIRST]);
      $display("FIGURE stream_end_ns %0.1f", burst_start[STEADY_LAST]);
    end
    if (beats_checked != 32 * STREAM_WRITES)
      fail($sformatf("%0d beats checked at mc_wd, expected %0d", beats_checked, 32 * STREAM_WRITES));
  endtask

  initial begin
    for (int tag = 0; tag < 128; tag++) tag_release[tag] = -1;
    #1;
    $display("%s at clk_frm %0.3f ns, clk_mem %0.3f ns, seed %0d", test, frm_period, mem_period, seed);
    start_up();
    if (test == "pacing") run_pacing();
    else if (test == "write_stream") run_write_stream();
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
