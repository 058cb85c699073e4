const
  TAG_COUNT: 2;
  SLOT_COUNT: 2;
  WRITE_SLOT_COUNT: 2;
  BEAT_COUNT: 2;          -- 32 in the design
  COMMAND_DEPTH: 2;
  COMPLETION_DEPTH: 2;
  WRITE_FREE_DEPTH: 2;
  WAIT_MAX: 2;            -- frames from acceptance to decision
  RELEASE_FRAMES: 2;      -- decision to release end

type
  Tag: 0..TAG_COUNT - 1;
  Slot: 0..SLOT_COUNT - 1;
  WriteSlot: 0..WRITE_SLOT_COUNT - 1;
  Beat: 0..BEAT_COUNT - 1;
  BeatTotal: 0..BEAT_COUNT;
  Wait: 0..WAIT_MAX;

  SlotState: enum { FREE, OWNED, SENDING, WAIT_DONE };

  CommandKind: enum { READ_COMMAND, WRITE_COMMAND };
  Command: record
    kind: CommandKind;
    slot: Slot;
    write_slot: WriteSlot;
  end;
  CommandFifo: record
    entry: array [0..COMMAND_DEPTH - 1] of Command;
    count: 0..COMMAND_DEPTH;
  end;

  CompletionKind: enum { BEAT, LAST_BEAT, WALK_REPORT, WALK_END, DROPPED_BEAT };
  Completion: record
    kind: CompletionKind;
    slot: Slot;
  end;
  CompletionFifo: record
    entry: array [0..COMPLETION_DEPTH - 1] of Completion;
    count: 0..COMPLETION_DEPTH;
  end;

  WriteFreeKind: enum { WRITE_FREE, WRITE_WALK_END };
  WriteFree: record
    kind: WriteFreeKind;
    slot: WriteSlot;
  end;
  WriteFreeFifo: record
    entry: array [0..WRITE_FREE_DEPTH - 1] of WriteFree;
    count: 0..WRITE_FREE_DEPTH;
  end;

  FreeList: record
    entry: array [0..SLOT_COUNT - 1] of Slot;
    count: 0..SLOT_COUNT;
  end;

  TagEntry: record
    live: boolean;
    slot: Slot;
    wait: Wait;
    beats: BeatTotal;
  end;

  SlotOwner: record
    valid: boolean;
    tag: Tag;
  end;

  Release: record
    active: boolean;
    slot: Slot;
    good: boolean;        -- CRC sent as computed
    frames_left: 1..RELEASE_FRAMES;
  end;

  Burst: record
    remaining: array [Beat] of boolean;
    stale: boolean;       -- slot has been given to a newer tag
  end;

var
  -- RESETS AND TRAFFIC
  frm_reset: boolean;
  mem_reset: boolean;
  stopped: boolean;

  -- CROSSING FIFOS
  command_fifo: CommandFifo;
  completion_fifo: CompletionFifo;
  write_free_fifo: WriteFreeFifo;

  -- TRACKER (CLK_FRM)
  tag_table: array [Tag] of TagEntry;
  slot_state: array [Slot] of SlotState;
  slot_done: array [Slot] of boolean;
  slot_owner: array [Slot] of SlotOwner;
  free_list: FreeList;
  head: Tag;
  read_open: boolean;     -- read walk end seen
  write_open: boolean;    -- write walk end seen
  write_busy: array [WriteSlot] of boolean;
  write_mask: array [WriteSlot] of array [Beat] of boolean;
  release: Release;

  -- MEMORY SIDE (CLK_MEM)
  read_pending: array [Slot] of boolean;
  read_count: array [Slot] of Beat;
  write_pending: array [WriteSlot] of boolean;
  read_walk_active: boolean;
  read_walk_position: 0..SLOT_COUNT;
  write_walk_active: boolean;
  write_walk_position: 0..WRITE_SLOT_COUNT;

  -- CONTROLLER
  burst: array [Slot] of Burst;

  -- CHECKER
  owner_data: array [Slot] of array [Beat] of boolean;   -- beat written by the owner's burst

-- HELPERS

function TrackerRunning(): boolean;
begin
  return !frm_reset & !mem_reset;
