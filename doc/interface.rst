Chain router interface
======================

This document gives what is seen at the ports and in the registers of ``chain_router``, and the outcome wherever two requests can meet on one address or resource. Frame formats, pipelines and resets are in :doc:`plan`. Cycle numbers below count rising edges of the port's clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - budget
     - meaning
   * - ``clk_frm``
     - in
     -
     -
     - frame clock, 100 MHz or 111 MHz by speed grade, shared along the chain
   * - ``clk_mem``
     - in
     -
     -
     - memory clock, 90 MHz or 100 MHz by speed grade, shared with the SDRAM controller
   * - ``clk_scan``
     - in
     -
     -
     - scan shift clock, 25 MHz
   * - ``rst_frm_n``, ``rst_mem_n``
     - in
     - asynchronous
     -
     - resets of each domain, active low, at least 16 cycles of the slower clock
   * - ``test_mode``, ``test_cap_frm``, ``test_cap_mem``
     - in
     - static per mode
     -
     - test mode and the capture enable of each domain
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - clk_scan
     - 16 ns
     - scan enable and chain inputs
   * - ``scan_out[7:0]``
     - out
     - clk_scan
     - 16 ns
     - chain outputs
   * - ``mod_id[2:0]``
     - in
     - static
     -
     - module ID, strapped
   * - ``sbi_data[23:0]``, ``sbi_sof``
     - in
     - clk_frm
     - 4.5 ns
     - southbound words from the host side
   * - ``sbo_data[23:0]``, ``sbo_sof``
     - out
     - clk_frm
     - 4.5 ns
     - southbound words to the next module, 3 cycles after ``sbi``
   * - ``nbi_data[35:0]``, ``nbi_sof``
     - in
     - clk_frm
     - 4.0 ns
     - northbound words from the next module
   * - ``nbo_data[35:0]``, ``nbo_sof``
     - out
     - clk_frm
     - 4.0 ns
     - northbound words to the host side, 4 cycles after ``nbi`` or own frames
   * - ``mc_cmd_valid``, ``mc_cmd_data[63:0]``
     - out
     - clk_mem
     - 5.5 ns
     - command to the controller
   * - ``mc_cmd_ready``
     - in
     - clk_mem
     - 5.5 ns
     - controller takes the command
   * - ``mc_wd_valid``, ``mc_wd_data[63:0]``, ``mc_wd_last``
     - out
     - clk_mem
     - 5.5 ns
     - write data beats, last on beat 31
   * - ``mc_wd_ready``
     - in
     - clk_mem
     - 5.5 ns
     - controller takes the beat
   * - ``mc_rd_valid``, ``mc_rd_id[5:0]``, ``mc_rd_beat[4:0]``, ``mc_rd_data[63:0]``
     - in
     - clk_mem
     - 5.5 ns
     - read data beats: read slot, beat number, data
   * - ``mc_rd_ready``
     - out
     - clk_mem
     - 5.5 ns
     - the block takes the beat

Controller interface
--------------------

Each of ``mc_cmd``, ``mc_wd`` and ``mc_rd`` transfers at a rising edge of clk_mem where valid and ready are both high. While valid is high and ready low, the sender holds valid and data. All outputs come from registers.

.. list-table::
   :header-rows: 1

   * - ``mc_cmd_data`` bits
     - meaning
   * - 63:62
     - operation: 01 read, 10 write
   * - 61:56
     - read slot (0 to 63) for a read, write slot in 59:56 with 61:60 zero for a write
   * - 55:32
     - zero
   * - 31:0
     - address in 256-byte bursts

