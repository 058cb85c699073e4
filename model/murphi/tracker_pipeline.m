const
  TAG_COUNT: 2;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;          -- 32 in the design
  COMMAND_DEPTH: 2;
  COMPLETION_DEPTH: 2;
  FRAME_MODULUS: 8;       -- 4096 in the design
  WINDOW_MIN: 4;
  WINDOW_MAX: 5;          -- 2047 in the design
  LEAD: 3;                -- decision target is the north frame number + 3
  RELEASE_ROWS: 4;        -- 16 in the design, kept above LEAD

type
  Tag: 0..TAG_COUNT - 1;
  Slot: 0..SLOT_COUNT - 1;
  Beat: 0..BEAT_COUNT - 1;
  BeatTotal: 0..BEAT_COUNT;
  Phase: 0..3;
  Frame: 0..FRAME_MODULUS - 1;
  Window: WINDOW_MIN..WINDOW_MAX;

  SlotState: enum { FREE, OWNED, SENDING, WAIT_DONE };
  SouthEvent: enum { NO_FRAME, READ_FRAME, RETIRE_ALL };
  CompletionKind: enum { BEAT, LAST_BEAT, WALK_REPORT, WALK_END };

  Completion: record
    kind: CompletionKind;
    slot: Slot;
  end;
  CompletionFifo: record
    entry: array [0..COMPLETION_DEPTH - 1] of Completion;
    count: 0..COMPLETION_DEPTH;
  end;
  CommandFifo: record
    entry: array [0..COMMAND_DEPTH - 1] of Slot;
    count: 0..COMMAND_DEPTH;
  end;

  -- scheduled frame kept as its distance from the current north frame number
  TagEntry: record
    live: boolean;
    slot: Slot;
    ahead: Frame;
    beats: BeatTotal;
  end;
  TagTable: array [Tag] of TagEntry;

  SlotOwner: record
    valid: boolean;
    tag: Tag;
  end;

  CompareStage: record
    valid: boolean;
    due: array [Tag] of boolean;
  end;
  GroupStage: record
    valid: boolean;
    found: boolean;
    winner: Tag;
    due: array [Tag] of boolean;
  end;
  LookupStage: record
    valid: boolean;
    kind: CompletionKind;
    slot: Slot;
    hit: boolean;
    tag: Tag;
  end;

  QueuedRelease: record
    valid: boolean;
    slot: Slot;
    good: boolean;
    start_in: 1..LEAD;    -- north frame starts to the first row
    scheduled_in: Frame;  -- checker copy of the winner's scheduled frame
  end;
  RunningRelease: record
    valid: boolean;
    slot: Slot;
    good: boolean;
    rows_left: 1..RELEASE_ROWS - 1;
  end;

  Burst: record
    remaining: array [Beat] of boolean;
    stale: boolean;
  end;

var
  stopped: boolean;

  -- CLK_FRM TIMING
  phase: Phase;           -- 0 is the north frame start
  dispatch_phase: Phase;
  south_lead: 0..1;       -- south counter minus north number in the dispatch cycle

  -- TRACKER TABLES
  tag_table: TagTable;
  slot_state: array [Slot] of SlotState;
  slot_done: array [Slot] of boolean;
  slot_owner: array [Slot] of SlotOwner;
  head: Tag;
  read_open: boolean;

  -- TRACKER PIPELINES
  compare_stage: CompareStage;
  group_stage: GroupStage;
  lookup_stage: LookupStage;
  queued: QueuedRelease;
  running: RunningRelease;

  -- CROSSING FIFOS
  command_fifo: CommandFifo;
  completion_fifo: CompletionFifo;

  -- MEMORY SIDE
  read_pending: array [Slot] of boolean;
  read_count: array [Slot] of Beat;
  read_walk_active: boolean;
  read_walk_position: 0..SLOT_COUNT;
  burst: array [Slot] of Burst;

  -- CHECKER
  owner_data: array [Slot] of array [Beat] of boolean;