end;

function BurstActive(slot: Slot): boolean;
begin
  return exists beat: Beat do burst[slot].remaining[beat] end;
end;

function MaskFull(write_slot: WriteSlot): boolean;
begin
  return forall beat: Beat do write_mask[write_slot][beat] end;
end;

function WriteQueued(write_slot: WriteSlot): boolean;
begin
  for i := 0 to COMMAND_DEPTH - 1 do
    if i < command_fifo.count then
      if command_fifo.entry[i].kind = WRITE_COMMAND then
        if command_fifo.entry[i].write_slot = write_slot then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function InFreeList(slot: Slot): boolean;
begin
  for i := 0 to SLOT_COUNT - 1 do
    if i < free_list.count then
      if free_list.entry[i] = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function AnyLive(): boolean;
begin
  return exists tag: Tag do tag_table[tag].live end;
end;

function Distance(tag: Tag): Tag;
begin
  return (tag + TAG_COUNT - head) % TAG_COUNT;
end;

function Drained(): boolean;
begin
  return TrackerRunning()
    & read_open
    & write_open
    & !release.active
    & command_fifo.count = 0
    & completion_fifo.count = 0
    & write_free_fifo.count = 0
    & (forall slot: Slot do slot_state[slot] = FREE & !read_pending[slot] & !BurstActive(slot) end)
    & (forall write_slot: WriteSlot do !write_busy[write_slot] & !write_pending[write_slot] end)
    & !AnyLive();
end;

-- FIFO OPERATIONS

procedure PushCommand(command: Command);
begin
  assert command_fifo.count < COMMAND_DEPTH "command FIFO overflow";
  command_fifo.entry[command_fifo.count] := command;
  command_fifo.count := command_fifo.count + 1;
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

-- A push while clk_frm holds the crossing in reset is lost.
procedure PushCompletion(kind: CompletionKind; slot: Slot);
begin
  if frm_reset then
    return;
  end;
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

procedure PushWriteFree(kind: WriteFreeKind; write_slot: WriteSlot);
begin
  if frm_reset then
    return;
  end;
  assert write_free_fifo.count < WRITE_FREE_DEPTH "write-free FIFO overflow";
  write_free_fifo.entry[write_free_fifo.count].kind := kind;
  if kind = WRITE_FREE then
    write_free_fifo.entry[write_free_fifo.count].slot := write_slot;
  end;
  write_free_fifo.count := write_free_fifo.count + 1;
end;

procedure PopWriteFree();
begin
  for i := 0 to WRITE_FREE_DEPTH - 2 do
    if i + 1 < write_free_fifo.count then
      write_free_fifo.entry[i] := write_free_fifo.entry[i + 1];
    end;
  end;
  write_free_fifo.count := write_free_fifo.count - 1;
  undefine write_free_fifo.entry[write_free_fifo.count];
end;

-- SLOT OPERATIONS

procedure FreeSlot(slot: Slot);
begin
  if InFreeList(slot) then
    error "slot pushed twice onto the free list";
  end;
  assert free_list.count < SLOT_COUNT "free list overflow";
  free_list.entry[free_list.count] := slot;
  free_list.count := free_list.count + 1;
  slot_state[slot] := FREE;
  slot_done[slot] := false;
  undefine owner_data[slot];
end;

procedure HoldSlot(slot: Slot);
begin
  slot_state[slot] := WAIT_DONE;
  slot_done[slot] := false;
  undefine owner_data[slot];
end;

procedure ClearTag(tag: Tag);
begin
  tag_table[tag].live := false;
  undefine tag_table[tag].slot;
  undefine tag_table[tag].wait;
  undefine tag_table[tag].beats;
end;

procedure ClearOwner(slot: Slot);
begin
  slot_owner[slot].valid := false;
  undefine slot_owner[slot].tag;
end;

procedure RetireLate(tag: Tag);
var
  slot: Slot;
begin
  slot := tag_table[tag].slot;
  assert slot_state[slot] = OWNED "live tag on a slot that is not owned";
  ClearOwner(slot);
  if slot_done[slot] then
    FreeSlot(slot);
  else
    HoldSlot(slot);
  end;
  ClearTag(tag);