- A read returns 32 beats on ``mc_rd`` with ``mc_rd_id`` equal to the read slot and ``mc_rd_beat`` 0 to 31, each beat exactly once, in any order and interleaved with other reads, any time after its command was taken.
- A write takes 32 beats on ``mc_wd`` in beat order, ``mc_wd_last`` on beat 31. The beats of a write follow the acceptance of its command, and writes stream in command order. Commands are issued in the order they were taken from the south link.
- The controller accepts at least one command in 32 clk_mem cycles and returns a read's last beat within 180 clk_mem cycles of taking its command. Neither count includes cycles in which ``mc_rd_ready`` is low, since the block then holds the beats back. That happens in a reset, in the slot walk after it, and when clk_mem runs faster than clk_frm.
- The controller shares ``rst_mem_n``, and drops its outstanding reads and writes when it is asserted.
- ``mc_rd_ready`` falls as soon as either reset pin falls. After a fall of ``rst_frm_n`` alone, the controller may count a beat at the first rising edge of clk_mem as taken or not, as its input path sees the fall. The block keeps the slot whole either way, since it takes that beat and ignores the same beat while the controller holds it on ``mc_rd`` and at the edge at which it passes with ``mc_rd_ready`` high. From the second edge on, no beat is taken until the slot walk after the reset has ended. A command on ``mc_cmd`` and a write burst go on through a reset of clk_frm alone.

The block bounds those cycles. After a reset, ``mc_rd_ready`` first rises when the slot walk has ended. From then on it is low in at most N clk_mem cycles between a read's command (or that first rise, if later) and its last beat. With Tf and Tm the clk_frm and clk_mem periods, N = floor(192 Tf / Tm) - 180 when clk_mem is faster than clk_frm, and N = 0 when it is not (Tm up to 13 ns). The last beat is therefore taken within 180 + N clk_mem cycles of the command, which is at most 192 Tf when clk_mem is faster and 180 Tm when it is not. The host's drain time for a late read rests on this bound. The plan derives N (Read buffer, Completion FIFO).

.. list-table::
   :header-rows: 1

   * - clk_mem period
     - N
     - last beat within
   * - 7 ns
     - 94
     - 274 cycles (1,918 ns)
   * - 8 ns
     - 60
     - 240 cycles (1,920 ns)
   * - 9 ns
     - 33
     - 213 cycles (1,917 ns)
   * - 10 to 13 ns, 11.111 ns nominal
     - 0
     - 180 cycles (1,800 to 2,340 ns, 2,000 ns nominal)

The table is for clk_frm at 10 ns. At the 111 MHz grade (clk_frm 9 ns, clk_mem 10 ns) N = 0, and the last beat is taken within 180 cycles (1,800 ns). The plan gives N with clk_frm at 9 ns for the other clk_mem periods (Speed grades).

Host pacing
-----------

The host keeps these rules for each module, so that no READ or WRITE meets a full ``cmd_fifo``:

- over any n consecutive south frames, at most 8 + floor((n - 1) / 9) READs and WRITEs;
- at most six WRITEs in a row, so that any seven READs and WRITEs in the order sent hold at least one READ.

The rules rest on the controller's rate above, counted from its previous acceptance, and on its taking a command in the cycle it is presented when ``mc_cmd_valid`` rises more than 32 cycles after that acceptance. With these rules that happens only after the controller took the previous command early. The plan derives the rules (Pacing, Write issue timing). Releases 1.0 to 1.2 gave no limit on WRITEs in a row. A host that sends more than six WRITEs in a row can lose a WRITE or a READ, which is dropped and counted in ``CMD_FULL``.

Registers
---------

Registers are 32 bits wide and addressed by the 8-bit register field of CFG_WR and CFG_RD. Unlisted bits read zero.

``rst_frm_n`` clears ``CTRL``, ``NORTH_OFFSET``, ``STATUS``, ``WDROP`` and the counters, so after a reset the module is not the chain end and its north offset is zero. ``FRAME`` and ``WBUSY`` follow the frame counter and the write slots, which the reset sets as Resets in the plan describes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - read
     - 31:16 = 0x4352, 15:8 = N_TAGS, 2:0 = ``mod_id``
   * - 0x01
     - ``CTRL``
     - read, write
     - 0 = chain end
   * - 0x02
     - ``NORTH_OFFSET``
     - read, write
     - 11:0 = offset added to the south frame number to number north frames
   * - 0x03
     - ``FRAME``
     - read
     - 11:0 = frame counter F, 16 = synced, 17 = read slots reported, 18 = write slots reported
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear
     - bit i is set by every event of counter i, saturated or not
   * - 0x05
     - ``WBUSY``
     - read
     - 15:0 = busy map of the write slots, 31:16 = slots whose fill mask is full
   * - 0x06
     - ``WDROP``
     - read, write clears
     - 3:0 = slot of the last WRITE dropped for a fill mask that was not full, 31 = valid
   * - 0x10 + i
     - counter i
     - read, write clears
     - 15:0 = count, saturating at 0xFFFF