-- HELPERS

function BurstActive(slot: Slot): boolean;
begin
  return exists beat: Beat do burst[slot].remaining[beat] end;
end;

function Distance(tag: Tag; from: Tag): Tag;
begin
  return (tag + TAG_COUNT - from) % TAG_COUNT;
end;

function AnyLive(): boolean;
begin
  return exists tag: Tag do tag_table[tag].live end;
end;

function ReleaseGood(slot: Slot): boolean;
begin
  if queued.valid then
    if queued.slot = slot then
      return queued.good;
    end;
  end;
  if running.valid then
    if running.slot = slot then
      return running.good;
    end;
  end;
  error "sending slot has no release";
  return false;
end;

function Drained(): boolean;
begin
  return read_open
    & !read_walk_active
    & !AnyLive()
    & !lookup_stage.valid
    & !queued.valid
    & !running.valid
    & command_fifo.count = 0
    & completion_fifo.count = 0
    & (forall slot: Slot do slot_state[slot] = FREE & !read_pending[slot] & !BurstActive(slot) end);
end;

-- FIFO OPERATIONS

procedure PushCompletion(kind: CompletionKind; slot: Slot);
begin
  assert completion_fifo.count < COMPLETION_DEPTH "completion FIFO overflow";
  completion_fifo.entry[completion_fifo.count].kind := kind;
  if kind != WALK_END then
    completion_fifo.entry[completion_fifo.count].slot := slot;
  end;
  completion_fifo.count := completion_fifo.count + 1;
end;

procedure PopCompletion();
begin
  for i := 0 to COMPLETION_DEPTH - 2 do
    if i + 1 < completion_fifo.count then
      completion_fifo.entry[i] := completion_fifo.entry[i + 1];
    end;
  end;
  completion_fifo.count := completion_fifo.count - 1;
  undefine completion_fifo.entry[completion_fifo.count];
end;

procedure PopCommand();
begin
  for i := 0 to COMMAND_DEPTH - 2 do
    if i + 1 < command_fifo.count then
      command_fifo.entry[i] := command_fifo.entry[i + 1];
    end;
  end;
  command_fifo.count := command_fifo.count - 1;
  undefine command_fifo.entry[command_fifo.count];
end;

-- TABLE OPERATIONS

procedure ClearTag(tag: Tag);
begin
  tag_table[tag].live := false;
  undefine tag_table[tag].slot;
  undefine tag_table[tag].ahead;
  undefine tag_table[tag].beats;
end;

procedure ClearOwner(slot: Slot);
begin
  slot_owner[slot].valid := false;
  undefine slot_owner[slot].tag;
end;

procedure SetFree(slot: Slot);
begin
  slot_state[slot] := FREE;
  undefine owner_data[slot];
end;

procedure SetWaiting(slot: Slot);
begin
  slot_state[slot] := WAIT_DONE;
  undefine owner_data[slot];
end;

-- late retire of a live tag
procedure RetireLate(tag: Tag; slot: Slot; done: boolean);
begin
  ClearOwner(slot);
  if done then
    SetFree(slot);
  else
    SetWaiting(slot);
  end;
  ClearTag(tag);
end;

procedure ClearDecision();
begin
  compare_stage.valid := false;
  undefine compare_stage.due;
  group_stage.valid := false;
  undefine group_stage.found;
  undefine group_stage.winner;
  undefine group_stage.due;
end;

procedure ClearQueued();
begin
  queued.valid := false;
  undefine queued.slot;
  undefine queued.good;
  undefine queued.start_in;
  undefine queued.scheduled_in;
end;

procedure ClearRunning();
begin
  running.valid := false;
  undefine running.slot;
  undefine running.good;
  undefine running.rows_left;
end;

procedure ClearLookup();
begin
  lookup_stage.valid := false;
  undefine lookup_stage.kind;
  undefine lookup_stage.slot;
  undefine lookup_stage.hit;
  undefine lookup_stage.tag;
end;

