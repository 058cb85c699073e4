Chain router specification
==========================

The chain router is the link and buffer block of the memory-module buffer chip. One buffer chip sits on each memory module, and up to eight modules hang in a daisy chain from the host. Southbound frames from the host enter on the west edge and are repeated to the next module on the east edge. Northbound frames from further down the chain enter on the east edge and leave west toward the host. Commands and write data that carry this module's ID are terminated and handed to the SDRAM controller on the south edge. Read data comes back from the controller out of order, waits in the read-return buffer, and goes north in frame slots that the host has scheduled.

The block is one flat level, ``chain_router``, in IHP SG13G2, with six two-port SRAM macros. One netlist and one layout are signed off at two speed grades, with clk_frm at 100 MHz or 111 MHz. Ports and registers are specified in the interface document (:doc:`interface`). This document gives the frames, the units and their pipelines, the clocks, resets and modes, the floorplan with its budgets, and the speed grades.

Links and frames
----------------

Both links carry back-to-back frames of four cycles. A start marker (``sbi_sof``, ``nbi_sof``, and the outputs ``sbo_sof``, ``nbo_sof``) is high in the first cycle of each frame. Word 0 carries the most significant bits of the frame.

.. list-table::
   :header-rows: 1

   * - link
     - word
     - frame
     - contents
   * - southbound
     - 24 bits
     - 96 bits
     - payload in bits 95:16, CRC-16 in bits 15:0
   * - northbound
     - 36 bits
     - 144 bits
     - data in bits 143:16, CRC-16 in bits 15:0

The CRC is x^16 + x^12 + x^5 + 1, seeded with all ones, computed over the payload or data from its most significant bit down, with no reflection and no final inversion. A frame is good when the CRC in its last 16 bits equals the CRC of the rest.

Southbound payload
~~~~~~~~~~~~~~~~~~

The payload P[79:0] is frame bits 95:16. Its type is P[79:76]. Every type but IDLE and SYNC carries the module ID in P[75:73].

.. list-table::
   :header-rows: 1

   * - type
     - code
     - fields
   * - IDLE
     - 0
     - none
   * - SYNC
     - 1
     - frame number V in P[75:64]
   * - READ
     - 2
     - tag P[72:66], scheduled frame S P[65:54], address P[53:22]
   * - WRITE
     - 3
     - write slot P[72:69], address P[68:37]
   * - WDATA
     - 4
     - write slot P[72:69], beat P[68:64], data P[63:0]
   * - CFG_WR
     - 5
     - register P[72:65], value P[64:33]
   * - CFG_RD
     - 6
     - register P[72:65], scheduled frame S P[64:53]

Codes 7 to 15 are unknown types. Unused payload bits are ignored. Addresses count 256-byte bursts.

Northbound data
~~~~~~~~~~~~~~~

A north frame has no type. The host knows what it scheduled in each slot.

- A read release fills 16 consecutive frames. Frame r of the release (r = 0 to 15) carries beat 2r in data bits 127:64 and beat 2r+1 in bits 63:0, each beat as the controller returned it on ``mc_rd_data``.
- A configuration read response fills one frame: the register address in data bits 127:120, zeros in 119:32 and the register value in 31:0.
- A module configured as chain end sends idle frames in every slot that it does not fill: data all zeros and the CRC inverted. The host therefore sees a bad CRC in any scheduled slot whose data never came, whatever the reason.
- A release of a tag whose 32 beats were not all written at its decision goes out with every CRC inverted.

Frame numbers
~~~~~~~~~~~~~

Frame numbers are 12 bits and wrap. A south frame is numbered when its start marker is on ``sbi_sof``. SYNC, which every module takes when its CRC is good, numbers itself V. The next south frame is V + 1, and each later one adds one. SYNC also sets the synced bit, which every clk_frm reset clears.

A north frame whose start marker leaves on ``nbo_sof`` in cycle c is numbered n + ``NORTH_OFFSET``, where n is the number of the latest south frame that started on ``sbi_sof`` in cycle c - 4 or earlier. The host writes ``NORTH_OFFSET`` because only the host knows the chain.

A READ or CFG_RD is taken only if its scheduled frame S lies between 4 and 2047 frames ahead, counted as (S - F - ``NORTH_OFFSET``) mod 4096, where F is the number of the south frame that follows the command frame (the current frame when the command is dispatched). Its data then leaves in the north frame numbered S.

South unit
----------

The south unit repeats every frame and terminates those that address this module.

- Repeat. ``sbi_*`` is registered at the west pins, passes one transfer register in the middle of the band, and leaves from the ``sbo_*`` register at the east pins. A word on ``sbi`` in cycle t is on ``sbo`` in cycle t + 3, start marker included. Every frame is repeated unchanged, good or bad, addressed to this module or not.
- Assembly. Termination taps the input register. The four words are shifted into a 96-bit frame register while a running CRC takes 24 bits a cycle.
- Decode and dispatch. The frame is decoded in the cycle after its last word and dispatched one cycle later, as a one-cycle pulse of one command with its fields.
- Frame counter. The counter F advances when a start marker is in the input register. SYNC loads it at dispatch with V + 1 plus any advance in the same cycle. A SYNC that finds F different from V + 1 has moved the counter, and every live tag is retired (see the tracker).

Edges of the south pipeline are counted from the edge e0 that loads word 0 into the input register.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - e0 to e3
     - words 0 to 3 in the input register; the start marker at e0 advances F at e1
   * - e1 to e4
     - word k shifted into the frame register, CRC updated, at e(k+1)
   * - e2
     - word 0 in the ``sbo`` register (on the pin in the next cycle)
   * - e5
     - decode: type, ID match, CRC good, fields
   * - e6
     - dispatch register: the command is valid in the cycle after e6
   * - e7
     - units update their state (tags, write buffer, registers, response register)

The checks at dispatch are made in this order, and a dropped command counts only the first check that fails.

.. list-table::
   :header-rows: 1

   * - check
     - applies to
     - counter
   * - CRC bad
     - every frame
     - ``CRC_ERR``
   * - ID differs
     - all but IDLE and SYNC
     - none (not ours)
   * - unknown type
     - types 7 to 15
     - ``UNKNOWN_TYPE``
   * - not synced
     - READ, CFG_RD
     - ``UNSYNCED``
   * - S outside 4 to 2047 frames ahead
     - READ, CFG_RD
     - ``WINDOW``
   * - slots not reported since a reset
     - READ (read slots), WRITE and WDATA (write slots)
     - ``NOT_READY``
   * - tag at or above N_TAGS, or live
     - READ
     - ``TAG_BAD``
   * - write slot busy
     - WRITE, WDATA
     - ``WSLOT_BUSY``
   * - fill mask of the slot not full
     - WRITE
     - ``WSLOT_NOT_FULL``, and the slot in ``WDROP``
   * - no free read slot
     - READ
     - ``NO_SLOT``
   * - no room in ``cmd_fifo``
     - READ, WRITE
     - ``CMD_FULL``
   * - response register in use
     - CFG_RD
     - ``CFG_RSP_DROP``

Configuration registers
-----------------------

CFG_WR writes its register at e7, two cycles after decode. CFG_RD samples the register value at e7 into a one-deep response register together with its frame S. The response leaves as a one-frame release (see the tracker). Writes to read-only or unknown addresses are ignored, and reads of unknown addresses return zero. The register map is in :doc:`interface`.

Reorder tracker
---------------

The tracker holds one entry per tag: a live bit, the read slot, the beat count (0 to 32) and the scheduled frame S. It also holds the slot state of each of the 64 read slots, a slot-to-tag table and the head pointer.

Taking a READ
~~~~~~~~~~~~~

A READ that passes every check takes the lowest-numbered free read slot, makes its tag live with a beat count of zero, writes the slot-to-tag entry, and pushes the command {read, slot, address} into ``cmd_fifo``, all at e7. Room in ``cmd_fifo`` is checked before a tag or slot is taken.

Completions
~~~~~~~~~~~

Each beat written into the read buffer sends a completion word (the slot) through the completion FIFO. In clk_frm the slot-to-tag table is read in one cycle, and the tag's beat count rises in the next. A completion for a slot whose slot-to-tag entry is clear counts for nobody. A tag is complete at 32 beats.

Read slot states
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - free
     - on the free list
     - a READ takes it (owned)
   * - owned
     - its tag is live
     - the tag wins its decision (sending), or retires late (waiting, or free if done)
   * - sending
     - the north reader reads its 16 rows
     - the last row is read (free if done, else waiting)
   * - waiting
     - tag retired, 32nd beat not yet written
     - a last-beat or walk report for the slot arrives (free)

A done bit per slot records a last-beat report that arrives while the slot is owned or sending. A walk or last-beat report for a slot that is already free is ignored. This happens when a burst ends after a reset but before the walk reaches its slot, and it is harmless because no slot is taken before the walk end. A last beat that is still in the second completion stage when its tag retires or its release ends is seen by that retirement, so the slot never stays waiting with its done bit set. A slot therefore goes back to the free list only when its tag is retired and its 32nd beat is written, so leftover beats of a late read never land in the slot's next owner.

Release
~~~~~~~

The tracker decides three frames ahead. At each north frame start (slot cycle 0 of north frame N, see the north unit) the target is T = N + 3.

- Every live entry with S = T is a candidate, and so is the response register when its frame equals T.
- If a tag release still covers frame T, every candidate tag is retired late and a candidate response is dropped.
- Otherwise the first candidate tag at or after the head pointer, in circular tag order, wins. Other candidate tags are retired late, and a candidate response is dropped. The head pointer moves to the winner's tag plus one.
- With no candidate tag, a candidate response is released in frame T alone.
- The winner's entry and slot-to-tag entry are cleared at the decision, and its slot becomes sending. If its beat count is below 32 the release is marked bad and ``LATE`` counts.

Retired tags count in ``LATE``, once per decision that retires any, and a dropped response counts in ``CFG_RSP_DROP``. Because every entry is decided in the frame it names, an entry whose frame passes is retired then. The north frame number advances by exactly one per frame; when it does not (an offset write, a relock of the north phase), and when SYNC moves the counter, every live tag is retired at once and ``RETIRE_ALL`` counts. A retirement of every tag acts at the e7 of the SYNC that causes it, or at E1 of the north frame start whose number jumps. It also clears every decision in flight whose E3 is at that edge or later (its due bits, group winners and the pending reduction), so no retired entry is released. A decision registered at an earlier E3 goes out in full, a response included.

The response register is held to the same rules, so that it never leaves in a frame that the host has given to another module. A retirement of every tag also drops a held response, since its frame was numbered in the old count. A response whose frame has passed without a decision, which can happen only while the crossing was in reset, is dropped at the next north frame start. Both count in ``CFG_RSP_DROP``, as every dropped response does, and free the register for the next CFG_RD.

The host sends no READ or CFG_RD in the 8 south frames after a SYNC that moves the count, a write of ``NORTH_OFFSET`` or a change of the chain-end bit. The north numbering follows such a change at the next north frame start, and that jump retires every entry taken in between.

A change of the chain-end bit moves the source of the north frame starts, from ``nbi_sof`` to ``sbi_sof`` or back. It retires entries only through the relock that it causes when the new starts are out of phase with the old ones. Where they are in phase, or where no north frame had started before, the numbering does not jump, every entry keeps its frame, and a held response is still released in its frame.

