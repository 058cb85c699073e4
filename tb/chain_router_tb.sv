// Self-checking top-level testbench of the chain router.
module chain_router_tb;

  // CONSTANTS
  localparam logic [2:0] MOD_ID = 3'd5;

  localparam logic [3:0] TYPE_IDLE   = 4'd0;
  localparam logic [3:0] TYPE_SYNC   = 4'd1;
  localparam logic [3:0] TYPE_READ   = 4'd2;
  localparam logic [3:0] TYPE_WRITE  = 4'd3;
  localparam logic [3:0] TYPE_WDATA  = 4'd4;
  localparam logic [3:0] TYPE_CFG_WR = 4'd5;
  localparam logic [3:0] TYPE_CFG_RD = 4'd6;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_NORTH_OFFSET = 8'h02;
  localparam logic [7:0] REG_FRAME        = 8'h03;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_WBUSY        = 8'h05;
  localparam logic [7:0] REG_WDROP        = 8'h06;
  localparam logic [7:0] REG_COUNTER      = 8'h10;

  // counters and drop outcomes
  localparam int CRC_ERR        = 0;
  localparam int UNKNOWN_TYPE   = 1;
  localparam int UNSYNCED       = 2;
  localparam int WINDOW         = 3;
  localparam int TAG_BAD        = 4;
  localparam int NO_SLOT        = 5;
  localparam int CMD_FULL       = 6;
  localparam int NOT_READY      = 7;
  localparam int WSLOT_BUSY     = 8;
  localparam int WSLOT_NOT_FULL = 9;
  localparam int LATE           = 10;
  localparam int RETIRE_ALL     = 11;
  localparam int BEAT_DROP      = 12;
  localparam int CFG_RSP_DROP   = 13;
  localparam int N_COUNTERS     = 14;
  localparam int TAKEN          = 14;
  localparam int IGNORED        = 15;
  localparam int ANY            = 16;

  localparam real NEVER = 1.0e15;

  // A completion, dropped beat or free slot is taken as arrived in clk_frm only 640 ns after its
  // clk_mem event, the 64-cycle bound of the drain rule. Inside that window either outcome passes,
  // and the tests keep their decisions out of it.
  localparam real REPORT_NS = 640.0;

  // Slot walks after a reset, counted from the later pin rise in cycles of the slower clock. A
  // walk end reaches the tracker within 75 cycles, and its reports arrive at most one a cycle,
  // the first behind the crossing reset synchronizer in clk_mem and a pointer synchronizer in
  // clk_frm. The host's wait must cover both walks.
  localparam int  WALK_CYCLES   = 75;
  localparam int  READ_REPORTS  = 65;
  localparam int  WRITE_REPORTS = 17;
  localparam real HOST_WAIT_NS  = 1000.0;

  // cmd_fifo room is certain at a dispatch when the words pushed, less those popped five clk_frm
  // cycles earlier, leave a free word. A pop is seen as the rise of mc_cmd_valid, and mem_port
  // holds at most one popped command, in the mc_cmd register.
  localparam int ROOM_LAG_CYCLES = 5;
  localparam int HELD_MAX        = 1;

  // Host pacing: one READ or WRITE in 9 south frames on average, in bursts of up to 8.
  localparam real PACE_CYCLES = 36.0;
  localparam real PACE_BURST  = 8.0;

  // The controller takes a command in 32 clk_mem cycles and returns a read's last beat within
  // 180 cycles of taking its command. Cycles with mc_rd_ready low count for neither, since the
  // block then holds the beats back.
  localparam int READ_BOUND  = 180;
  localparam int READ_MARGIN = 24;

  // The completion FIFO drains one word a clk_frm cycle. With clk_mem the faster clock, a read's
  // 180 cycles with mc_rd_ready high and a backlog of 12 words take at most 192 clk_frm cycles,
  // which bounds its low cycles. With clk_mem no faster, mc_rd_ready stays high after the walk.
  localparam int DRAIN_CYCLES = 192;

  // After the host's wait, a command or write burst that idles the controller side this long fails.
  localparam int IDLE_CYCLES = 16;

  localparam int     HISTORY = 1024;
  localparam longint FAR     = 64'sd1 << 60;

  localparam int OWN_READ  = 0;
  localparam int OWN_RSP   = 1;
  localparam int OWN_SKIP  = 2;
  localparam int OWN_EMPTY = 3;   // scheduled slot that no data reached

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_HIGH   = 2;
  localparam int READY_PACED  = 3;
  localparam int READY_LIMIT  = 4;

  // PORTS AND CLOCKS
  logic        clk_frm = 1'b0;
  logic        clk_mem = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_frm_n = 1'b0;
  logic        rst_mem_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_cap_frm = 1'b0;
  logic        test_cap_mem = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [2:0]  mod_id = MOD_ID;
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

  real frm_period = 10.0;

  // A run may set a faster clk_mem, so that the completion FIFO fills and mc_rd_ready must hold off.
  real mem_period = 11.111;

  // bounds in cycles of the slower clock
  real slow_period = 11.111;
  real reset_min_ns = 16.0 * 11.111 + 0.3;
  real walk_limit_ns = HOST_WAIT_NS;

  initial begin
    void'($value$plusargs("period_ns=%f", frm_period));
    forever #(frm_period / 2.0) clk_frm = ~clk_frm;
  end

  // clk_mem starts 3.7 ns late, and the two periods then drift through every phase.
  initial begin
    void'($value$plusargs("mem_period_ns=%f", mem_period));
    #3.7;
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  // DEVICE UNDER TEST
  // The test_modes run hands every input pin to the test-mode host, which runs its own clocks.
  bit modes_on = 1'b0;

  logic        modes_clk_frm;
  logic        modes_clk_mem;
  logic        modes_clk_scan;
  logic        modes_rst_frm_n;
  logic        modes_rst_mem_n;
  logic        modes_test_mode;
  logic        modes_test_cap_frm;
  logic        modes_test_cap_mem;
  logic        modes_scan_en;
  logic [7:0]  modes_scan_in;
  logic [23:0] modes_sbi_data;
  logic        modes_sbi_sof;
  logic [35:0] modes_nbi_data;
  logic        modes_nbi_sof;
  logic        modes_mc_cmd_ready;
  logic        modes_mc_wd_ready;
  logic        modes_mc_rd_valid;
  logic [5:0]  modes_mc_rd_id;
  logic [4:0]  modes_mc_rd_beat;
  logic [63:0] modes_mc_rd_data;

  chain_router dut (
    .clk_frm      (modes_on ? modes_clk_frm : clk_frm),
    .clk_mem      (modes_on ? modes_clk_mem : clk_mem),
    .clk_scan     (modes_on ? modes_clk_scan : clk_scan),
    .rst_frm_n    (modes_on ? modes_rst_frm_n : rst_frm_n),
    .rst_mem_n    (modes_on ? modes_rst_mem_n : rst_mem_n),
    .test_mode    (modes_on ? modes_test_mode : test_mode),
    .test_cap_frm (modes_on ? modes_test_cap_frm : test_cap_frm),
    .test_cap_mem (modes_on ? modes_test_cap_mem : test_cap_mem),
    .scan_en      (modes_on ? modes_scan_en : scan_en),
    .scan_in      (modes_on ? modes_scan_in : scan_in),
    .scan_out     (scan_out),
    .mod_id       (mod_id),
    .sbi_data     (modes_on ? modes_sbi_data : sbi_data),
    .sbi_sof      (modes_on ? modes_sbi_sof : sbi_sof),
    .sbo_data     (sbo_data),
    .sbo_sof      (sbo_sof),
    .nbi_data     (modes_on ? modes_nbi_data : nbi_data),
    .nbi_sof      (modes_on ? modes_nbi_sof : nbi_sof),
    .nbo_data     (nbo_data),
    .nbo_sof      (nbo_sof),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_ready (modes_on ? modes_mc_cmd_ready : mc_cmd_ready),
    .mc_wd_valid  (mc_wd_valid),
    .mc_wd_data   (mc_wd_data),
    .mc_wd_last   (mc_wd_last),
    .mc_wd_ready  (modes_on ? modes_mc_wd_ready : mc_wd_ready),
    .mc_rd_valid  (modes_on ? modes_mc_rd_valid : mc_rd_valid),
    .mc_rd_id     (modes_on ? modes_mc_rd_id : mc_rd_id),
    .mc_rd_beat   (modes_on ? modes_mc_rd_beat : mc_rd_beat),
    .mc_rd_data   (modes_on ? modes_mc_rd_data : mc_rd_data),
    .mc_rd_ready  (mc_rd_ready)
  );

  chain_router_test_modes modes (
    .enable       (modes_on),
    .clk_frm      (modes_clk_frm),
    .clk_mem      (modes_clk_mem),
    .clk_scan     (modes_clk_scan),
    .rst_frm_n    (modes_rst_frm_n),
    .rst_mem_n    (modes_rst_mem_n),
    .test_mode    (modes_test_mode),
    .test_cap_frm (modes_test_cap_frm),
    .test_cap_mem (modes_test_cap_mem),
    .scan_en      (modes_scan_en),
    .scan_in      (modes_scan_in),
    .scan_out     (scan_out),
    .sbi_data     (modes_sbi_data),
    .sbi_sof      (modes_sbi_sof),
    .sbo_data     (sbo_data),
    .sbo_sof      (sbo_sof),
    .nbi_data     (modes_nbi_data),
    .nbi_sof      (modes_nbi_sof),
    .nbo_data     (nbo_data),
    .nbo_sof      (nbo_sof),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_ready (modes_mc_cmd_ready),
    .mc_wd_valid  (mc_wd_valid),
    .mc_wd_data   (mc_wd_data),
    .mc_wd_last   (mc_wd_last),
    .mc_wd_ready  (modes_mc_wd_ready),
    .mc_rd_valid  (modes_mc_rd_valid),
    .mc_rd_id     (modes_mc_rd_id),
    .mc_rd_beat   (modes_mc_rd_beat),
    .mc_rd_data   (modes_mc_rd_data),
    .mc_rd_ready  (mc_rd_ready)
  );

  // Loop bounds are variables, so that Verilator keeps the loops instead of unrolling them into
  // every caller that it inlines.
  int read_slots = 64;
  int write_slots = 16;
  int burst_beats = 32;
  int tag_space = 128;
  int history_length = HISTORY;
  int counter_count = N_COUNTERS;

  // RANDOM NUMBERS AND REPORTING
  logic [31:0] host_seed = 32'h2545_F491;
  logic [31:0] mem_seed  = 32'h9E37_79B9;
  logic [31:0] fill_seed = 32'h6C07_8965;

  function automatic logic [31:0] scramble(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] host_random();
    host_seed = scramble(host_seed);
    return host_seed;
  endfunction

  function automatic logic [31:0] mem_random();
    mem_seed = scramble(mem_seed);
    return mem_seed;
  endfunction

  function automatic logic [31:0] fill_random();
    fill_seed = scramble(fill_seed);
    return fill_seed;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(host_random() % 32'(high - low + 1));
  endfunction

  function automatic bit host_chance(input int percent);
    return int'(host_random() % 32'd100) < percent;
  endfunction

  function automatic bit mem_chance(input int percent);
    return int'(mem_random() % 32'd100) < percent;
  endfunction

  function automatic int mem_pick(input int low, input int high);
    return low + int'(mem_random() % 32'(high - low + 1));
  endfunction

  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      CRC_ERR:        return "CRC_ERR";
      UNKNOWN_TYPE:   return "UNKNOWN_TYPE";
      UNSYNCED:       return "UNSYNCED";
      WINDOW:         return "WINDOW";
      TAG_BAD:        return "TAG_BAD";
      NO_SLOT:        return "NO_SLOT";
      CMD_FULL:       return "CMD_FULL";
      NOT_READY:      return "NOT_READY";
      WSLOT_BUSY:     return "WSLOT_BUSY";
      WSLOT_NOT_FULL: return "WSLOT_NOT_FULL";
      LATE:           return "LATE";
      RETIRE_ALL:     return "RETIRE_ALL";
      BEAT_DROP:      return "BEAT_DROP";
      CFG_RSP_DROP:   return "CFG_RSP_DROP";
      TAKEN:          return "taken";
      IGNORED:        return "ignored";
      default:        return "any";
    endcase
  endfunction

  // CRC AND FRAMES
  function automatic logic [15:0] crc16(input logic [127:0] bits, input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [95:0] south_frame(input logic [79:0] payload, input bit corrupt);
    logic [15:0] crc;
    logic [31:0] flip;
    crc = crc16({48'b0, payload}, 80);
    flip = host_random();
    if (corrupt)
      crc = crc ^ (16'h0001 << flip[3:0]);
    return {payload, crc};
  endfunction

  function automatic logic [79:0] idle_payload();
    logic [31:0] junk_high;
    logic [31:0] junk_low;
    junk_high = fill_random();
    junk_low = fill_random();
    return {TYPE_IDLE, junk_high[11:0], junk_low, fill_random()};
  endfunction

  function automatic logic [79:0] sync_payload(input int number);
    logic [31:0] junk;
    junk = host_random();
    return {TYPE_SYNC, 12'(number), junk, host_random()};
  endfunction

  function automatic logic [79:0] read_payload(input logic [2:0] id, input int tag, input int frame,
                                               input logic [31:0] address);
    logic [31:0] junk;
    junk = host_random();
    return {TYPE_READ, id, 7'(tag), 12'(frame), address, junk[21:0]};
  endfunction

  function automatic logic [79:0] write_payload(input logic [2:0] id, input int slot,
                                                input logic [31:0] address);
    logic [31:0] junk;
    logic [31:0] junk_low;
    junk = host_random();
    junk_low = host_random();
    return {TYPE_WRITE, id, 4'(slot), address, junk[4:0], junk_low};
  endfunction

  function automatic logic [79:0] wdata_payload(input logic [2:0] id, input int slot, input int beat,
                                                input logic [63:0] data);
    return {TYPE_WDATA, id, 4'(slot), 5'(beat), data};
  endfunction

  function automatic logic [79:0] cfg_wr_payload(input logic [2:0] id, input logic [7:0] address,
                                                 input logic [31:0] value);
    logic [31:0] junk;
    junk = host_random();
    return {TYPE_CFG_WR, id, address, value, junk[0], host_random()};
  endfunction

  function automatic logic [79:0] cfg_rd_payload(input logic [2:0] id, input logic [7:0] address,
                                                 input int frame);
    logic [31:0] junk;
    logic [31:0] junk_low;
    junk = host_random();
    junk_low = host_random();
    return {TYPE_CFG_RD, id, address, 12'(frame), junk[20:0], junk_low};
  endfunction

  function automatic logic [79:0] unknown_payload(input logic [2:0] id, input int kind);
    logic [31:0] junk;
    logic [31:0] junk_low;
    junk = host_random();
    junk_low = host_random();
    return {4'(kind), id, junk[8:0], junk_low, host_random()};
  endfunction

  function automatic logic [2:0] other_id();
    logic [2:0] id;
    id = 3'(fill_random());
    if (id == MOD_ID)
      id = id + 3'd1;
    return id;
  endfunction

  // SDRAM read data
  function automatic logic [63:0] memory_data(input logic [31:0] address, input int beat);
    logic [31:0] high;
    logic [31:0] low;
    high = (address * 32'h9E37_79B1) ^ (32'(beat) * 32'h0101_0101) ^ 32'hA5C3_0000;
    low = ~address + (32'(beat) * 32'h7F4A_7C15);
    return {high, low};
  endfunction

  function automatic logic [127:0] read_row(input logic [31:0] address, input int row);
    return {memory_data(address, 2 * row), memory_data(address, 2 * row + 1)};
  endfunction

  // EDGES AND RESETS
  longint frm_edge = 0;
  real    frm_edge_time = 0.0;
  longint mem_edge = 0;
  real    mem_edge_time = 0.0;
  longint frm_left_reset = FAR;   // edge on which clk_frm left reset
  longint mem_left_reset = FAR;
  longint crossing_left_reset = FAR;  // same for the crossing reset in clk_mem
  int     frm_rise_edges = -1;
  int     mem_rise_edges = -1;
  int     crossing_rise_edges = -1;
  real    release_time = NEVER;   // both pins high since
  int     frm_epoch = 0;
  bit     checking = 1'b0;
  bit     pins_only = 1'b0;       // model and link drivers off for the test-mode epilogue

  function automatic real frm_time(input longint edge_number);
    return frm_edge_time + real'(edge_number - frm_edge) * frm_period;
  endfunction

  // MODEL STATE
  typedef struct {
    logic [95:0] bits;
    int          intent;
    longint      edge_number;
    int          number;
    int          epoch;
    bit          moved;
    longint      start;
  } dispatch_t;

  typedef struct {
    int  index;
    real t0;
    real t1;
    bit  unsure;
    int  id;
  } count_event_t;

  typedef struct {
    int           kind;
    int           release_id;
    logic [127:0] data;
    logic [7:0]   address;
    logic [31:0]  value;
    logic [31:0]  care;
    bit           is_count;
    int           low;
    int           high;
    bit           learn;
  } own_t;

  typedef struct {
    logic [63:0] data;
    bit          is_read;
    int          tag;
    int          slot;
    bit          maybe_full;
    bit          maybe_lost;
    int          event_id;
    real         pushed;
  } command_t;

  // south frames and their numbers
  int        last_number = 0;
  longint    south_start_queue[$];
  int        south_number_queue[$];
  dispatch_t dispatch_queue[$];

  // registers and flags
  bit          synced = 1'b0;
  bit          chain_end = 1'b0;
  int          north_offset = 0;
  bit          wdrop_valid = 1'b0;
  int          wdrop_slot = 0;
  real         read_report_from = NEVER;
  real         read_report_to = NEVER;
  real         write_report_from = NEVER;
  real         write_report_to = NEVER;
  int          n_tags = 64;
  bit          n_tags_known = 1'b0;

  // tags
  bit          tag_live [128];
  bit          tag_maybe [128];
  int          tag_frame [128];
  int          tag_slot [128];
  logic [31:0] tag_address [128];
  real         tag_taken_time [128];
  real         tag_retire_from [128];
  real         tag_retire_to [128];

  // read slots, clk_frm view
  bit          slot_owned [64];
  real         slot_base [64];
  real         slot_delta [64];
  real         slot_last_beat [64];
  bit          slot_reset_wait [64];

  // write slots
  bit          wslot_owned [16];
  real         wslot_base [16];
  real         wslot_delta [16];
  real         wslot_end [16];
  bit          wslot_reset_wait [16];
  logic [31:0] wslot_mask [16];
  bit          wslot_mask_stale [16];
  bit          wslot_presented [16];
  logic [63:0] wslot_data [16][32];

  // release decisions
  int          head = 0;
  bit          head_known = 1'b0;
  bit          release_valid = 1'b0;
  int          release_target = 0;
  int          north_previous = 0;
  bit          north_previous_valid = 1'b0;
  longint      north_unsure_until = 0;
  longint      north_last_start = -1;
  int          north_last_number = 0;

  // configuration read response
  bit          response_valid = 1'b0;
  int          response_frame = 0;
  own_t        response_expect;
  real         response_free_from = 0.0;
  real         response_free_to = 0.0;
  longint      response_decided = -100;   // edge of the last decision that released one
  int          responses_dropped = 0;

  // The tracker decides nothing while the crossing reset holds it.
  real         tracker_from = 0.0;

  // A READ or CFG_RD taken from a south frame starting up to this edge breaks the host's
  // rule after a change of the numbering.
  longint      quiet_until = -1;

  // commands toward clk_mem
  command_t    command_queue[$];
  int          fifo_pushes = 0;
  int          fifo_accepts = 0;
  real         accept_times[$];   // pop times of the commands taken
  int          room_extra = 0;    // commands on their way to dispatch
  bit          cmd_presented = 1'b0;
  real         cmd_popped_at = 0.0;
  bit          allow_maybe = 1'b0;

  // write bursts in command order
  int          burst_slot[$];
  int          burst_snapshot[$];
  logic [31:0] burst_address[$];
  int          burst_beat = 0;
  logic [31:0] done_address = '0;   // address of the last burst to end
  logic [63:0] snapshot_data [64][32];
  int          snapshot_next = 0;

  // counters and status bits
  count_event_t counter_events[$];
  count_event_t status_events[$];
  int           event_serial = 0;

  // expected own north frames
  own_t        own_expect [longint];
  int          release_polarity[$];   // 0 unknown, 1 good CRC, 2 inverted CRC
  longint      skip_from[$];
  longint      skip_to[$];
  int          responses_seen = 0;
  bit          empty_frame [4096];   // scheduled frames that must carry no own data
  int          empty_wanted = 0;
  int          empty_placed = 0;
  int          empty_checked = 0;
  int          idle_passed = 0;
  int          own_good_frames = 0;
  longint      own_first_cycle = -1;
  longint      own_last_cycle = -1;
  int          south_latency = -1;
  int          north_latency = -1;

  // controller read returns
  bit          mem_pending [64];
  bit          job_active [64];
  logic [31:0] job_address [64];
  int          job_order [64][32];
  int          job_next [64];
  real         job_start [64];
  int          job_early [64];
  real         job_hold [64];
  bit          job_bound [64];    // kept to the 180-cycle bound, unless the case holds its beats
  int          job_budget [64];
  int          job_low [64];      // mc_rd_ready low since the command or the last walk end
  bit          beat_taken [64][32];
  int          beats_taken [64];
  real         hold_by_address [logic [31:0]];
  int          early_by_address [logic [31:0]];
  int          inject_slot[$];
  int          inject_beat[$];
  logic [63:0] inject_data[$];

  // COUNTER EVENTS
  function automatic int add_event(input int index, input real t0, input real t1, input bit unsure);
    count_event_t item;
    event_serial++;
    item = '{index, t0, t1, unsure, event_serial};
    counter_events.push_back(item);
    status_events.push_back(item);
    return event_serial;
  endfunction

  function automatic void count(input int index, input real t0, input real t1);
    void'(add_event(index, t0, t1, 1'b0));
  endfunction

  function automatic void count_maybe(input int index, input real t0, input real t1);
    void'(add_event(index, t0, t1, 1'b1));
  endfunction

  // settling a possible event
  function automatic void settle_event(input int id, input bit happened);
    for (int i = counter_events.size() - 1; i >= 0; i--)
      if (counter_events[i].id == id) begin
        if (happened)
          counter_events[i].unsure = 1'b0;
        else
          counter_events.delete(i);
      end
    for (int i = status_events.size() - 1; i >= 0; i--)
      if (status_events[i].id == id) begin
        if (happened)
          status_events[i].unsure = 1'b0;
        else
          status_events.delete(i);
      end
  endfunction

  // A write that lands in the cycle of a count keeps the write's result.
  function automatic void clear_counter(input int index, input real t);
    for (int i = counter_events.size() - 1; i >= 0; i--)
      if (counter_events[i].index == index) begin
        if (counter_events[i].t1 <= t)
          counter_events.delete(i);
        else if (counter_events[i].t0 <= t)
          counter_events[i].unsure = 1'b1;
      end
  endfunction

  // A STATUS bit set in the cycle it is cleared stays set.
  function automatic void clear_status(input int index, input real t);
    for (int i = status_events.size() - 1; i >= 0; i--)
      if (status_events[i].index == index) begin
        if (status_events[i].t1 < t)
          status_events.delete(i);
        else if (status_events[i].t0 < t)
          status_events[i].unsure = 1'b1;
      end
  endfunction

  function automatic void clear_events();
    counter_events.delete();
    status_events.delete();
  endfunction

  function automatic void counter_range(input int index, input real t, output int low, output int high);
    low = 0;
    high = 0;
    foreach (counter_events[i])
      if (counter_events[i].index == index) begin
        if (!counter_events[i].unsure && counter_events[i].t1 < t)
          low++;
        if (counter_events[i].t0 < t)
          high++;
      end
    if (low > 16'hFFFF)
      low = 16'hFFFF;
    if (high > 16'hFFFF)
      high = 16'hFFFF;
  endfunction

  // 0 clear, 1 set, 2 either
  function automatic int status_bit(input int index, input real t);
    bit certain;
    bit possible;
    certain = 1'b0;
    possible = 1'b0;
    foreach (status_events[i])
      if (status_events[i].index == index) begin
        if (!status_events[i].unsure && status_events[i].t1 < t)
          certain = 1'b1;
        if (status_events[i].t0 < t)
          possible = 1'b1;
      end
    return certain ? 1 : (possible ? 2 : 0);
  endfunction

  // MODEL QUERIES
  // Each returns 0 or 1 when the outcome at time t is certain, and 2 when it is not.
  function automatic int window_state(input real from, input real to, input real t);
    if (t < from)
      return 0;
    if (t >= to)
      return 1;
    return 2;
  endfunction

  function automatic int read_reported(input real t);
    return window_state(read_report_from, read_report_to, t);
  endfunction

  function automatic int write_reported(input real t);
    return window_state(write_report_from, write_report_to, t);
  endfunction

  function automatic bit in_window(input int frame, input int f);
    int ahead;
    ahead = (frame - f - north_offset) & 12'hFFF;
    return ahead >= 4 && ahead <= 2047;
  endfunction

  function automatic int tag_state(input int tag, input real t);
    if (tag_live[tag])
      return tag_maybe[tag] ? 2 : 1;
    if (t >= tag_retire_from[tag] && t <= tag_retire_to[tag])
      return 2;
    return 0;
  endfunction

  function automatic real latest(input real a, input real b);
    return a > b ? a : b;
  endfunction

  // 1 free, 0 not free, 2 either
  function automatic int slot_state(input int slot, input real t);
    real from;
    real to;
    if (slot_owned[slot] || slot_base[slot] >= NEVER || slot_last_beat[slot] >= NEVER)
      return 0;
    from = latest(slot_base[slot], slot_last_beat[slot]);
    to = latest(slot_base[slot] + slot_delta[slot], slot_last_beat[slot] + REPORT_NS);
    return window_state(from, to, t);
  endfunction

  // lowest free read slot
  function automatic int allocate(input real t, input int depth, output bit unsure);
    int found;
    int state;
    int seen;
    found = -1;
    seen = 0;
    unsure = 1'b0;
    for (int slot = 0; slot < read_slots; slot++)
      if (seen < depth) begin
        state = slot_state(slot, t);
        if (state == 2)
          unsure = 1'b1;
        if (state == 1) begin
          if (found < 0)
            found = slot;
          seen++;
        end
      end
    return found;
  endfunction

  // 1 busy, 0 free, 2 either
  function automatic int wslot_state(input int slot, input real t);
    real from;
    real to;
    if (wslot_owned[slot] || wslot_base[slot] >= NEVER || wslot_end[slot] >= NEVER)
      return 1;
    from = latest(wslot_base[slot], wslot_end[slot]);
    to = latest(wslot_base[slot] + wslot_delta[slot], wslot_end[slot] + REPORT_NS);
    case (window_state(from, to, t))
      0:       return 1;
      1:       return 0;
      default: return 2;
    endcase
  endfunction

  function automatic int accepts_before(input real t);
    int later;
    later = 0;
    foreach (accept_times[i])
      if (accept_times[i] >= t)
        later++;
    return fifo_accepts - later;
  endfunction

  // 1 room, 0 full, 2 either
  // Commands still on their way to dispatch, and those of unknown fate, count as pushed for room
  // but not for a full FIFO, since they may have been dropped themselves.
  function automatic int room_state(input real t);
    real seen;
    int  popped;
    int  unknown;
    unknown = 0;
    foreach (command_queue[i])
      unknown += command_queue[i].maybe_full;
    seen = t - real'(ROOM_LAG_CYCLES) * frm_period;
    popped = accepts_before(seen);
    if (cmd_presented && cmd_popped_at < seen && command_queue.size() > 0 &&
        !command_queue[0].maybe_lost && command_queue[0].data == mc_cmd_data)
      popped++;
    if (fifo_pushes - popped <= 7)
      return 1;
    if (fifo_pushes - room_extra - unknown - fifo_accepts - HELD_MAX - pops_before(seen) >= 8)
      return 0;
    return 2;
  endfunction

  // 1 in use, 0 free, 2 either
  function automatic int response_state(input real t);
    if (response_valid)
      return 1;
    if (t >= response_free_from && t <= response_free_to)
      return 2;
    return 0;
  endfunction

  function automatic bit any_live();
    for (int tag = 0; tag < tag_space; tag++)
      if (tag_live[tag])
        return 1'b1;
    return 1'b0;
  endfunction

  // expected register value
  function automatic own_t expect_register(input logic [7:0] address, input real t, input int f);
    own_t item;
    int   state;
    item = '{OWN_RSP, 0, '0, address, 32'h0, 32'hFFFF_FFFF, 1'b0, 0, 0, 1'b0};
    case (address)
      REG_ID: begin
        item.value = {16'h4352, 8'(n_tags), 5'b0, MOD_ID};
        if (!n_tags_known) begin
          item.care[15:8] = 8'h00;
          item.learn = 1'b1;
        end
      end
      REG_CTRL:
        item.value = {31'b0, chain_end};
      REG_NORTH_OFFSET:
        item.value = 32'(north_offset);
      REG_FRAME: begin
        item.value = {13'b0, 1'b0, 1'b0, synced, 4'b0, 12'(f)};
        state = read_reported(t);
        if (state == 2)
          item.care[17] = 1'b0;
        else
          item.value[17] = state[0];
        state = write_reported(t);
        if (state == 2)
          item.care[18] = 1'b0;
        else
          item.value[18] = state[0];
      end
      REG_STATUS:
        for (int i = 0; i < counter_count; i++) begin
          state = status_bit(i, t);
          if (state == 2)
            item.care[i] = 1'b0;
          else
            item.value[i] = state[0];
        end
      REG_WBUSY:
        for (int slot = 0; slot < write_slots; slot++) begin
          state = wslot_state(slot, t);
          if (state == 2) begin
            item.care[slot] = 1'b0;
            item.care[16 + slot] = 1'b0;
          end else begin
            item.value[slot] = state[0];
            if (state == 1 || !wslot_mask_stale[slot])
              item.value[16 + slot] = (wslot_mask[slot] == 32'hFFFF_FFFF);
          end
        end
      REG_WDROP:
        item.value = {wdrop_valid, 27'b0, 4'(wdrop_slot)};
      default:
        if (address >= REG_COUNTER && address < REG_COUNTER + N_COUNTERS) begin
          item.is_count = 1'b1;
          counter_range(int'(address - REG_COUNTER), t, item.low, item.high);
        end
    endcase
    return item;
  endfunction

  // dispatch outcome in check order
  function automatic int judge(input logic [95:0] bits, input real t, input int number,
                               output bit unsure, output bit maybe);
    logic [79:0] payload;
    logic [3:0]  kind;
    int          f;
    int          tag;
    int          slot;
    int          state;
    bit          lower;
    payload = bits[95:16];
    kind = payload[79:76];
    f = (number + 1) & 12'hFFF;
    unsure = 1'b0;
    maybe = 1'b0;
    if (crc16({48'b0, payload}, 80) != bits[15:0])
      return CRC_ERR;
    if (kind == TYPE_IDLE)
      return IGNORED;
    if (kind == TYPE_SYNC)
      return TAKEN;
    if (payload[75:73] != MOD_ID)
      return IGNORED;
    if (kind > TYPE_CFG_RD)
      return UNKNOWN_TYPE;
    case (kind)
      TYPE_READ: begin
        tag = int'(payload[72:66]);
        if (!synced)
          return UNSYNCED;
        if (!in_window(int'(payload[65:54]), f))
          return WINDOW;
        state = read_reported(t);
        if (state == 2)
          unsure = 1'b1;
        if (state == 0)
          return NOT_READY;
        if (tag >= n_tags) begin
          if (!n_tags_known)
            unsure = 1'b1;
          return TAG_BAD;
        end
        state = tag_state(tag, t);
        if (state == 2)
          unsure = 1'b1;
        if (state == 1)
          return TAG_BAD;
        slot = allocate(t, 1, lower);
        if (lower)
          unsure = 1'b1;
        if (slot < 0)
          return NO_SLOT;
        state = room_state(t);
        if (state == 0)
          return CMD_FULL;
        if (state == 2) begin
          if (allow_maybe)
            maybe = 1'b1;
          else
            unsure = 1'b1;
        end
        return TAKEN;
      end
      TYPE_WRITE, TYPE_WDATA: begin
        slot = int'(payload[72:69]);
        state = write_reported(t);
        if (state == 2)
          unsure = 1'b1;
        if (state == 0)
          return NOT_READY;
        state = wslot_state(slot, t);
        if (state == 2)
          unsure = 1'b1;
        if (state == 1)
          return WSLOT_BUSY;
        if (kind == TYPE_WDATA)
          return TAKEN;
        if (wslot_mask_stale[slot] || wslot_mask[slot] != 32'hFFFF_FFFF)
          return WSLOT_NOT_FULL;
        state = room_state(t);
        if (state == 0)
          return CMD_FULL;
        if (state == 2) begin
          if (allow_maybe)
            maybe = 1'b1;
          else
            unsure = 1'b1;
        end
        return TAKEN;
      end
      TYPE_CFG_WR:
        return TAKEN;
      default: begin
        if (!synced)
          return UNSYNCED;
        if (!in_window(int'(payload[64:53]), f))
          return WINDOW;
        state = response_state(t);
        if (state == 2)
          unsure = 1'b1;
        if (state == 1)
          return CFG_RSP_DROP;
        return TAKEN;
      end
    endcase
  endfunction

  // DISPATCH
  function automatic void retire_tag(input int tag, input real t_decide, input real t_done);
    int slot;
    slot = tag_slot[tag];
    tag_live[tag] = 1'b0;
    tag_maybe[tag] = 1'b0;
    tag_retire_from[tag] = t_decide;
    tag_retire_to[tag] = t_done;
    slot_owned[slot] = 1'b0;
    slot_base[slot] = t_decide;
    slot_delta[slot] = t_done - t_decide;
  endfunction

  function automatic void drop_response(input real t, input real t_end);
    response_valid = 1'b0;
    response_free_from = t;
    response_free_to = t_end;
    responses_dropped++;
    count(CFG_RSP_DROP, t, t_end);
  endfunction

  // The span covers the wait for the north frame start that carries the retirement.
  function automatic void retire_every_tag(input real t, input real span, input string reason);
    bit any;
    any = any_live();
    for (int tag = 0; tag < tag_space; tag++)
      if (tag_live[tag]) begin
        if (tag_maybe[tag])
          fail($sformatf("model: tag %0d of unknown fate retired by %s", tag, reason));
        retire_tag(tag, t, t + span);
      end
    if (any)
      count(RETIRE_ALL, t, t + span);
    else
      count_maybe(RETIRE_ALL, t, t + span);

    // A held response was numbered in the old count, so it goes as well.
    if (frm_edge - response_decided <= 3)
      fail($sformatf("scenario: %s meets the decision of a response", reason));
    if (response_valid) begin
      if (north_last_start >= 0 && signed_distance(response_frame, north_last_number) >= 0 &&
          signed_distance(response_frame, north_last_number) <= 12)
        fail($sformatf("scenario: %s comes as a held response falls due", reason));
      drop_response(t, t + span);
    end
  endfunction

  function automatic void push_command(input logic [63:0] data, input bit is_read, input int tag,
                                       input int slot, input bit maybe, input int event_id);
    command_t item;
    item = '{data, is_read, tag, slot, maybe, 1'b0, event_id, $realtime};
    command_queue.push_back(item);
    fifo_pushes++;
  endfunction

  function automatic void write_register(input logic [7:0] address, input logic [31:0] value,
                                         input real t, input longint edge_number);
    bit running;
    case (address)
      // A chain-end change relocks the north phase only when both sources of frame starts run
      // and are out of phase. In phase, every entry keeps its frame.
      REG_CTRL:
        if (value[0] != chain_end) begin
          running = north_source_running(chain_end) && north_source_running(value[0]);
          chain_end = value[0];
          skip_from.push_back(edge_number - 8);
          skip_to.push_back(edge_number + 24);
          quiet_until = edge_number + 24;
          if (!running)
            north_unsure_until = edge_number + 24;
          else if (!north_sources_in_phase()) begin
            north_unsure_until = edge_number + 24;
            retire_every_tag(t, 32.0 * frm_period, "a relock of the north phase");
            count_maybe(RETIRE_ALL, t, t + 32.0 * frm_period);
          end
        end
      REG_NORTH_OFFSET:
        if (int'(value[11:0]) != north_offset) begin
          north_offset = int'(value[11:0]);
          north_unsure_until = edge_number + 8;
          quiet_until = edge_number + 24;
          retire_every_tag(t, 8.0 * frm_period, "an offset write");
        end
      REG_STATUS:
        for (int i = 0; i < counter_count; i++)
          if (value[i])
            clear_status(i, t);
      REG_WDROP: begin
        wdrop_valid = 1'b0;
        wdrop_slot = 0;
      end
      default:
        if (address >= REG_COUNTER && address < REG_COUNTER + N_COUNTERS)
          clear_counter(int'(address - REG_COUNTER), t);
    endcase
  endfunction

  function automatic void apply_command(input dispatch_t item, input int outcome, input bit maybe,
                                        input real t);
    logic [79:0] payload;
    logic [3:0]  kind;
    int          tag;
    int          slot;
    int          beat;
    int          id;
    bit          lower;
    real         t_end;
    payload = item.bits[95:16];
    kind = payload[79:76];
    t_end = t + 2.0 * frm_period;
    if (outcome < N_COUNTERS) begin
      count(outcome, t, t_end);
      if (outcome == WSLOT_NOT_FULL) begin
        wdrop_valid = 1'b1;
        wdrop_slot = int'(payload[72:69]);
      end
      return;
    end
    if (outcome != TAKEN)
      return;
    case (kind)
      TYPE_SYNC: begin
        synced = 1'b1;
        if (item.moved) begin
          north_unsure_until = item.start + 24;
          quiet_until = item.start + 32;
          retire_every_tag(t, 8.0 * frm_period, "a SYNC");
          count_maybe(RETIRE_ALL, t, t + 24.0 * frm_period);
        end
      end
      TYPE_READ: begin
        tag = int'(payload[72:66]);
        slot = allocate(t, 1, lower);
        tag_live[tag] = 1'b1;
        tag_maybe[tag] = maybe;
        tag_frame[tag] = int'(payload[65:54]);
        tag_slot[tag] = slot;
        tag_address[tag] = payload[53:22];
        tag_taken_time[tag] = t;
        slot_owned[slot] = 1'b1;
        slot_last_beat[slot] = NEVER;
        slot_reset_wait[slot] = 1'b0;
        id = maybe ? add_event(CMD_FULL, t, t_end, 1'b1) : 0;
        push_command({2'b01, 6'(slot), 24'b0, payload[53:22]}, 1'b1, tag, slot, maybe, id);
      end
      TYPE_WRITE: begin
        slot = int'(payload[72:69]);
        wslot_owned[slot] = 1'b1;
        wslot_base[slot] = 0.0;
        wslot_delta[slot] = 0.0;
        wslot_end[slot] = NEVER;
        wslot_reset_wait[slot] = 1'b0;
        for (int i = 0; i < burst_beats; i++)
          snapshot_data[snapshot_next][i] = wslot_data[slot][i];
        id = maybe ? add_event(CMD_FULL, t, t_end, 1'b1) : 0;
        push_command({2'b10, 2'b00, 4'(slot), 24'b0, payload[68:37]}, 1'b0, snapshot_next, slot,
                     maybe, id);
        snapshot_next = (snapshot_next + 1) % 64;
      end
      TYPE_WDATA: begin
        slot = int'(payload[72:69]);
        beat = int'(payload[68:64]);
        if (wslot_mask_stale[slot]) begin
          wslot_mask[slot] = 32'h0;
          wslot_mask_stale[slot] = 1'b0;
        end
        wslot_data[slot][beat] = payload[63:0];
        wslot_mask[slot][beat] = 1'b1;
      end
      TYPE_CFG_WR:
        write_register(payload[72:65], payload[64:33], t, item.edge_number);
      TYPE_CFG_RD: begin
        response_valid = 1'b1;
        response_frame = int'(payload[64:53]);
        response_expect = expect_register(payload[72:65], t, (item.number + 1) & 12'hFFF);
      end
      default: ;
    endcase
  endfunction

  function automatic void dispatch(input dispatch_t item);
    int  outcome;
    bit  unsure;
    bit  maybe;
    real t;
    t = frm_edge_time;
    outcome = judge(item.bits, t, item.number, unsure, maybe);
    if (unsure)
      fail($sformatf("model: outcome of frame %0d (type %0d) is not predictable at dispatch",
                     item.number, item.bits[95:92]));
    if (item.intent != ANY && item.intent != outcome)
      fail($sformatf("scenario: frame %0d (type %0d) meant to be %s is %s", item.number,
                     item.bits[95:92], counter_name(item.intent), counter_name(outcome)));
    if (outcome == TAKEN && (item.bits[95:92] == TYPE_READ || item.bits[95:92] == TYPE_CFG_RD) &&
        item.start <= quiet_until)
      fail($sformatf("scenario: frame %0d takes a READ or CFG_RD within 8 frames of a numbering change",
                     item.number));
    apply_command(item, outcome, maybe, t);
  endfunction

  // RELEASE DECISIONS
  function automatic int south_number_before(input longint cycle);
    for (int i = south_start_queue.size() - 1; i >= 0; i--)
      if (south_start_queue[i] <= cycle)
        return south_number_queue[i];
    return 0;
  endfunction

  function automatic int signed_distance(input int a, input int b);
    int d;
    d = (a - b) & 12'hFFF;
    return d >= 2048 ? d - 4096 : d;
  endfunction

  // release decision at E1
  function automatic void decide(input longint c);
    real t1;
    real t3;
    int  n;
    int  number;
    int  target;
    int  candidates[$];
    bit  response;
    bit  covered;
    int  winner;
    int  tag;
    int  slot;
    int  polarity;
    int  id;
    bit  retired;
    t1 = frm_edge_time;
    t3 = t1 + 2.0 * frm_period;
    n = south_number_before(c - 4);
    number = (n + north_offset) & 12'hFFF;
    north_last_start = c;
    north_last_number = number;

    if (c <= north_unsure_until) begin
      for (int i = 0; i < tag_space; i++)
        if (tag_live[i] && (tag_frame[i] == ((number + 3) & 12'hFFF) ||
                            tag_frame[i] == ((north_previous + 4) & 12'hFFF)))
          fail($sformatf("model: tag %0d may be due while north numbering settles", i));
      if (response_valid && (response_frame == ((number + 3) & 12'hFFF) ||
                             (signed_distance(response_frame, north_previous + 3) >= 1 &&
                              signed_distance(response_frame, north_previous + 3) <= 8)))
        fail("scenario: a held response may fall due while the north numbering settles");
      count_maybe(RETIRE_ALL, t1 - frm_period, t3 + frm_period);
      north_previous_valid = 1'b0;
      return;
    end
    if (!north_previous_valid)
      count_maybe(RETIRE_ALL, t1 - frm_period, t3 + frm_period);
    else if (number != ((north_previous + 1) & 12'hFFF))
      retire_every_tag(t1, 8.0 * frm_period, "a north numbering jump");
    north_previous = number;
    north_previous_valid = 1'b1;

    target = (number + 3) & 12'hFFF;

    // tracker held in reset
    if (t1 < tracker_from) begin
      if (response_valid && t1 >= tracker_from - 2.0 * frm_period) begin
        if (response_frame == target)
          fail("scenario: a held response falls due as the tracker leaves reset");
        else if (signed_distance(response_frame, target) < 0)
          drop_response(t1, t3 + 6.0 * frm_period);
      end
      return;
    end

    // A response whose frame passed while the tracker was in reset goes at the next frame start.
    if (response_valid && signed_distance(response_frame, target) < 0)
      drop_response(t1, t3 + 2.0 * frm_period);

    if (empty_frame[target]) begin
      empty_frame[target] = 1'b0;
      if (own_expect.exists(c + 12))
        fail($sformatf("scenario: frame %0d was expected empty but holds a release", target));
      else
        own_expect[c + 12] = '{OWN_EMPTY, 0, '0, 8'h0, 32'h0, 32'h0, 1'b0, 0, 0, 1'b0};
      empty_placed++;
    end
    for (int i = 0; i < n_tags; i++)
      if (tag_live[i] && tag_frame[i] == target) begin
        if (tag_maybe[i])
          fail($sformatf("model: tag %0d of unknown fate is due", i));
        candidates.push_back(i);
      end
    response = response_valid && response_frame == target;
    covered = release_valid && signed_distance(target, release_target) >= 1 &&
              signed_distance(target, release_target) <= 15;

    if (covered || candidates.size() == 0) begin
      foreach (candidates[i])
        retire_tag(candidates[i], t1, t3 + frm_period);
      if (candidates.size() > 0)
        count(LATE, t1, t3 + 2.0 * frm_period);
      if (response && (covered || candidates.size() > 0)) begin
        response_valid = 1'b0;
        response_free_from = t1;
        response_free_to = t3 + 2.0 * frm_period;
        count(CFG_RSP_DROP, t1, t3 + 2.0 * frm_period);
      end else if (response) begin
        response_expect.kind = OWN_RSP;
        if (own_expect.exists(c + 12))
          fail($sformatf("scenario: frame %0d was expected empty but holds a response", target));
        own_expect[c + 12] = response_expect;
        response_decided = c;
        response_valid = 1'b0;
        response_free_from = t1;
        response_free_to = t1 + 8.0 * frm_period;
      end
      return;
    end

    // first candidate at or after the head pointer, in circular order
    if (!head_known && candidates.size() > 1)
      fail("model: two tags due while the head pointer is unknown");
    winner = -1;
    for (int step = 0; step < n_tags && winner < 0; step++) begin
      tag = (head + step) % n_tags;
      foreach (candidates[i])
        if (candidates[i] == tag)
          winner = tag;
    end
    retired = 1'b0;
    foreach (candidates[i])
      if (candidates[i] != winner) begin
        retire_tag(candidates[i], t1, t3 + frm_period);
        retired = 1'b1;
      end
    if (response) begin
      response_valid = 1'b0;
      response_free_from = t1;
      response_free_to = t3 + 2.0 * frm_period;
      count(CFG_RSP_DROP, t1, t3 + 2.0 * frm_period);
    end
    head = (winner + 1) % n_tags;
    head_known = 1'b1;

    slot = tag_slot[winner];
    if (slot_last_beat[slot] + REPORT_NS <= t1)
      polarity = 1;
    else if (slot_last_beat[slot] >= t1 - 1.0)
      polarity = 2;
    else
      polarity = 0;
    if (retired)
      count(LATE, t1, t3 + 2.0 * frm_period);
    if (polarity == 2) begin
      if (retired)
        count_maybe(LATE, t1, t3 + 2.0 * frm_period);
      else
        count(LATE, t1, t3 + 2.0 * frm_period);
    end else if (polarity == 0) begin
      count_maybe(LATE, t1, t3 + 2.0 * frm_period);
      note($sformatf("release of tag %0d may be complete or not", winner));
    end
    id = release_polarity.size();
    release_polarity.push_back(polarity);
    for (int row = 0; row < write_slots; row++) begin
      if (own_expect.exists(c + 12 + 4 * row) || empty_frame[(target + row) & 12'hFFF])
        fail($sformatf("scenario: frame %0d was expected empty but holds a release",
                       (target + row) & 12'hFFF));
      own_expect[c + 12 + 4 * row] = '{OWN_READ, id, read_row(tag_address[winner], row), 8'h0,
                                       32'h0, 32'h0, 1'b0, 0, 0, 1'b0};
    end
    retire_tag(winner, t1, t3 + frm_period);
    slot_base[slot] = frm_time(c - 1 + 66);
    slot_delta[slot] = 5.0 * frm_period;
    release_valid = 1'b1;
    release_target = target;
  endfunction

  // RESET EFFECTS
  function automatic void cancel_own_frames(input longint from, input longint skip_until);
    longint starts[$];
    foreach (own_expect[c])
      if (c + 3 >= from)
        starts.push_back(c);
    foreach (starts[i])
      if (starts[i] <= skip_until)
        own_expect[starts[i]].kind = OWN_SKIP;
      else
        own_expect.delete(starts[i]);
  endfunction

  function automatic void clear_tracker();
    for (int tag = 0; tag < tag_space; tag++) begin
      tag_live[tag] = 1'b0;
      tag_maybe[tag] = 1'b0;
      tag_retire_from[tag] = 0.0;
      tag_retire_to[tag] = 0.0;
    end
    head_known = 1'b0;
    release_valid = 1'b0;
    north_previous_valid = 1'b0;
    read_report_from = NEVER;
    read_report_to = NEVER;
    write_report_from = NEVER;
    write_report_to = NEVER;
    fifo_pushes = 0;
    fifo_accepts = 0;
    accept_times.delete();
    for (int slot = 0; slot < write_slots; slot++) begin
      wslot_owned[slot] = 1'b0;
      wslot_base[slot] = NEVER;
      wslot_delta[slot] = walk_limit_ns;
      wslot_reset_wait[slot] = 1'b1;
      wslot_mask[slot] = 32'h0;
      wslot_mask_stale[slot] = 1'b0;
    end
    for (int slot = 0; slot < read_slots; slot++) begin
      slot_owned[slot] = 1'b0;
      slot_base[slot] = NEVER;
      slot_delta[slot] = walk_limit_ns;
      slot_reset_wait[slot] = 1'b1;
    end
  endfunction

  function automatic void reset_frm_model();
    longint cycle;
    cycle = frm_edge;
    frm_epoch++;
    frm_left_reset = FAR;
    frm_rise_edges = -1;
    crossing_left_reset = FAR;
    crossing_rise_edges = -1;
    release_time = NEVER;
    synced = 1'b0;
    chain_end = 1'b0;
    north_offset = 0;
    wdrop_valid = 1'b0;
    last_number = 0;
    south_start_queue.delete();
    south_number_queue.delete();
    clear_events();
    if (response_valid)
      note("response register cleared by a clk_frm reset");
    response_valid = 1'b0;
    tracker_from = NEVER;
    response_free_from = 0.0;
    response_free_to = 0.0;
    clear_tracker();
    for (int slot = 0; slot < read_slots; slot++)
      slot_last_beat[slot] = mem_pending[slot] ? NEVER : 0.0;
    for (int slot = 0; slot < write_slots; slot++) begin
      wslot_end[slot] = 0.0;
      if (wslot_presented[slot])
        wslot_end[slot] = NEVER;
    end
    foreach (burst_slot[i])
      wslot_end[burst_slot[i]] = NEVER;
    foreach (command_queue[i]) begin
      if (command_queue[i].maybe_full)
        fail("model: clk_frm reset with a command of unknown fate");
      command_queue[i].maybe_lost = 1'b1;
    end
    cancel_own_frames(cycle, cycle - 1);
    skip_from.push_back(cycle - 4);
    skip_to.push_back(cycle + 1);
  endfunction

  function automatic void reset_mem_model();
    longint cycle;
    cycle = frm_edge;
    mem_left_reset = FAR;
    mem_rise_edges = -1;
    crossing_left_reset = FAR;
    crossing_rise_edges = -1;
    release_time = NEVER;
    // A response decided in the last cycles may still be in the decision pipeline.
    if (rst_frm_n && frm_edge - response_decided <= 3)
      fail("scenario: clk_mem reset within the decision of a response");
    tracker_from = NEVER;
    clear_tracker();
    for (int slot = 0; slot < read_slots; slot++) begin
      mem_pending[slot] = 1'b0;
      slot_last_beat[slot] = 0.0;
    end
    for (int slot = 0; slot < write_slots; slot++) begin
      wslot_end[slot] = 0.0;
      wslot_presented[slot] = 1'b0;
    end
    burst_slot.delete();
    burst_snapshot.delete();
    burst_address.delete();
    burst_beat = 0;
    command_queue.delete();
    cancel_own_frames(cycle, cycle + 12);
    skip_from.push_back(cycle - 4);
    skip_to.push_back(cycle + 12);
  endfunction

  // A walk reports every slot that is not pending. Slots with a command that clk_mem may have
  // popped count as pending, so that the earliest walk end is never set too late.
  function automatic real earliest_walk_end(input int reports);
    return mem_period + frm_period + real'(reports - 1) * slow_period;
  endfunction

  function automatic int read_walk_reports();
    int reports;
    reports = READ_REPORTS;
    for (int slot = 0; slot < read_slots; slot++)
      if (mem_pending[slot])
        reports--;
    foreach (command_queue[i])
      if (command_queue[i].is_read && !mem_pending[command_queue[i].slot])
        reports--;
    return reports;
  endfunction

  function automatic int write_walk_reports();
    bit pending [16];
    int reports;
    for (int slot = 0; slot < write_slots; slot++)
      pending[slot] = wslot_end[slot] >= NEVER;
    foreach (command_queue[i])
      if (!command_queue[i].is_read)
        pending[command_queue[i].slot] = 1'b1;
    reports = WRITE_REPORTS;
    for (int slot = 0; slot < write_slots; slot++)
      if (pending[slot])
        reports--;
    return reports;
  endfunction

  // both pins high
  function automatic void release_model();
    release_time = $realtime;
    tracker_from = release_time + 2.0 * frm_period + 1.0;
    read_report_from = release_time + earliest_walk_end(read_walk_reports());
    read_report_to = release_time + walk_limit_ns;
    write_report_from = release_time + earliest_walk_end(write_walk_reports());
    write_report_to = release_time + walk_limit_ns;
    for (int slot = 0; slot < read_slots; slot++)
      if (slot_reset_wait[slot])
        slot_base[slot] = release_time;
    for (int slot = 0; slot < write_slots; slot++)
      if (wslot_reset_wait[slot])
        wslot_base[slot] = release_time;
    crossing_rise_edges = 0;
  endfunction

  // SOUTH AND DOWNSTREAM DRIVERS
  int          south_word = 0;
  logic [95:0] south_bits = '0;
  longint      south_next_start = 1;
  bit          frame_pending = 1'b0;
  logic [95:0] frame_bits = '0;
  int          frame_intent = ANY;
  int          filler_mode = 1;
  event        frame_started;

  int           north_word = 0;
  logic [143:0] north_bits = '0;
  bit           downstream_on = 1'b1;
  int           downstream_count = 0;
  int           downstream_idle = 0;   // percent of frames that a chain end below sends idle

  logic [24:0]  south_history [HISTORY];
  logic [36:0]  north_history [HISTORY];
  longint       north_start_at [HISTORY];
  bit           north_start_chain [HISTORY];

  function automatic void schedule_north_start(input longint c, input bit from_south);
    north_start_at[c & (HISTORY - 1)] = c;
    north_start_chain[c & (HISTORY - 1)] = from_south;
  endfunction

  // Frame starts come from sbi at a chain end, else from nbi when the module below sends frames.
  function automatic bit north_source_running(input bit end_bit);
    return end_bit || downstream_on;
  endfunction

  function automatic bit north_sources_in_phase();
    return north_word == south_word;
  endfunction

  // filler traffic
  function automatic logic [95:0] filler_frame();
    logic [31:0] choice;
    logic [31:0] field;
    logic [2:0]  id;
    choice = fill_random();
    field = fill_random();
    id = other_id();
    if (filler_mode == 0 || choice[3:0] < 4'd5)
      return south_frame(idle_payload(), 1'b0);
    case (choice[6:4])
      3'd0:    return south_frame(read_payload(id, int'(field[6:0]), int'(field[18:7]), fill_random()),
                                  1'b0);
      3'd1:    return south_frame(write_payload(id, int'(field[3:0]), fill_random()), 1'b0);
      3'd2,
      3'd3:    return south_frame(wdata_payload(id, int'(field[3:0]), int'(field[8:4]),
                                                {fill_random(), fill_random()}), 1'b0);
      3'd4:    return south_frame(cfg_wr_payload(id, field[7:0], fill_random()), 1'b0);
      3'd5:    return south_frame(cfg_rd_payload(id, field[7:0], int'(field[19:8])), 1'b0);
      default: return south_frame(unknown_payload(id, 7 + int'(field[2:0])), 1'b0);
    endcase
  endfunction

  function automatic void start_south_frame();
    longint      cycle;
    int          intent;
    int          number;
    bit          moved;
    dispatch_t   item;
    cycle = frm_edge;
    if (frame_pending) begin
      south_bits = frame_bits;
      intent = frame_intent;
      frame_pending = 1'b0;
    end else begin
      south_bits = filler_frame();
      intent = ANY;
    end
    south_next_start = cycle + 4;
    if (rst_frm_n && cycle >= frm_left_reset) begin
      number = (last_number + 1) & 12'hFFF;
      moved = 1'b0;
      if (south_bits[95:92] == TYPE_SYNC && crc16({48'b0, south_bits[95:16]}, 80) == south_bits[15:0]) begin
        moved = int'(south_bits[91:80]) != number;
        number = int'(south_bits[91:80]);
        if (moved && north_unsure_until < cycle + 24)
          north_unsure_until = cycle + 24;
      end
      last_number = number;
      south_start_queue.push_back(cycle);
      south_number_queue.push_back(number);
      if (south_start_queue.size() > 32) begin
        void'(south_start_queue.pop_front());
        void'(south_number_queue.pop_front());
      end
      item = '{south_bits, intent, cycle + 8, number, frm_epoch, moved, cycle};
      dispatch_queue.push_back(item);
      if (chain_end)
        schedule_north_start(cycle + 4, 1'b1);
    end
  endfunction

  function automatic void drive_south();
    if (south_word == 0)
      start_south_frame();
    sbi_data = south_bits[95 - 24 * south_word -: 24];
    sbi_sof = south_word == 0;
    south_history[frm_edge & (HISTORY - 1)] = {sbi_sof, sbi_data};
    south_word = (south_word + 1) % 4;
  endfunction

  function automatic void drive_north();
    logic [127:0] data;
    if (north_word == 0) begin
      if (downstream_on) begin
        data = {8'hD5, 24'(downstream_count), fill_random(), fill_random(), fill_random()};
        north_bits = {data, crc16(data, 128)};
        if (downstream_idle > 0 && int'(fill_random() % 32'd100) < downstream_idle)
          north_bits = {128'b0, ~crc16('0, 128)};
        downstream_count++;
        if (!chain_end && rst_frm_n && frm_edge >= frm_left_reset)
          schedule_north_start(frm_edge + 4, 1'b0);
      end else
        north_bits = '0;
    end
    nbi_data = north_bits[143 - 36 * north_word -: 36];
    nbi_sof = downstream_on && north_word == 0;
    north_history[frm_edge & (HISTORY - 1)] = {nbi_sof, nbi_data};
    north_word = (north_word + 1) % 4;
  endfunction

  always @(negedge clk_frm) begin
    if (!pins_only) begin
      drive_south();
      drive_north();
      if (south_word == 1)
        -> frame_started;
    end
  end

  // LINK MONITORS
  bit           north_frame_active = 1'b0;
  int           north_frame_kind = 0;
  own_t         north_frame_expect;
  logic [143:0] north_frame_bits = '0;
  int           north_words = 0;
  longint       north_frame_start = 0;
  bit           north_resync = 1'b0;   // after a skipped stretch, judge from the next frame start

  localparam int FRAME_PASS = 10;
  localparam int FRAME_IDLE = 11;

  function automatic bit skipped(input longint cycle);
    foreach (skip_from[i])
      if (cycle >= skip_from[i] && cycle <= skip_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void monitor_south();
    longint      u;
    logic [24:0] seen;
    logic [24:0] expected;
    u = frm_edge - 1;
    seen = {sbo_sof, sbo_data};
    if (!rst_frm_n || u - 3 < frm_left_reset)
      expected = '0;
    else
      expected = south_history[(u - 3) & (HISTORY - 1)];
    // Words sampled in the last cycles of a reset may follow it out, with the start marker low.
    if (rst_frm_n && u > frm_left_reset && u - 3 < frm_left_reset &&
        seen == {1'b0, south_history[(u - 3) & (HISTORY - 1)][23:0]})
      expected = seen;
    if (seen !== expected)
      fail($sformatf("sbo cycle %0d: sof %b data %h, expected sof %b data %h (sbi 3 cycles before)",
                     u, seen[24], seen[23:0], expected[24], expected[23:0]));
    if (south_latency < 0 && sbo_sof && rst_frm_n && u - 12 > frm_left_reset)
      for (int d = 0; d <= 12 && south_latency < 0; d++)
        if (south_history[(u - d) & (HISTORY - 1)] == seen)
          south_latency = d;
  endfunction

  function automatic void check_north_frame();
    logic [127:0] data;
    logic [15:0]  crc;
    logic [15:0]  good;
    logic [31:0]  value;
    int           polarity;
    own_t         item;
    data = north_frame_bits[143:16];
    crc = north_frame_bits[15:0];
    good = crc16(data, 128);
    item = north_frame_expect;
    case (north_frame_kind)
      FRAME_IDLE:
        if (data != '0 || crc != ~good)
          fail($sformatf("north frame at cycle %0d: chain-end idle frame expected, got data %h crc %h",
                         north_frame_start, data, crc));
      OWN_SKIP: ;
      OWN_EMPTY: begin
        empty_checked++;
        if (crc == good)
          fail($sformatf("scheduled frame at cycle %0d, with no data for it, has a good CRC (data %h)",
                         north_frame_start, data));
        else if (chain_end && (data != '0 || crc != ~good))
          fail($sformatf("scheduled frame at cycle %0d: chain-end idle frame expected, got data %h crc %h",
                         north_frame_start, data, crc));
      end
      OWN_READ: begin
        polarity = release_polarity[item.release_id];
        if (polarity == 0) begin
          polarity = crc == good ? 1 : 2;
          release_polarity[item.release_id] = polarity;
        end
        if (polarity == 1) begin
          if (crc != good || data != item.data)
            fail($sformatf("own frame at cycle %0d: data %h crc %h, expected data %h with a good CRC",
                           north_frame_start, data, crc, item.data));
          else begin
            own_good_frames++;
            if (own_first_cycle < 0)
              own_first_cycle = north_frame_start;
            own_last_cycle = north_frame_start;
          end
        end else if (crc != ~good)
          fail($sformatf("own frame at cycle %0d: release marked bad, CRC %h is not inverted (%h)",
                         north_frame_start, crc, ~good));
      end
      default: begin
        responses_seen++;
        value = data[31:0];
        if (crc != good || data[127:120] != item.address || data[119:32] != '0)
          fail($sformatf("response at cycle %0d: data %h crc %h, expected register %h with a good CRC",
                         north_frame_start, data, crc, item.address));
        else if (item.is_count) begin
          if (value[31:16] != 16'h0 || int'(value[15:0]) < item.low || int'(value[15:0]) > item.high)
            fail($sformatf("register %h reads %0d, expected %0d to %0d", item.address, value,
                           item.low, item.high));
        end else if ((value & item.care) != (item.value & item.care))
          fail($sformatf("register %h reads %h, expected %h (bits %h)", item.address, value,
                         item.value, item.care));
        if (item.learn) begin
          n_tags = int'(value[15:8]);
          n_tags_known = 1'b1;
          if (n_tags < 48 || n_tags > 96)
            fail($sformatf("ID gives N_TAGS %0d, outside 48 to 96", n_tags));
        end
      end
    endcase
  endfunction

  function automatic void monitor_north();
    longint      u;
    logic [36:0] seen;
    bit          start;
    u = frm_edge - 1;
    seen = {nbo_sof, nbo_data};
    if (skipped(u)) begin
      if (own_expect.exists(u))
        own_expect.delete(u);
      north_frame_active = 1'b0;
      north_resync = 1'b1;
      return;
    end
    if (!rst_frm_n || u - 4 < frm_left_reset) begin
      if (seen !== '0 && !(rst_frm_n && u > frm_left_reset &&
                           seen == {1'b0, north_history[(u - 4) & (HISTORY - 1)][35:0]}))
        fail($sformatf("nbo cycle %0d: %h while clk_frm is in reset", u, seen));
      north_frame_active = 1'b0;
      return;
    end
    start = north_start_at[u & (HISTORY - 1)] == u;
    if (north_resync && !start)
      return;
    north_resync = 1'b0;
    if (nbo_sof !== start)
      fail($sformatf("nbo_sof cycle %0d is %b, expected %b", u, nbo_sof, start));
    if (start) begin
      north_frame_active = 1'b1;
      north_frame_start = u;
      north_words = 0;
      if (own_expect.exists(u)) begin
        north_frame_expect = own_expect[u];
        north_frame_kind = north_frame_expect.kind;
        own_expect.delete(u);
      end else
        north_frame_kind = north_start_chain[u & (HISTORY - 1)] ? FRAME_IDLE : FRAME_PASS;
    end
    if (north_frame_active && north_frame_kind != FRAME_PASS) begin
      if (north_frame_kind == OWN_EMPTY && !chain_end &&
          nbo_data !== north_history[(u - 4) & (HISTORY - 1)][35:0])
        fail($sformatf("nbo cycle %0d: %h in a frame with no own data, expected %h from nbi", u,
                       nbo_data, north_history[(u - 4) & (HISTORY - 1)][35:0]));
      north_frame_bits[143 - 36 * north_words -: 36] = nbo_data;
      north_words++;
      if (north_words == 4) begin
        check_north_frame();
        north_frame_active = 1'b0;
      end
    end else begin
      if (nbo_data !== north_history[(u - 4) & (HISTORY - 1)][35:0])
        fail($sformatf("nbo cycle %0d: %h, expected %h from nbi 4 cycles before", u, nbo_data,
                       north_history[(u - 4) & (HISTORY - 1)][35:0]));

      // passed frames that came from a chain end
      if (north_frame_active) begin
        north_frame_bits[143 - 36 * north_words -: 36] = nbo_data;
        north_words++;
        if (north_words == 4) begin
          if (north_frame_bits[143:16] == '0 && north_frame_bits[15:0] == ~crc16('0, 128))
            idle_passed++;
          north_frame_active = 1'b0;
        end
      end
      if (north_latency < 0 && start && u - 12 > frm_left_reset)
        for (int d = 0; d <= 12 && north_latency < 0; d++)
          if (north_history[(u - d) & (HISTORY - 1)] == seen)
            north_latency = d;
    end
  endfunction

  always @(posedge clk_frm) begin
    frm_edge = frm_edge + 1;
    frm_edge_time = $realtime;
    if (frm_rise_edges >= 0) begin
      frm_rise_edges++;
      if (frm_rise_edges == 2) begin
        frm_left_reset = frm_edge;
        frm_rise_edges = -1;
        checking = 1'b1;
      end
    end
    if (checking && !pins_only) begin
      monitor_south();
      monitor_north();
    end
    if (north_start_at[frm_edge & (HISTORY - 1)] == frm_edge)
      decide(frm_edge);
    while (dispatch_queue.size() > 0 && dispatch_queue[0].edge_number <= frm_edge) begin
      if (dispatch_queue[0].epoch == frm_epoch)
        dispatch(dispatch_queue[0]);
      void'(dispatch_queue.pop_front());
    end
  end

  // SDRAM CONTROLLER MODEL
  int          cmd_ready_mode = READY_RANDOM;
  int          cmd_ready_percent = 80;
  int          cmd_since_high = 0;
  int          cmd_since_accept = 0;
  int          wd_ready_mode = READY_RANDOM;
  int          wd_ready_percent = 80;
  int          wd_ready_limit = 32;   // beats of the current burst taken in READY_LIMIT
  int          rd_valid_percent = 85;
  int          rd_delay_min = 4;
  int          rd_delay_max = 40;
  bit          rd_presenting = 1'b0;
  bit          cmd_stalled = 1'b0;
  logic [63:0] cmd_stalled_data = '0;
  bit          wd_stalled = 1'b0;
  logic [64:0] wd_stalled_word = '0;
  longint      last_read_accept = -1000;
  bit          walk_over = 1'b0;   // mc_rd_ready has risen since the last reset
  int          ready_low_bound = 0;
  int          ready_low_max = 0;
  int          cmd_idle = 0;
  int          wd_idle = 0;
  int          commands_accepted = 0;
  int          reads_accepted = 0;
  int          bursts_done = 0;

  function automatic void start_job(input int slot, input logic [31:0] address);
    int swap;
    int other;
    job_active[slot] = 1'b1;
    job_address[slot] = address;
    mem_pending[slot] = 1'b1;
    slot_last_beat[slot] = NEVER;
    for (int beat = 0; beat < burst_beats; beat++) begin
      job_order[slot][beat] = beat;
      beat_taken[slot][beat] = 1'b0;
    end
    for (int beat = burst_beats - 1; beat > 0; beat--) begin
      other = mem_pick(0, beat);
      swap = job_order[slot][beat];
      job_order[slot][beat] = job_order[slot][other];
      job_order[slot][other] = swap;
    end
    job_next[slot] = 0;
    beats_taken[slot] = 0;
    job_start[slot] = $realtime + real'(mem_pick(rd_delay_min, rd_delay_max)) * mem_period;
    job_early[slot] = 32;
    job_hold[slot] = 0.0;
    job_bound[slot] = !hold_by_address.exists(address);
    job_budget[slot] = READ_BOUND;
    job_low[slot] = 0;
    if (hold_by_address.exists(address)) begin
      job_early[slot] = early_by_address[address];
      job_hold[slot] = hold_by_address[address];
    end
  endfunction

  // beats still owed by reads under the bound
  function automatic int read_work();
    int work;
    work = 0;
    for (int slot = 0; slot < read_slots; slot++)
      if (job_active[slot] && job_bound[slot])
        work += burst_beats - job_next[slot];
    return work;
  endfunction

  // Pops that accepts still to come could make before time t. A pop follows its accept by a
  // cycle, and the controller model's mode bounds how often it accepts.
  function automatic int pops_before(input real t);
    real first;
    real gap;
    first = $realtime;
    gap = 2.0 * mem_period;
    case (cmd_ready_mode)
      READY_LOW:
        return 0;
      READY_PACED: begin
        first = latest(first, mem_edge_time + real'(31 - cmd_since_accept) * mem_period);
        gap = 32.0 * mem_period;
      end
      default: ;
    endcase
    if (t - mem_period < first)
      return 0;
    return 1 + int'($floor((t - mem_period - first) / gap));
  endfunction

  // undo a dropped command
  function automatic void undo_command(input command_t item);
    if (item.is_read) begin
      tag_live[item.tag] = 1'b0;
      tag_maybe[item.tag] = 1'b0;
      slot_owned[item.slot] = 1'b0;
      slot_base[item.slot] = 0.0;
      slot_delta[item.slot] = 0.0;
      slot_last_beat[item.slot] = 0.0;
    end else begin
      wslot_owned[item.slot] = 1'b0;
      wslot_base[item.slot] = 0.0;
      wslot_delta[item.slot] = 0.0;
      wslot_end[item.slot] = 0.0;
    end
    settle_event(item.event_id, 1'b1);
    fifo_pushes--;
  endfunction

  function automatic void accept_command(input logic [63:0] data);
    command_t item;
    real      t;
    t = $realtime;
    commands_accepted++;
    cmd_since_accept = 0;
    while (command_queue.size() > 0 && command_queue[0].data != data &&
           (command_queue[0].maybe_full || command_queue[0].maybe_lost)) begin
      if (command_queue[0].maybe_full)
        undo_command(command_queue[0]);
      void'(command_queue.pop_front());
    end
    if (command_queue.size() == 0) begin
      fail($sformatf("mc_cmd_data %h taken with no command outstanding", data));
      return;
    end
    item = command_queue.pop_front();
    if (item.data != data) begin
      fail($sformatf("mc_cmd_data %h, expected %h", data, item.data));
      return;
    end
    if (!item.maybe_lost) begin
      fifo_accepts++;
      accept_times.push_back(cmd_popped_at);
      if (accept_times.size() > 16)
        void'(accept_times.pop_front());
    end
    if (item.maybe_full) begin
      if (item.is_read)
        tag_maybe[item.tag] = 1'b0;
      settle_event(item.event_id, 1'b0);
    end
    if (item.is_read) begin
      reads_accepted++;
      start_job(item.slot, data[31:0]);
    end else begin
      burst_slot.push_back(item.slot);
      burst_snapshot.push_back(item.tag);
      burst_address.push_back(data[31:0]);
      wslot_presented[item.slot] = 1'b0;
    end
  endfunction

  // unresolved commands were dropped
  function automatic void settle_unknown_commands();
    for (int i = command_queue.size() - 1; i >= 0; i--)
      if (command_queue[i].maybe_full || command_queue[i].maybe_lost) begin
        if (command_queue[i].maybe_full)
          undo_command(command_queue[i]);
        command_queue.delete(i);
      end
  endfunction

  function automatic void accept_write_beat();
    int slot;
    int snapshot;
    if (burst_slot.size() == 0) begin
      fail($sformatf("mc_wd beat %h taken with no write command accepted", mc_wd_data));
      return;
    end
    slot = burst_slot[0];
    snapshot = burst_snapshot[0];
    if (mc_wd_data !== snapshot_data[snapshot][burst_beat] || mc_wd_last !== (burst_beat == 31))
      fail($sformatf("write slot %0d beat %0d: data %h last %b, expected %h last %b", slot, burst_beat,
                     mc_wd_data, mc_wd_last, snapshot_data[snapshot][burst_beat], burst_beat == 31));
    burst_beat++;
    if (burst_beat == 32) begin
      burst_beat = 0;
      void'(burst_slot.pop_front());
      void'(burst_snapshot.pop_front());
      done_address = burst_address.pop_front();
      bursts_done++;
      wslot_owned[slot] = 1'b0;
      wslot_end[slot] = $realtime;
      wslot_mask_stale[slot] = 1'b1;
    end
  endfunction

  function automatic void accept_read_beat();
    int  slot;
    int  beat;
    real t;
    slot = int'(mc_rd_id);
    beat = int'(mc_rd_beat);
    t = $realtime;
    last_read_accept = mem_edge;
    rd_presenting = 1'b0;
    if (mem_pending[slot] && !beat_taken[slot][beat]) begin
      beat_taken[slot][beat] = 1'b1;
      beats_taken[slot]++;
      if (beats_taken[slot] == 32) begin
        if (job_bound[slot] && job_budget[slot] < 0)
          fail($sformatf("controller model: read slot %0d took its last beat %0d cycles after %s",
                         slot, READ_BOUND - job_budget[slot], "its command, beyond the 180-cycle bound"));
        mem_pending[slot] = 1'b0;
        job_active[slot] = 1'b0;
        slot_last_beat[slot] = t;
      end
    end else
      count(BEAT_DROP, t, t + REPORT_NS);
  endfunction

  function automatic void monitor_memory();
    longint u;
    bit     low;
    bit     write_waits;
    u = mem_edge - 1;
    if (!rst_mem_n || u <= mem_left_reset) begin
      if (mc_cmd_valid || mc_wd_valid)
        fail($sformatf("mc_cmd_valid %b mc_wd_valid %b while clk_mem is in reset", mc_cmd_valid,
                       mc_wd_valid));
      cmd_stalled = 1'b0;
      cmd_presented = 1'b0;
      wd_stalled = 1'b0;
    end else begin
      if (cmd_stalled && (!mc_cmd_valid || mc_cmd_data !== cmd_stalled_data))
        fail($sformatf("mc_cmd changed from %h to valid %b data %h while stalled", cmd_stalled_data,
                       mc_cmd_valid, mc_cmd_data));
      if (mc_cmd_valid && mc_cmd_data[63:62] == 2'b10)
        wslot_presented[mc_cmd_data[59:56]] = 1'b1;
      if (mc_cmd_valid && !cmd_presented) begin
        cmd_presented = 1'b1;
        cmd_popped_at = mem_edge_time;
      end
      if (mc_cmd_valid && mc_cmd_ready)
        accept_command(mc_cmd_data);
      if (!mc_cmd_valid || mc_cmd_ready)
        cmd_presented = 1'b0;
      cmd_stalled = mc_cmd_valid && !mc_cmd_ready;
      cmd_stalled_data = mc_cmd_data;
      if (wd_stalled && (!mc_wd_valid || {mc_wd_last, mc_wd_data} !== wd_stalled_word))
        fail("mc_wd changed while stalled");
      if (mc_wd_valid && mc_wd_ready)
        accept_write_beat();
      wd_stalled = mc_wd_valid && !mc_wd_ready;
      wd_stalled_word = {mc_wd_last, mc_wd_data};
    end

    // mc_rd_ready
    if (mc_rd_ready)
      for (int slot = 0; slot < read_slots; slot++)
        if (job_active[slot] && job_bound[slot])
          job_budget[slot]--;
    low = !rst_frm_n || !rst_mem_n || u <= crossing_left_reset + 60;

    // low cycles of each read outside a reset and the walk
    if (!rst_frm_n || !rst_mem_n)
      walk_over = 1'b0;
    else if (mc_rd_ready && !walk_over) begin
      walk_over = 1'b1;
      for (int slot = 0; slot < read_slots; slot++)
        job_low[slot] = 0;
    end
    if (walk_over && !mc_rd_ready)
      for (int slot = 0; slot < read_slots; slot++)
        if (job_active[slot] && job_bound[slot]) begin
          job_low[slot]++;
          if (job_low[slot] > ready_low_max)
            ready_low_max = job_low[slot];
          if (job_low[slot] == ready_low_bound + 1)
            fail($sformatf("controller model: read slot %0d saw mc_rd_ready low for %0d cycles, %s %0d",
                           slot, job_low[slot], "beyond the drain bound of", ready_low_bound));
        end

    if (low && mc_rd_ready)
      fail("mc_rd_ready high while a domain is in reset or the slot walk runs");
    if (!low && mem_edge_time >= release_time + HOST_WAIT_NS && mem_edge - last_read_accept > 16 &&
        !mc_rd_ready)
      fail($sformatf("mc_rd_ready low %0.1f ns after a reset with no beat taken for 16 cycles, %s",
                     mem_edge_time - release_time, "so the read-slot walk outlasts the host's 1 us wait"));
    if (mc_rd_valid && mc_rd_ready)
      accept_read_beat();

    // command and write paths after the host's wait
    // A WRITE may wait in cmd_fifo only while an accepted WRITE has not yet started its burst,
    // which the model sees as a second burst queued or a first one with no beat taken.
    if (!low && mem_edge_time >= release_time + HOST_WAIT_NS) begin
      write_waits = burst_slot.size() > 1 || (burst_slot.size() == 1 && burst_beat == 0);
      cmd_idle = !mc_cmd_valid && command_queue.size() > 0 && !command_queue[0].maybe_full &&
                 !command_queue[0].maybe_lost &&
                 (command_queue[0].is_read || !write_waits) ? cmd_idle + 1 : 0;
      if (cmd_idle == IDLE_CYCLES + 1)
        fail($sformatf("mc_cmd_valid low for %0d cycles with mc_cmd_data %h in cmd_fifo since %0.1f ns",
                       cmd_idle, command_queue[0].data, command_queue[0].pushed));
      wd_idle = burst_slot.size() > 0 && !mc_wd_valid ? wd_idle + 1 : 0;
      if (wd_idle == IDLE_CYCLES + 1)
        fail($sformatf("mc_wd_valid low for %0d cycles in the burst of write slot %0d", wd_idle,
                       burst_slot[0]));
    end else begin
      cmd_idle = 0;
      wd_idle = 0;
    end
  endfunction

  function automatic void present_beat();
    int found;
    int seen;
    int slot;
    int urgent;
    mc_rd_valid = 1'b0;
    if (inject_slot.size() > 0 && mem_chance(50)) begin
      mc_rd_valid = 1'b1;
      mc_rd_id = 6'(inject_slot.pop_front());
      mc_rd_beat = 5'(inject_beat.pop_front());
      mc_rd_data = inject_data.pop_front();
      rd_presenting = 1'b1;
      return;
    end

    // The read nearest its bound goes first, whatever its start delay and the valid rate, once
    // the beats owed come near the time left.
    urgent = -1;
    for (slot = 0; slot < read_slots; slot++)
      if (job_active[slot] && job_bound[slot] && job_next[slot] < 32 &&
          (urgent < 0 || job_budget[slot] < job_budget[urgent]))
        urgent = slot;
    if (urgent >= 0 && read_work() + READ_MARGIN >= job_budget[urgent]) begin
      mc_rd_valid = 1'b1;
      mc_rd_id = 6'(urgent);
      mc_rd_beat = 5'(job_order[urgent][job_next[urgent]]);
      mc_rd_data = memory_data(job_address[urgent], job_order[urgent][job_next[urgent]]);
      job_next[urgent]++;
      rd_presenting = 1'b1;
      return;
    end

    if (!mem_chance(rd_valid_percent))
      return;
    found = -1;
    seen = 0;
    for (slot = 0; slot < 64; slot++)
      if (job_active[slot] && job_next[slot] < 32 && $realtime >= job_start[slot] &&
          (job_next[slot] < job_early[slot] || $realtime >= job_hold[slot])) begin
        seen++;
        if (mem_pick(1, seen) == 1)
          found = slot;
      end
    if (found < 0)
      return;
    mc_rd_valid = 1'b1;
    mc_rd_id = 6'(found);
    mc_rd_beat = 5'(job_order[found][job_next[found]]);
    mc_rd_data = memory_data(job_address[found], job_order[found][job_next[found]]);
    job_next[found]++;
    rd_presenting = 1'b1;
  endfunction

  // Commands held on mc_cmd across a clk_frm reset are taken at once. One taken after the slot
  // walk would leave its read slot reported free while its beats are still to come. Otherwise a
  // READ is taken only while the reads already taken can still meet their bound, and every mode
  // but READY_LOW takes a command in 32 cycles with mc_rd_ready high.
  function automatic void drive_memory();
    bit ready;
    case (cmd_ready_mode)
      READY_LOW:   ready = 1'b0;
      READY_HIGH:  ready = 1'b1;
      READY_PACED: ready = cmd_since_accept >= 31;
      default:     ready = mem_chance(cmd_ready_percent);
    endcase
    if (mc_cmd_valid && mc_cmd_data[63:62] == 2'b01 &&
        read_work() + burst_beats + READ_MARGIN > READ_BOUND)
      ready = 1'b0;
    if (cmd_ready_mode != READY_LOW &&
        (cmd_ready_mode == READY_PACED ? cmd_since_accept >= 31 : cmd_since_high >= 31))
      ready = 1'b1;
    if (!rst_frm_n)
      ready = 1'b1;
    if (ready)
      cmd_since_high = 0;
    else if (mc_rd_ready)
      cmd_since_high++;
    if (mc_rd_ready)
      cmd_since_accept++;
    mc_cmd_ready = ready;
    case (wd_ready_mode)
      READY_LOW:   mc_wd_ready = 1'b0;
      READY_HIGH:  mc_wd_ready = 1'b1;
      READY_LIMIT: mc_wd_ready = burst_beat < wd_ready_limit;
      default:     mc_wd_ready = mem_chance(wd_ready_percent);
    endcase
    if (!rd_presenting)
      present_beat();
  endfunction

  always @(posedge clk_mem) begin
    mem_edge = mem_edge + 1;
    mem_edge_time = $realtime;
    if (mem_rise_edges >= 0) begin
      mem_rise_edges++;
      if (mem_rise_edges == 2) begin
        mem_left_reset = mem_edge;
        mem_rise_edges = -1;
      end
    end
    if (crossing_rise_edges >= 0) begin
      crossing_rise_edges++;
      if (crossing_rise_edges == 2) begin
        crossing_left_reset = mem_edge;
        crossing_rise_edges = -1;
      end
    end
    if (checking && !pins_only)
      monitor_memory();
  end

  always @(negedge clk_mem)
    drive_memory();

  // RESET PINS
  always @(negedge rst_frm_n)
    reset_frm_model();

  // The controller shares the clk_mem reset, so its own reads and bursts end there.
  always @(negedge rst_mem_n) begin
    reset_mem_model();
    for (int slot = 0; slot < read_slots; slot++)
      job_active[slot] = 1'b0;
    rd_presenting = 1'b0;
    mc_rd_valid = 1'b0;
    cmd_stalled = 1'b0;
    wd_stalled = 1'b0;
  end

  always @(posedge rst_frm_n) begin
    frm_rise_edges = 0;
    if (rst_mem_n)
      release_model();
  end

  always @(posedge rst_mem_n) begin
    mem_rise_edges = 0;
    if (rst_frm_n)
      release_model();
  end

  // HOST
  logic [31:0] next_address = 32'h0004_0000;

  function automatic logic [31:0] new_address();
    next_address = next_address + 32'(pick(1, 4000));
    return next_address;
  endfunction

  // F seen by the next frame
  function automatic int next_f();
    return (last_number + 2) & 12'hFFF;
  endfunction

  function automatic int ahead_frame(input int ahead);
    return (next_f() + north_offset + ahead) & 12'hFFF;
  endfunction

  function automatic bit overlap(input int a, input int a_length, input int b, input int b_length);
    int d;
    d = signed_distance(b, a);
    return d < a_length && -d < b_length;
  endfunction

  function automatic bit our_frame(input logic [95:0] bits, input logic [3:0] kind);
    return bits[95:92] == kind && bits[91:89] == MOD_ID &&
           crc16({48'b0, bits[95:16]}, 80) == bits[15:0];
  endfunction

  function automatic bit frame_free(input int frame, input int length);
    for (int tag = 0; tag < tag_space; tag++)
      if (tag_live[tag] && overlap(tag_frame[tag], 16, frame, length))
        return 1'b0;
    if (release_valid && overlap(release_target, 16, frame, length))
      return 1'b0;
    if (response_valid && overlap(response_frame, 1, frame, length))
      return 1'b0;
    for (int row = 0; row < length; row++)
      if (empty_frame[(frame + row) & 12'hFFF])
        return 1'b0;
    foreach (dispatch_queue[i]) begin
      if (our_frame(dispatch_queue[i].bits, TYPE_READ) &&
          overlap(int'(dispatch_queue[i].bits[81:70]), 16, frame, length))
        return 1'b0;
      if (our_frame(dispatch_queue[i].bits, TYPE_CFG_RD) &&
          overlap(int'(dispatch_queue[i].bits[80:69]), 1, frame, length))
        return 1'b0;
    end
    if (frame_pending && our_frame(frame_bits, TYPE_READ) &&
        overlap(int'(frame_bits[81:70]), 16, frame, length))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int free_ahead(input int minimum, input int length);
    for (int ahead = minimum; ahead < minimum + 600 && ahead <= 2047; ahead++)
      if (frame_free(ahead_frame(ahead), length) && frame_free(ahead_frame(ahead) - 2, length + 4))
        return ahead;
    return -1;
  endfunction

  function automatic bit read_in_flight(input int tag);
    foreach (dispatch_queue[i])
      if (our_frame(dispatch_queue[i].bits, TYPE_READ) && int'(dispatch_queue[i].bits[88:82]) == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit cfg_rd_in_flight();
    foreach (dispatch_queue[i])
      if (our_frame(dispatch_queue[i].bits, TYPE_CFG_RD))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int commands_in_flight();
    int total;
    total = 0;
    foreach (dispatch_queue[i])
      if (our_frame(dispatch_queue[i].bits, TYPE_READ) || our_frame(dispatch_queue[i].bits, TYPE_WRITE))
        total++;
    return total;
  endfunction

  // tags bound to be retired
  function automatic bit doomed(input int tag);
    int d;
    for (int other = 0; other < tag_space; other++)
      if (other != tag && tag_live[other]) begin
        d = signed_distance(tag_frame[tag], tag_frame[other]);
        if (d >= 0 && d <= 15)
          return 1'b1;
      end
    return release_valid && signed_distance(tag_frame[tag], release_target) >= 1 &&
           signed_distance(tag_frame[tag], release_target) <= 15;
  endfunction

  // Retirements change slot states within a cycle or two of the decision, so no READ is
  // dispatched within three frames of one.
  function automatic bit retirement_near(input real t);
    real decision;
    int  frames;
    if (north_last_start < 0)
      return 1'b0;
    for (int tag = 0; tag < tag_space; tag++)
      if (tag_live[tag] && doomed(tag)) begin
        frames = signed_distance((tag_frame[tag] - 3) & 12'hFFF, north_last_number);
        decision = frm_time(north_last_start + 4 * frames);
        if (decision > t - 12.0 * frm_period && decision < t + 12.0 * frm_period)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // retired slot about to free
  function automatic bit last_beat_soon(input real t);
    for (int slot = 0; slot < read_slots; slot++)
      if (!slot_owned[slot] && slot_last_beat[slot] >= NEVER && job_active[slot] &&
          (job_early[slot] >= burst_beats || job_hold[slot] <= t))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit unsure_now(input logic [95:0] bits);
    real t;
    bit  unsure;
    bit  maybe;
    bit  lower;
    int  outcome;
    t = frm_time(south_next_start + 8);
    room_extra = commands_in_flight();
    fifo_pushes += room_extra;
    outcome = judge(bits, t, (last_number + 1) & 12'hFFF, unsure, maybe);
    void'(judge(bits, t + 8.0 * frm_period, (last_number + 1) & 12'hFFF, lower, maybe));
    fifo_pushes -= room_extra;
    room_extra = 0;
    if (unsure || lower)
      return 1'b1;
    if (bits[95:92] == TYPE_READ && bits[91:89] == MOD_ID) begin
      void'(allocate(t, 3, lower));
      if (lower)
        return 1'b1;
      void'(allocate(t + 8.0 * frm_period, 3, lower));
      if (lower || retirement_near(t) || last_beat_soon(t + 8.0 * frm_period))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_frames(input int count);
    repeat (count) @(frame_started);
  endtask

  task automatic wait_until(input real t);
    while ($realtime < t)
      wait_frames(1);
  endtask

  // host wait after a reset
  task automatic wait_walk();
    wait (release_time < NEVER);
    wait_until(release_time + HOST_WAIT_NS + 10.0);
  endtask

  // Every READ and WRITE of this module that goes through the command process keeps the pacing
  // rule, unless a case breaks it on purpose.
  bit     host_paced = 1'b1;
  real    pace_level = 0.0;
  longint pace_edge = 0;

  function automatic bit paced_command(input logic [95:0] bits);
    return host_paced && (our_frame(bits, TYPE_READ) || our_frame(bits, TYPE_WRITE));
  endfunction

  function automatic bit pace_allows();
    pace_level = pace_level - real'(frm_edge - pace_edge) / PACE_CYCLES;
    if (pace_level < 0.0)
      pace_level = 0.0;
    pace_edge = frm_edge;
    return pace_level <= PACE_BURST - 1.0;
  endfunction

  task automatic wait_edge(input longint edge_number);
    while (frm_edge < edge_number)
      @(posedge clk_frm);
  endtask

  // send on the next frame
  task automatic send(input logic [95:0] bits, input int intent);
    frame_bits = bits;
    frame_intent = intent;
    frame_pending = 1'b1;
    @(frame_started);
  endtask

  // Every command goes through one process, which holds it until its outcome is predictable.
  // Called from each step of a test, the waiting loop would otherwise be copied into all of them.
  localparam int ASK_COMMAND  = 0;
  localparam int ASK_READ     = 1;
  localparam int ASK_FREE     = 2;
  localparam int ASK_REGISTER = 3;

  int          ask_kind = ASK_COMMAND;
  logic [95:0] ask_bits = '0;
  int          ask_intent = ANY;
  int          ask_tag = 0;
  int          ask_ahead = 0;
  logic [31:0] ask_address = '0;
  logic [7:0]  ask_register = '0;
  bit          ask_busy = 1'b0;

  task automatic ask(input int kind, input logic [95:0] bits, input int intent, input int tag,
                     input int ahead, input logic [31:0] address, input logic [7:0] register);
    ask_kind = kind;
    ask_bits = bits;
    ask_intent = intent;
    ask_tag = tag;
    ask_ahead = ahead;
    ask_address = address;
    ask_register = register;
    ask_busy = 1'b1;
    wait (!ask_busy);
  endtask

  task automatic serve();
    logic [95:0] bits;
    int          waited;
    int          ahead;
    bit          ready;
    waited = 0;
    if (ask_kind == ASK_FREE) begin
      ahead = free_ahead(ask_ahead, 16);
      while (ahead < 0 && waited < 4000) begin
        wait_frames(1);
        waited++;
        ahead = free_ahead(ask_ahead, 16);
      end
      ask_ahead = ahead;
      ask_kind = ASK_READ;
    end
    forever begin
      ready = 1'b1;
      case (ask_kind)
        ASK_READ:
          bits = south_frame(read_payload(MOD_ID, ask_tag, ahead_frame(ask_ahead), ask_address), 1'b0);
        ASK_REGISTER: begin
          ahead = free_ahead(4, 1);
          ready = ahead >= 0 && !response_valid && !cfg_rd_in_flight() &&
                  response_state(frm_time(south_next_start + 8)) == 0;
          bits = south_frame(cfg_rd_payload(MOD_ID, ask_register, ahead_frame(ahead)), 1'b0);
        end
        default:
          bits = ask_bits;
      endcase
      if (paced_command(bits) && !pace_allows())
        ready = 1'b0;
      if (ready && !unsure_now(bits))
        break;
      wait_frames(1);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("scenario: a command of kind %0d never became predictable", ask_kind));
        break;
      end
    end
    if (paced_command(bits))
      pace_level = pace_level + 1.0;
    send(bits, ask_kind == ASK_REGISTER ? TAKEN : ask_intent);
  endtask

  initial
    forever begin
      wait (ask_busy);
      serve();
      ask_busy = 1'b0;
    end

  task automatic command(input logic [95:0] bits, input int intent);
    ask(ASK_COMMAND, bits, intent, 0, 0, '0, '0);
  endtask

  task automatic read_ahead(input int tag, input int ahead, input logic [31:0] address, input int intent);
    ask(ASK_READ, '0, intent, tag, ahead, address, '0);
  endtask

  task automatic read_at(input int tag, input int frame, input logic [31:0] address, input int intent);
    command(south_frame(read_payload(MOD_ID, tag, frame, address), 1'b0), intent);
  endtask

  // read into free frames
  task automatic read_free_as(input int tag, input int minimum, input logic [31:0] address,
                              input int intent);
    ask(ASK_FREE, '0, intent, tag, minimum, address, '0);
  endtask

  task automatic read_free(input int tag, input int minimum);
    read_free_as(tag, minimum, new_address(), TAKEN);
  endtask

  task automatic read_register(input logic [7:0] address);
    ask(ASK_REGISTER, '0, TAKEN, 0, 0, '0, address);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    command(south_frame(cfg_wr_payload(MOD_ID, address, value), 1'b0), TAKEN);
  endtask

  task automatic wdata(input int slot, input int beat, input logic [63:0] data, input int intent);
    command(south_frame(wdata_payload(MOD_ID, slot, beat, data), 1'b0), intent);
  endtask

  task automatic write_slot(input int slot, input int intent);
    command(south_frame(write_payload(MOD_ID, slot, new_address()), 1'b0), intent);
  endtask

  // fill a write slot
  task automatic fill_wslot(input int slot, input int repeats, input int skip);
    int order[32];
    int other;
    int swap;
    for (int beat = 0; beat < burst_beats; beat++)
      order[beat] = beat;
    for (int beat = burst_beats - 1; beat > 0; beat--) begin
      other = pick(0, beat);
      swap = order[beat];
      order[beat] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < burst_beats; i++)
      if (order[i] != skip)
        wdata(slot, order[i], {host_random(), host_random()}, TAKEN);
    repeat (repeats) begin
      other = pick(0, 31);
      if (other != skip)
        wdata(slot, other, {host_random(), host_random()}, TAKEN);
    end
  endtask

  function automatic bit response_outstanding();
    if (response_valid || cfg_rd_in_flight())
      return 1'b1;
    foreach (own_expect[c])
      if (own_expect[c].kind == OWN_RSP)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain_responses();
    int waited;
    waited = 0;
    while (response_outstanding() && waited < 4000) begin
      wait_frames(1);
      waited++;
    end
    if (waited >= 4000)
      fail("scenario: a register response never came");
  endtask

  task automatic check_counters();
    read_register(REG_STATUS);
    for (int i = 0; i < counter_count; i++)
      read_register(REG_COUNTER + 8'(i));
    drain_responses();
  endtask

  task automatic check_registers();
    read_register(REG_ID);
    read_register(REG_CTRL);
    read_register(REG_NORTH_OFFSET);
    read_register(REG_FRAME);
    read_register(REG_WBUSY);
    read_register(REG_WDROP);
    read_register(8'h07);
    read_register(8'h0F);
    read_register(8'h1E);
    read_register(8'hFF);
    check_counters();
  endtask

  function automatic bit memory_busy();
    for (int slot = 0; slot < read_slots; slot++)
      if (job_active[slot])
        return 1'b1;
    return inject_slot.size() > 0 || rd_presenting;
  endfunction

  function automatic bit settled();
    return !any_live() && own_expect.size() == 0 && empty_placed == empty_wanted &&
           command_queue.size() == 0 && burst_slot.size() == 0 && !memory_busy() &&
           dispatch_queue.size() <= 2 && !response_valid;
  endfunction

  task automatic wait_settled(input real limit);
    real give_up;
    give_up = $realtime + limit;
    while (!settled() && $realtime < give_up)
      wait_frames(1);
    if (!settled())
      fail($sformatf("still busy: tags %0b, own frames %0d, commands %0d, bursts %0d, beats %0b",
                     any_live(), own_expect.size(), command_queue.size(), burst_slot.size(),
                     memory_busy()));
  endtask

  task automatic wait_tag_decided(input int tag);
    int waited;
    waited = 0;
    while ((tag_live[tag] || read_in_flight(tag)) && waited < 5000) begin
      wait_frames(1);
      waited++;
    end
  endtask

  // held read beats
  function automatic void release_beats(input logic [31:0] address, input real at);
    hold_by_address[address] = at;
    for (int slot = 0; slot < read_slots; slot++)
      if (job_active[slot] && job_address[slot] == address)
        job_hold[slot] = at;
  endfunction

  function automatic void hold_beats(input logic [31:0] address, input int early);
    hold_by_address[address] = NEVER;
    early_by_address[address] = early;
  endfunction

  // let more beats of a held read through, the rest still held
  function automatic void release_some_beats(input logic [31:0] address, input int early);
    early_by_address[address] = early;
    for (int slot = 0; slot < read_slots; slot++)
      if (job_active[slot] && job_address[slot] == address)
        job_early[slot] = early;
  endfunction

  // RESETS
  // The clk_frm pin rises so that the domain leaves reset on the edge that starts a south frame,
  // and the frame sent next is the first one taken.
  task automatic release_aligned(input bit mem_too);
    forever begin
      @(posedge clk_frm);
      #(0.3 * frm_period);
      if ((((frm_edge + 2 - south_next_start) % 4) + 4) % 4 == 0)
        break;
    end
    if (mem_too)
      rst_mem_n = 1'b1;
    rst_frm_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit frm, input bit mem, input real length, input bit align);
    #0.37;
    note($sformatf("reset pulse of %0.1f ns, clk_frm %0d, clk_mem %0d", length, frm, mem));
    if (frm)
      rst_frm_n = 1'b0;
    if (mem)
      rst_mem_n = 1'b0;
    #(length);
    if (frm && align)
      release_aligned(mem);
    else begin
      if (mem)
        rst_mem_n = 1'b1;
      if (frm)
        rst_frm_n = 1'b1;
    end
  endtask

  task automatic wait_frm_running();
    while (frm_left_reset >= FAR || south_next_start <= frm_left_reset)
      @(posedge clk_frm);
  endtask

  // bring-up after a reset
  task automatic bring_up(input int number, input int offset);
    wait_frm_running();
    send(south_frame(sync_payload(number), 1'b0), TAKEN);
    cfg_write(REG_NORTH_OFFSET, 32'(offset));
    wait_walk();
    if (!n_tags_known) begin
      read_register(REG_ID);
      drain_responses();
    end
    cfg_write(REG_COUNTER + 8'(RETIRE_ALL), 32'h0);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic start_run(input real reset_length);
    #(latest(reset_length, reset_min_ns));
    release_aligned(1'b1);
    bring_up(pick(0, 4095), pick(0, 4095));
  endtask

  // The frames of a read that the module will never send
  function automatic void expect_empty(input int frame, input int length);
    for (int row = 0; row < length; row++) begin
      if (empty_frame[(frame + row) & 12'hFFF])
        fail($sformatf("scenario: frame %0d is already expected empty", (frame + row) & 12'hFFF));
      empty_frame[(frame + row) & 12'hFFF] = 1'b1;
    end
    empty_wanted += length;
  endfunction

  task automatic finish_run();
    wait_settled(300000.0);
    check_registers();
    wait_settled(20000.0);
    if (empty_checked != empty_wanted)
      fail($sformatf("%0d of %0d scheduled frames with no data were checked", empty_checked,
                     empty_wanted));
    if (test_name == "workload") begin
      if (own_first_cycle >= 0)
        $display("FIGURE read_gbps %0.3f", real'(own_good_frames) * 128.0 /
                 (real'(own_last_cycle + 4 - own_first_cycle) * frm_period));
      else
        fail("no own frame was received");
      $display("FIGURE south_latency_cycles %0d", south_latency);
      $display("FIGURE north_latency_cycles %0d", north_latency);
      if (south_latency < 0 || north_latency < 0)
        fail("a link latency was not measured");
    end
    $display("test %s: %0d own frames good, %0d reads and %0d bursts at the controller, %0d responses",
             test_name, own_good_frames, reads_accepted, bursts_done, responses_seen);
    $display("test %s: %0d empty frames checked, %0d responses dropped, %0d idle frames passed",
             test_name, empty_checked, responses_dropped, idle_passed);
    $display("test %s: mc_rd_ready low for at most %0d cycles in a read, bound %0d at clk_mem %0.3f ns",
             test_name, ready_low_max, ready_low_bound, mem_period);
    if (test_name == "reset_frm")
      reset_bypass();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // TEST-MODE RESET BYPASS
  // Capture pulses reach clk_frm on the seventh and eighth edge after scan_en falls. The
  // recorded bit k is sbo_sof after pin edge k + 1.
  task automatic wait_clocks_low();
    while (clk_frm || clk_mem)
      #0.1;
  endtask

  task automatic capture_frm(input bit first_sof, input bit later_sof, output logic [11:0] seen);
    logic [31:0] word;
    test_cap_frm = 1'b1;
    wait_clocks_low();
    scan_en = 1'b1;
    #40.0;
    wait_clocks_low();
    scan_en = 1'b0;
    for (int k = 1; k <= 12; k++) begin
      sbi_sof = k == 7 ? first_sof : later_sof;
      word = host_random();
      sbi_data = word[23:0];
      @(posedge clk_frm);
      #1.0;
      seen[k - 1] = sbo_sof;
      @(negedge clk_frm);
    end
  endtask

  // The reset pulse comes while the domain clock is stopped, so only the bypass can release the
  // domain. Start markers held in the repeater must be cleared by the pulse.
  task automatic reset_bypass();
    logic [11:0] seen;
    pins_only = 1'b1;
    nbi_sof = 1'b0;
    wait_clocks_low();
    test_mode = 1'b1;
    capture_frm(1'b1, 1'b1, seen);

    wait_clocks_low();
    rst_frm_n = 1'b0;
    #1.0;
    if (sbo_data !== '0 || sbo_sof !== 1'b0 || nbo_data !== '0 || nbo_sof !== 1'b0)
      fail("links not cleared at once by rst_frm_n in test mode");
    #(reset_min_ns);
    wait_clocks_low();
    rst_frm_n = 1'b1;

    capture_frm(1'b1, 1'b0, seen);
    if (seen !== '0)
      fail($sformatf("sbo_sof %b in the capture after a reset in test mode", seen));

    sbi_sof = 1'b0;
    wait_clocks_low();
    test_mode = 1'b0;
    test_cap_frm = 1'b0;
    @(posedge clk_frm);
    #1.0;
    if (sbo_sof !== 1'b1)
      fail("the start marker taken on the first capture pulse did not reach sbo_sof");
    @(posedge clk_frm);
    #1.0;
    if (sbo_sof !== 1'b0)
      fail("sbo_sof high on the second functional edge after the capture");
  endtask

  // TESTS
  // full-rate read workload
  task automatic test_workload();
    int first_number;
    int first_frame;
    rd_valid_percent = 100;
    rd_delay_min = 4;
    rd_delay_max = 16;
    cmd_ready_percent = 85;
    wd_ready_mode = READY_HIGH;
    start_run(200.0);
    first_number = (last_number + 1) & 12'hFFF;

    // A lead of 104 frames keeps every READ several frames away from the end of an earlier
    // release, so the lowest free read slot is never in doubt.
    first_frame = ahead_frame(104);
    for (int k = 0; k < 48; k++) begin
      while (signed_distance((first_number + 16 * k) & 12'hFFF, (last_number + 1) & 12'hFFF) > 0)
        wait_frames(1);
      read_at(k % n_tags, (first_frame + 16 * k) & 12'hFFF, new_address(), TAKEN);
    end
    finish_run();
  endtask

  task automatic random_operation(input bit errors_too);
    int choice;
    int tag;
    int slot;
    int tries;
    logic [7:0] address;
    choice = pick(0, 99);
    if (choice < 35) begin
      tries = 0;
      tag = pick(0, n_tags - 1);
      while ((tag_state(tag, $realtime) != 0 || tag_state(tag, $realtime + 400.0) != 0 ||
              read_in_flight(tag)) && tries < 200) begin
        tag = pick(0, n_tags - 1);
        tries++;
      end
      if (tries < 200)
        read_free(tag, pick(110, 300));
    end else if (choice < 50) begin
      slot = pick(0, 15);
      if (wslot_state(slot, $realtime) == 0 && wslot_state(slot, $realtime + 2000.0) == 0) begin
        fill_wslot(slot, pick(0, 3), -1);
        write_slot(slot, TAKEN);
        wait_frames(3);
      end
    end else if (choice < 65) begin
      case (pick(0, 9))
        0:       address = REG_ID;
        1:       address = REG_CTRL;
        2:       address = REG_NORTH_OFFSET;
        3:       address = REG_FRAME;
        4:       address = REG_STATUS;
        5:       address = REG_WBUSY;
        6:       address = REG_WDROP;
        7:       address = 8'(pick(7, 255));
        default: address = REG_COUNTER + 8'(pick(0, N_COUNTERS - 1));
      endcase
      read_register(address);
    end else if (choice < 75) begin
      case (pick(0, 6))
        0:       cfg_write(REG_STATUS, host_random());
        1:       cfg_write(REG_COUNTER + 8'(pick(0, N_COUNTERS - 1)), host_random());
        2:       cfg_write(REG_WDROP, host_random());
        3:       cfg_write(8'(pick(0, 1) == 0 ? REG_ID : pick(REG_FRAME, REG_WBUSY)), host_random());
        4:       cfg_write(8'(pick(7, 15)), host_random());
        5:       cfg_write(REG_CTRL, host_random() & 32'hFFFF_FFFE);
        default: cfg_write(REG_NORTH_OFFSET, {host_random() & 32'hFFFF_F000} | 32'(north_offset));
      endcase
    end else if (choice < 85 && errors_too) begin
      case (pick(0, 3))
        0: command(south_frame(read_payload(MOD_ID, pick(0, 127), ahead_frame(pick(4, 900)), new_address()),
                               1'b1), CRC_ERR);
        1: command(south_frame(unknown_payload(MOD_ID, pick(7, 15)), 1'b0), UNKNOWN_TYPE);
        2: command(south_frame(read_payload(other_id(), pick(0, 127), ahead_frame(pick(4, 900)),
                                            new_address()), 1'b0), IGNORED);
        default: command(south_frame(wdata_payload(MOD_ID, pick(0, 15), pick(0, 31),
                                                   {host_random(), host_random()}), 1'b1), CRC_ERR);
      endcase
    end else
      wait_frames(pick(1, 6));
  endtask

  // mixed traffic
  task automatic test_mixed();
    real stop;
    cmd_ready_percent = 50;
    wd_ready_percent = 60;
    rd_valid_percent = 70;
    rd_delay_max = 100;
    start_run(250.0);
    stop = $realtime + 45000.0;
    while ($realtime < stop)
      random_operation(1'b1);
    finish_run();
  endtask

  // dropped commands
  task automatic test_errors();
    int          frame_a;
    int          frame_b;
    logic [31:0] address;
    cmd_ready_mode = READY_HIGH;
    wd_ready_mode = READY_HIGH;
    rd_valid_percent = 100;
    rd_delay_max = 30;
    #(latest(200.0, reset_min_ns));
    release_aligned(1'b1);

    // before SYNC and the walk
    send(south_frame(wdata_payload(MOD_ID, 1, 0, 64'h1), 1'b0), NOT_READY);
    send(south_frame(write_payload(MOD_ID, 1, new_address()), 1'b0), NOT_READY);
    send(south_frame(read_payload(MOD_ID, 1, 100, new_address()), 1'b0), UNSYNCED);
    send(south_frame(cfg_rd_payload(MOD_ID, REG_ID, 100), 1'b0), UNSYNCED);
    send(south_frame(read_payload(MOD_ID, 1, 100, new_address()), 1'b1), CRC_ERR);
    send(south_frame(sync_payload(pick(0, 4095)), 1'b0), TAKEN);
    send(south_frame(read_payload(MOD_ID, 2, ahead_frame(50), new_address()), 1'b0), NOT_READY);
    send(south_frame(cfg_wr_payload(MOD_ID, REG_NORTH_OFFSET, 32'(pick(0, 4095))), 1'b0), TAKEN);
    wait_walk();
    read_register(REG_ID);
    drain_responses();
    cfg_write(REG_COUNTER + 8'(RETIRE_ALL), 32'h0);
    cfg_write(REG_STATUS, 32'h1 << RETIRE_ALL);
    check_counters();

    // bad CRC on every type
    command(south_frame(idle_payload(), 1'b1), CRC_ERR);
    command(south_frame(sync_payload(pick(0, 4095)), 1'b1), CRC_ERR);
    command(south_frame(read_payload(MOD_ID, 3, ahead_frame(40), new_address()), 1'b1), CRC_ERR);
    command(south_frame(write_payload(MOD_ID, 2, new_address()), 1'b1), CRC_ERR);
    command(south_frame(wdata_payload(MOD_ID, 2, 5, 64'h5), 1'b1), CRC_ERR);
    command(south_frame(cfg_wr_payload(MOD_ID, REG_NORTH_OFFSET, 32'(pick(0, 4095))), 1'b1), CRC_ERR);
    command(south_frame(cfg_wr_payload(MOD_ID, REG_CTRL, 32'h1), 1'b1), CRC_ERR);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, ahead_frame(30)), 1'b1), CRC_ERR);
    command(south_frame(wdata_payload(other_id(), 2, 5, 64'h5), 1'b1), CRC_ERR);

    // unknown types
    for (int kind = 7; kind < 16; kind++)
      command(south_frame(unknown_payload(MOD_ID, kind), 1'b0), UNKNOWN_TYPE);
    command(south_frame(unknown_payload(other_id(), 9), 1'b0), IGNORED);

    // other modules
    command(south_frame(read_payload(other_id(), 3, ahead_frame(60), new_address()), 1'b0), IGNORED);
    command(south_frame(write_payload(other_id(), 2, new_address()), 1'b0), IGNORED);
    command(south_frame(wdata_payload(other_id(), 2, 3, 64'h3), 1'b0), IGNORED);
    command(south_frame(cfg_wr_payload(other_id(), REG_NORTH_OFFSET, 32'h5), 1'b0), IGNORED);
    command(south_frame(cfg_wr_payload(other_id(), REG_CTRL, 32'h1), 1'b0), IGNORED);
    command(south_frame(cfg_rd_payload(other_id(), REG_ID, ahead_frame(20)), 1'b0), IGNORED);
    check_counters();

    // window and check order
    read_ahead(4, 3, new_address(), WINDOW);
    read_ahead(4, 2048, new_address(), WINDOW);
    read_ahead(4, 0, new_address(), WINDOW);
    read_ahead(4, 4095, new_address(), WINDOW);
    read_ahead(127, 3, new_address(), WINDOW);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, ahead_frame(3)), 1'b0), WINDOW);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, ahead_frame(2500)), 1'b0), WINDOW);

    // tags
    read_ahead(n_tags, 200, new_address(), TAG_BAD);
    read_ahead(127, 200, new_address(), TAG_BAD);
    read_free(9, 60);
    read_ahead(9, 400, new_address(), TAG_BAD);

    // response register in use
    frame_a = free_ahead(40, 1);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_FRAME, ahead_frame(frame_a)), 1'b0), TAKEN);
    frame_b = free_ahead(frame_a + 2, 1);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, ahead_frame(frame_b)), 1'b0), CFG_RSP_DROP);
    drain_responses();

    // write slot drops
    fill_wslot(4, 0, 17);
    write_slot(4, WSLOT_NOT_FULL);
    read_register(REG_WDROP);
    wd_ready_mode = READY_LOW;
    fill_wslot(2, 1, -1);
    write_slot(2, TAKEN);
    while (burst_slot.size() == 0)
      wait_frames(1);
    wdata(2, 7, 64'hDEAD, WSLOT_BUSY);
    write_slot(2, WSLOT_BUSY);
    write_slot(5, WSLOT_NOT_FULL);
    read_register(REG_WBUSY);
    read_register(REG_WDROP);
    drain_responses();
    wd_ready_mode = READY_HIGH;

    // beat for no pending slot
    inject_slot.push_back(63);
    inject_beat.push_back(3);
    inject_data.push_back(64'h0123_4567_89AB_CDEF);
    wait_frames(20);
    check_counters();

    // read-only and unknown registers
    cfg_write(REG_ID, 32'hFFFF_FFFF);
    cfg_write(REG_FRAME, 32'hFFFF_FFFF);
    cfg_write(REG_WBUSY, 32'hFFFF_FFFF);
    cfg_write(8'h07, 32'hFFFF_FFFF);
    cfg_write(8'h3F, 32'hFFFF_FFFF);
    cfg_write(REG_CTRL, 32'hFFFF_FFFE);
    cfg_write(REG_NORTH_OFFSET, 32'hABCD_E000 | 32'(north_offset));
    cfg_write(REG_WDROP, 32'h0);
    check_registers();

    // no free read slot
    // Seventeen slots wait on held beats and 47 tags are live, which leaves a free tag for any
    // N_TAGS from 48 up.
    wait_tag_decided(9);
    frame_a = ahead_frame(free_ahead(300, 16));
    for (int tag = 10; tag < 28; tag++) begin
      address = new_address();
      if (tag > 10)
        hold_beats(address, 4);
      read_at(tag, frame_a, address, TAKEN);
    end
    wait_tag_decided(10);
    wait_frames(24);
    frame_b = ahead_frame(free_ahead(700, 16));
    for (int tag = 0; tag < 47; tag++)
      read_at(tag, frame_b, new_address(), TAKEN);
    read_ahead(47, 200, new_address(), NO_SLOT);
    read_ahead(5, 200, new_address(), TAG_BAD);
    foreach (hold_by_address[held])
      release_beats(held, $realtime);
    check_counters();
    wait_tag_decided(0);
    while (memory_busy())
      wait_frames(1);
    wait_frames(20);
    read_free(47, 60);
    cfg_write(REG_STATUS, 32'h0000_2A55);
    cfg_write(REG_COUNTER + 8'(CRC_ERR), 32'h0);
    cfg_write(REG_COUNTER + 8'(LATE), 32'h0);
    finish_run();
  endtask

  // late beats and reissue
  task automatic test_late();
    logic [31:0] address_a;
    logic [31:0] address_b;
    logic [31:0] address;
    int          slot_a;
    int          frame;
    rd_valid_percent = 90;
    rd_delay_max = 30;
    cmd_ready_percent = 90;
    wd_ready_mode = READY_HIGH;
    start_run(200.0);

    // late reads A and B
    address_a = new_address();
    hold_beats(address_a, 16);
    read_free_as(10, 100, address_a, TAKEN);
    wait_frames(3);
    slot_a = tag_slot[10];
    address_b = new_address();
    hold_beats(address_b, 20);
    read_free_as(11, 140, address_b, TAKEN);
    read_free(12, 180);

    // reissue avoids A's slot
    wait_tag_decided(10);
    read_free(10, 100);
    wait_frames(3);
    if (tag_slot[10] == slot_a)
      fail("scenario: the reissued read was given the waiting slot");
    read_free(13, 100);
    wait_frames(3);
    if (tag_slot[13] == slot_a)
      fail("scenario: a new read was given the waiting slot");

    wait_tag_decided(11);
    wait_frames(6);
    release_beats(address_b, $realtime);
    wait_frames(30);

    // leftover and stray beats
    release_beats(address_a, $realtime);
    while (mem_pending[slot_a])
      wait_frames(1);
    inject_slot.push_back(slot_a);
    inject_beat.push_back(0);
    inject_data.push_back(64'hFEED_FACE_0BAD_BEEF);
    while (inject_slot.size() > 0 || rd_presenting)
      wait_frames(1);
    wait_until(slot_last_beat[slot_a] + REPORT_NS + 50.0);
    read_free(14, 100);
    wait_frames(3);

    // tie with a late loser
    address = new_address();
    frame = ahead_frame(free_ahead(100, 16));
    read_at(20, frame, new_address(), TAKEN);
    hold_beats(address, 8);
    read_at(21, frame, address, TAKEN);
    wait_tag_decided(20);
    read_free(22, 60);
    release_beats(address, $realtime + 500.0);

    // release with no beat returned
    wait_settled(100000.0);
    address = new_address();
    hold_beats(address, 0);
    read_free_as(8, 60, address, TAKEN);
    wait_tag_decided(8);
    wait_frames(20);
    release_beats(address, $realtime);

    deep_slots();
    check_counters();
    ties();
    finish_run();
  endtask

  // High read slots, held by reads released far ahead. Each step checks the slot that the next
  // READ takes, so a slot that frees early or never frees shows on mc_cmd.
  int          spare_tags[3] = '{44, 46, 47};
  logic [31:0] held_addresses[14];

  task automatic deep_slots();
    logic [31:0] address;
    int          tag;
    wait_settled(100000.0);
    for (tag = 0; tag < 42; tag++)
      read_free(tag, 1200 + 16 * tag);
    wait_frames(3);
    for (tag = 0; tag < 42; tag++)
      if (tag_slot[tag] != tag)
        fail($sformatf("scenario: tag %0d holds slot %0d, not its own number", tag, tag_slot[tag]));

    // waiting slot and a beat before its last
    address = new_address();
    hold_beats(address, 16);
    read_free_as(42, 60, address, TAKEN);
    wait_frames(3);
    if (tag_slot[42] != 42)
      fail($sformatf("scenario: tag 42 holds slot %0d", tag_slot[42]));
    wait_tag_decided(42);

    // The release of tag 42 ends first, so that the further beats reach a waiting slot.
    wait_frames(24);
    release_some_beats(address, 31);
    while (beats_taken[42] < 31)
      wait_frames(1);
    wait_until($realtime + REPORT_NS);
    read_free(43, 500);
    wait_frames(3);
    if (tag_slot[43] != 43)
      fail($sformatf("scenario: tag 43 holds slot %0d while slot 42 waits", tag_slot[43]));
    release_beats(address, $realtime);
    while (mem_pending[42])
      wait_frames(1);
    wait_until(slot_last_beat[42] + REPORT_NS + 50.0);
    read_free(42, 500);

    // slot freed after its release
    read_free(44, 60);
    wait_frames(3);
    if (tag_slot[44] != 44)
      fail($sformatf("scenario: tag 44 holds slot %0d", tag_slot[44]));
    wait_tag_decided(44);
    while (slot_last_beat[44] >= NEVER)
      wait_frames(1);
    wait_until(latest(slot_base[44] + slot_delta[44], slot_last_beat[44] + REPORT_NS) + 50.0);
    read_free(45, 500);
    wait_frames(3);
    if (tag_slot[45] != 44)
      fail($sformatf("scenario: tag 45 holds slot %0d, not the released slot 44", tag_slot[45]));

    // Slots 45 to 58 wait on held beats, so that the next READ takes slot 59. Its stray beat
    // after the 32nd must be dropped.
    for (int step = 0; step < 14; step++) begin
      tag = spare_tags[step % 3];
      wait_tag_decided(tag);
      held_addresses[step] = new_address();
      hold_beats(held_addresses[step], 0);
      read_free_as(tag, 60, held_addresses[step], TAKEN);
    end
    for (int k = 0; k < 3; k++)
      wait_tag_decided(spare_tags[k]);
    wait_frames(4);
    read_free(44, 60);
    wait_frames(3);
    if (tag_slot[44] != 59)
      fail($sformatf("scenario: tag 44 holds slot %0d, not slot 59", tag_slot[44]));
    wait (job_active[59]);
    while (mem_pending[59])
      wait_frames(1);
    wait_frames(2);
    inject_slot.push_back(59);
    inject_beat.push_back(7);
    inject_data.push_back(64'h0BAD_0BAD_5117_0059);
    while (inject_slot.size() > 0 || rd_presenting)
      wait_frames(1);
    for (int step = 0; step < 14; step++)
      release_beats(held_addresses[step], $realtime);
  endtask

  int burst_slots[5] = '{0, 1, 2, 4, 5};

  // write paths
  task automatic test_writes();
    int count;
    cmd_ready_percent = 80;
    wd_ready_percent = 70;
    start_run(200.0);

    // corrupted WDATA, then WRITE
    fill_wslot(3, 0, 7);
    command(south_frame(wdata_payload(MOD_ID, 3, 7, {host_random(), host_random()}), 1'b1), CRC_ERR);
    write_slot(3, WSLOT_NOT_FULL);
    read_register(REG_WDROP);
    read_register(REG_WBUSY);
    wdata(3, 7, {host_random(), host_random()}, TAKEN);
    write_slot(3, TAKEN);

    // bursts in command order
    foreach (burst_slots[i])
      fill_wslot(burst_slots[i], 3, -1);
    foreach (burst_slots[i])
      write_slot(burst_slots[i], TAKEN);
    read_register(REG_WBUSY);

    // busy write slot
    while (burst_slot.size() > 0 || wslot_state(8, $realtime + 1000.0) != 0)
      wait_frames(1);
    wd_ready_mode = READY_LOW;
    fill_wslot(8, 0, -1);
    write_slot(8, TAKEN);
    while (burst_slot.size() == 0)
      wait_frames(1);
    write_slot(8, WSLOT_BUSY);
    wdata(8, 3, 64'h0BAD_0BAD_0BAD_0BAD, WSLOT_BUSY);
    read_register(REG_WBUSY);
    drain_responses();

    // READ during a stalled burst
    count = reads_accepted;
    read_free(1, 80);
    repeat (100)
      if (reads_accepted == count)
        wait_frames(1);
    if (reads_accepted == count)
      fail("a READ command was not issued while a write burst was stalled");
    wd_ready_mode = READY_RANDOM;

    // mask cleared with busy
    while (wslot_state(8, $realtime + 200.0) != 0)
      wait_frames(1);
    write_slot(8, WSLOT_NOT_FULL);
    read_register(REG_WDROP);
    cfg_write(REG_WDROP, 32'h0);
    read_register(REG_WDROP);

    // repeated beats, queued WRITEs
    for (int slot = 9; slot < 16; slot++)
      fill_wslot(slot, 4, -1);
    for (int slot = 9; slot < 16; slot++)
      write_slot(slot, TAKEN);
    read_register(REG_WBUSY);
    check_counters();
    finish_run();
  endtask

  // clk_frm reset alone
  task automatic test_reset_frm();
    logic [31:0] held [3];
    int          count;
    cmd_ready_percent = 80;
    wd_ready_percent = 80;
    rd_valid_percent = 80;
    start_run(200.0);

    for (int i = 0; i < 3; i++) begin
      held[i] = new_address();
      hold_beats(held[i], 10);
      read_free_as(1 + i, 200, held[i], TAKEN);
    end
    fill_wslot(3, 2, -1);
    wd_ready_mode = READY_LOW;
    write_slot(3, TAKEN);
    while (burst_slot.size() == 0 || command_queue.size() > 0)
      wait_frames(1);
    cmd_ready_mode = READY_LOW;
    read_free(4, 200);
    while (!cmd_stalled)
      wait_frames(1);
    wd_ready_mode = READY_RANDOM;
    wd_ready_percent = 3;
    wait_frames(pick(0, 10));
    pulse_reset(1'b1, 1'b0, 300.0, 1'b1);
    cmd_ready_mode = READY_RANDOM;

    // first frame after the reset
    send(south_frame(sync_payload(pick(0, 4095)), 1'b0), TAKEN);
    send(south_frame(wdata_payload(MOD_ID, 3, 0, {host_random(), host_random()}), 1'b0), NOT_READY);
    send(south_frame(read_payload(MOD_ID, 5, ahead_frame(60), new_address()), 1'b0), NOT_READY);
    send(south_frame(cfg_wr_payload(MOD_ID, REG_NORTH_OFFSET, 32'(pick(0, 4095))), 1'b0), TAKEN);
    wait_walk();

    // The burst is held from here until the refill below has been refused, since at 3% a fast
    // clk_mem could end it first.
    wd_ready_mode = READY_LOW;
    read_register(REG_FRAME);
    read_register(REG_WBUSY);
    check_counters();

    // burst keeps its old data
    wdata(3, 1, {host_random(), host_random()}, WSLOT_BUSY);
    wdata(3, 2, {host_random(), host_random()}, WSLOT_BUSY);
    wd_ready_mode = READY_HIGH;

    // reads avoid pending slots
    read_free(6, 100);
    read_free(7, 100);
    for (int i = 0; i < 3; i++)
      release_beats(held[i], $realtime + 300.0);
    while (wslot_state(3, $realtime + 200.0) != 0)
      wait_frames(1);
    fill_wslot(3, 1, -1);
    write_slot(3, TAKEN);

    // reset during a release
    wait_settled(50000.0);
    read_free(8, 60);
    count = own_good_frames;
    while (own_good_frames < count + 3)
      wait_frames(1);
    pulse_reset(1'b1, 1'b0, reset_min_ns, 1'b1);
    send(south_frame(wdata_payload(MOD_ID, 6, 0, {host_random(), host_random()}), 1'b0), NOT_READY);
    send(south_frame(sync_payload(pick(0, 4095)), 1'b0), TAKEN);
    cfg_write(REG_NORTH_OFFSET, 32'(pick(0, 4095)));
    wait_walk();
    check_counters();
    read_free(9, 60);
    burst_across_reset(11);
    finish_run();
  endtask

  // A burst cut by a minimum reset of clk_frm alone after 10 of its 32 beats, with the next
  // burst queued behind it. The host's refill of the slot is dropped, and the other 22 beats
  // still carry the old data to the old address.
  task automatic burst_across_reset(input int slot);
    logic [31:0] address;
    int          count;
    wait_settled(50000.0);
    fill_wslot(slot, 0, -1);
    fill_wslot(slot + 1, 0, -1);
    wd_ready_mode = READY_LOW;
    write_slot(slot, TAKEN);
    write_slot(slot + 1, TAKEN);
    while (burst_slot.size() < 2)
      wait_frames(1);
    address = burst_address[0];
    wd_ready_limit = 10;
    wd_ready_mode = READY_LIMIT;
    while (burst_beat < 10)
      @(posedge clk_mem);
    repeat (8)
      @(posedge clk_mem);
    note($sformatf("write slot %0d stalled after %0d beats", slot, burst_beat));
    pulse_reset(1'b1, 1'b0, reset_min_ns, 1'b0);

    // refill before the walk, and after it
    wait_frm_running();
    send(south_frame(wdata_payload(MOD_ID, slot, 12, {host_random(), host_random()}), 1'b0), NOT_READY);
    bring_up(pick(0, 4095), pick(0, 4095));
    for (int beat = 10; beat < 32; beat++)
      wdata(slot, beat, {host_random(), host_random()}, WSLOT_BUSY);
    write_slot(slot, WSLOT_BUSY);
    read_register(REG_WBUSY);
    drain_responses();

    // The walk skips both pending slots, so its pushes pause with the pointers of the write-free
    // FIFO near the middle of their range. Further resets repeat that at other clock phases.
    for (int i = 1; i < 4; i++) begin
      pulse_reset(1'b1, 1'b0, reset_min_ns + real'(i) * 2.3, 1'b0);
      bring_up(pick(0, 4095), pick(0, 4095));
      read_register(REG_FRAME);
      read_register(REG_WBUSY);
      drain_responses();
    end
    if (burst_beat != 10 || burst_slot.size() != 2)
      fail($sformatf("write slot %0d: %0d beats taken while mc_wd_ready was low", slot, burst_beat));

    // rest of the old burst
    count = bursts_done;
    wd_ready_mode = READY_HIGH;
    while (bursts_done == count)
      wait_frames(1);
    if (done_address != address)
      fail($sformatf("write slot %0d: burst ended at address %h, expected the old address %h", slot,
                     done_address, address));
    while (burst_slot.size() > 0)
      wait_frames(1);
    read_register(REG_WBUSY);
    wait_until(wslot_end[slot + 1] + REPORT_NS + 50.0);
    read_register(REG_WBUSY);

    // new burst on the slot
    fill_wslot(slot, 0, -1);
    write_slot(slot, TAKEN);
    count = bursts_done;
    while (bursts_done == count)
      wait_frames(1);
    check_counters();
  endtask

  // clk_mem reset alone
  task automatic test_reset_mem();
    logic [31:0] held [3];
    int          count;
    real         asserted;
    start_run(200.0);

    for (int i = 0; i < 3; i++) begin
      held[i] = new_address();
      hold_beats(held[i], 12);
      read_free_as(1 + i, 120, held[i], TAKEN);
    end
    fill_wslot(6, 0, -1);
    fill_wslot(2, 0, -1);
    wd_ready_mode = READY_LOW;
    write_slot(2, TAKEN);
    while (burst_slot.size() == 0)
      wait_frames(1);
    wd_ready_mode = READY_RANDOM;
    wd_ready_percent = 5;
    read_free(4, 40);
    count = own_good_frames;
    while (own_good_frames < count + 4)
      wait_frames(1);

    // commands during the reset
    #0.37;
    rst_mem_n = 1'b0;
    asserted = $realtime;
    note("rst_mem_n low, with a READ, a WRITE and a WDATA to follow");
    for (int i = 0; i < 5; i++) begin
      inject_slot.push_back(40 + i);
      inject_beat.push_back(i);
      inject_data.push_back({host_random(), host_random()});
    end
    send(south_frame(read_payload(MOD_ID, 9, ahead_frame(60), new_address()), 1'b0), NOT_READY);
    send(south_frame(write_payload(MOD_ID, 6, new_address()), 1'b0), NOT_READY);
    send(south_frame(wdata_payload(MOD_ID, 7, 0, 64'h7), 1'b0), NOT_READY);
    send(south_frame(cfg_wr_payload(MOD_ID, REG_STATUS, 32'h1 << NOT_READY), 1'b0), TAKEN);
    wait_until(asserted + 400.0);
    rst_mem_n = 1'b1;
    send(south_frame(wdata_payload(MOD_ID, 7, 1, 64'h8), 1'b0), NOT_READY);
    read_register(REG_FRAME);
    wait_walk();

    // masks and slots cleared
    write_slot(6, WSLOT_NOT_FULL);
    fill_wslot(6, 0, -1);
    write_slot(6, TAKEN);
    read_free(1, 60);
    read_register(REG_WBUSY);
    check_counters();

    // forty reads outstanding at a clk_mem reset, twice
    for (int round = 0; round < 2; round++)
      reads_across_reset(40);

    // whole tag space live
    whole_tag_space();

    // held response whose frame passes in the reset
    response_past_reset();
    finish_run();
  endtask

  // The response falls due while the tracker is held in reset, so it is dropped at the first
  // north frame start after the reset and counted once.
  task automatic response_past_reset();
    int frame;
    int low;
    int high;
    wait_settled(50000.0);
    cfg_write(REG_COUNTER + 8'(CFG_RSP_DROP), 32'h0);
    frame = ahead_frame(free_ahead(10, 1));
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, frame), 1'b0), TAKEN);
    wait_frames(3);
    if (!response_valid)
      fail("scenario: the CFG_RD response is not held");
    pulse_reset(1'b0, 1'b1, 800.0, 1'b0);
    wait_walk();
    if (response_valid)
      fail("model: the response whose frame passed in the reset is still held");
    counter_range(CFG_RSP_DROP, $realtime, low, high);
    if (low != 1 || high != 1)
      fail($sformatf("model: CFG_RSP_DROP expected %0d to %0d times", low, high));
    read_register(REG_COUNTER + 8'(CFG_RSP_DROP));
    read_register(REG_ID);
    drain_responses();
  endtask

  task automatic reads_across_reset(input int reads);
    int count;
    int frame;
    int waited;
    int outstanding;
    wait_settled(50000.0);
    count = reads_accepted;
    frame = ahead_frame(free_ahead(1000, 16));
    for (int tag = 0; tag < reads; tag++) begin
      logic [31:0] address;
      address = new_address();
      hold_beats(address, pick(0, 24));
      read_at(tag, frame, address, TAKEN);
    end
    waited = 0;
    while (reads_accepted < count + reads && waited < 200) begin
      wait_frames(1);
      waited++;
    end
    wait_frames(2);
    outstanding = 0;
    for (int slot = 0; slot < read_slots; slot++)
      outstanding += job_active[slot];
    if (outstanding != reads)
      fail($sformatf("%0d reads outstanding at the controller, expected %0d", outstanding, reads));
    pulse_reset(1'b0, 1'b1, reset_min_ns, 1'b0);
    wait_walk();
    read_register(REG_FRAME);
  endtask

  // Every READ of the whole tag space is taken, and every one comes back with good data.
  task automatic whole_tag_space();
    int base;
    int count;
    int low;
    int high;
    int live;
    wait_settled(50000.0);
    cfg_write(REG_COUNTER + 8'(NO_SLOT), 32'h0);
    count = own_good_frames;

    // Paced at one in 9 frames, the READs take up to 432 frames, and all must be live at once,
    // so the first release is 500 frames out. Each read returns within 180 clk_mem cycles
    // (2.34 us at 13 ns), and the releases follow 16 frames apart, so every read is back
    // several microseconds before its release.
    rd_valid_percent = 100;
    base = ahead_frame(free_ahead(500, 16 * n_tags));
    for (int tag = 0; tag < n_tags; tag++)
      read_at(tag, (base + 16 * tag) & 12'hFFF, new_address(), TAKEN);
    wait_frames(3);
    live = 0;
    for (int tag = 0; tag < tag_space; tag++)
      live += tag_live[tag];
    if (live != n_tags)
      fail($sformatf("scenario: %0d tags live, not %0d", live, n_tags));
    read_ahead(0, 100, new_address(), TAG_BAD);
    read_register(REG_COUNTER + 8'(NO_SLOT));
    wait_settled(100000.0);
    wait_frames(2);
    counter_range(NO_SLOT, $realtime, low, high);
    if (high != 0)
      fail("model: a READ of the tag space may have found no slot");
    if (own_good_frames - count != 16 * n_tags)
      fail($sformatf("%0d good frames from %0d reads, expected %0d", own_good_frames - count, n_tags,
                     16 * n_tags));
  endtask

  task automatic verify_read(input int tag);
    read_free(tag, 70);
    wait_tag_decided(tag);
    wait_frames(20);
  endtask

  // minimum resets and sweeps
  task automatic test_resets_min();
    real    stop;
    longint edge_number;
    int     slot;
    cmd_ready_percent = 60;
    wd_ready_percent = 60;
    rd_valid_percent = 75;
    start_run(reset_min_ns);

    stop = $realtime + real'(pick(3000, 8000));
    while ($realtime < stop)
      random_operation(1'b0);
    pulse_reset(1'b1, 1'b1, reset_min_ns, 1'b0);
    bring_up(pick(0, 4095), pick(0, 4095));
    verify_read(1);
    fill_wslot(0, 0, -1);
    write_slot(0, TAKEN);

    stop = $realtime + real'(pick(3000, 8000));
    while ($realtime < stop)
      random_operation(1'b0);
    drain_responses();
    fork
      pulse_reset(1'b1, 1'b0, reset_min_ns, 1'b0);
      begin
        #(real'(pick(50, 400)));
        pulse_reset(1'b0, 1'b1, reset_min_ns, 1'b0);
      end
    join
    bring_up(pick(0, 4095), pick(0, 4095));
    verify_read(2);

    // command crossing sweep
    for (int i = 0; i < 10; i++) begin
      read_free(10 + i, 60);
      edge_number = frm_edge + 8;
      wait_edge(edge_number);
      #(real'(i) * frm_period);
      pulse_reset(1'b1, 1'b0, reset_min_ns, 1'b0);
      bring_up(pick(0, 4095), pick(0, 4095));
      verify_read(20 + i);
    end
    for (int i = 0; i < 8; i++) begin
      read_free(10 + i, 60);
      edge_number = frm_edge + 8;
      wait_edge(edge_number);
      #(real'(i) * frm_period);
      pulse_reset(1'b0, 1'b1, reset_min_ns, 1'b0);
      wait_walk();
      verify_read(20 + i);
    end

    // completion crossing sweep
    for (int i = 0; i < 8; i++) begin
      read_free(30 + i, 60);
      wait_frames(3);
      slot = tag_slot[30 + i];
      while (mem_pending[slot] || beats_taken[slot] < 32)
        @(posedge clk_mem);
      #(real'(i) * frm_period);
      pulse_reset(1'b1, 1'b0, reset_min_ns, 1'b0);
      bring_up(pick(0, 4095), pick(0, 4095));
      verify_read(40 + i);
    end
    for (int i = 0; i < 6; i++) begin
      read_free(30 + i, 60);
      wait_frames(3);
      slot = tag_slot[30 + i];
      while (mem_pending[slot] || beats_taken[slot] < 32)
        @(posedge clk_mem);
      #(real'(i) * frm_period);
      pulse_reset(1'b0, 1'b1, reset_min_ns, 1'b0);
      wait_walk();
      verify_read(40 + i);
    end
    finish_run();
  endtask

  // A response held across a retirement of every tag never leaves, in the old count or the new
  // one, and counts once. The frames that the host had given it are watched for a good CRC by
  // the pass check.
  task automatic response_across(input int change);
    int ahead;
    int frame;
    int dropped;
    int low;
    int high;
    int wait_count;
    cfg_write(REG_COUNTER + 8'(CFG_RSP_DROP), 32'h0);
    ahead = free_ahead(60, 1);
    frame = ahead_frame(ahead);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_FRAME, frame), 1'b0), TAKEN);
    wait_frames(3);
    if (!response_valid)
      fail("scenario: the CFG_RD response is not held");
    dropped = responses_dropped;
    case (change)
      0: begin
        note($sformatf("response for frame %0d held, SYNC moves the count %0d frames on", frame,
                       ahead + 200));
        send(south_frame(sync_payload((last_number + 1 + ahead + 200) & 12'hFFF), 1'b0), TAKEN);
        wait_count = 40;
      end
      1: begin
        note($sformatf("response for frame %0d held, SYNC moves the count 100 frames back", frame));
        send(south_frame(sync_payload((last_number + 1 - 100) & 12'hFFF), 1'b0), TAKEN);
        wait_count = ahead + 120;
      end
      default: begin
        note($sformatf("response for frame %0d held, NORTH_OFFSET moves 37 frames back", frame));
        cfg_write(REG_NORTH_OFFSET, 32'((north_offset - 37) & 12'hFFF));
        wait_count = ahead + 60;
      end
    endcase
    wait_frames(3);
    if (response_valid || responses_dropped != dropped + 1)
      fail("model: the held response was not dropped by the retirement");
    wait_frames(wait_count);

    // counted once, and the register free again
    counter_range(CFG_RSP_DROP, $realtime, low, high);
    if (low != 1 || high != 1)
      fail($sformatf("model: CFG_RSP_DROP expected %0d to %0d times", low, high));
    read_register(REG_COUNTER + 8'(CFG_RSP_DROP));
    read_register(REG_FRAME);
    drain_responses();
  endtask

  // SYNC and the window
  task automatic test_sync_window();
    rd_valid_percent = 90;
    rd_delay_max = 30;
    cmd_ready_percent = 90;
    #(latest(200.0, reset_min_ns));
    release_aligned(1'b1);
    bring_up(4085, 37);

    read_ahead(1, 2047, new_address(), TAKEN);
    read_ahead(2, 3, new_address(), WINDOW);
    read_ahead(2, 2048, new_address(), WINDOW);
    read_ahead(2, 0, new_address(), WINDOW);
    read_ahead(2, 4095, new_address(), WINDOW);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, ahead_frame(3)), 1'b0), WINDOW);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, ahead_frame(2048)), 1'b0), WINDOW);
    read_ahead(3, 4, new_address(), TAKEN);
    wait_frames(30);

    // SYNC that agrees
    send(south_frame(sync_payload((last_number + 1) & 12'hFFF), 1'b0), TAKEN);
    read_free(4, 100);
    check_counters();
    wait_tag_decided(1);
    wait_frames(20);

    // SYNC past a live entry
    read_free(5, 200);
    wait_frames(4);
    send(south_frame(sync_payload((last_number + 601) & 12'hFFF), 1'b0), TAKEN);
    wait_frames(8);
    read_free(5, 100);

    // offset write, live entry
    read_free(6, 300);
    wait_frames(4);
    cfg_write(REG_NORTH_OFFSET, 32'((north_offset + 62) & 12'hFFF));
    wait_frames(8);
    read_free(6, 60);
    check_counters();

    // held response, forward SYNC, backward SYNC, offset write
    wait_settled(50000.0);
    for (int change = 0; change < 3; change++)
      response_across(change);
    check_counters();

    // WINDOW saturation
    cfg_write(REG_COUNTER + 8'(WINDOW), 32'h0);
    for (int k = 0; k < 65540; k++)
      send(south_frame(read_payload(MOD_ID, 2, ahead_frame(3000), new_address()), 1'b0), WINDOW);
    wait_frames(4);
    check_counters();

    // clk_frm reset, then SYNC
    wait_settled(200000.0);
    pulse_reset(1'b1, 1'b0, 300.0, 1'b1);
    send(south_frame(read_payload(MOD_ID, 7, 100, new_address()), 1'b0), UNSYNCED);
    send(south_frame(cfg_rd_payload(MOD_ID, REG_ID, 100), 1'b0), UNSYNCED);
    wait_walk();
    send(south_frame(read_payload(MOD_ID, 7, 200, new_address()), 1'b0), UNSYNCED);
    send(south_frame(sync_payload(pick(0, 4095)), 1'b0), TAKEN);
    cfg_write(REG_NORTH_OFFSET, 32'(pick(0, 4095)));
    wait_frames(8);
    read_free(7, 60);
    check_counters();
    finish_run();
  endtask

  // chain end
  task automatic test_chain_end();
    logic [31:0] address;
    int          frame;
    int          frame_b;
    int          offset;
    int          low;
    int          high;
    rd_valid_percent = 90;
    rd_delay_max = 30;
    cmd_ready_percent = 90;
    // With no downstream module there are no north frames until CTRL makes this the chain end.
    #(latest(200.0, reset_min_ns));
    release_aligned(1'b1);
    send(south_frame(sync_payload(pick(0, 4095)), 1'b0), TAKEN);
    cfg_write(REG_NORTH_OFFSET, 32'(pick(0, 4095)));
    wait_walk();

    // SYNC retires a live tag on its own while no north frame runs
    read_ahead(9, 1000, new_address(), TAKEN);
    wait_frames(6);
    send(south_frame(sync_payload((last_number + 301) & 12'hFFF), 1'b0), TAKEN);
    wait_frames(8);
    read_ahead(9, 1000, new_address(), TAKEN);
    read_ahead(9, 1100, new_address(), TAG_BAD);
    wait_frames(6);
    send(south_frame(sync_payload((last_number + 301) & 12'hFFF), 1'b0), TAKEN);
    wait_frames(6);
    cfg_write(REG_CTRL, 32'h1);
    wait_frames(12);
    read_register(REG_ID);
    drain_responses();
    cfg_write(REG_COUNTER + 8'(RETIRE_ALL), 32'h0);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);

    read_free(1, 60);
    read_ahead(1, 300, new_address(), TAG_BAD);
    read_free(2, 80);
    read_register(REG_CTRL);
    read_register(REG_FRAME);

    // dropped READs leave idle frames
    frame = ahead_frame(free_ahead(60, 16));
    command(south_frame(read_payload(MOD_ID, 3, frame, new_address()), 1'b1), CRC_ERR);
    expect_empty(frame, 16);
    frame = ahead_frame(free_ahead(60, 16));
    command(south_frame(read_payload(other_id(), 3, frame, new_address()), 1'b0), IGNORED);
    expect_empty(frame, 16);
    read_ahead(4, 3, new_address(), WINDOW);

    // incomplete and retired reads
    address = new_address();
    hold_beats(address, 10);
    read_free_as(5, 60, address, TAKEN);
    wait_tag_decided(5);
    release_beats(address, $realtime);
    frame = ahead_frame(free_ahead(80, 24));
    read_at(6, frame, new_address(), TAKEN);
    read_at(7, (frame + 5) & 12'hFFF, new_address(), TAKEN);
    expect_empty((frame + 16) & 12'hFFF, 5);
    check_counters();

    // full cmd_fifo, with the controller stalled
    // The ninth READ may find room, since mem_port holds a popped command. The tenth cannot.
    wait_settled(50000.0);
    cmd_ready_mode = READY_LOW;
    wait_frames(10);
    allow_maybe = 1'b1;
    for (int k = 0; k < 8; k++)
      read_free(20 + k, 250);
    read_free_as(28, 250, new_address(), ANY);
    frame = ahead_frame(free_ahead(250, 16));
    read_at(29, frame, new_address(), CMD_FULL);
    expect_empty(frame, 16);
    wait_frames(20);
    cmd_ready_mode = READY_RANDOM;
    wait_frames(50);
    settle_unknown_commands();
    allow_maybe = 1'b0;
    if (!tag_live[28]) begin
      note("READ of tag 28 met a full cmd_fifo");
      expect_empty(tag_frame[28], 16);
    end
    check_counters();

    // no free read slot
    // Seventeen slots wait on held beats and 47 tags are live.
    wait_settled(50000.0);
    frame = ahead_frame(free_ahead(300, 16));
    for (int tag = 10; tag < 28; tag++) begin
      address = new_address();
      if (tag > 10)
        hold_beats(address, 4);
      read_at(tag, frame, address, TAKEN);
    end
    wait_tag_decided(10);
    wait_frames(24);
    frame_b = ahead_frame(free_ahead(700, 16));
    for (int tag = 0; tag < 47; tag++)
      read_at(tag, frame_b, new_address(), TAKEN);
    frame = ahead_frame(free_ahead(60, 16));
    read_at(47, frame, new_address(), NO_SLOT);
    expect_empty(frame, 16);
    foreach (hold_by_address[held])
      release_beats(held, $realtime);
    check_counters();

    // tag retired unsent
    // Two offset writes retire it and put the numbering back, so its frames come unfilled.
    wait_settled(50000.0);
    frame = ahead_frame(free_ahead(120, 16));
    read_at(31, frame, new_address(), TAKEN);
    wait_frames(4);
    offset = north_offset;
    cfg_write(REG_NORTH_OFFSET, 32'((offset + 50) & 12'hFFF));
    wait_frames(9);
    if (tag_live[31])
      fail("model: tag 31 outlived an offset write");
    cfg_write(REG_NORTH_OFFSET, 32'(offset));
    wait_frames(9);
    expect_empty(frame, 16);
    wait_settled(50000.0);
    note($sformatf("%0d scheduled frames with no data checked", empty_checked));
    if (empty_checked != empty_wanted)
      fail($sformatf("%0d of %0d scheduled frames with no data were checked", empty_checked,
                     empty_wanted));

    // Chain end cleared with no frames from below. No north frame may start, and the write
    // path goes on. Nothing is live or held, since no decision is made in the gap.
    cfg_write(REG_CTRL, 32'h0);
    wait_frames(40);
    fill_wslot(6, 0, -1);
    write_slot(6, TAKEN);
    wait_frames(40);
    cfg_write(REG_CTRL, 32'h1);
    wait_frames(12);
    read_register(REG_CTRL);
    read_register(REG_WBUSY);
    read_free(4, 60);
    check_counters();
    wait_settled(50000.0);

    // chain-end changes in phase
    chain_end_in_phase();

    // idle frames of a chain end below, and a held response across the relock
    downstream_idle = 50;
    downstream_on = 1'b1;
    cfg_write(REG_COUNTER + 8'(CFG_RSP_DROP), 32'h0);
    frame = ahead_frame(free_ahead(80, 1));
    command(south_frame(cfg_rd_payload(MOD_ID, REG_CTRL, frame), 1'b0), TAKEN);
    wait_frames(3);
    cfg_write(REG_CTRL, 32'h0);
    wait_frames(100);
    counter_range(CFG_RSP_DROP, $realtime, low, high);
    if (low != 1 || high != 1)
      fail($sformatf("model: CFG_RSP_DROP expected %0d to %0d times", low, high));
    read_register(REG_COUNTER + 8'(CFG_RSP_DROP));
    read_free(3, 60);
    check_counters();
    if (idle_passed < 10)
      fail($sformatf("only %0d idle frames of a chain end below passed", idle_passed));
    finish_run();
  endtask

  // The module below sends its frames in the cycles of the south frames, so a change of the
  // chain-end bit keeps the phase. A tag and a response are held across the change, away from
  // frames in the switch, and must leave in their own frames with nothing retired or dropped.
  task automatic chain_end_in_phase();
    int frame;
    int frames_before;
    int responses_before;
    wait_settled(50000.0);
    downstream_on = 1'b0;
    wait_frames(2);
    north_word = south_word;
    downstream_idle = 50;
    downstream_on = 1'b1;
    wait_frames(4);
    for (int change = 0; change < 2; change++) begin
      cfg_write(REG_COUNTER + 8'(RETIRE_ALL), 32'h0);
      cfg_write(REG_COUNTER + 8'(LATE), 32'h0);
      cfg_write(REG_COUNTER + 8'(CFG_RSP_DROP), 32'h0);
      frames_before = own_good_frames;
      responses_before = responses_seen;
      read_free(12, 70);
      frame = ahead_frame(free_ahead(40, 1));
      command(south_frame(cfg_rd_payload(MOD_ID, REG_CTRL, frame), 1'b0), TAKEN);
      wait_frames(3);
      note($sformatf("tag 12 for frame %0d and a response for frame %0d held, chain end set to %0d",
                     tag_frame[12], frame, change));
      cfg_write(REG_CTRL, 32'(change));
      wait_frames(3);
      if (!tag_live[12] || !response_valid)
        fail("model: the tag or the response did not outlive a chain-end change in phase");
      wait_settled(20000.0);
      if (own_good_frames - frames_before != 16 || responses_seen - responses_before != 1)
        fail($sformatf("%0d good frames and %0d responses after a chain-end change in phase, %s",
                       own_good_frames - frames_before, responses_seen - responses_before,
                       "expected 16 and 1"));
      foreach (counter_events[i])
        if (counter_events[i].index == RETIRE_ALL || counter_events[i].index == LATE ||
            counter_events[i].index == CFG_RSP_DROP)
          fail($sformatf("model: %s counted across a chain-end change in phase",
                         counter_name(counter_events[i].index)));
      read_register(REG_COUNTER + 8'(RETIRE_ALL));
      read_register(REG_COUNTER + 8'(LATE));
      read_register(REG_COUNTER + 8'(CFG_RSP_DROP));
      read_register(REG_CTRL);
      drain_responses();
    end

    // back out of phase for the relock below
    downstream_on = 1'b0;
    wait_frames(2);
    north_word = (south_word + 2) % 4;
  endtask

  // ties and overlaps
  task automatic ties();
    int base;
    wait_settled(100000.0);
    read_free(9, 40);
    wait_tag_decided(9);
    wait_frames(4);

    base = ahead_frame(free_ahead(120, 120));
    read_at(5, base, new_address(), TAKEN);
    read_at(12, base, new_address(), TAKEN);
    read_at(20, (base + 16) & 12'hFFF, new_address(), TAKEN);
    read_at(2, (base + 16) & 12'hFFF, new_address(), TAKEN);
    read_at(3, (base + 32) & 12'hFFF, new_address(), TAKEN);
    read_at(15, (base + 32) & 12'hFFF, new_address(), TAKEN);
    read_at(30, (base + 52) & 12'hFFF, new_address(), TAKEN);
    read_at(31, (base + 57) & 12'hFFF, new_address(), TAKEN);
    read_at(33, (base + 60) & 12'hFFF, new_address(), TAKEN);
    read_at(34, (base + 60) & 12'hFFF, new_address(), TAKEN);
    read_at(36, (base + 67) & 12'hFFF, new_address(), TAKEN);
    read_at(32, (base + 68) & 12'hFFF, new_address(), TAKEN);
    read_at(35, (base + 90) & 12'hFFF, new_address(), TAKEN);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_CTRL, (base + 90) & 12'hFFF), 1'b0), TAKEN);
    wait_tag_decided(35);
    command(south_frame(cfg_rd_payload(MOD_ID, REG_ID, (base + 96) & 12'hFFF), 1'b0), TAKEN);
    check_counters();

    // earliest schedulable frame
    wait_settled(50000.0);
    read_ahead(40, 4, new_address(), TAKEN);
    wait_frames(30);
    read_register(REG_ID);
    check_counters();
  endtask

  // command pacing
  task automatic test_pacing();
    int taken;
    cmd_ready_mode = READY_PACED;
    wd_ready_mode = READY_HIGH;
    rd_valid_percent = 90;
    rd_delay_max = 30;
    start_run(200.0);

    // at the pacing limit
    for (int slot = 0; slot < 14; slot++)
      fill_wslot(slot, 0, -1);
    for (int k = 0; k < 24; k++) begin
      if (k % 2 == 0)
        read_free(k / 2, 150);
      else
        write_slot(k / 2, TAKEN);
      wait_frames(8);
    end
    while (command_queue.size() > 0)
      wait_frames(1);

    // burst of eight, after the host has been quiet for 8 x 9 frames
    wait_frames(72);
    for (int k = 0; k < 8; k++)
      read_free(20 + k, 150);
    while (command_queue.size() > 0)
      wait_frames(1);
    check_counters();

    // twelve into a stalled controller
    cmd_ready_mode = READY_LOW;
    wait_frames(10);
    allow_maybe = 1'b1;
    for (int k = 0; k < 8; k++)
      read_free(30 + k, 250);
    read_free_as(38, 250, new_address(), ANY);
    write_slot(12, ANY);
    read_free_as(39, 250, new_address(), ANY);
    write_slot(13, ANY);
    wait_frames(25);
    cmd_ready_mode = READY_HIGH;
    wait_frames(50);
    settle_unknown_commands();
    allow_maybe = 1'b0;
    taken = 8 + tag_live[38] + tag_live[39] + (wslot_state(12, $realtime) != 0) +
            (wslot_state(13, $realtime) != 0);
    note($sformatf("cmd_fifo took %0d of 12 commands with the controller stalled", taken));
    if (taken > 8 + HELD_MAX)
      fail($sformatf("%0d commands taken into a full cmd_fifo", taken));
    check_counters();

    // dropped commands took nothing
    if (!tag_live[38])
      read_free(38, 100);
    if (!tag_live[39])
      read_free(39, 100);
    while (wslot_state(12, $realtime + 500.0) == 2 || wslot_state(13, $realtime + 500.0) == 2)
      wait_frames(1);
    if (wslot_state(12, $realtime) == 0)
      write_slot(12, TAKEN);
    if (wslot_state(13, $realtime) == 0)
      write_slot(13, TAKEN);
    host_beyond_pacing();
    finish_run();
  endtask

  // Fourteen WRITEs in a row against a controller at its slowest rate. The host breaks its pacing
  // rule, and the WRITEs that meet a full cmd_fifo are dropped and counted. WRITEs are used, not
  // READs, since a READ of unknown fate would leave the slot of the next one in doubt.
  task automatic host_beyond_pacing();
    int full_before;
    int full_after;
    int high;
    wait_settled(50000.0);
    for (int slot = 0; slot < 14; slot++)
      fill_wslot(slot, 0, -1);
    counter_range(CMD_FULL, $realtime, full_before, high);
    cmd_ready_mode = READY_PACED;
    host_paced = 1'b0;
    allow_maybe = 1'b1;
    for (int slot = 0; slot < 14; slot++)
      write_slot(slot, ANY);
    host_paced = 1'b1;
    wait_frames(200);
    settle_unknown_commands();
    allow_maybe = 1'b0;
    counter_range(CMD_FULL, $realtime, full_after, high);
    note($sformatf("%0d of 14 WRITEs beyond the pacing rule met a full cmd_fifo",
                   full_after - full_before));
    if (full_after == full_before)
      fail("scenario: fourteen WRITEs beyond the pacing rule all found room");
    check_counters();
  endtask

  // RUN CONTROL
  // The periods are read here as well, since the clock processes may start after this one.
  function automatic void derive_bounds();
    void'($value$plusargs("period_ns=%f", frm_period));
    void'($value$plusargs("mem_period_ns=%f", mem_period));
    slow_period = latest(frm_period, mem_period);
    reset_min_ns = 16.0 * slow_period + 0.3;
    walk_limit_ns = real'(WALK_CYCLES) * slow_period;
    if (walk_limit_ns > HOST_WAIT_NS)
      walk_limit_ns = HOST_WAIT_NS;
    ready_low_bound = 0;
    if (mem_period < frm_period)
      ready_low_bound = int'($floor(real'(DRAIN_CYCLES) * frm_period / mem_period)) - READ_BOUND;
  endfunction

  function automatic void initialize();
    foreach (empty_frame[frame])
      empty_frame[frame] = 1'b0;
    for (int slot = 0; slot < read_slots; slot++) begin
      mem_pending[slot] = 1'b0;
      job_active[slot] = 1'b0;
      job_next[slot] = 0;
      beats_taken[slot] = 0;
      slot_last_beat[slot] = 0.0;
      for (int beat = 0; beat < burst_beats; beat++)
        beat_taken[slot][beat] = 1'b0;
    end
    for (int slot = 0; slot < write_slots; slot++) begin
      wslot_presented[slot] = 1'b0;
      wslot_end[slot] = 0.0;
      for (int beat = 0; beat < burst_beats; beat++)
        wslot_data[slot][beat] = '0;
    end
    for (int i = 0; i < history_length; i++) begin
      south_history[i] = '0;
      north_history[i] = '0;
      north_start_at[i] = -1;
      north_start_chain[i] = 1'b0;
    end
    reset_frm_model();
    reset_mem_model();
    skip_from.delete();
    skip_to.delete();
  endfunction

  initial begin
    int  seed;
    int  phase;
    real limit_us;
    seed = 1;
    phase = 2;
    limit_us = 400.0;
    derive_bounds();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    host_seed = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B1);
    mem_seed = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA77);
    fill_seed = 32'h6C07_8965 ^ (32'(seed) * 32'hC2B2_AE3D);
    initialize();
    case (test_name)
      "mixed", "reset_frm":                   phase = 0;
      "errors", "reset_mem", "pacing":        phase = 1;
      "late", "sync_window":                  phase = 3;
      default:                                phase = 2;
    endcase
    case (test_name)
      "reset_frm", "test_modes":                limit_us = 120.0;
      "late":                                   limit_us = 300.0;
      "workload", "writes":                     limit_us = 150.0;
      "mixed", "errors", "pacing", "chain_end",
      "reset_mem":                              limit_us = 200.0;
      "sync_window":                            limit_us = 4000.0;
      "resets_min":                             limit_us = 600.0;
      default:                                  limit_us = 60.0;
    endcase
    downstream_on = test_name != "chain_end";
    modes_on = test_name == "test_modes";
    pins_only = modes_on;
    north_word = (4 - phase) % 4;
    $display("test %s, seed %0d, downstream frames %0d cycles after south frames", test_name, seed, phase);

    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "mixed":       test_mixed();
      "errors":      test_errors();
      "late":        test_late();
      "writes":      test_writes();
      "reset_frm":   test_reset_frm();
      "reset_mem":   test_reset_mem();
      "resets_min":  test_resets_min();
      "sync_window": test_sync_window();
      "chain_end":   test_chain_end();
      "test_modes":  ;
      "pacing":      test_pacing();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