procedure CheckRow(slot: Slot; good: boolean);
begin
  if good then
    for beat: Beat do
      if !owner_data[slot][beat] then
        error "good-CRC row holds a beat that is not the owner's";
      end;
    end;
  end;
end;

procedure WriteReadBuffer(slot: Slot; beat: Beat);
begin
  if slot_state[slot] = OWNED | slot_state[slot] = SENDING then
    if burst[slot].stale then
      error "beat of an earlier burst written into a slot with a new owner";
    end;
    if slot_state[slot] = SENDING then
      if ReleaseGood(slot) then
        error "beat written into a slot under a good-CRC release";
      end;
    end;
    owner_data[slot][beat] := true;
  end;
end;

-- RESETS

procedure ResetCrossing();
begin
  for tag: Tag do
    ClearTag(tag);
  end;
  for slot: Slot do
    SetWaiting(slot);
    slot_done[slot] := false;
    ClearOwner(slot);
  end;
  head := 0;
  read_open := false;
  ClearDecision();
  ClearLookup();
  ClearQueued();
  ClearRunning();
  command_fifo.count := 0;
  undefine command_fifo.entry;
  completion_fifo.count := 0;
  undefine completion_fifo.entry;
  read_walk_active := true;
  read_walk_position := 0;
end;

procedure ResetMemory();
begin
  for slot: Slot do
    read_pending[slot] := false;
    read_count[slot] := 0;
    for beat: Beat do
      burst[slot].remaining[beat] := false;
    end;
    burst[slot].stale := false;
  end;
end;

-- CLK_FRM CYCLE
-- Every step reads the registers as they were at the start of the cycle.

procedure Cycle(event: SouthEvent; read_tag: Tag; window: Window);
var
  old_tags: TagTable;
  old_state: array [Slot] of SlotState;
  old_done: array [Slot] of boolean;
  old_owner: array [Slot] of SlotOwner;
  old_compare: CompareStage;
  old_group: GroupStage;
  old_lookup: LookupStage;
  old_head: Tag;
  old_queued: QueuedRelease;
  old_running: RunningRelease;
  done_now: array [Slot] of boolean;
  word: Completion;
  candidate: Tag;
  winner: Tag;
  slot: Slot;
  found: boolean;
  overlap: boolean;
  ahead: Frame;