The decision takes three cycles, and the read data path eight more. Edges are counted from the edge E0 that starts slot cycle 0 of north frame T - 3. Row r of the release follows 4r edges later.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E1
     - every entry has registered whether S = T
   * - E2
     - groups of 8 entries have registered their first due entry from the head pointer
   * - E3
     - the group winners are reduced, the slot is looked up, the completeness check (beat count = 32) is made, and the release request is registered
   * - E4
     - row address {slot, r} registered at the read macros' B port
   * - E5
     - B_CLK edge: the four macros read the 128-bit row (DOUT 7.48 ns later at the slow corner)
   * - E6
     - capture register beside the macro pins
   * - E7
     - transfer register
   * - E8
     - CRC stage over data bits 127:64
   * - E9
     - CRC stage over data bits 63:0
   * - E10
     - 144-bit hold register, CRC inverted for a bad release
   * - E12
     - output shift register loaded from the hold register in slot cycle 0 of frame T (= E0 + 12)

A response takes the same path from E4 on, with the response register in place of the macro row. The slot leaves the sending state after row 15's capture (E66), and ``rel_done`` tells the tracker.

North unit
----------

- Pass. ``nbi_*`` is registered at the east pins, passes two transfer registers, and leaves from the ``nbo_*`` register at the west pins through a 2:1 merge mux. A word on ``nbi`` in cycle t is on ``nbo`` in cycle t + 4.
- Phase. A phase counter follows ``nbi_sof`` in the input register, so the unit knows each north frame start in advance. Slot cycle 0 of a frame is the cycle in which its word 0 passes the merge mux. A chain end takes its frame starts from ``sbi_sof`` instead, with the same four-cycle delay, and builds idle frames in place of the pass data.
- Numbering. In slot cycle 0 the unit presents the frame number N and the target N + 3 to the tracker. It does so only after the first start marker since reset has locked the phase. A later start marker out of phase relocks it, and that counts as a numbering jump. The phase runs on through a gap in the start markers, and an entry or a held response whose frame falls in a gap of the north frame starts has no specified outcome. At a chain end such a gap is one of the south link, which also stops the frame counter, so every four cycles of the gap may count in ``RETIRE_ALL``.
- Merge. The merge select is a register loaded at least one frame ahead. In an own slot the output shift register feeds the merge mux, 36 bits a cycle, and the pass word is dropped.
- Own frame. The frame, CRC included, is built in the 144-bit hold register and copied into the output shift register in slot cycle 0 (at E12 + 4r), so one frame goes out while the next is built. The CRC is computed ahead of the hold register over 64 bits a cycle.

Read buffer
-----------

The read-return buffer is four 1024x32 macros organized as two 64-bit banks: even beats in ``u_rb_e_lo`` and ``u_rb_e_hi``, odd beats in ``u_rb_o_lo`` and ``u_rb_o_hi``. Beat b of slot s is written at address {s, b[4:1]} of bank b[0]. The north reader reads one 128-bit row (all four macros) per frame.

- ``mc_rd_*`` is registered at the south pins. A beat is taken at a rising edge of clk_mem where ``mc_rd_valid`` and ``mc_rd_ready`` are both high.
- clk_mem keeps a pending bit and a beat counter for each read slot. The pending bit is set when ``mem_port`` takes the slot's READ command from ``cmd_fifo``, and cleared by the 32nd beat. Setting it at the pop rather than at the controller's acceptance matters after a reset of clk_frm alone: a READ still waiting on ``mc_cmd`` keeps its slot out of the walk, so the slot cannot be reported free and taken again before its beats return. Neither is cleared by ``rst_frm_n``.
- A beat for a pending slot is written into its bank one cycle after the input register, and its completion word (beat, or last beat for the 32nd) is pushed into the completion FIFO in the same cycle. The SRAM write is therefore done before the completion can pass the synchronizer, so the north reader never reads a row early.
- A beat for a slot that is not pending is dropped, and a dropped-beat word counts ``BEAT_DROP`` in clk_frm.
- ``mc_rd_ready`` is a register. It is low while either domain is in reset, until the read-slot walk after a reset has ended, and while the completion FIFO has fewer than four free entries. Its own ``reset_sync`` (``u_rst_ready``) takes the AND of both pins as its clear, so it falls as soon as either pin does.
- Beats are taken on a copy of that register which only ``rst_mem_n`` clears (``ready_taken``). After a fall of ``rst_frm_n`` the copy falls an edge after the crossing reset has cleared the walk, at the third or fourth clk_mem edge after the fall. A controller whose input path still sees ``mc_rd_ready`` high at the first edge after a late fall counts that beat as taken, and the block has taken it. A controller that sees it low holds the beat and presents it again once ``mc_rd_ready`` rises. A beat that the block takes while ``mc_rd_ready`` is low is claimed, and the claim lasts only while ``mc_rd`` presents that slot and beat with ``mc_rd_valid`` high and ``mc_rd_ready`` low. The held beat is ignored at each of those edges and at the edge at which it passes with ``mc_rd_ready`` high, which ends the claim. A controller that counted the beat never presents it again, so its claim ends at the next edge, and a later read's beat of the same slot and number is taken. Either way the slot gets each of its 32 beats once.

Completion FIFO
~~~~~~~~~~~~~~~

The completion FIFO holds 16 words with Gray pointers. Every beat taken pushes one word, a dropped beat included, and so does every walk report. The clk_frm side pops a word at every edge at which it sees one and is never held back, so it drains at most one word per clk_frm cycle. The clk_mem side counts the words against a read pointer that reaches it through a two-flop synchronizer, and ``mc_rd_ready`` falls at the second edge after that count reaches 13, through a registered room flag. The four free entries take the words that are past the count when it is last below 13: the one in the input register and up to three beats taken while the full count passes through the room flag and the ready register.

Outside a reset and the walk, ``mc_rd_ready`` is low only while the FIFO is that full. With clk_mem faster than clk_frm this lengthens a read, and we bound the low cycles in its window, from the edge at which the controller takes the command (or the first rise of ``mc_rd_ready`` after a reset, if later) to the edge at which it takes the 32nd beat. Tf and Tm are the clk_frm and clk_mem periods, and r = Tf / Tm. The derivation takes a metastable first stage to settle within one cycle and counts one extra edge for it.

- A low cycle at edge t means 13 words were counted against a read pointer sampled at edge t - 3. At most floor(3 Tm / Tf) + 2 words have been popped since that sample, which is no more than 5 for Tm up to Tf, so at least 8 words are unread at t.
- At a clk_frm edge where the clk_frm side finds no word, every unread word was pushed after its write-pointer sample two edges earlier. That is at most floor(2 Tf / Tm) + 2 words, which is 4 for Tm above 2 Tf / 3 (6.67 ns).
- The words pushed in an interval come from beats taken in it, each in a cycle with ``mc_rd_ready`` high, and from at most 3 beats taken just before it and still on their way through the input and completion registers.

Let t be the last low cycle of the window and s the last clk_frm edge before t at which the clk_frm side found no word. The clk_frm side pops at every edge from s to t, so (t - s) / Tf - 1 is at most the words unread at s, plus the words pushed, less the 8 still unread at t. With H high cycles between s and t this gives t - s <= (H + 4 + 3 - 8 + 1) Tf = H Tf, so that stretch has at most H (r - 1) low cycles. If the clk_frm side found a word at every edge since the window opened, s is the window's start instead, up to 16 words are unread there, and the stretch has at most H (r - 1) + 12 r low cycles. Only the stretch that contains the window's start can carry the 12 r. Summed over the window, the low cycles number at most

  H (r - 1) + 12 r <= 180 (r - 1) + 12 r = 192 r - 180,

with H the window's high cycles, which the controller keeps within 180. A read therefore sees at most N = floor(192 Tf / Tm) - 180 low cycles, and its last beat comes within 180 + N cycles of its command, or 192 Tf in time. In other words, once the clk_frm side sets the pace, 180 beats and a backlog of 12 words take at most 192 clk_frm cycles.

With clk_mem no faster than clk_frm, at most one word is pushed per clk_frm cycle and each is popped within five clk_frm cycles of its push, so at most 6 words are unread at any time. The clk_mem side has not yet seen at most floor(3 Tm / Tf) + 2 pops. For Tm up to 13 ns that is 5 with clk_frm at 10 ns and 6 with clk_frm at 9 ns, so the clk_mem side counts at most 11 or 12 words, below 13, and ``mc_rd_ready`` stays high after the walk (N = 0) at both grades.

The table is for clk_frm at 10 ns. Speed grades gives N with clk_frm at 9 ns.

.. list-table::
   :header-rows: 1

   * - clk_mem period
     - N
     - last beat within
     - largest count seen
   * - 7 ns
     - 94
     - 274 cycles, 1,918 ns
     - 70
   * - 8 ns
     - 60
     - 240 cycles, 1,920 ns
     - 40
   * - 9 ns
     - 33
     - 213 cycles, 1,917 ns
     - 20
   * - 10 to 13 ns
     - 0
     - 180 cycles, 1,800 to 2,340 ns
     - 0

The last column is the largest number of low cycles that one read saw in the period sweep of the testbench (252 runs, three seeds of every run at each clk_mem period of 7, 8, 9, 10, 11.111, 12 and 13 ns) at 7af1ade. The controller model fails a read whose count passes N.

Write buffer and memory port
----------------------------

The write buffer is two 512x32 macros (``u_wb_lo`` for data bits 31:0, ``u_wb_hi`` for 63:0): 16 write slots of 32 beats, addressed {slot, beat}.

- WDATA to a slot that is not busy writes its beat at e7 and sets the beat's bit in the slot's 32-bit fill mask. Beats may arrive in any order, and a repeated beat overwrites.
- WRITE to a slot that is not busy and whose mask is full sets the slot busy and pushes {write, slot, address} into ``cmd_fifo``.
- In clk_mem, ``mem_port`` pops ``cmd_fifo`` in order and presents each command on ``mc_cmd`` with valid and ready. Popping a WRITE sets the write slot's pending bit. After the WRITE's command is accepted, its 32 beats stream from the buffer on ``mc_wd`` in beat order, with ``mc_wd_last`` on beat 31, through a skid buffer that absorbs the macro's one-cycle read latency. Bursts follow in the order of their commands. READ commands are issued while a burst streams.
- After the last beat is accepted, the pending bit is cleared and the slot returns through the write-free FIFO to clk_frm, which clears its busy bit and fill mask.
- The busy map and the full masks can be read in ``WBUSY``.

Write issue timing
~~~~~~~~~~~~~~~~~~

``mem_port`` holds one accepted WRITE in its write queue until that WRITE's burst starts, and it pops a WRITE from ``cmd_fifo`` only while the queue is empty. A WRITE behind another WRITE therefore waits for the earlier burst to start, however early the controller takes the earlier command. The counts below are clk_mem edges, measured with ``make -f tests/tests.mk pacing-trace``, which binds a monitor into ``mem_port`` in the stream testbench, with ``mc_wd_ready`` held high.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - pop from ``cmd_fifo``
     - first edge that can take the command (``mc_cmd_valid`` high)
     - 1
   * - acceptance of a command
     - pop of the next READ, or of a WRITE when no WRITE waits in the queue
     - 1
   * - acceptance of a WRITE, no burst running
     - burst start
     - 1
   * - burst start
     - beat 31 taken
     - 36
   * - beat 31 taken
     - ``ws_done``, and the start of a burst already waiting
     - 1
   * - burst start
     - pop of a WRITE waiting behind it
     - 1