end;

procedure EndRelease();
var
  slot: Slot;
begin
  slot := release.slot;
  assert slot_state[slot] = SENDING "release ends on a slot that is not sending";
  if slot_done[slot] then
    FreeSlot(slot);
  else
    HoldSlot(slot);
  end;
  release.active := false;
  undefine release.slot;
  undefine release.good;
  undefine release.frames_left;
end;

-- read buffer write with owner check
procedure WriteReadBuffer(slot: Slot; beat: Beat);
begin
  if slot_state[slot] = OWNED | slot_state[slot] = SENDING then
    if burst[slot].stale then
      error "beat of an earlier burst written into a slot with a new owner";
    end;
    if slot_state[slot] = SENDING then
      if release.good then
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
    HoldSlot(slot);
    ClearOwner(slot);
  end;
  free_list.count := 0;
  undefine free_list.entry;
  head := 0;
  read_open := false;
  write_open := false;
  for write_slot: WriteSlot do
    write_busy[write_slot] := true;
    for beat: Beat do
      write_mask[write_slot][beat] := false;
    end;
  end;
  release.active := false;
  undefine release.slot;
  undefine release.good;
  undefine release.frames_left;

  command_fifo.count := 0;
  undefine command_fifo.entry;
  completion_fifo.count := 0;
  undefine completion_fifo.entry;
  write_free_fifo.count := 0;
  undefine write_free_fifo.entry;

  read_walk_active := false;
  read_walk_position := 0;
  write_walk_active := false;
  write_walk_position := 0;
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
  for write_slot: WriteSlot do
    write_pending[write_slot] := false;
  end;
end;

procedure StartWalks();
begin
  if !frm_reset & !mem_reset then
    read_walk_active := true;
    read_walk_position := 0;
    write_walk_active := true;
    write_walk_position := 0;
  end;
end;

startstate "both resets asserted"
begin
  frm_reset := true;
  mem_reset := true;
  stopped := false;
  ResetCrossing();
  ResetMemory();
end;

rule "assert rst_frm_n"
  !stopped & !frm_reset
==>
begin
  frm_reset := true;
  ResetCrossing();
end;

rule "release rst_frm_n"
  frm_reset
==>
begin
  frm_reset := false;
  StartWalks();
end;

-- The controller is reset with clk_mem and forgets its outstanding reads.
rule "assert rst_mem_n"
  !stopped & !mem_reset
==>
begin
  mem_reset := true;
  ResetCrossing();
  ResetMemory();
end;

rule "release rst_mem_n"
  mem_reset
==>
begin
  mem_reset := false;
  StartWalks();
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

-- HOST

ruleset tag: Tag; wait: 1..WAIT_MAX do
  rule "host READ accepted"
    !stopped
    & TrackerRunning()
    & read_open
    & !tag_table[tag].live
    & free_list.count > 0
    & command_fifo.count < COMMAND_DEPTH
  ==>
  var
    slot: Slot;
    command: Command;
  begin
    slot := free_list.entry[0];
    for i := 0 to SLOT_COUNT - 2 do
      if i + 1 < free_list.count then
        free_list.entry[i] := free_list.entry[i + 1];
      end;
    end;
    free_list.count := free_list.count - 1;
    undefine free_list.entry[free_list.count];

    assert slot_state[slot] = FREE "slot on the free list is not free";
    slot_state[slot] := OWNED;
    slot_done[slot] := false;
    slot_owner[slot].valid := true;
    slot_owner[slot].tag := tag;
    tag_table[tag].live := true;
    tag_table[tag].slot := slot;
    tag_table[tag].wait := wait;
    tag_table[tag].beats := 0;

    for beat: Beat do
      owner_data[slot][beat] := false;
    end;
    if BurstActive(slot) then
      burst[slot].stale := true;
    end;

    command.kind := READ_COMMAND;
    command.slot := slot;
    undefine command.write_slot;
    PushCommand(command);
  end;
end;