begin
  old_tags := tag_table;
  old_state := slot_state;
  old_done := slot_done;
  old_owner := slot_owner;
  old_compare := compare_stage;
  old_group := group_stage;
  old_lookup := lookup_stage;
  old_head := head;
  old_queued := queued;
  old_running := running;

  -- A last beat in completion stage 2 sets done only at the end of this cycle.
  -- A retire or release end in the same cycle must see it, or the slot waits
  -- in WAIT_DONE for a last beat that has already gone.
  for slot_index: Slot do
    done_now[slot_index] := old_done[slot_index];
  end;
  if old_lookup.valid then
    if old_lookup.kind = LAST_BEAT then
      if old_state[old_lookup.slot] = OWNED | old_state[old_lookup.slot] = SENDING then
        done_now[old_lookup.slot] := true;
        cover "last beat in the cycle its tag retires" phase = 2 & old_group.valid & old_lookup.hit;
        cover "last beat in the cycle its release ends" phase = 0 & old_state[old_lookup.slot] = SENDING;
      end;
    end;
  end;

  -- completion stage 2, count and slot state
  if old_lookup.valid then
    switch old_lookup.kind
    case BEAT, LAST_BEAT:
      -- a burst ending during the walk is reported twice until the walk end
      if old_state[old_lookup.slot] = FREE then
        if read_open then
          error "beat report for a free slot";
        end;
      else
        if old_lookup.hit then
          if old_tags[old_lookup.tag].live then
            if old_tags[old_lookup.tag].beats = BEAT_COUNT then
              error "beat count passes a whole burst";
            end;
            tag_table[old_lookup.tag].beats := old_tags[old_lookup.tag].beats + 1;
          end;
        end;
        if old_lookup.kind = LAST_BEAT then
          if old_state[old_lookup.slot] = WAIT_DONE then
            cover "slot freed by a late last beat" true;
            SetFree(old_lookup.slot);
          else
            if old_done[old_lookup.slot] then
              error "second last beat for one owner";
            end;
            slot_done[old_lookup.slot] := true;
          end;
        end;
      end;

    case WALK_REPORT:
      if old_state[old_lookup.slot] = WAIT_DONE then
        SetFree(old_lookup.slot);
      elsif old_state[old_lookup.slot] != FREE | read_open then
        error "walk report for a slot that is not waiting";
      end;

    case WALK_END:
      if read_open then
        error "read walk end while reads are open";
      end;
      read_open := true;
    end;
  end;

  -- completion stage 1, slot-to-tag lookup
  if completion_fifo.count > 0 then
    word := completion_fifo.entry[0];
    PopCompletion();
    lookup_stage.valid := true;
    lookup_stage.kind := word.kind;
    if word.kind = WALK_END then
      undefine lookup_stage.slot;
      undefine lookup_stage.hit;
      undefine lookup_stage.tag;
    else
      lookup_stage.slot := word.slot;
      lookup_stage.hit := old_owner[word.slot].valid;
      cover "completion looked up in the decision cycle" phase = 2 & old_group.valid & old_owner[word.slot].valid;
      if old_owner[word.slot].valid then
        lookup_stage.tag := old_owner[word.slot].tag;
      else
        undefine lookup_stage.tag;
      end;
    end;
  else
    ClearLookup();
  end;

  -- decision cycle 1, due compare against the north frame number + 3
  if phase = 0 then
    for tag: Tag do
      if old_tags[tag].live then
        assert old_tags[tag].ahead > LEAD "entry passed its frame without a decision";
      end;
    end;
    compare_stage.valid := true;
    for tag: Tag do
      compare_stage.due[tag] := old_tags[tag].live & old_tags[tag].ahead = LEAD + 1;
    end;
  elsif phase = 1 then
    undefine compare_stage.due;
    compare_stage.valid := false;
  end;

  -- decision cycle 2, group winner from the head
  if phase = 1 & old_compare.valid then
    group_stage.valid := true;
    group_stage.due := old_compare.due;
    found := false;
    for i := 0 to TAG_COUNT - 1 do
      candidate := (old_head + i) % TAG_COUNT;
      if !found & old_compare.due[candidate] then
        found := true;
        group_stage.winner := candidate;
      end;
    end;
    group_stage.found := found;
    if !found then
      undefine group_stage.winner;
    end;
  elsif phase = 2 then
    group_stage.valid := false;
    undefine group_stage.found;
    undefine group_stage.winner;
    undefine group_stage.due;
  end;

  -- decision cycle 3, reduce, completeness check, release request
  if phase = 2 & old_group.valid & event != RETIRE_ALL then
    for tag: Tag do
      if old_group.due[tag] then
        if !old_tags[tag].live then
          error "decision acts on an entry retired since its compare";
        end;
        assert old_tags[tag].ahead = LEAD "due entry is not at the target frame";
      end;
      if old_tags[tag].live then
        if old_tags[tag].ahead = LEAD then
          assert old_group.due[tag] "entry at the target frame missed by the compare";
        end;
      end;
    end;

    if old_group.found then
      winner := old_group.winner;

      -- losers of a tie
      for tag: Tag do
        if tag != winner & old_group.due[tag] then
          assert Distance(tag, old_head) > Distance(winner, old_head) "tie won by a tag further from the head";
          cover "tie lost" true;
          RetireLate(tag, old_tags[tag].slot, done_now[old_tags[tag].slot]);
        end;
      end;

      -- A winner whose frame falls inside another release is retired late.
      -- A release that has been requested is never cut.
      overlap := old_queued.valid;
      if old_running.valid then
        if old_running.rows_left >= LEAD then
          overlap := true;
        end;
      end;
      slot := old_tags[winner].slot;
      if overlap then
        cover "winner inside another release" true;
        RetireLate(winner, slot, done_now[slot]);
      else
        assert old_state[slot] = OWNED "winner's slot is not owned";
        queued.valid := true;
        queued.slot := slot;
        queued.good := old_tags[winner].beats = BEAT_COUNT;
        queued.start_in := LEAD;
        queued.scheduled_in := old_tags[winner].ahead;
        cover "incomplete winner sent" !queued.good;
        cover "complete winner sent" queued.good;
        CheckRow(slot, queued.good);
        slot_state[slot] := SENDING;
        ClearOwner(slot);
        ClearTag(winner);
        head := (winner + 1) % TAG_COUNT;
      end;
    end;
  end;

  -- release engine at the north frame start
  if phase = 0 then
    if old_running.valid then
      CheckRow(old_running.slot, old_running.good);
      if old_running.rows_left = 1 then
        if done_now[old_running.slot] then
          SetFree(old_running.slot);
        else
          SetWaiting(old_running.slot);
        end;
        ClearRunning();
      else
        running.rows_left := old_running.rows_left - 1;
      end;
    end;
    if old_queued.valid then
      if old_queued.start_in = 1 then
        assert old_queued.scheduled_in = 1 "release starts outside its scheduled frame";
        assert !running.valid "release starts while another runs";
        CheckRow(old_queued.slot, old_queued.good);
        running.valid := true;
        running.slot := old_queued.slot;
        running.good := old_queued.good;
        running.rows_left := RELEASE_ROWS - 1;
        ClearQueued();
      else
        queued.start_in := old_queued.start_in - 1;
        queued.scheduled_in := old_queued.scheduled_in - 1;
      end;
    end;
  end;

  -- READ dispatch
  if event = READ_FRAME then
    if read_open & !old_tags[read_tag].live & command_fifo.count < COMMAND_DEPTH
       & (exists candidate_slot: Slot do old_state[candidate_slot] = FREE end) then
      found := false;
      for candidate_slot: Slot do
        if !found & old_state[candidate_slot] = FREE then
          found := true;
          slot := candidate_slot;
        end;
      end;
      ahead := window + south_lead;
      if phase = 0 then
        cover "READ dispatched in the compare cycle" true;
        ahead := ahead - 1;
      end;
      slot_state[slot] := OWNED;
      slot_done[slot] := false;
      slot_owner[slot].valid := true;
      slot_owner[slot].tag := read_tag;
      tag_table[read_tag].live := true;
      tag_table[read_tag].slot := slot;
      tag_table[read_tag].ahead := ahead;
      tag_table[read_tag].beats := 0;
      for beat: Beat do
        owner_data[slot][beat] := false;
      end;
      if BurstActive(slot) then
        burst[slot].stale := true;
      end;
      command_fifo.entry[command_fifo.count] := slot;
      command_fifo.count := command_fifo.count + 1;
    end;
  end;

  -- retire all on a SYNC that moves the counter or a north numbering jump
  -- Retire all also cancels the decision in flight. Its due bits and winner
  -- would otherwise send a retired tag's slot, which may already be free.
  if event = RETIRE_ALL then
    ClearDecision();
    for tag: Tag do
      if old_tags[tag].live then
        RetireLate(tag, old_tags[tag].slot, done_now[old_tags[tag].slot]);
      end;
    end;
  end;

  -- north frame number steps
  if phase = 0 then
    for tag: Tag do
      if tag_table[tag].live & !(event = READ_FRAME & tag = read_tag & !old_tags[tag].live) then
        tag_table[tag].ahead := tag_table[tag].ahead - 1;
      end;
    end;
  end;

  phase := (phase + 1) % 4;