With a_k the edge at which the controller takes WRITE k and s_k the start of its burst, the bursts follow

   s_k = max(a_k + 1, s_(k-1) + 37)

and the next WRITE can be taken from edge s_k + 2. We call L_k = s_k - a_k the lag of WRITE k. A controller that takes one command every 32 cycles takes the next WRITE in its next acceptance cycle only while s_k + 2 <= a_k + 32, that is L_k <= 30. If g acceptance cycles separate two WRITEs (g = 1 when they follow each other, 2 with one READ between), the lag of the second is

   L_(k+1) = max(1, L_k + 37 - 32 g)

so each WRITE that follows a WRITE adds 5 cycles, and each command or empty cycle between two WRITEs takes 32 off.

- A run starting with no burst running has lags of 1, 6, 11, 16, 21, 26 and 31. Seven WRITEs in a row keep every acceptance cycle, and the eighth misses one, since 31 > 30. At the pacing floor a missed cycle is never made up.
- A single READ after a run of six brings the lag to max(1, 26 - 27) = 1, so runs of six with a READ between them repeat without limit.
- A run of seven leaves 31, then 4 after a READ. The second run of seven ends at 34, and the third starts at 7 and misses the acceptance cycle of its seventh WRITE (lag 32 before it). Runs of seven lose a cycle in every few runs, and the losses add up.
- Over any w commands in a row that begin and end with a WRITE and hold n WRITEs, no cycle is missed while 37 n <= 32 w + 39. With at most six WRITEs in a row this holds for every w.

The wait also holds a word in ``cmd_fifo``. A WRITE behind a WRITE leaves the FIFO L + 1 cycles after the acceptance before it, where a READ leaves after 1 cycle, and ``mc_cmd`` stays empty meanwhile. The block then holds one command less than the 9 that Pacing counts on. In runs of six the latest such pop comes 22 cycles after the acceptance before it (behind the fifth WRITE, lag 21). In runs of seven it comes 27 cycles after in the first run and 30 in the second. We have not derived how much of this delay the floor tolerates, since that depends on the phase of the controller's acceptance cycle against the host's frames. The stream testbench measures it (Verification, Stream testbench).

A controller that takes a WRITE early does not move its burst. Each cycle taken early adds a cycle of lag (up to 35, when a WRITE is taken two cycles after the burst before it starts), and the controller's next 32 cycles count from the early acceptance. The next WRITE can then be presented after those 32 cycles. If the controller takes such a late command in the cycle it is presented, it loses at most what it gained, and runs of six still never leave it behind one command in 32 cycles from the start of a backlog. If it keeps to 32-cycle points counted from its early acceptance, a late command waits for the next point. Runs of three WRITEs then fall behind without limit (the second WRITE of a run taken 7 cycles after the first, the third missing by one cycle), and no rule on the order of commands alone protects the floor. ``tests/stream/write_lag.py`` works the recurrence over every order of 300 commands and every acceptance time that each kind of controller may choose:

.. list-table::
   :header-rows: 1

   * - controller
     - WRITEs in a row
     - largest lag behind one command in 32 cycles
   * - one command every 32 cycles
     - 6 / 7 / 8
     - 0 / 384 / 1,056 cycles
   * - early, late command taken at once
     - 6 / 7 / 8
     - 0 / 104 / 257 cycles
   * - early, otherwise at its 32-cycle points
     - 2 / 3 / 4
     - 0 / 525 / 720 cycles

Command FIFO
------------

``cmd_fifo`` carries terminated 64-bit commands from clk_frm to clk_mem in a flop FIFO of 8 words with Gray pointers. The word is the ``mc_cmd_data`` format of :doc:`interface`.

The room check at dispatch reads a room flag that clk_frm registers from the read pointer after its two-flop synchronizer. A word that ``mem_port`` pops at a clk_mem edge reaches the first stage on the first clk_frm edge after the pop, or on the second if the first goes metastable. The second stage and the room flag take one edge each, and the push at e7 acts on the flag registered at e6. Every dispatch whose e7 comes five clk_frm cycles (50 ns) or more after the pop therefore sees the word gone, whatever the clk_mem period. ``mem_port`` pops a word only into an empty ``mc_cmd`` register, so at most one popped command waits for the controller, and each pop shows at the pins as a rise of ``mc_cmd_valid``.

Pacing
~~~~~~

The controller must accept at least one command in 32 clk_mem cycles (356 ns, 35.6 frame cycles), counted from its previous acceptance. A command that ``mem_port`` presents later than that is taken in the cycle it is presented. With the host's two rules (:doc:`interface`, Host pacing) this happens only after the controller took the previous command early. Over a long run the first rule allows one READ or WRITE in 9 south frames (36 cycles), and in any window at most 8 more than that, which the 8 words absorb.

A full-rate read stream needs one READ in 16 frames, well within the first rule. The link itself limits WRITEs at the pacing limit, because a WRITE needs 32 WDATA frames and 8 frames are free between two commands, so long runs of WRITEs come only from slots filled beforehand. The second rule, at most six WRITEs in a row, follows from the lag of a WRITE behind a burst (Write issue timing): a seventh WRITE in a row keeps its acceptance cycle, but runs of seven lose cycles that add up, and they also hold a word in ``cmd_fifo`` long enough to lose a command in some phases. A command that meets a full FIFO is dropped and counted in ``CMD_FULL`` before it takes a tag, slot or busy bit.

Releases 1.0 to 1.2 were specified without the second rule. A host that keeps their rules but sends more than six WRITEs in a row can lose a WRITE or a READ to ``CMD_FULL`` at the pacing floor, and at the grades' own clocks too. The loss is counted, not silent. The block is unchanged. An RTL change would lift the second rule in a later release, for example presenting the next WRITE on ``mc_cmd`` while an earlier one waits for its burst, or starting back-to-back bursts without the 5 idle cycles. Neither was made.

The host keeps at most N_TAGS reads live per module, each with its own read slot. A read that went out late or bad counts as live for its drain time: until its 32 beats have returned, plus 64 clk_frm cycles (640 ns) for the completion to reach the tracker. The beats return within 180 clk_mem cycles of the command when clk_mem is no faster than clk_frm (2 us at 90 MHz, 2.34 us at 13 ns), and within 192 clk_frm cycles (1.92 us) when it is faster, because the clk_frm side then sets the pace (see Completion FIFO).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_frm
     - port, north edge
     - 10.000 ns (9.000 ns at the 111 MHz grade)
     - links, tracker, registers, read side of the read buffer, write side of the write buffer
   * - clk_mem
     - port, north edge
     - 11.111 ns (10.000 ns at the 111 MHz grade)
     - controller interface, the other side of each buffer
   * - clk_scan
     - port, north edge
     - 40 ns
     - scan shift of both domains

clk_frm and clk_mem are asynchronous. The only paths between them are the synchronizers of the Gray pointers and resets, and the FIFO words that those qualify (``cmd_fifo``, the completion FIFO and the write-free FIFO). The SRAMs carry data between the domains, and each read is qualified by a synchronized completion.

The 100 MHz grade times the block with clk_mem at 11.111 ns, and the 111 MHz grade with clk_frm at 9 ns and clk_mem at 10 ns (see Speed grades). The logic makes no assumption on the ratio of the two clocks, and we run the testbench with clk_mem from 7 ns to 13 ns. The slow end is set by the host's 1 us wait after a reset, which must cover the slot walk (see Resets). A faster clk_mem needs the block timed again.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has a clock controller (``u_ctl_frm``, ``u_ctl_mem``) whose output is the root of the domain's tree.

- The functional clock passes through a latch-based clock gate. Its enable is high in functional mode, and ``test_mode`` changes only while that clock is low.
- In test mode the gate is closed while ``scan_en`` is high. Four functional cycles after the synchronized fall of ``scan_en``, the gate opens for exactly two cycles if the capture enable (``test_cap_frm`` or ``test_cap_mem``) is high, then stays closed until the next shift. The two pulses launch and capture at the functional period.
- The mux between the gated clock and clk_scan is a NAND-NAND pair selected by ``test_mode`` and ``scan_en`` directly. It switches glitch-free because the test protocol holds clk_scan low while ``scan_en`` changes, and the gate is closed then.
- The controller's own flops are kept out of the scan chains and held clear while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_frm, clk_mem
   * - shift
     - 1
     - 1
     - clk_scan through both controllers
   * - capture
     - 1
     - 0
     - two pulses of clk_frm, clk_mem or both

Test protocol: clk_scan is low while ``scan_en`` changes, stays low from the fall of ``scan_en`` until the next rise, and capture enables are set before ``scan_en`` falls. The tester drives ``scan_en`` as it drives ``scan_in``: from an edge of its own scan clock, within the scan port budget of 16 ns, and the next rising edge of clk_scan comes one clk_scan period (40 ns) after that edge at the earliest. ``scan_en`` rises again no sooner than 12 cycles of the slower functional clock after its fall (133 ns at the 100 MHz grade, 120 ns at the 111 MHz grade), when both capture pulses have ended.

Settling of scan_en
~~~~~~~~~~~~~~~~~~~

Func and capture mode hold ``scan_en`` at 0 by case analysis and shift mode holds it at 1, so its buffer tree to the scan flops' enables and to the controllers is timed in no mode. Both of its edges are bounded instead by ``make scan-en-window``, on sign-off's slow extraction of the routed design.

- Fall. The controller takes the fall through its two-flop synchronizer, counts four cycles and opens the gate, so the first capture edge leaves the controller at the seventh clock edge after the fall reaches it. In the synchronizer's best case the fall reaches the first stage just ahead of an edge, which leaves six functional cycles, 60 ns at clk_frm, the faster clock. The tester's fall may reach the port up to 16 ns after its own reference edge, and we count that budget against the window as for any timed input, with the controllers taken to see the fall at the reference edge itself. Every scan enable and every controller input must therefore settle 60 − 16 − 0.3 = 43.7 ns after the fall at the port, setup or recovery included, with the 3% setup uncertainty of clk_frm. At the 111 MHz grade the window is 54 − 16 − 0.27 = 37.73 ns (see Speed grades).
- Rise. After the capture the enables must settle before the first shift edge, one clk_scan period after the tester's reference edge. With the same port budget and the 3% uncertainty of clk_scan this leaves 40 − 16 − 1.2 = 22.8 ns from the port. The rise cannot race the capture itself, because the protocol raises ``scan_en`` only after both pulses have ended: the second pulse leaves the controller at most eight cycles after the fall, and the tree adds under 2.7 ns.
- Clock latency is left out on both sides, since the port budgets count from the mean clock arrival. The mux output NAND is reached by the clocks as well, so it is judged by the gate-level controller simulation rather than here.

Resets
~~~~~~

``rst_frm_n`` and ``rst_mem_n`` are asynchronous, active low, and asserted asynchronously. Each is released through a ``reset_sync`` of two flops in its own domain, so a domain leaves reset on the second rising edge of its clock after the pin rises. In test mode the synchronizers are bypassed.

A third ``reset_sync`` in each domain resets the crossing structures: both halves of the three FIFOs, and the clk_frm state that depends on clk_mem (the tracker, the write-buffer busy map and masks, and the release pipeline of the north unit). The clk_mem walkers are reset the same way. Its two flops take the AND of both pins as data, so a pin that falls alone asserts the crossing reset at the second or third edge of each domain's clock, as it releases it. State that one domain keeps over the other's reset therefore sees that reset at one of its own edges, together with everything it reads. With both pins low no domain keeps state, and the OR of the pins clears both synchronizers at once. A FIFO half whose own pin has fallen changes its pointers no sooner than a period of its clock after the fall, and the other half takes them through two synchronizer stages, so that half is already in reset when the change arrives.

