// Test-mode host of the chain router bench, which drives every pin in the test_modes run.
module chain_router_test_modes (
  input  logic        enable,
  output logic        clk_frm = 1'b0,
  output logic        clk_mem = 1'b0,
  output logic        clk_scan = 1'b0,
  output logic        rst_frm_n = 1'b1,
  output logic        rst_mem_n = 1'b1,
  output logic        test_mode = 1'b0,
  output logic        test_cap_frm = 1'b0,
  output logic        test_cap_mem = 1'b0,
  output logic        scan_en = 1'b0,
  output logic [7:0]  scan_in = 8'h00,
  input  logic [7:0]  scan_out,
  output logic [23:0] sbi_data = '0,
  output logic        sbi_sof = 1'b0,
  input  logic [23:0] sbo_data,
  input  logic        sbo_sof,
  output logic [35:0] nbi_data = '0,
  output logic        nbi_sof = 1'b0,
  input  logic [35:0] nbo_data,
  input  logic        nbo_sof,
  input  logic        mc_cmd_valid,
  input  logic [63:0] mc_cmd_data,
  output logic        mc_cmd_ready = 1'b0,
  input  logic        mc_wd_valid,
  input  logic [63:0] mc_wd_data,
  input  logic        mc_wd_last,
  output logic        mc_wd_ready = 1'b0,
  output logic        mc_rd_valid = 1'b0,
  output logic [5:0]  mc_rd_id = '0,
  output logic [4:0]  mc_rd_beat = '0,
  output logic [63:0] mc_rd_data = '0,
  input  logic        mc_rd_ready
);

  // CONSTANTS
  localparam logic [2:0]  MOD_ID           = 3'd5;
  localparam logic [3:0]  TYPE_SYNC        = 4'd1;
  localparam logic [3:0]  TYPE_WRITE       = 4'd3;
  localparam logic [3:0]  TYPE_WDATA       = 4'd4;
  localparam logic [3:0]  TYPE_CFG_RD      = 4'd6;
  localparam logic [7:0]  REG_CTRL         = 8'h01;
  localparam logic [7:0]  REG_NORTH_OFFSET = 8'h02;
  localparam int          WRITE_SLOT       = 3;
  localparam logic [31:0] WRITE_ADDRESS    = 32'h0012_3400;
  localparam int          NO_FALL          = 1000;

  // Capture pulses land on the seventh and eighth edge of the functional clock after scan_en
  // falls, which is two synchronizer edges and four cycles of delay.
  localparam int FIRST_PULSE = 7;
  localparam int LAST_PULSE  = 8;

  // REPORTING
  int errors = 0;
  bit judging = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  logic [31:0] random_state = 32'h1F12_3BB5;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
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

  function automatic logic [95:0] south_frame(input logic [79:0] payload);
    return {payload, crc16({48'b0, payload}, 80)};
  endfunction

  function automatic logic [63:0] beat_data(input int beat);
    return {8'hA5, 8'(beat), 16'h3C96, 32'(beat) * 32'h9E37_79B1 ^ 32'h1234_5678};
  endfunction

  // CLOCK STATE
  // Each rising edge of a pin clock is judged before the pin moves: whether it reaches its
  // domain in the present mode, and what the domain samples there.
  real frm_period = 10.0;
  real mem_period = 11.111;
  real scan_period = 40.0;
  bit  scan_running = 1'b0;

  int  frm_since_fall = NO_FALL;   // pin edges since scan_en fell
  int  mem_since_fall = NO_FALL;
  real frm_domain_time = -1.0;     // latest edge that reached the domain
  real mem_domain_time = -1.0;
  real scan_domain_time = -1.0;
  real reset_time = -1.0;          // latest move of a reset pin
  int  frm_domain_edges = 0;
  int  mem_domain_edges = 0;
  int  frm_edges_since_release = 0;
  bit  frm_hold = 1'b0;            // clk_frm pin stopped low
  int  hold_after = -1;            // domain edge after which the pin stops

  // minimum reset length, 16 cycles of the slower clock
  function automatic real reset_min_ns();
    return 16.0 * (frm_period > mem_period ? frm_period : mem_period);
  endfunction

  function automatic bit edge_reaches(input bit capture_enable, input int since_fall);
    if (!test_mode)
      return 1'b1;
    if (scan_en)
      return 1'b0;
    return capture_enable && (since_fall == FIRST_PULSE || since_fall == LAST_PULSE);
  endfunction

  // REPEATER MODEL
  // Input, middle and output stages of the south repeater. Data of the first two stages is
  // unknown after a reset or a shift, and the start markers are cleared by a reset.
  logic [23:0] stage_data [3];
  logic        stage_sof [3];
  bit          data_known [3];
  bit          sof_known [3];

  function automatic void repeater_unknown();
    for (int i = 0; i < 3; i++) begin
      data_known[i] = 1'b0;
      sof_known[i] = 1'b0;
    end
  endfunction

  function automatic void repeater_reset();
    for (int i = 0; i < 3; i++) begin
      stage_sof[i] = 1'b0;
      sof_known[i] = 1'b1;
      data_known[i] = 1'b0;
    end
    stage_data[2] = '0;
    data_known[2] = 1'b1;
  endfunction

  function automatic bit frm_domain_active();
    return rst_frm_n && (test_mode || frm_edges_since_release >= 2);
  endfunction

  function automatic void repeater_step();
    if (!frm_domain_active()) begin
      repeater_reset();
      return;
    end
    for (int i = 2; i > 0; i--) begin
      stage_data[i] = stage_data[i - 1];
      stage_sof[i] = stage_sof[i - 1];
      data_known[i] = data_known[i - 1];
      sof_known[i] = sof_known[i - 1];
    end
    stage_data[0] = sbi_data;
    stage_sof[0] = sbi_sof;
    data_known[0] = 1'b1;
    sof_known[0] = 1'b1;
  endfunction

  function automatic void check_repeater();
    if (!judging)
      return;
    if (sof_known[2] && sbo_sof !== stage_sof[2])
      fail($sformatf("sbo_sof is %b, expected %b", sbo_sof, stage_sof[2]));
    if (data_known[2] && sbo_data !== stage_data[2])
      fail($sformatf("sbo_data is %h, expected %h", sbo_data, stage_data[2]));
  endfunction

  // WRITE BURST MODEL
  // After a shift with clk_scan edges the state of the chip is unknown to the bench: on a
  // scan-stitched netlist each such edge moves every chained flop and may write the SRAMs. The
  // model then ignores the controller side until both resets have cleared the chip.
  int next_beat = 0;
  int commands_taken = 0;
  bit state_unknown = 1'b0;

  function automatic void memory_edge();
    if (state_unknown)
      return;
    if (mc_cmd_valid && mc_cmd_ready) begin
      commands_taken++;
      if (mc_cmd_data !== {2'b10, 2'b00, 4'(WRITE_SLOT), 24'b0, WRITE_ADDRESS})
        fail($sformatf("mc_cmd_data is %h", mc_cmd_data));
    end
    if (mc_wd_valid && mc_wd_ready) begin
      if (next_beat > 31)
        fail("write beat beyond beat 31");
      else if (mc_wd_data !== beat_data(next_beat) || mc_wd_last !== (next_beat == 31))
        fail($sformatf("write beat %0d is %h, last %b", next_beat, mc_wd_data, mc_wd_last));
      next_beat++;
    end
  endfunction

  // CLOCKS
  initial begin
    wait (enable);
    void'($value$plusargs("period_ns=%f", frm_period));
    forever begin
      #(frm_period / 2.0);
      while (frm_hold)
        #(frm_period / 2.0);
      if (frm_since_fall < NO_FALL)
        frm_since_fall++;
      if (edge_reaches(test_cap_frm, frm_since_fall)) begin
        frm_domain_time = $realtime;
        frm_domain_edges++;
        repeater_step();
        if (rst_frm_n)
          frm_edges_since_release++;
      end
      clk_frm = 1'b1;
      if (frm_domain_edges == hold_after) begin
        frm_hold = 1'b1;
        hold_after = -1;
      end
      #(frm_period / 2.0);
      clk_frm = 1'b0;
    end
  end

  initial begin
    wait (enable);
    void'($value$plusargs("mem_period_ns=%f", mem_period));
    #3.7;
    forever begin
      #(mem_period / 2.0);
      if (mem_since_fall < NO_FALL)
        mem_since_fall++;
      if (edge_reaches(test_cap_mem, mem_since_fall)) begin
        mem_domain_time = $realtime;
        mem_domain_edges++;
        memory_edge();
      end
      clk_mem = 1'b1;
      #(mem_period / 2.0);
      clk_mem = 1'b0;
    end
  end

  // clk_scan rises only while scan_running is set, and always completes its high phase.
  initial begin
    wait (enable);
    #1.3;
    forever begin
      if (scan_running) begin
        if (test_mode && scan_en) begin
          scan_domain_time = $realtime;
          repeater_unknown();
          memory_edge();
          if (rst_frm_n)
            frm_edges_since_release++;
        end
        clk_scan = 1'b1;
      end
      #(scan_period / 2.0);
      clk_scan = 1'b0;
      #(scan_period / 2.0);
    end
  end

  always @(posedge clk_frm) begin
    if ($realtime == frm_domain_time) begin
      #1.0;
      check_repeater();
    end
  end

  // OUTPUT TIMING
  // Every output is a register, so it may move only on an edge that reached its domain or on a
  // reset pin.
  always @(sbo_data, sbo_sof, nbo_data, nbo_sof) begin
    if (judging && $realtime != frm_domain_time && $realtime != scan_domain_time
        && $realtime != reset_time)
      fail("a clk_frm output moved without an edge of its domain");
  end

  always @(mc_cmd_valid, mc_cmd_data, mc_wd_valid, mc_wd_data, mc_wd_last, mc_rd_ready) begin
    if (judging && $realtime != mem_domain_time && $realtime != scan_domain_time
        && $realtime != reset_time)
      fail("a clk_mem output moved without an edge of its domain");
  end

  // SOUTH AND NORTH DRIVERS
  // Link words are indexed by the edges that reach clk_frm, so the chip sees unbroken frames of
  // four words however its clock is gated. During the repeater tests of the test modes the words
  // are random instead, and sbi_sof follows sof_plan: 0 low, 1 high, 2 high only for the first
  // capture pulse.
  logic [95:0]  south_queue[$];
  int           south_taken = 0;
  logic [95:0]  south_bits = '0;
  logic [143:0] north_bits = '0;
  int           link_frame = -1;       // frame that the cached bits belong to
  int           south_number = 0;      // number of the cached south frame
  int           sof_plan = 0;
  bit           random_words = 1'b0;

  function automatic void next_link_frame();
    logic [31:0] words [4];
    for (int k = 0; k < 4; k++)
      words[k] = next_random();
    if (south_taken < south_queue.size()) begin
      south_bits = south_queue[south_taken];
      south_taken++;
    end else
      south_bits = south_frame({4'd0, words[0][11:0], words[1], words[2]});
    north_bits = {words[3], words[2], words[1], words[0], 16'h0};
    north_bits[15:0] = crc16(north_bits[143:16], 128);
    south_number = (south_number + 1) & 12'hFFF;
    if (south_bits[95:92] == TYPE_SYNC)
      south_number = int'(south_bits[91:80]);
    link_frame++;
  endfunction

  always @(negedge clk_frm) begin
    logic [31:0] low;
    logic [31:0] high;
    int          position;
    if (test_mode && random_words) begin
      low = next_random();
      high = next_random();
      sbi_data = low[23:0];
      case (sof_plan)
        1:       sbi_sof = 1'b1;
        2:       sbi_sof = frm_since_fall + 1 == FIRST_PULSE;
        default: sbi_sof = 1'b0;
      endcase
      nbi_data = {low[27:24], high};
      nbi_sof = 1'b0;
    end else begin
      position = frm_domain_edges + 1;
      while (link_frame < position / 4)
        next_link_frame();
      sbi_data = south_bits[95 - 24 * (position % 4) -: 24];
      sbi_sof = position % 4 == 0;
      nbi_data = north_bits[143 - 36 * ((position + 2) % 4) -: 36];
      nbi_sof = (position + 2) % 4 == 0;
    end
  end

  // OWN NORTH FRAMES
  // A configuration read response starts with the register address and 28 zero bits.
  logic [35:0] north_words [4];
  int          response_edge = -1;
  logic [7:0]  response_register = 8'h00;
  logic [7:0]  expected_register = 8'hFF;

  always @(posedge clk_frm) begin
    logic [143:0] frame;
    if ($realtime == frm_domain_time && !test_mode) begin
      #1.0;
      for (int k = 0; k < 3; k++)
        north_words[k] = north_words[k + 1];
      north_words[3] = nbo_data;
      if (nbo_sof && nbo_data == {expected_register, 28'h0}) begin
        response_edge = frm_domain_edges;
        response_register = expected_register;
      end
      if (response_edge >= 0 && frm_domain_edges == response_edge + 3) begin
        frame = {north_words[0], north_words[1], north_words[2], north_words[3]};
        if (frame[143:16] !== {response_register, 120'h0} || frame[15:0] !== crc16(frame[143:16], 128))
          fail($sformatf("response frame of register %h is %h", response_register, frame));
      end
    end
  end

  // Ready is random in functional mode while the burst may advance, and held in the test modes.
  bit ready_random = 1'b0;

  always @(negedge clk_mem) begin
    logic [31:0] choice;
    choice = next_random();
    if (!test_mode && ready_random)
      mc_wd_ready = choice[1:0] != 2'b00;
  end

  // PROTOCOL STEPS
  task automatic wait_clocks_low();
    while (clk_frm || clk_mem)
      #0.1;
  endtask

  task automatic stop_scan();
    scan_running = 1'b0;
    while (clk_scan)
      #0.1;
  endtask

  task automatic run_scan(input int cycles);
    scan_running = 1'b1;
    repeat (cycles) @(posedge clk_scan);
    stop_scan();
  endtask

  task automatic set_test_mode(input bit value);
    wait_clocks_low();
    test_mode = value;
  endtask

  task automatic set_scan_en(input bit value);
    stop_scan();
    wait_clocks_low();
    scan_en = value;
    if (!value) begin
      frm_since_fall = 0;
      mem_since_fall = 0;
    end

    // A shift may have no clk_scan cycle at all, but scan_en must still stay high long enough
    // to clear the controllers.
    if (value)
      #(scan_period);
  endtask

  // One capture, entered from shift. The capture enables are set before scan_en falls. From an
  // unknown state only the timing of the outputs is judged.
  task automatic capture(input bit frm, input bit mem);
    int beat_before;
    test_cap_frm = frm;
    test_cap_mem = mem;
    beat_before = next_beat;
    set_scan_en(1'b0);
    while (frm_since_fall < LAST_PULSE + 4 || mem_since_fall < LAST_PULSE + 4)
      @(negedge clk_frm);
    if (state_unknown)
      return;
    if (next_beat - beat_before != (mem && mc_wd_ready ? 2 : 0))
      fail($sformatf("capture moved the burst by %0d beats", next_beat - beat_before));
    if (next_beat < 32 && (mc_wd_valid !== 1'b1 || mc_wd_data !== beat_data(next_beat)))
      fail($sformatf("after the capture beat %0d is not presented", next_beat));
  endtask

  task automatic pulse_frm_reset();
    wait_clocks_low();
    rst_frm_n = 1'b0;
    reset_time = $realtime;
    repeater_reset();
    #1.0;
    if (sbo_data !== '0 || sbo_sof !== 1'b0 || nbo_data !== '0 || nbo_sof !== 1'b0)
      fail("links not cleared at once by rst_frm_n in test mode");
    if (mc_rd_ready !== 1'b0)
      fail("mc_rd_ready high while clk_frm is in reset");
    #(reset_min_ns());
    wait_clocks_low();
    rst_frm_n = 1'b1;
    reset_time = $realtime;
    frm_edges_since_release = 0;
  endtask

  // SEQUENCE
  initial begin
    wait (enable);
    #100_000.0;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_response();
    real give_up;
    give_up = $realtime + 4000.0;
    while (!(response_edge >= 0 && response_register == expected_register) && $realtime < give_up)
      @(negedge clk_frm);
    if (response_edge < 0)
      fail($sformatf("no response frame for register %h", expected_register));
    repeat (4) @(negedge clk_frm);
  endtask

  initial begin
    int  seed;
    int  target;
    int  first_edge;
    real give_up;
    wait (enable);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B1);

    // FUNCTIONAL MODE, CLK_SCAN RUNNING
    // No scan_en rise has happened yet, so a running clk_scan is within the test protocol. The
    // mux must keep it away from both domains.
    scan_running = 1'b1;
    repeater_unknown();

    // The reset pins fall after time zero, so that flops starting from any value see the edge.
    #1.0;
    rst_frm_n = 1'b0;
    rst_mem_n = 1'b0;
    #99.0;
    judging = 1'b1;
    #200.0;
    wait_clocks_low();
    rst_frm_n = 1'b1;
    rst_mem_n = 1'b1;
    reset_time = $realtime;
    frm_edges_since_release = 0;
    mc_cmd_ready = 1'b1;

    // The host waits 1 us after a reset, and the slot walks must have ended by then.
    #1000.0;
    for (int beat = 0; beat < 32; beat++)
      south_queue.push_back(south_frame({TYPE_WDATA, MOD_ID, 4'(WRITE_SLOT), 5'(beat),
                                         beat_data(beat)}));
    south_queue.push_back(south_frame({TYPE_WRITE, MOD_ID, 4'(WRITE_SLOT), WRITE_ADDRESS, 37'b0}));
    while (south_taken < south_queue.size())
      @(negedge clk_frm);
    ready_random = 1'b1;
    give_up = $realtime + 3000.0;
    while (next_beat < 12 && $realtime < give_up)
      @(negedge clk_mem);
    if (next_beat < 12)
      fail("the write burst did not start");
    ready_random = 1'b0;
    @(negedge clk_mem);
    mc_wd_ready = 1'b0;
    if (commands_taken != 1)
      fail($sformatf("%0d commands on mc_cmd, expected 1", commands_taken));
    #100.0;

    // SHIFT
    // From here on scan_en stays high for one clk_scan period with clk_scan stopped, which
    // clears the controllers and leaves the chained flops as they are.
    random_words = 1'b1;
    stop_scan();
    set_test_mode(1'b1);
    set_scan_en(1'b1);

    // CAPTURE OF CLK_MEM ALONE
    mc_wd_ready = 1'b1;
    capture(1'b0, 1'b1);
    mc_wd_ready = 1'b0;
    set_scan_en(1'b1);

    // CAPTURE OF BOTH CLOCKS
    mc_wd_ready = 1'b1;
    capture(1'b1, 1'b1);
    mc_wd_ready = 1'b0;
    set_scan_en(1'b1);

    // CAPTURE OF CLK_FRM ALONE
    // The repeater takes exactly the two words on sbi at the pulses, which reach sbo on the
    // first two functional edges that follow.
    mc_wd_ready = 1'b1;
    capture(1'b1, 1'b0);
    mc_wd_ready = 1'b0;

    // BURST END IN FUNCTIONAL MODE
    set_test_mode(1'b0);
    ready_random = 1'b1;
    give_up = $realtime + 3000.0;
    while (next_beat < 32 && $realtime < give_up)
      @(negedge clk_mem);
    if (next_beat < 32)
      fail("the write burst did not end");
    ready_random = 1'b0;
    @(negedge clk_mem);
    mc_wd_ready = 1'b0;
    repeat (8) @(negedge clk_mem);
    if (mc_wd_valid !== 1'b0)
      fail("mc_wd_valid high after beat 31");

    // RESET BYPASS
    // The clocks stay stopped across the reset pulse, so the domain can leave reset only
    // through the bypass. Start markers held in the repeater must be cleared by it.
    set_test_mode(1'b1);
    set_scan_en(1'b1);
    sof_plan = 1;
    capture(1'b1, 1'b0);
    sof_plan = 0;
    pulse_frm_reset();
    set_scan_en(1'b1);
    sof_plan = 2;
    capture(1'b1, 1'b0);
    sof_plan = 0;
    set_test_mode(1'b0);
    repeat (20) @(negedge clk_frm);
    random_words = 1'b0;

    // CROSSING RESET BYPASS
    // A response is due in frame T. The clk_frm pin stops just after the edge that starts slot
    // cycle 0 of frame T - 3, rst_mem_n pulses in test mode, and the two capture pulses carry
    // the first decision stages. Only a bypassed crossing reset lets the tracker take them.
    south_queue.push_back(south_frame({TYPE_SYNC, 12'd100, 64'b0}));
    repeat (8) @(negedge clk_frm);
    target = (south_number + 60) & 12'hFFF;
    expected_register = REG_CTRL;
    south_queue.push_back(south_frame({TYPE_CFG_RD, MOD_ID, REG_CTRL, 12'(target), 53'b0}));
    wait_response();
    first_edge = response_edge;

    target = (target + 40) & 12'hFFF;
    expected_register = REG_NORTH_OFFSET;
    response_edge = -1;
    hold_after = first_edge + 4 * 40 - 13;
    south_queue.push_back(south_frame({TYPE_CFG_RD, MOD_ID, REG_NORTH_OFFSET, 12'(target), 53'b0}));
    wait (frm_hold);
    set_test_mode(1'b1);
    rst_mem_n = 1'b0;
    reset_time = $realtime;
    #1.0;
    if (mc_cmd_valid !== 1'b0 || mc_wd_valid !== 1'b0 || mc_rd_ready !== 1'b0)
      fail("controller outputs not cleared at once by rst_mem_n in test mode");
    #(reset_min_ns());
    wait_clocks_low();
    rst_mem_n = 1'b1;
    reset_time = $realtime;
    set_scan_en(1'b1);
    test_cap_frm = 1'b1;
    test_cap_mem = 1'b0;
    set_scan_en(1'b0);
    frm_hold = 1'b0;
    while (frm_since_fall < LAST_PULSE + 2)
      @(negedge clk_frm);
    set_test_mode(1'b0);
    wait_response();
    if (response_edge != first_edge + 4 * 40)
      fail($sformatf("response on domain edge %0d, expected %0d", response_edge,
                     first_edge + 4 * 40));
    repeat (8) @(negedge clk_frm);

    // SHIFT AND CAPTURE FROM AN UNKNOWN STATE
    // The only shift with clk_scan cycles, and the last: on a scan-stitched netlist each of its
    // edges moves every chained flop and may write the SRAMs, so the state is unknown after it.
    // Outputs may move on scan edges and capture pulses alone. Both resets then fall in test
    // mode, where the bypass must clear the outputs at once, and rise in functional mode. The
    // repeater must then pass the link words again, and the controller side must stay idle.
    random_words = 1'b1;
    state_unknown = 1'b1;
    mc_wd_ready = 1'b1;
    set_test_mode(1'b1);
    set_scan_en(1'b1);
    run_scan(16);
    capture(1'b1, 1'b1);
    wait_clocks_low();
    rst_frm_n = 1'b0;
    rst_mem_n = 1'b0;
    reset_time = $realtime;
    repeater_reset();
    #1.0;
    if (sbo_data !== '0 || sbo_sof !== 1'b0 || nbo_data !== '0 || nbo_sof !== 1'b0)
      fail("links not cleared at once by rst_frm_n in test mode after a shift");
    if (mc_cmd_valid !== 1'b0 || mc_wd_valid !== 1'b0 || mc_rd_ready !== 1'b0)
      fail("controller outputs not cleared at once by rst_mem_n in test mode after a shift");
    set_test_mode(1'b0);
    random_words = 1'b0;
    state_unknown = 1'b0;
    #(reset_min_ns());
    wait_clocks_low();
    rst_frm_n = 1'b1;
    rst_mem_n = 1'b1;
    reset_time = $realtime;
    frm_edges_since_release = 0;
    repeat (40) begin
      @(negedge clk_mem);
      if (mc_cmd_valid !== 1'b0 || mc_wd_valid !== 1'b0)
        fail("controller request after the reset that followed a shift");
    end
    if (sof_known[2] !== 1'b1 || data_known[2] !== 1'b1)
      fail("repeater model not back on known words after the reset");

    if (frm_domain_edges < 200 || mem_domain_edges < 200)
      fail("too few functional edges");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