end;

-- START

ruleset first_dispatch: Phase; lead: 0..1 do
  startstate "reset released"
  begin
    stopped := false;
    phase := 0;
    dispatch_phase := first_dispatch;
    south_lead := (first_dispatch = 0) ? 1 : lead;
    ResetCrossing();
    ResetMemory();
  end;
end;

-- RESETS AND TRAFFIC

rule "rst_frm_n pulse"
  !stopped
==>
begin
  ResetCrossing();
end;

rule "rst_mem_n pulse"
  !stopped
==>
begin
  ResetCrossing();
  ResetMemory();
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

-- CLK_FRM

rule "clk_frm cycle"
  true
==>
begin
  Cycle(NO_FRAME, 0, WINDOW_MIN);
end;

ruleset tag: Tag; window: Window do
  rule "clk_frm cycle with READ"
    !stopped & phase = dispatch_phase
  ==>
  begin
    Cycle(READ_FRAME, tag, window);
  end;
end;

rule "clk_frm cycle with retire all"
  !stopped & phase = dispatch_phase & AnyLive()
==>
begin
  Cycle(RETIRE_ALL, 0, WINDOW_MIN);
end;

-- CLK_MEM

rule "controller takes command"
  command_fifo.count > 0
==>
var
  slot: Slot;