The event registers between the tracker and the counters, and the register that drops a held response (``rsp_late``), take the clk_frm reset alone, as the counters and the response register do. A count decided before ``rst_mem_n`` falls therefore reaches its counter. A retirement of every tag while the crossing is in reset counts in ``RETIRE_ALL`` and drops a held response, which counts in ``CFG_RSP_DROP``.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - survives
   * - ``rst_frm_n`` alone
     - all clk_frm state, the synced bit and frame counter, the registers and counters, every tag, the crossing FIFOs
     - clk_mem pending bits and beat counters, a command on ``mc_cmd`` and a write burst in progress
   * - ``rst_mem_n`` alone
     - all clk_mem state, the crossing FIFOs, the tracker, the busy map and masks, a release in progress
     - the frame counter, synced bit, registers, counters, repeater and north pass

After either reset, clk_frm holds every read slot waiting and every write slot busy, and drops READ, WRITE and WDATA (``NOT_READY``) until clk_mem has reported its slots. Once the crossing reset is released, clk_mem walks the write slots, reporting each one that is not pending and then a walk end through the write-free FIFO, and walks the read slots, reporting each one that is not pending and then a walk end through the completion FIFO. A write burst that was streaming during a clk_frm reset therefore keeps its slot busy until it ends. After a reset of clk_mem alone the pending bits are clear, so the walk returns every read slot, however many reads were outstanding. This rests on the controller's rule that it drops its outstanding reads while ``rst_mem_n`` is asserted, so that no old beat arrives for a slot after the walk. The walk makes 65 reports, at most one a cycle of the slower clock, because the completion FIFO drains in clk_frm. With the synchronizers, the walk end reaches the tracker within 75 cycles of the slower clock after the later pin rises (833 ns at the 100 MHz grade, 750 ns at the 111 MHz grade, 975 ns with clk_mem at 13 ns). The host waits 1 us after a reset before it sends a command.

While a domain is in reset its ports take nothing. The links send zeros with the start markers low, ``mc_rd_ready`` is low, and ``mc_cmd_valid`` and ``mc_wd_valid`` are low. A south frame is terminated only if its word 0 reaches the input register after the domain has left reset.

The minimum reset length is 16 cycles of the slower clock (178 ns at the 100 MHz grade, 160 ns at the 111 MHz grade), the same for both pins. The logic needs only the edges of the synchronizers. The length is set by the chain that must see the reset in the other domain: the crossing ``reset_sync`` there must hold its output low across the release of both pins, and the clock controller's two-stage ``scan_en`` synchronizer, which runs on the ungated clock, must not be in transit. With two edges of synchronizer in each domain and a margin of eight for filtering at the pad, 16 cycles of the slower clock cover both domains.

Scan
----

Every flop becomes a scan flop with ``scan_en`` as its enable, except the clock controllers' own flops. Every functional clock gate takes ``scan_en`` on SCE, so it is open in shift, and its SCE pin is held to the settling windows of ``scan_en`` like a scan flop's enable (see Clock gating). The copies of the gates that the flow makes at the tree stage, after the chains are stitched, take the same SCE net. Chains stay within one domain, so they need no lockup latch, and no chain ends on a synchronizer's first stage. There are 8 chains, 6 in clk_frm and 2 in clk_mem, balanced by flop count, on ``scan_in[7:0]`` and ``scan_out[7:0]``. The SRAMs are outside the chains.

Size
----

N_TAGS is a parameter of ``chain_router``, accepted from 48 to 96, and set to 48 in this build. The first synthesis of the whole design, with 64 tags, gave 34,810 mapped cells (6,162 flops) in the flow's delay-driven mapping, and a quick area-driven mapping gave 24,732, 27,658 and 34,018 cells at 48, 64 and 96 tags, about 195 cells a tag. Placement and repair add buffers to that, so 64 tags would land near 37,000 placed cells. 48 tags come nearest the planned 31,000.

The requirements give every cell count as an estimate, and N_TAGS stands at its lowest accepted value, so the planned size is corrected to the measured one. At 48 tags synthesis gives 31,303 cells and the routed block holds 40,240 placed standard cells and the six SRAMs (ECO database of run full-6, filler left out). The difference comes from the kit and the flow, not from the logic:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - source
   * - synthesized logic and flops
     - 31,302
     - cells that keep their synthesized names, ties left out
   * - buffers from placement repair
     - 5,823
     - the Liberty fanout limit of 8, slew and capacitance (``place*``, ``fanout*``, ``wire*``, ``load_slew*``)
   * - tie cells
     - 1,021
     - 3,804 reset pins of flops without reset and 1,544 SRAM test and spare pins
   * - clock tree buffers
     - 1,007
     - both trees, roots and port buffers included
   * - antenna diodes
     - 595
     - 524 beside the SRAM pins, 71 from antenna repair
   * - port buffers
     - 305
     - every signal port, ``scan_en`` and ``test_mode`` included
   * - hold delay cells
     - 187
     - hold repair (``hold*``)
   * - total
     - 40,240
     -

The locked ``cells`` limit of 62,000 bounds synthesis against a runaway count. It is twice the estimate because synthesis settings alone move the count by about half, and it does not restate the size.

With 48 tags the host keeps at most 48 reads live. The 64 read slots stay, so a slot held by a late read's leftover beats never blocks a new READ while tags are free. Tags 48 to 127 are dropped (``TAG_BAD``).

Floorplan
---------

Utilization is standard cells and macros over the core area. The six macros cover 1,357,969 um2 (four of 685.49 x 385.37 um and two of 685.49 x 219.77 um). The core is (standard-cell area at the floorplan + 1,357,969 um2) / 0.56, with a width of 1.5 times its height. With 0.45 mm2 of cells this gives about 2,200 by 1,467 um.

From release 1.1 the core is held at release 1.0's 2307.84 by 1538.46 um (die 2328 by 1561.14 um), since the chip top reserves that outline. Sized by the rule above, the gated netlist's smaller cell area would have shrunk it to 2299.68 by 1542.24 um. Utilization at placement then stays within the 56% target's 2 points.

- Row A lies along the north core edge, pins facing south (R0): ``u_rb_e_lo``, ``u_rb_e_hi``, ``u_wb_lo`` from west to east.
- Row B lies along the south core edge, pins facing north (MX): ``u_rb_o_lo``, ``u_rb_o_hi``, ``u_wb_hi``.
- The read macros fill the west two thirds, close to the north merge. The write macros fill the east third.
- Every standard cell sits in the band between the rows, about 680 um tall. Its west end holds the south input side, the north merge and staging, the tracker and the read capture. Its middle holds the registers, ``cmd_fifo`` and the repeater's middle stage. Its east end holds the repeater output, the north input registers and the write side of the write buffer. The clk_mem logic lies along the band's south side.
- A gap in row A between ``u_rb_e_lo`` and ``u_rb_e_hi``, near x = 700 um, brings in the clock, reset, scan and test pins, and both clock controllers sit at its mouth. Gaps in row B carry the controller pins. Gaps get soft blockages, so that only buffers land there.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``sbi_*``, ``nbo_*`` at band height
   * - east
     - ``sbo_*``, ``nbi_*`` at band height
   * - south
     - ``mc_rd_*`` in a row B gap beside the read macros, ``mc_cmd_*`` and ``mc_wd_*`` beside the write macros
   * - north
     - ``clk_*``, ``rst_*``, ``scan_*``, ``test_*``, ``mod_id`` in the row A gap

The controller interface has about 210 pins. At two tracks a pin on Metal2 and Metal4 they need about 100 um of gap.

Power and clock trees
---------------------

Metal1 followpin rails, TopMetal1 straps upright and TopMetal2 straps across cover the core. Over each SRAM a macro grid of Metal5 straps crosses its upright Metal4 VDD!, VDDARRAY! and VSS! pins and joins TopMetal1. VDDARRAY! is on VDD. The block's supply pins are on TopMetal2. Signals use Metal1 to Metal5.

The static drop limit of 3% per rail is shared with the chip top, since the drops add. The block takes 1.5% of 1.2 V (18 mV), and the integration notes give the chip top the rest.

Each tree is rooted at its controller's output. The budget from the port is 2.7 ns of insertion at the slow corner with derates: 0.2 ns to the controller, 0.5 ns through it and 1.9 ns in the tree. Skew stays within 0.6 ns in each domain in all three modes. The SRAM clock pins are sinks of their domain's tree.

Clock gating
------------

Release 1.0 clocked every flop on every edge, and its workload power of 51.7 mW at the typical corner went mostly to the flops' clock pins (24.7 mW) and the clock buffers (22.6 mW). From release 1.1 every register group that loads on one rare event has its own clock gate, a ``clock_gate`` on the kit's ``sg13g2_slgcp_1``, in place of its enable mux.

- A group is the set of flops that load on one event. It is gated when the event is absent in most workload cycles. Fields of one tracker entry that load on different events have different gates.
- The enable comes from a register or a shallow decode of registered state, and a synchronous clear is part of it. It is known from the end of reset, since an unknown enable gives an unknown clock.
- Each functional gate takes ``scan_en`` on its test enable (SCE), so in shift mode every gate is open and the chains are as in 1.0. In capture mode each gate follows its functional enable, and the two capture pulses also test the enable logic.
- The controllers' own gates keep SCE tied low (see Clock controllers). No gate clocks a synchronizer, a reset synchronizer, a Gray pointer or a controller flop, and the tracker's tag-table compare ends at no gate.

Gated groups
~~~~~~~~~~~~

The table lists the groups of the synthesized 1.1 netlist, whose flops are those of 1.0 under the same names except the ``cmd_fifo`` words (``g_gated.g_word[w].word``). The share is that of workload cycles in which the enable is high, counted by ``make -f tests/tests.mk gate-activity`` on the testbench's workload run. The workload is a stream of back-to-back reads, so the write side shows no activity.