ruleset write_slot: WriteSlot; beat: Beat do
  rule "host WDATA accepted"
    !stopped & TrackerRunning() & write_open & !write_busy[write_slot]
  ==>
  begin
    if WriteQueued(write_slot) | write_pending[write_slot] then
      error "write data lands in a slot whose burst is queued or streaming";
    end;
    write_mask[write_slot][beat] := true;
  end;
end;

ruleset write_slot: WriteSlot do
  rule "host WRITE accepted"
    !stopped
    & TrackerRunning()
    & write_open
    & !write_busy[write_slot]
    & MaskFull(write_slot)
    & command_fifo.count < COMMAND_DEPTH
  ==>
  var
    command: Command;
  begin
    write_busy[write_slot] := true;
    command.kind := WRITE_COMMAND;
    undefine command.slot;
    command.write_slot := write_slot;
    PushCommand(command);
  end;
end;

-- SYNC that moves the counter, or a north numbering jump
rule "retire all"
  !stopped & TrackerRunning() & AnyLive()
==>
begin
  for tag: Tag do
    if tag_table[tag].live then
      RetireLate(tag);
    end;
  end;
end;

-- TRACKER FRAME

rule "frame tick"
  TrackerRunning() & (release.active | AnyLive())
==>
var
  found: boolean;
  winner: Tag;
  candidate: Tag;
  slot: Slot;
begin
  -- release end
  if release.active then
    if release.frames_left = 1 then
      EndRelease();
    else
      release.frames_left := release.frames_left - 1;
    end;
  end;

  -- count down
  for tag: Tag do
    if tag_table[tag].live then
      tag_table[tag].wait := tag_table[tag].wait - 1;
    end;
  end;

  -- first due tag from the head
  found := false;
  for i := 0 to TAG_COUNT - 1 do
    candidate := (head + i) % TAG_COUNT;
    if !found & tag_table[candidate].live then
      if tag_table[candidate].wait = 0 then
        winner := candidate;
        found := true;
      end;
    end;
  end;

  if found then
    -- losers of a tie
    for tag: Tag do
      if tag != winner & tag_table[tag].live then
        if tag_table[tag].wait = 0 then
          assert Distance(tag) > Distance(winner) "tie won by a tag further from the head";
          cover "tie lost" true;
          RetireLate(tag);
        end;
      end;
    end;

    -- A winner inside a running release is retired late.
    -- The running release is never cut.
    if release.active then
      cover "winner inside a running release" true;
      RetireLate(winner);
    else
      slot := tag_table[winner].slot;
      assert slot_state[slot] = OWNED "winner's slot is not owned";
      release.active := true;
      release.slot := slot;
      release.good := tag_table[winner].beats = BEAT_COUNT;
      release.frames_left := RELEASE_FRAMES;
      cover "incomplete winner sent" !release.good;
      cover "complete winner sent" release.good;
      if release.good then
        for beat: Beat do
          if !owner_data[slot][beat] then
            error "good-CRC release holds a beat that is not the owner's";
          end;
        end;
      end;
      slot_state[slot] := SENDING;
      ClearOwner(slot);
      ClearTag(winner);
      head := (winner + 1) % TAG_COUNT;
    end;
  end;
end;

-- TRACKER COMPLETIONS

rule "tracker takes completion"
  TrackerRunning() & completion_fifo.count > 0
==>
var
  word: Completion;
  owner: Tag;
begin
  word := completion_fifo.entry[0];
  PopCompletion();

  -- A burst that ends between the crossing reset and the walk is reported twice,
  -- by its last beat and by the walk. Until the walk end no slot can be taken,
  -- so a second report for a free slot is dropped.
  if !read_open & word.kind != WALK_END & word.kind != DROPPED_BEAT then
    if slot_state[word.slot] = FREE then
      cover "second read report dropped" true;
      return;
    end;
  end;

  switch word.kind
  case BEAT, LAST_BEAT:
    if slot_state[word.slot] = FREE then
      error "beat report for a free slot";
    end;
    if slot_owner[word.slot].valid then
      owner := slot_owner[word.slot].tag;
      if tag_table[owner].beats = BEAT_COUNT then
        error "beat count passes a whole burst";
      end;
      tag_table[owner].beats := tag_table[owner].beats + 1;
    end;
    if word.kind = LAST_BEAT then
      if slot_state[word.slot] = WAIT_DONE then
        cover "slot freed by a late last beat" true;
        FreeSlot(word.slot);
      else
        if slot_done[word.slot] then
          error "second last beat for one owner";
        end;
        slot_done[word.slot] := true;
      end;
    end;

  case WALK_REPORT:
    if slot_state[word.slot] != WAIT_DONE then
      error "walk report for a slot that is not waiting";
    end;
    FreeSlot(word.slot);

  case WALK_END:
    if read_open then
      error "read walk end while reads are open";
    end;
    read_open := true;

  case DROPPED_BEAT:
  end;