begin
  slot := command_fifo.entry[0];
  PopCommand();
  if read_pending[slot] then
    error "READ issued for a slot that is still pending";
  end;
  if BurstActive(slot) then
    error "READ issued for a slot with a burst in flight";
  end;
  read_pending[slot] := true;
  read_count[slot] := 0;
  for beat: Beat do
    burst[slot].remaining[beat] := true;
  end;
  burst[slot].stale := false;
end;

ruleset slot: Slot; beat: Beat do
  rule "controller returns read beat"
    burst[slot].remaining[beat] & completion_fifo.count < COMPLETION_DEPTH
  ==>
  begin
    burst[slot].remaining[beat] := false;
    if !BurstActive(slot) then
      burst[slot].stale := false;
    end;
    assert read_pending[slot] "beat for a slot that is not pending";
    WriteReadBuffer(slot, beat);
    if read_count[slot] = BEAT_COUNT - 1 then
      read_pending[slot] := false;
      read_count[slot] := 0;
      PushCompletion(LAST_BEAT, slot);
    else
      read_count[slot] := read_count[slot] + 1;
      PushCompletion(BEAT, slot);
    end;
  end;
end;

rule "read walk step"
  read_walk_active & completion_fifo.count < COMPLETION_DEPTH
==>
begin
  if read_walk_position = SLOT_COUNT then
    PushCompletion(WALK_END, 0);
    read_walk_active := false;
    read_walk_position := 0;
  else
    if !read_pending[read_walk_position] then
      PushCompletion(WALK_REPORT, read_walk_position);
    end;
    read_walk_position := read_walk_position + 1;
  end;
end;

-- PROPERTIES

invariant "a slot is owned by at most one live tag"
  forall first: Tag do
    forall second: Tag do
      (first != second & tag_table[first].live & tag_table[second].live)
        -> tag_table[first].slot != tag_table[second].slot
    end
  end;

invariant "live tag, slot owner and slot state agree"
  forall tag: Tag do
    tag_table[tag].live
      -> (slot_state[tag_table[tag].slot] = OWNED
          & slot_owner[tag_table[tag].slot].valid
          & slot_owner[tag_table[tag].slot].tag = tag)
  end;

invariant "only an owned slot has a slot owner"
  forall slot: Slot do
    slot_owner[slot].valid -> slot_state[slot] = OWNED
  end;

invariant "sending slot has exactly one release"
  forall slot: Slot do
    (slot_state[slot] = SENDING)
      = ((queued.valid & queued.slot = slot) != (running.valid & running.slot = slot))
  end;

invariant "burst in flight only for a pending slot"
  forall slot: Slot do
    BurstActive(slot) -> read_pending[slot]
  end;

invariant "pending slot is never free"
  forall slot: Slot do
    read_pending[slot] -> slot_state[slot] != FREE
  end;

liveness "every slot returns once traffic stops"
  !stopped | Drained();