.. list-table::
   :header-rows: 1

   * - gates
     - flops each
     - registers
     - enable (event)
     - share
   * - ``u_tracker.g_entry[i].u_cg_accept`` (48)
     - 18
     - ``tag_frame``, ``tag_slot`` of entry i
     - READ names entry i while it is not live
     - 0.02%
   * - ``u_tracker.g_entry[i].u_cg_count`` (48)
     - 6
     - ``tag_beats`` of entry i
     - accept, or a beat for entry i
     - 0.79%
   * - ``u_tracker.g_slot[s].u_cg_tag`` (64)
     - 6
     - ``slot_tag`` of read slot s
     - READ while slot s is free
     - 1.0 to 1.2%
   * - ``u_north.u_cg_capture``, ``u_cg_transfer``, ``u_cg_hold``
     - 128, 129, 144
     - row capture, transfer and hold registers
     - row read, row or response into transfer, hold load
     - 18 to 19%
   * - ``u_north.u_cg_crc_high``, ``u_cg_crc_full``
     - 16 each
     - the two CRC halves
     - first and second CRC step of a frame
     - 19%
   * - ``u_north.u_cg_target``, ``u_cg_release``, ``u_cg_response``
     - 12, 7, 40
     - north frame target, release address, response fields
     - last cycle of a north slot, tag release, response release
     - 25%, 1.2%, 0.6%
   * - ``u_read_buffer.g_slot[s].u_cg_count`` (64)
     - 5
     - ``beat_count`` of slot s
     - beat for pending slot s
     - 0.6% (5.1% at most)
   * - ``u_read_buffer.u_cg_walk``
     - 8
     - slot walk counter and done bit
     - walk step after reset
     - 1.7%
   * - ``u_cmd_fifo.u_fifo.g_gated.g_word[w].u_cg_word`` (8)
     - 40
     - FIFO word w (24 bits of the format are constant)
     - READ or WRITE dispatch with room, write pointer at w
     - 0.14%
   * - ``u_write_buffer.g_slot[s].u_cg_slot`` (16)
     - 33
     - busy bit and fill mask of write slot s
     - WRITE, macro write or free report for slot s
     - 0.41%
   * - ``u_write_buffer.u_cg_write``, ``u_cg_pending``
     - 73, 16
     - macro write address and data, pending bits (clk_mem)
     - WDATA dispatch, write burst issued or finished
     - 0%
   * - ``u_mem_port.u_cg_cmd``, ``u_cg_capture``, ``u_cg_out``
     - 40, 64, 65
     - command register, read capture, write-data output
     - command pop, macro read, output load
     - 1.3%, 0%, 0%
   * - ``u_mem_port.g_skid[i].u_cg_skid`` (4)
     - 65
     - skid entry i
     - captured word while the tail points at entry i
     - 0%
   * - ``u_cfg.g_counter[i].u_cg_counter`` (14)
     - 16
     - event counter i
     - its event, or a clear; counters 6, 8 and 9 on every WRITE or WDATA dispatch
     - 0.1% at most
   * - ``u_cfg.u_cg_status``, ``u_cg_offset``, ``u_cg_response``
     - 14, 12, 52
     - STATUS, NORTH_OFFSET, configuration response
     - any counter's wake or a STATUS write, write to NORTH_OFFSET, configuration read taken
     - 0.07%, 0.02%, 0.62%
   * - ``u_south.u_cg_decode``, ``u_cg_count``
     - 82, 12
     - frame decode register, frame counter
     - end of a southbound frame, frame start or SYNC
     - 25%

In all, 285 gates clock 4,118 of the 5,727 flops. The shares are those of a read stream. In a write stream the write side opens far more often: ``u_cg_write``, the counters 6, 8 and 9 and STATUS open on every WRITE or WDATA dispatch (about one cycle in four), the 16 write-slot gates on every free report, and the ``mem_port`` output, skid and capture gates on about every beat. The bench's ``writes`` run, taken as the workload on the g20 layout (``make power-writes``), drew 29.4 mW at the typical corner against 32.6 mW on the read workload: the gated flops 1.4 mW against 2.2 mW, the SRAMs 0.4 mW against 1.8 mW, and the clock buffers the same 15.4 mW. That run fills and writes the write slots with a stalled burst in between, so it is no saturated write stream. The stream testbench's saturated write stream is measured under Verification. The plan's rule of thumb gates groups of about eight flops or more. We gate the tracker's beat counts and slot tags (6 flops) and the read buffer's beat counts (5 flops) as well, since their events are absent in over 98% of cycles, a gate (30.8 um2) is smaller than the five or six enable muxes that it replaces, and in the layout every gate drives at most eight flops anyway (see Clock trees through the gates).

Some enables are wider than the exact event, so that they stay shallow: a tracker entry loads on any READ that names it while it is not live, a read slot's tag loads on every READ while the slot is free, a ``cmd_fifo`` word loads on every dispatch with room, and the write slots open on any free report. Each of these registers is read only while its entry is live, its slot owned or its word below the write pointer, so an extra load changes no output. ``wb_wr_addr``, ``wb_wr_data``, ``cap_data``, the north capture and both CRC halves had no enable in 1.0 and load only on their event now, for the same reason.

Left ungated:

- the pipelines that move a word every cycle: south input and repeater, north merge and output shift register, read buffer input and ``rb_wr_*``, the completion word;
- the tracker's due bits, head and release pipeline, which the every-cycle compare loads, and its live, free, owned, sending and done bits (one flop each);
- registers under five flops (``walk_busy``, ``queue_*``, ``burst_*``, the skid pointers, ``rb_rd_addr[3:0]`` and the like);
- the synchronizers, reset synchronizers, Gray pointers and the two clock controllers;
- the completion FIFO (16 words of 9 bits), which takes a word on about every beat of a read, and the write-free FIFO (16 words of 5 bits).

Enable budget
~~~~~~~~~~~~~

The gate's latch closes at the rising edge of its CLK pin, which leads the gate's flops by the gate's own delay, since every gate drives its flops directly. At the slow corner that delay is 0.15 to 0.45 ns with five flops within 60 um, and GATE needs 0.1 to 0.3 ns of setup against 0.43 ns at a scan flop's D. With the 3% uncertainty an enable of clk_frm has 10 - 0.30 - 0.45 - 0.30 = 8.95 ns from its launching edge, against 9.27 ns for a D input, and one of clk_mem 11.111 - 0.334 - 0.45 - 0.30 = 10.03 ns. Both lose 5% of data and clock delay to the sign-off derates as any path does. No enable takes in the tag-table compare, and the deepest ones are the ``cmd_fifo`` pop and the pending bits (clk_mem, about six levels) and the mem_port entries, which take ``mc_wd_ready`` from its port with the 5.5 ns input budget, leaving 11.111 - 5.5 - 0.334 - 0.45 - 0.30 = 4.53 ns.

Clock trees through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate has drive strength 1 and the kit limits fanout to 8. A gate with leaf buffers behind it makes two stages where an ungated flop has one, and in a first build that way gated flops came up to 1.97 ns apart from ungated ones at the tree stage. We therefore give each gate cell at most five flops within 60 um of wire span (width plus height), and a larger or wider group gets a copy of its gate, on the same enable and test enable, at the centre of each cluster. Eight flops within 80 um met every timing limit but gave 207 ps of clock slew at the typical corner on 608 flops, and six gave 151 ps at one gate, against 150 ps. The 285 gates of the RTL become 1,836 gate cells, which add about 56,000 um2 of cell area. The copies exist only in the layout: the bench, the four-state check and the gate activity see the 285 gates of the RTL, while sign-off's equivalence and RTL proofs, the scan shift simulation, the ``scan_en`` settling check, the clock report and ``make gate-cones`` see every gate cell.

The tree builder puts the gates' and SRAMs' clock pins on a tree of its own and the ungated flops on another, and balances the two at the root. A gate pin then arrives with the ungated flops' leaf buffers, and its flops come one gate delay (0.15 to 0.3 ns) after the ungated flops. Insertion from the port at the slow corner, with the 5% late derate, adds up as follows in func and capture mode. Shift mode takes clk_scan through the same mux and reads about 0.06 ns less.

.. list-table::
   :header-rows: 1

   * - stage
     - ungated flop
     - gated flop
   * - port buffer and controller
     - 0.59 ns
     - 0.59 ns
   * - root buffer and tree levels down to the leaf buffer or gate
     - 0.95 to 1.2 ns
     - 0.95 to 1.2 ns
   * - leaf buffer with up to 8 flops, or gate with up to 5 flops within 60 um
     - 0.2 to 0.3 ns
     - 0.2 to 0.45 ns
   * - insertion
     - 1.7 to 2.1 ns
     - 1.9 to 2.35 ns

The figures are those of the tree stage of the release flow, on estimates that now track extraction (see the run records). Skew is the spread of the latest arrivals over all flops of a domain. The two trees meet at their roots within about 0.1 ns, the leaf levels of each tree spread by about 0.2 ns, and the gate adds up to 0.3 ns over a leaf buffer, which gives at most about 0.55 ns against the 0.6 ns limit. Paths between gated and ungated flops also take the 5% derate on the 1.2 to 1.5 ns of clock path that their two trees do not share, about 0.07 ns, which sign-off counts in setup and hold. The SRAM clock pins sit on the gates' tree and arrive 0.1 to 0.3 ns before the flops, as in 1.0. The clock report (``scripts/clock_report.tcl``) gives insertion and skew at gated and ungated flops, at the gate pins and at the SRAM clock pins, per domain and mode, after the tree and on the routed database, and the run records hold its figures.

Timing budgets at the slow corner
---------------------------------

The budgets below are those of the 100 MHz grade. Speed grades gives them at 111 MHz. The SRAM estimates take the 0.43 ns setup of a scan flop's D, as Enable budget does.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - estimate
   * - read macro DOUT to capture register
     - 10 - 0.30 = 9.70 ns
     - 7.48 x 1.05 + 0.43 = 8.28 ns
   * - write macro DOUT to register (clk_mem)
     - 11.111 - 0.334 = 10.78 ns
     - 6.62 x 1.05 + 0.43 = 7.38 ns
   * - ``sbi_*`` to input register
     - 10 - 4.5 - 0.30 = 5.20 ns
     - next to the pins
   * - ``nbo_*`` register to pin
     - 10 - 4.0 - 0.30 = 5.70 ns
     - next to the pins
   * - ``mc_*`` to or from registers
     - 11.111 - 5.5 - 0.334 = 5.28 ns
     - 400 um through a gap
   * - scan ports
     - 40 - 16 - 1.2 = 22.8 ns
     -
   * - repeater hop, about 1.1 mm
     - 9.70 ns
     - about 1 ns

Speed grades
------------

From release 1.2 the block has two speed grades on one netlist and one layout. The 111 MHz grade runs the chain 10/9 as fast as the 100 MHz grade of releases 1.0 and 1.1, with the same frames, so a read stream carries 3.556 Gb/s in place of 3.2. The function, ports, latency in cycles (3 south, 4 north), release edge table, outline, macro rows, modes and clock gates are the same at both grades, as are the limits of 0.6 ns of skew and 2.7 ns of insertion. The layout is built and closed at the 111 MHz grade, and the same database is signed off at both.

.. list-table::
   :header-rows: 1

   * -
     - 100 MHz grade
     - 111 MHz grade
   * - clk_frm period, setup uncertainty
     - 10.000 ns, 0.30 ns
     - 9.000 ns, 0.27 ns
   * - clk_mem period, setup uncertainty
     - 11.111 ns, 0.334 ns
     - 10.000 ns, 0.30 ns
   * - module oscillator (clk_mem)
     - 90 MHz
     - 100 MHz
   * - clk_scan period, setup uncertainty
     - 40 ns, 1.2 ns
     - 40 ns, 1.2 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - port budgets of ``sbi_`` and ``sbo_``, ``nbi_`` and ``nbo_``, ``mc_``, ``scan_``
     - 4.5, 4.0, 5.5 and 16 ns
     - 4.5, 4.0, 5.5 and 16 ns
   * - read throughput
     - at least 3.2 Gb/s
     - at least 3.555 Gb/s
   * - power on the workload, typical corner
     - at most 35 mW
     - at most 38.9 mW
   * - cell area
     - at most 699,526 um2
     - at most 699,526 um2
   * - ``GRADE``
     - ``g100``
     - ``g111``
   * - sign-off configuration and design file
     - ``signoff/chain_router.toml`` (``chain_router``), ``design.json``
     - ``signoff/chain_router_g111.toml`` (``chain_router_g111``), ``design_g111.json``