.. list-table::
   :header-rows: 1

   * - i
     - counter
     - counts
   * - 0
     - ``CRC_ERR``
     - south frames with a bad CRC
   * - 1
     - ``UNKNOWN_TYPE``
     - good frames of types 7 to 15 addressed to this module
   * - 2
     - ``UNSYNCED``
     - READ and CFG_RD before SYNC
   * - 3
     - ``WINDOW``
     - READ and CFG_RD scheduled outside 4 to 2047 frames ahead
   * - 4
     - ``TAG_BAD``
     - READ with a tag at or above N_TAGS, or live
   * - 5
     - ``NO_SLOT``
     - READ with no free read slot
   * - 6
     - ``CMD_FULL``
     - READ and WRITE that met a full ``cmd_fifo``
   * - 7
     - ``NOT_READY``
     - READ, WRITE and WDATA before the slots were reported after a reset
   * - 8
     - ``WSLOT_BUSY``
     - WRITE and WDATA to a busy write slot
   * - 9
     - ``WSLOT_NOT_FULL``
     - WRITE to a slot whose fill mask is not full
   * - 10
     - ``LATE``
     - decisions that retired a tag late or released one incomplete
   * - 11
     - ``RETIRE_ALL``
     - each SYNC that moves the counter of a synced module, and each north frame start whose number is not the last one plus one (an offset write of a new value, a relock), with or without live tags, also while clk_mem is in reset. A SYNC that moves the counter therefore counts twice when north frames are numbered.
   * - 12
     - ``BEAT_DROP``
     - beats for a read slot that was not pending
   * - 13
     - ``CFG_RSP_DROP``
     - CFG_RD with the response register in use, and responses dropped at their decision, by a retirement of every tag (also while clk_mem is in reset) or after their frame passed

A counter that counts in the cycle it is written keeps the write's result. A ``STATUS`` bit set in the cycle it is cleared stays set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a tag
     - READ for a live tag
     - dropped, ``TAG_BAD``; the live entry is untouched
   * - a tag
     - READ for a tag that is released or retired
     - taken as a new read if its e7 comes after the edge that released or retired the tag (its E3, or the edge at which every tag is retired, see Release in :doc:`plan`). If its e7 is at that edge or earlier, the tag is still live and the READ is dropped (``TAG_BAD``).
   * - a read slot
     - free slots
     - the lowest-numbered free slot is taken
   * - a read slot
     - beats of a late read, and a new READ
     - the slot stays waiting until the late read's 32nd beat is written, so the new READ takes another slot or is dropped (``NO_SLOT``)
   * - a north frame
     - two tags due
     - the first from the head pointer in circular tag order is sent, the other retired late
   * - a north frame
     - a tag and a response due
     - the tag is sent, the response dropped (``CFG_RSP_DROP``)
   * - a north frame
     - a due tag or response inside a release's 16 frames
     - retired late or dropped; the release goes on
   * - a write slot
     - WDATA to the same beat twice
     - the later one is kept
   * - a write slot
     - WDATA or WRITE while busy
     - dropped, ``WSLOT_BUSY``
   * - ``cmd_fifo``
     - READ or WRITE with no room
     - dropped, ``CMD_FULL``, before a tag, slot or busy bit is taken
   * - response register
     - CFG_RD while a response waits
     - dropped, ``CFG_RSP_DROP``
   * - response register
     - a response waits when every tag is retired
     - the response is dropped, ``CFG_RSP_DROP``
   * - a register
     - CFG_WR and a counter event in one cycle
     - the write wins
   * - the frame counter
     - SYNC and a frame start in one cycle
     - loaded with V + 1 plus the advance