end;

rule "tracker takes write-free word"
  TrackerRunning() & write_free_fifo.count > 0
==>
var
  word: WriteFree;
begin
  word := write_free_fifo.entry[0];
  PopWriteFree();

  -- same double report as for read slots
  if word.kind = WRITE_FREE then
    if !write_busy[word.slot] & write_open then
      error "write slot returned while not busy";
    end;
    cover "second write report dropped" !write_busy[word.slot];
    write_busy[word.slot] := false;
    for beat: Beat do
      write_mask[word.slot][beat] := false;
    end;
  else
    if write_open then
      error "write walk end while writes are open";
    end;
    write_open := true;
  end;
end;

-- MEMORY SIDE

rule "controller takes command"
  !mem_reset & command_fifo.count > 0
==>
var
  command: Command;
begin
  command := command_fifo.entry[0];
  PopCommand();

  if command.kind = READ_COMMAND then
    if read_pending[command.slot] then
      error "READ issued for a slot that is still pending";
    end;
    if BurstActive(command.slot) then
      error "READ issued for a slot with a burst in flight";
    end;
    read_pending[command.slot] := true;
    read_count[command.slot] := 0;
    for beat: Beat do
      burst[command.slot].remaining[beat] := true;
    end;
    burst[command.slot].stale := false;
  else
    if write_pending[command.write_slot] then
      error "WRITE issued for a slot that is still streaming";
    end;
    write_pending[command.write_slot] := true;
  end;
end;

ruleset slot: Slot; beat: Beat do
  rule "controller returns read beat"
    !mem_reset
    & burst[slot].remaining[beat]
    & (frm_reset | completion_fifo.count < COMPLETION_DEPTH)
  ==>
  begin
    burst[slot].remaining[beat] := false;
    if !BurstActive(slot) then
      burst[slot].stale := false;
    end;

    if read_pending[slot] then
      WriteReadBuffer(slot, beat);
      if read_count[slot] = BEAT_COUNT - 1 then
        read_pending[slot] := false;
        read_count[slot] := 0;
        PushCompletion(LAST_BEAT, slot);
      else
        read_count[slot] := read_count[slot] + 1;
        PushCompletion(BEAT, slot);
      end;
    else
      PushCompletion(DROPPED_BEAT, slot);
    end;
  end;
end;

ruleset write_slot: WriteSlot do
  rule "controller finishes write burst"
    !mem_reset
    & write_pending[write_slot]
    & (frm_reset | write_free_fifo.count < WRITE_FREE_DEPTH)
  ==>
  begin
    write_pending[write_slot] := false;
    PushWriteFree(WRITE_FREE, write_slot);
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

rule "write walk step"
  write_walk_active & write_free_fifo.count < WRITE_FREE_DEPTH
==>
begin
  if write_walk_position = WRITE_SLOT_COUNT then
    PushWriteFree(WRITE_WALK_END, 0);
    write_walk_active := false;
    write_walk_position := 0;
  else
    if !write_pending[write_walk_position] then
      PushWriteFree(WRITE_FREE, write_walk_position);
    end;
    write_walk_position := write_walk_position + 1;
  end;
end;

-- QUIESCED

rule "quiesced"
  stopped & Drained()
==>
begin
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

invariant "free list holds exactly the free slots"
  forall slot: Slot do
    (slot_state[slot] = FREE) = InFreeList(slot)
  end;

invariant "sending slot is the release slot"
  forall slot: Slot do
    (slot_state[slot] = SENDING) = (release.active & release.slot = slot)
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