- The setup uncertainty is 3% of each period, as at 100 MHz. Hold uncertainty does not depend on the period.
- The port budgets are the requirements' and stay in ns at both grades, because the neighbour blocks are signed off to them.
- The constraints keep one set of files by clock and interface. Each grade's periods and setup uncertainties come from one table (``flow/sdc/grades.sdc``), whose row the variable ``GRADE`` names. It has no default, so no check is timed at a grade that it did not name.
- The crossing bounds (``flow/sdc/crossings.sdc``) are 4.5 ns into the first stage of a pointer synchronizer and 9.0 ns on the FIFO words, at both grades. They are half of and the whole of the shortest functional period of either grade (9 ns), so they are tighter than the 100 MHz grade needs (5.0 and 10.0 ns).
- Each grade has its own sign-off configuration under its own name, with its own design file, figures and record rows. The 111 MHz design file gives clocks of 9 and 10 ns, and its bench runs set clk_mem to 10 ns (``+mem_period_ns=10``) unless a run sets a clk_mem period of its own, as ``mixed`` does at 7 ns.

Figures in ns elsewhere in this document are those of the 100 MHz grade unless a grade is named. This section restates each of them at 111 MHz.

Throughput, power and area
~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-byte read fills 16 frames of 4 cycles, which is 2,048 bits in 64 cycles or 32 bits a cycle. At 111.1 MHz that gives 32 x 111.1 MHz = 3.556 Gb/s (3.2 x 10/9), and the bench prints 3.556 at this grade. The limit is 3.555 Gb/s so that one own frame lost from the workload's 768 (3.556 x 767/768 = 3.551 Gb/s) fails, as the same loss fails 3.2 Gb/s at 100 MHz.

The power limit keeps the energy per frame of release 1.1, 35 x 10/9 = 38.9 mW. Release 1.1 drew 32.6 mW on the workload, and both clocks run 10/9 as fast at this grade, so we expect about 32.6 x 10/9 = 36.2 mW. The 100 MHz grade keeps its limit of 35 mW on the same layout. The cell area limit is that of release 1.0, and release 1.1's 685,950 um2 leaves 13,576 um2 (2%) for the cells that closing the grade adds.

Read data path
~~~~~~~~~~~~~~

The read macros' DOUT to their capture registers sets the grade. The capture registers already stand at the macro pins with no logic between (B_CLK at E5, capture at E6 in the release edge table), so this path cannot be shortened in the logic. At the slow corner the macros give DOUT 7.45 ns after B_CLK as timed in release 1.1. The Liberty table spans 7.41 to 7.71 ns over clock slew and load, and 7.48 ns (Memories) is the planning figure.

- At 111 MHz the path needs 7.45 x 1.05 + 0.43 = 8.25 ns (5% derate, setup of a scan flop) against 9 - 0.27 = 8.73 ns. That leaves 0.48 ns for the wire from DOUT and the clock offset between B_CLK and the capture register. With the planning figure it leaves 8.73 - (7.48 x 1.05 + 0.43) = 0.45 ns.
- The read macros' clock pins sit on the gates' tree and arrive 0.1 to 0.3 ns before the capture flops (Clock trees through the gates). This adds to the 0.48 ns, less about 0.07 ns of derate on the clock path that the two do not share.
- At 100 MHz the same path has 9.70 - 8.25 = 1.45 ns to spare.
- At 120 MHz (8.333 ns, 0.25 ns of uncertainty) it would have 8.333 - 0.25 = 8.08 ns against 8.25 ns, 0.17 ns short before any wire. The DOUT path alone allows no period below 8.25 / 0.97 = 8.51 ns (117.5 MHz), even with no wire and no clock offset.

Timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The table restates the timing budgets at the slow corner for the 111 MHz grade. Every clk_frm path loses the period change less the uncertainty change, 9.70 - 8.73 = 0.97 ns, and every clk_mem path loses 10.78 - 9.70 = 1.08 ns. The estimates move release 1.1's figures to the new periods.

.. list-table::
   :header-rows: 1

   * - path
     - available at 111 MHz
     - estimate
   * - read macro DOUT to capture register
     - 9 - 0.27 = 8.73 ns
     - 7.45 x 1.05 + 0.43 = 8.25 ns
   * - write macro DOUT to register (clk_mem)
     - 10 - 0.30 = 9.70 ns
     - 6.62 x 1.05 + 0.43 = 7.38 ns
   * - ``sbi_*`` to input register
     - 9 - 4.5 - 0.27 = 4.23 ns
     - next to the pins
   * - ``nbi_*`` to input register
     - 9 - 4.0 - 0.27 = 4.73 ns
     - next to the pins
   * - ``sbo_*`` register to pin
     - 9 - 4.5 - 0.27 = 4.23 ns
     - next to the pins
   * - ``nbo_*`` register to pin
     - 9 - 4.0 - 0.27 = 4.73 ns
     - next to the pins
   * - ``mc_*`` to or from registers
     - 10 - 5.5 - 0.30 = 4.20 ns
     - 1.08 ns less than 5.28 ns, so an ``mc_`` path with less than +1.08 ns in 1.1 fails
   * - scan ports
     - 40 - 16 - 1.2 = 22.8 ns
     -
   * - repeater hop, about 1.1 mm
     - 8.73 ns
     - about 1 ns
   * - clk_frm register to register
     - 8.73 ns
     - 1.1's worst, +0.520 ns (tracker tag table), becomes about 0.520 - 0.97 = -0.45 ns
   * - clk_mem register to register
     - 9.70 ns
     - a path with less than +1.08 ns in 1.1 fails
   * - clock gate enable, clk_frm
     - 9 - 0.27 - 0.45 - 0.30 = 7.98 ns
     - against 9 - 0.27 - 0.43 = 8.30 ns for a D input
   * - clock gate enable, clk_mem
     - 10 - 0.30 - 0.45 - 0.30 = 8.95 ns
     - against 10 - 0.30 - 0.43 = 9.27 ns for a D input
   * - ``mc_wd_ready`` to the ``mem_port`` skid and write-data gates
     - 10 - 5.5 - 0.30 - 0.45 - 0.30 = 3.45 ns
     - 3.68 ns in 1.1, so about -0.23 ns

A hold check compares launch and capture at the same clock edge, so hold slack does not change with the period, and both grades see the same hold figures on one layout.

The enable budgets follow Enable budget with the same gate lead (up to 0.45 ns) and latch setup (up to 0.30 ns). At 100 MHz they are 8.95 ns for clk_frm and 10.03 ns for clk_mem, against 9.27 and 10.35 ns for a D input. The ``mem_port`` skid and write-data gates take ``mc_wd_ready`` from its port after the 5.5 ns input budget. Their enables have 4.53 ns at 100 MHz and 3.45 ns at 111 MHz, and a D input behind the same port would have 11.111 - 5.5 - 0.334 - 0.43 = 4.85 ns and 10 - 5.5 - 0.30 - 0.43 = 3.77 ns. In 1.1 that cone took 4.53 - 0.85 = 3.68 ns, since its slack of +0.85 ns was the worst of clk_mem, so at this grade it misses the gate budget by 0.23 ns and must be closed within 3.45 ns.

``mc_wd_ready`` is not registered to gain time. With valid and ready, a sender that acts on a registered ready either loses a beat or sends one twice, or must leave a bubble after every beat, which halves the burst rate.

The cone is closed by structure instead. From release 1.2 the skid entry at the tail loads every captured word, whether it is pushed or goes straight to the output register. The tail entry is free whenever a word is captured (the skid never overflows, which an assertion holds), so a word that is not pushed overwrites nothing that is read, and only the tail pointer and the count follow ``mc_wd_ready``. The four skid gates therefore take no path from the port. What remains on it is the output register's gate (``u_cg_out``) and the D inputs of ``mc_wd_valid``, the skid pointers and the count, all beside the ``mc_wd_*`` pins.

The tracker's take path is shortened in the same way. The READ's tag stands in the south unit's payload register from e5, a cycle before ``dsp_read``, so the tracker looks up the tag's live bit on the next state of the live bits at e6 and registers it. The take at e7 then starts from registers, and an assertion holds the registered bit equal to the live bit of the tag whenever ``dsp_read`` is high. Retire-all takes ``nf_jump`` alone, since the north unit sets it only together with ``nf_start``. Neither change moves an edge: the release table of Release is that of 1.1, and no configuration counter is changed. The gap report of release 1.1 at this grade (run records) showed these paths, not the release reduction or the counters, as the ones that fail.

Memory clock of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The host's pacing (Pacing) rests on the controller's minimum rate of one command in 32 clk_mem cycles, against one READ or WRITE in 9 south frames (36 clk_frm cycles). The rule holds while 32 Tm <= 36 Tf, that is Tm <= 1.125 Tf.

- At 111 MHz, Tf = 9 ns needs Tm <= 10.125 ns, so clk_mem must run at 98.8 MHz or faster. A 100 MHz oscillator gives 32 x 10 = 320 ns per command against 36 x 9 = 324 ns of frames.
- A 90 MHz oscillator would take 32 x 11.111 = 356 ns per command against 324 ns. A host that sends at the pacing limit would fill ``cmd_fifo``, and commands would be dropped (``CMD_FULL``).
- The grade's constraints time clk_mem at 10 ns, so clk_mem must also run no faster than 100 MHz. The 111 MHz grade therefore pairs with a 100 MHz module oscillator, inside a range of 98.8 to 100 MHz.
- At 100 MHz, Tf = 10 ns needs Tm <= 11.25 ns (88.9 MHz or faster), which the 90 MHz oscillator meets.

The stream testbench (Verification) sends a burst of 8 READs and then one command every 9 frames against a controller at this floor, at both grades. It passes with bursts of READs and with runs of six WRITEs, and it loses commands with runs of seven or more, which ``mem_port`` issues more slowly than one in 32 clk_mem cycles (Write issue timing).

The completion side adds no floor. clk_mem stays slower than clk_frm (10 against 9 ns), so the completion FIFO, which drains one word a clk_frm cycle, keeps up with one beat a clk_mem cycle, and ``mc_rd_ready`` stays high after the walk (N = 0 in Completion FIFO). A full-rate read stream needs 32 beats in 64 clk_frm cycles, which any clk_mem period up to 2 x 9 = 18 ns delivers.

Crossings, resets and test timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_mem runs at 0.9 of clk_frm's frequency at both grades (90 against 100 MHz, 100 against 111.1 MHz), so every rule of the crossings that counts cycles keeps its derivation. The FIFO depths and thresholds are in words and do not change: ``cmd_fifo`` has 8 words, the completion FIFO 16 with ``mc_rd_ready`` falling at a count of 13, and the write-free FIFO 16. The table gives each figure that this document states in ns, at both grades. Tf and Tm are the clk_frm and clk_mem periods.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 100 MHz
     - 111 MHz
   * - a word popped from ``cmd_fifo`` is seen at dispatch
     - 5 clk_frm cycles
     - 50 ns
     - 45 ns
   * - controller acceptance, at least one command in
     - 32 clk_mem cycles
     - 356 ns, 35.6 frame cycles
     - 320 ns, 35.6 frame cycles
   * - host pacing, at most one READ or WRITE in
     - 9 south frames, 36 clk_frm cycles
     - 360 ns
     - 324 ns
   * - full-rate read stream, one READ in
     - 16 frames, 64 clk_frm cycles
     - 640 ns
     - 576 ns
   * - at most 4 words unread when the clk_frm side finds none
     - Tm above 2 Tf / 3
     - 6.67 ns
     - 6.0 ns
   * - at most 5 pops not yet seen by clk_mem
     - Tm below 4 Tf / 3
     - 13.3 ns
     - 12.0 ns
   * - last beat of a read, clk_mem no faster than clk_frm
     - 180 clk_mem cycles
     - 2,000 ns
     - 1,800 ns
   * - last beat of a read, clk_mem faster
     - 192 clk_frm cycles
     - 1,920 ns
     - 1,728 ns
   * - drain time of a late read
     - last beat, then 64 clk_frm cycles
     - 2,000 + 640 = 2,640 ns
     - 1,800 + 576 = 2,376 ns
   * - walk end at the tracker after the later reset pin rises
     - 75 cycles of the slower clock
     - 833 ns
     - 750 ns
   * - minimum reset length
     - 16 cycles of the slower clock
     - 178 ns
     - 160 ns
   * - ``scan_en`` held low after its fall, at least
     - 12 cycles of the slower functional clock
     - 133 ns
     - 120 ns
   * - ``scan_en`` fall window at the port
     - 6 Tf - 16 - 0.03 Tf
     - 60 - 16 - 0.30 = 43.7 ns
     - 54 - 16 - 0.27 = 37.73 ns
   * - ``scan_en`` rise window at the port
     - 40 - 16 - 1.2
     - 22.8 ns
     - 22.8 ns
   * - capture pulses, one functional period apart
     - clk_frm, clk_mem
     - 10, 11.111 ns
     - 9, 10 ns
   * - shortest clock phase at a probe
     - half the period less 150 ps, clk_frm and clk_mem
     - 4.85, 5.41 ns
     - 4.35, 4.85 ns

- At 111 MHz the bound of 5 unseen pops holds for clk_mem below 12 ns. From 12 to 13 ns a sixth pop can be unseen, and the clk_mem side then counts at most 6 + 6 = 12 words, still below 13, so ``mc_rd_ready`` stays high after the walk up to 13 ns at this grade too.
- With clk_mem faster than clk_frm, N = floor(192 Tf / Tm) - 180 as in Completion FIFO. With clk_frm at 9 ns this gives N = 66 (246 cycles, 1,722 ns) at clk_mem 7 ns, N = 36 (216 cycles, 1,728 ns) at 8 ns, and N = 0 (180 cycles, 1,620 to 2,340 ns) from 9 to 13 ns. The bench holds the design file's ``mixed`` run at 7 ns to N = 66, and at commit 48922be that run saw at most 45 low cycles in a read.
- The host's wait of 1 us after a reset covers the walk at both grades (750 ns at 111 MHz, and 975 ns with clk_mem at 13 ns at either grade).
- The fall window counts six cycles of clk_frm, the faster clock at both grades. At clk_mem it would be 60 - 16 - 0.30 = 43.7 ns at 111 MHz, so clk_frm sets 37.73 ns. The worst ``scan_en`` arrival on the 1.1 layout was 9.40 ns (a gate's SCE), far inside either window. The settling check must hold the layout to 37.73 ns, which also covers the 43.7 ns of the 100 MHz grade.
- The second capture pulse leaves the controller at most eight cycles after the fall, 72 ns in clk_frm and 80 ns in clk_mem at 111 MHz, and the tree adds under 2.7 ns, so both pulses end before the 120 ns at which ``scan_en`` may rise again.
- Each controller phase is half a functional period, while the trees' duty-cycle distortion is a fixed time. At the slow corner the clk_frm leaf was low for 4.899 ns at 10 ns on the 1.0 layout and 4.927 ns on 1.1's, 0.101 and 0.073 ns short of half the period. At 9 ns that gives about 4.5 - 0.10 = 4.40 ns against a floor of 4.5 - 0.15 = 4.35 ns, which leaves 50 ps. The clk_mem leaf was 0.056 ns short (5.500 ns low at 11.111 ns), which gives about 5.0 - 0.056 = 4.94 ns at 10 ns against 4.85 ns. The gate-level controller bench checks these floors at the periods of both grades.

Slew and capacitance margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every pin to the Liberty limits of maximum capacitance and transition at each corner (300 fF at a drive-1 buffer and at the clock gate cell, 600 fF at drive 2, and 2.507 ns of transition at the slow corner). Release 1.1 passed with 0.7 fF to spare, 299.3 fF at the port buffer ``input16932`` against 300 fF. The flow's last sizing session works to the limit on the flow's own extraction, and three things move a pin between that reading and sign-off's.

- A net that a repair creates has no extracted parasitics in that session. In run g16 the ECO judged two new drive-1 buffers by their pins alone, and sign-off read 376.8 and 305.5 fF on their nets.
- A net that is routed again after the last repair that judged it changes before sign-off reads it.
- The two extractions differ net by net. The flow read the net of ``input16932`` below the 300 fF that sign-off nearly reached.

At the 111 MHz grade 1.1's worst paths move to about -0.45 ns, so the repairs will insert and resize more cells than in release 1.1, and more nets will be judged in this way.

The flow and the ECO therefore keep a margin of 5% to sign-off's limits. No repair or sizing step, the last included, leaves a pin above 95% of its maximum capacitance or transition on its own parasitics (285 fF at a 300 fF pin, 2.38 ns of transition at the slow corner).

- 5% of 300 fF is 15 fF, about 60 to 90 um of routed signal wire at the 0.17 to 0.24 fF/um measured on the routed block (run records, Estimates against extraction). That covers the change of a net routed again after sizing, and a difference between the two extractions of that size on one net.
- The earlier stages already repair with 20% (placement, tree, global route) and the ECO with 10%, so the margin binds only on the nets that the last session touches, and it costs few cells.
- For one driver, transition follows load nearly linearly, so the same share serves both limits.

Sign-off still passes at 100% of the limits, and a pin inside the margin does not fail. The release record lists every pin that sign-off reads above 95% of a limit, with its cell and its reading on the flow's extraction and on sign-off's, so that the margin can be judged against the runs.

Verification
------------

The Python reference model (``model/``) follows this document at frame level. The slot ownership, release order and resets are model-checked in two Murphi models (``make model``): one of the messages between the host, both clock domains and the controller, with resets of either domain at any time, and one of the tracker pipeline cycle by cycle. They run at 2 tags, 2 read slots, 2 beats per burst and FIFOs of 2 words, and check ownership, data, order, the return of every slot and deadlock. The messages model folds the decision into one step a frame and leaves out the frame counter, the window and configuration reads. The pipeline model leaves out write slots and holds each reset for one cycle.

The models found three rules that the first draft lacked, all now above: reports for a slot already free are ignored, a retirement of every tag cancels the decision in flight, and a retirement sees a last beat in the same cycle. They also rest on one rule of the controller: it drops its outstanding reads when ``rst_mem_n`` is asserted, since it shares that reset. The top-level bench is written from this document and :doc:`interface`, and a separate bench drives each clock controller through every mode change.

Stream testbench
~~~~~~~~~~~~~~~~

A second top-level testbench (``tests/stream/``) is written from this document and :doc:`interface` alone, to check the pacing floor and to give a saturated write stream for power. Its host model sends every frame with its CRC, keeps the number of each south frame from a SYNC on, sets the chain-end bit and reads registers with CFG_RD. Its controller model checks every transfer on ``mc_cmd`` and ``mc_wd`` and returns the 32 beats of each read in a scrambled order. Every north frame must carry the release or response scheduled in it, or else be idle. The design files ``design_write_stream.json`` (111 MHz) and ``design_write_stream_g100.json`` (100 MHz) name its two runs.

The ``pacing`` run sends a burst of 8 READs in 8 frames and then, from 8 frames after the burst, 128 commands one every 9 frames, a WRITE and three READs in turn.

- The mix is set by the link. The 32 frames between the commands of a group carry the WDATA that fills the next WRITE's slot, so at most every fourth command can be a WRITE.
- Each READ is scheduled 16 frames after the one before, and at least 120 frames ahead, so that a read queued behind a full ``cmd_fifo`` is complete at its decision. Three READs in 36 frames need 48 north frames, so the schedule runs further ahead with each group. It reaches 617 frames ahead, with at most 39 reads live against 48 tags.
- The controller takes a command in exactly one clk_mem cycle in 32, the slowest that the interface allows, and holds ``mc_wd_ready`` high.
- The run passes when every command reaches ``mc_cmd`` intact and in order, the handshakes equal the commands sent, ``CMD_FULL`` and every other counter read zero at the end, and every write burst and every release carries its data.

The length is set so that a controller whose clk_mem period is 3.7% over the floor must lose commands. With clk_frm at 9 ns and clk_mem at 10.5 ns the controller takes one command in 336 ns against one sent every 324 ns, and the block holds at most 9 (8 words and the ``mc_cmd`` register). Command 8 + j after the burst is sent (64 + 36 j) Tf after the first, when the controller has taken at most 1 + floor((576 + 324 j) / 336) commands. A command must therefore be dropped from j = 77 on, and at least two are dropped within the 128 commands.

Seeds move clk_mem's start and the controller's acceptance cycle. ``make -f tests/tests.mk pacing-floor`` runs seven of them at each pair of periods, and ``pacing-floor-bad`` runs clk_mem at 10.5 ns. At commit 7cb948e:

.. list-table::
   :header-rows: 1

   * - clk_frm
     - clk_mem
     - runs
     - outcome
   * - 9 ns
     - 10.125 ns (floor), 10 ns
     - 7 each
     - pass, at most 9 commands sent and not yet taken
   * - 10 ns
     - 11.25 ns (floor), 11.111 ns
     - 7 each
     - pass, at most 9 commands sent and not yet taken
   * - 9 ns
     - 10.25 ns
     - 7
     - 1 command dropped in every run, ``CMD_FULL`` 1
   * - 9 ns
     - 10.5 ns
     - 7
     - 4 commands dropped in every run, ``CMD_FULL`` 4

The first version of the run put WRITEs in the burst, and it showed that the first rule of Host pacing alone does not cover runs of WRITEs. ``make -f tests/tests.mk pacing-write-burst`` keeps that case as a failing one of the old rule: a burst of 8 WRITEs from filled slots, then the same stream, whose first command is a WRITE, so 9 WRITEs follow each other. 11 of its 28 runs dropped one command, at the grades' own clocks too (3 of 7 at 9 and 10 ns, 2 of 7 at 10 and 11.111 ns). With 6 WRITEs in the burst (7 in a row) every phase passed, and with 7 (8 in a row) 2 of 8 phases dropped a command at each floor, as the lag recurrence of Write issue timing predicts: the eighth WRITE in a row misses its acceptance cycle, and whether the lost cycle costs a command depends on the phase.

The write rule is checked by a run with ``+write_run=6``. Every write slot is filled before the burst. The burst holds six WRITEs, a READ and a WRITE in 8 frames, and 128 commands follow one every 9 frames. The host sends runs of six WRITEs with a single READ between them, and it starts a run only when six filled slots wait. The 8 free frames after each command refill the slot whose previous burst ended at least 4 frames earlier, so the first two runs are parted by a single READ and the later ones by 5 and then 18 READs while slots refill (42 WRITEs and 94 READs in all, 7 full runs). The pacing trace of this run shows lags of 1, 6, 11, 16, 21 and 26 cycles in every run, each taken in the next acceptance cycle. With ``+accept=early`` the controller takes every WRITE in the first cycle it is presented and any command from the 32nd cycle after the previous acceptance on, which gives each WRITE the largest lag that the rule allows with such a controller. ``make -f tests/tests.mk pacing-write-rule`` runs both controllers in seven phases at each pair of periods, and ``pacing-write-rule-bad`` runs one WRITE beyond the rule: runs of seven in four phases where the second run's late pop costs a command, and runs of eight in seven phases at each floor. At commit 09cf16e:

.. list-table::
   :header-rows: 1

   * - clk_frm / clk_mem
     - WRITEs in a row
     - controller
     - runs
     - outcome
   * - 9 / 10.125, 9 / 10, 10 / 11.25, 10 / 11.111 ns
     - 6
     - one command in 32 cycles
     - 7 each
     - pass, at most 8 commands sent and not yet taken
   * - 9 / 10.125, 9 / 10, 10 / 11.25, 10 / 11.111 ns
     - 6
     - early
     - 7 each
     - pass
   * - 9 / 10.125, 10 / 11.25 ns
     - 7
     - one command in 32 cycles
     - 2 each
     - 1 command dropped in each, ``CMD_FULL`` 1
   * - 9 / 10.125, 10 / 11.25 ns
     - 8
     - one command in 32 cycles
     - 7 each
     - 4 commands dropped in each, ``CMD_FULL`` 4

Outside CI the same runs were swept over seeds 1 to 64 (every acceptance phase of the 32, with seven starts of clk_mem). Runs of six passed all 256 runs with either controller. Runs of seven dropped one command in 14 of 64 runs at 9 / 10.125 ns and at 10 / 11.25 ns, with no acceptance cycle lost. The seventh WRITE of the second run leaves ``cmd_fifo`` 30 cycles after the acceptance before it, and in those phases a push then meets a full FIFO. Runs of eight lose the acceptance cycle of every eighth WRITE and drop commands in every phase. The early controller passes runs of seven and eight in this stream, because the time that it gains on the READs and the first WRITE of a run more than covers the late WRITEs.

The ``write_stream`` run keeps the south link busy. Each write slot in turn gets 32 WDATA frames and then its WRITE in the next frame, through all 16 slots three times (48 writes). The controller takes every command at once and holds ``mc_wd_ready`` high. Every beat on ``mc_wd`` is checked for its data, its order and ``mc_wd_last``, and the throughput is taken from the first beat of write 16 to that of write 47. A write takes 33 frames, which is 2,048 bits in 132 clk_frm cycles, so the stream carries 1.724 Gb/s at 111 MHz and 1.551 Gb/s at 100 MHz, as the bench measures. The south link sets this rate. ``mc_wd`` could carry 3.2 times as much at either grade, at 37 clk_mem cycles a burst.

Sign-off's power check with this run as the workload (``make power-write-stream``, ``signoff/write_stream.toml`` and ``signoff/write_stream_g100.toml``) counts activity over the same steady state, while the read workload's figures are those of its whole run in the release sign-off. On the routed ECO database of release 1.2 (commit 9e798ad), at the typical corner, by the power-groups script:

.. list-table::
   :header-rows: 1

   * - mW
     - write stream, 111 MHz
     - read workload, 111 MHz
     - write stream, 100 MHz
     - read workload, 100 MHz
   * - clock buffers
     - 17.20
     - 17.20
     - 15.48
     - 15.48
   * - ungated flops
     - 8.16
     - 8.60
     - 7.34
     - 7.75
   * - functional clock gates
     - 3.27
     - 3.41
     - 2.95
     - 3.07
   * - gated flops
     - 1.79
     - 2.40
     - 1.61
     - 2.16
   * - other logic
     - 1.44
     - 2.56
     - 1.30
     - 2.31
   * - SRAMs
     - 1.21
     - 1.96
     - 1.09
     - 1.77
   * - clock controllers
     - 0.09
     - 0.09
     - 0.08
     - 0.08
   * - total
     - 33.16
     - 36.22
     - 29.84
     - 32.62

The write side's gates open as Gated groups expects (``mem_port`` skid, capture and output 0.55 mW together at 111 MHz against nearly nothing on reads), but the north merge and read path stay quiet, so a saturated write stream draws less than the read workload at both grades.

Reset testbench
~~~~~~~~~~~~~~~

A third top-level testbench (``tests/reset/``) resets one domain or both in mid-traffic and judges the outcome at the ports and in the registers. Its host and north monitor work as in the stream testbench. Its controller model sees the block's pins through an input path of 2 ns, inside the port budget, and changes its own outputs 1 ns after its clock edge. Each run places one fall of a reset against an edge that the bench finds from the ports: a clk_mem edge, the e7 of a frame from its word 0 on ``sbi``, or E3 of a decision from the start marker of north frame T - 3 on ``nbo_sof`` (E1).

- ``frm_handshake``. ``rst_frm_n`` falls 0.25 to 9 ns before the clk_mem edge of a read's eleventh beat, or before the edge at which ``mem_port`` pops a second command onto ``mc_cmd``, and stays low 200 ns. The controller holds back the last beat of every read that it has taken by the first edge after the fall. After the walk and a new SYNC, a READ must take the lowest slot that is not held and its release must carry its data, and once the held beats are in, ``BEAT_DROP`` must read 0. A beat taken twice ends its slot early, so that READ takes the slot and gets the held beat. Then 16 READs whose beats the controller holds and 48 scheduled past them must each take the lowest free slot, so that every slot is in use at once. None may be dropped, ``NO_SLOT`` must read 0, and the 48 releases must carry their data. Every command taken on ``mc_cmd`` must be one that the host sent, whole. The burst also runs with input paths of 0 and 4.5 ns, and a stream case has four READs outstanding at the fall.
- ``mem_handshake`` and ``both_handshake``. The same checks, with no beat held, after ``rst_mem_n`` alone, whose reads the controller drops, during the stream and in the pop cycle, and after both pins during the burst and in the pop cycle. Both pins fall together, or ``rst_mem_n`` falls 3 ns after or before ``rst_frm_n``.
- Write burst. ``rst_frm_n`` falls after 10 beats of a write burst. The burst must complete whole and in order on ``mc_wd``, and its slot must then take a new WRITE with every counter at 0. With ``mc_wd_ready`` held low for 5 us from the fall, the burst outlasts the walk, and a WDATA to its slot after the walk must count 1 in ``WSLOT_BUSY``.
- ``stray``. In normal operation, once a read has its 32 beats taken, the controller presents its last beat again, 0 to 4 cycles later. After a fall of ``rst_frm_n`` during a read, it presents again each beat that was on ``mc_rd`` at an edge with ``mc_rd_ready`` low, once the read is complete and a beat has passed with ``mc_rd_ready`` high. ``BEAT_DROP`` must read 0 before the strays and then count each of them, no other counter may move, and the next READ must take the same slot and be released whole.
- ``claim_reuse``. A READ 600 frames ahead takes slot 0, and the controller returns its beats with beat b last and nothing else outstanding. ``rst_frm_n`` falls 0.25 to 1.9 ns before the clk_mem edge that offers beat b and stays low for 16 cycles of the slower clock. The fall is closer to the edge than the controller's input path, so the controller counts the beat. After the walk, a SYNC and the chain-end bit, a READ 120 frames ahead must take slot 0 again, and the controller returns beat b of it first. Its release must carry every beat as sent with a good CRC on every row, ``LATE`` must read 0, and the READ after that release must take slot 0. It runs for every b, and also with an input path of 4.5 ns and falls up to 4 ns before the edge.
- ``rsp_drop``. A CFG_RD of ``ID`` is held 1500 frames ahead. 12 frames later an offset write adds 200, a SYNC moves the counter by 200, or a change of the chain-end bit relocks the north phase, and ``rst_mem_n`` falls 8.5 cycles before to 1.95 cycles after its e7, for 16 cycles of the slower clock. After 1 us ``CFG_RSP_DROP`` must read 1, and every north frame must be idle up to frame S of the old count, frame S of the new count included.
- ``counts``. ``rst_mem_n`` falls 0.02 to 1.02 cycles after the edge that decides a second READ for a live tag (e7, ``TAG_BAD``), the release of a READ whose beats are held (E3, ``LATE``), or a READ with every slot in use (e7, ``NO_SLOT``), and each must count 1. A SYNC that moves the counter while ``rst_mem_n`` is low, or in the two cycles after it rises, must count in ``RETIRE_ALL`` as the same SYNC does outside a reset.

``make -f tests/tests.mk reset-tests`` runs each at both grades and three phases of clk_mem. ``BEAT_DROP`` is not cleared after the reset. At commit 8c842ce every run passed:

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passed
   * - ``reset-frm-handshake``
     - 300
     - 300
   * - ``reset-rsp-drop``
     - 144
     - 144
   * - ``reset-counts``
     - 150
     - 150
   * - ``reset-stray-repeat``
     - 138 (18 in normal operation, 120 after ``rst_frm_n``)
     - 138
   * - ``reset-read-stream``
     - 72
     - 72
   * - ``reset-both-pins``
     - 144
     - 144
   * - ``reset-write-burst``
     - 48
     - 48
   * - ``reset-claim-reuse``
     - 2,496 (32 beats, five falls with the 2 ns path and eight with the 4.5 ns path)
     - 2,496

The write beat check and the ``WSLOT_BUSY`` check were each seen to fail in that target, on a beat corrupted in the controller model (``+fault=write``) and on a WDATA sent to another slot (``+fault=busy``).

Four negative targets build the same bench on RTL changed in a copy of ``rtl/`` by a committed patch, and pass only when the runs named fail with their own messages:

- ``reset-stray-repeat-mutant``: mutant 93 of the sign-off mutant check (``tests/reset/mutant_claim.patch``, ``!mc_rd_ready`` stuck at 1 in ``take_beat && !mc_rd_ready``), which claims every beat. The claim ends at the next edge unless the beat is still on ``mc_rd``, so the mutant ignores a stray repeat of a read's last beat only at the edge after it. Every normal-operation stray run at that edge must fail (``BEAT_DROP reads 0 after stray repeats of slot 0 beat 24, expected 1``). The runs with the stray 1 and 4 cycles later pass on the mutant.
- ``reset-claim-mutant``: the claim never set (``tests/reset/mutant_no_claim.patch``). ``ready_taken`` is still high at the second and third edges after the fall, so the beat that the controller holds there is taken again, whether or not the controller counted the first edge's beat. Every burst run (input paths 0, 2 and 4.5 ns) and every stream run across ``rst_frm_n`` alone must fail, with the slot after the reset taken early and ``BEAT_DROP`` at 2 or 3.
- ``reset-claim-outlives``: the claim's clear of commit 9950f30 (``tests/reset/claim_outlives.patch``), which ends the claim only with a beat that passes with ``mc_rd_ready`` high. The claim of the beat that the controller counted outlives the reset, and beat b of the next read of the slot is ignored as its repeat. Every ``claim_reuse`` run must fail with four messages: the row that holds beat b carries the first read's data, all 16 rows carry the inverted CRC, ``LATE`` reads 1 and the next READ takes slot 1.
- ``reset-tests-release-1.2``: release 1.2's RTL (``tests/reset/release_1_2.patch``). Every burst run whose fall is closer to the edge than the controller's input path, every ``rsp_drop`` run with the response still held at the fall, every ``counts`` run with the fall under a cycle after the edge, and every ``RETIRE_ALL`` run must fail.

A zero-delay simulation cannot tear a command on ``mc_cmd``, so the pop runs pass on release 1.2 as well and on both mutants. The command check was seen to fail on a command that the controller model corrupts (``+fault=command``).
