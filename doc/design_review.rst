Design review
=============

The plan was reviewed against the requirements before design work, by readers who had no part in it and who worked concrete cases through it. A second reading of the plan added four cases (S1 to S4). Each row gives the failing case, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A late tag is retired and its read slot freed while the controller still returns beats. The leftover beats overwrite the slot's next owner or count toward a reissued tag, which then leaves with a good CRC and stale rows.
     - high
     - A read slot returns to the free list only when its tag is retired and its 32nd beat is written. clk_mem keeps pending bits that ``rst_frm_n`` does not clear. A retired tag's slot-to-tag entry is cleared at once. Beats for a slot that is not pending are dropped and counted. Model-checked in the messages model.
     - bench ``test=late``; bench ``test=reset_frm``; ``make model``
   * - R2
     - A WDATA frame with a bad CRC is not written, the WRITE arrives intact, and the SDRAM gets the previous burst's beat.
     - high
     - A 32-bit fill mask per write slot. WRITE to a slot whose mask is not full is dropped, and its slot kept in ``WDROP``.
     - bench ``test=writes``
   * - R3
     - With clk_mem in reset, commands are decoded and lost without a count, busy write slots stay set for good, a full ``cmd_fifo`` has no rule, and a lost WRITE leaks its slot.
     - high
     - While either domain is in reset, and until clk_mem has reported its slots, READ, WRITE and WDATA are dropped and counted. Write slots are held busy until the walk reports them. Room in ``cmd_fifo`` is checked before a tag, slot or busy bit is taken. The host paces commands by the rule in the specification. The busy map is readable.
     - bench ``test=reset_mem``, ``test=pacing``
   * - R4
     - With clk_scan held low after shift, a mux selected on clk_scan edges never switches, so no capture pulse comes. A running clk_scan makes the switch outlast the two-cycle window. The controller's own flops would shift chain data.
     - high
     - The mux is selected by ``scan_en`` and ``test_mode`` directly. The gate opens a fixed number of cycles after the synchronized fall of ``scan_en``. The controller's flops are out of scan and held clear while ``scan_en`` is high.
     - clock controller simulation at RTL (``make -f tests/tests.mk ctl-sim``, in CI) and on the routed netlist with SDF delays at the slow and fast corners (``make -f tests/tests.mk ctl-gls``, in ``make signoff``), the settling of ``scan_en`` (``make scan-en-window``), and ``signoff`` in capture and shift mode
   * - R5
     - After a reset of clk_frm alone the frame counter is unsynchronized, so a READ matches in frames that belong to other modules. A READ scheduled too close never matches and is sent 4,096 frames later.
     - high
     - A synced bit, cleared by reset and set by SYNC, gates READ and CFG_RD. A READ is taken only if its frame is 4 to 2047 frames ahead. Every entry is decided in the frame it names, and a SYNC that moves the counter retires every live tag.
     - bench ``test=sync_window``
   * - R6
     - Row 0 of a release reaches a single staging register after its slot has started, and each later row overwrites the frame being sent, so back-to-back reads miss 3.2 Gb/s and fail their CRC.
     - high
     - The tracker decides three frames ahead. A 144-bit hold register feeds an output shift register loaded in the slot's first cycle. The specification gives the edge table.
     - bench ``test=workload`` (``FIGURE read_gbps``), ``test=late`` (its tie cases)
   * - R7
     - The controller's cells take 0.46 to 0.70 ns at the slow corner, so 0.2 + 0.7 + 2.0 ns of insertion misses 2.7 ns, and the controllers sat 2.1 mm from the west-end registers.
     - medium
     - NAND-NAND mux, and a budget of 0.2 ns to the controller, 0.5 ns in it and 1.9 ns in the tree. The clock gap in row A is near x = 700 um.
     - ``scripts/clock_report.tcl`` on the final database in every mode, run by ``make signoff``
   * - R8
     - The block took the whole 3% static drop, but the chip top's drop adds to it.
     - medium
     - The block's limit is 1.5% per rail. The integration notes give the chip top the other 1.5%.
     - ``signoff`` ir check with the locked 1.5%, in every whole run
   * - S1
     - A READ dropped for a bad CRC, a full ``cmd_fifo`` or no free slot, or a tag retired unsent, leaves its scheduled slots to the chain end's idle frames, whose good CRCs the host takes as 256 bytes of data.
     - high
     - Chain-end idle frames carry an inverted CRC and are passed through unchanged, so every scheduled slot without data shows a bad CRC.
     - bench ``test=chain_end`` (101 scheduled frames without data, from a bad CRC, another module's READ, a full ``cmd_fifo``, no free slot, a covered and a retired tag, each checked for a bad CRC)
   * - S2
     - A reset of clk_frm alone clears the write busy map while clk_mem still streams a burst. The host refills the slot, the rest of the old burst carries new data, and the old burst's free report clears the new burst's busy bit.
     - high
     - clk_mem keeps a pending bit per write slot that ``rst_frm_n`` does not clear. After a reset every write slot is busy until clk_mem reports it free, and a streaming slot is reported only when its burst ends.
     - bench ``test=reset_frm`` (a burst stopped after 10 of 32 beats across a reset of minimum length, refills dropped, the old data to the old address); ``make model``
   * - S3
     - A reset of clk_mem alone clears the pending bits of forty outstanding reads. Their last beats never come, so their slots never return, and a second such reset leaves too few slots for the host's live reads.
     - high
     - None needed in the design. clk_frm holds every read slot waiting after the reset, and the walk reports every slot that is not pending, which after this reset is all 64. The controller drops its outstanding reads in the same reset, so no old beat reaches a reused slot.
     - bench ``test=reset_mem`` (two resets with 40 reads outstanding, then the whole tag space live at once)
   * - S4
     - A CFG_RD response waits for its frame when SYNC moves the counter. The response register stays full, every later CFG_RD is dropped, and the old response leaves 4,096 frames later, or at once in the new count, over another module's data with a good CRC.
     - high
     - CFG_RD has READ's window of 4 to 2047 frames. Every retirement of all tags drops a held response, and a response whose frame has passed is dropped at the next north frame start, both counted in ``CFG_RSP_DROP``. The counter stays the response's own, so ``LATE`` keeps counting tags only.
     - bench ``test=sync_window`` (forward and backward SYNC, offset write, each with a response held)

Release 1.1: clock gating
-------------------------

The clock-gating section of the plan was reviewed against the requirements and the whole plan before design work (G1 to G5). Once the specification had its section on clock gating, a reader with no part in it worked concrete cases through the requirements and the changed specification (N rows). Each row gives the failing case, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``scan_en`` on SCE of every gate, the controllers' included. During shift clk_frm keeps running for the controller's count, so its latch loads 1 each low phase. When ``scan_en`` falls with clk_frm high, the mux switches at once while the latch still holds 1, and the tree sees a pulse of 0 to 5 ns.
     - high
     - The controllers' gates keep SCE tied low, as in 1.0. Only the functional gates take ``scan_en`` on SCE.
     - ``make -f tests/tests.mk ctl-gls`` (controller bench on the routed netlist with delays at slow and fast, ``scan_en`` fall moved over a whole period in 15 steps); ``make -f tests/tests.mk scan-shift`` through every chain with the gates in, and ``scan-shift-bad``, whose copy with one gate's SCE tied low must fail; ``make scan-en-window`` holds every gate's SCE to the settling windows
   * - G2
     - A drive-1 gate under a fanout limit of 8 needs leaf buffers behind it, two stages where an ungated flop has one. If gate pins are plain sinks, gated flops land about 0.4 ns late and over 2.7 ns of insertion.
     - high
     - Every gate drives at most eight flops within 80 um, and a larger or wider group gets a copy of its gate per cluster, so a gate stands where a leaf buffer stands. The specification derives insertion and skew for gated and ungated flops, and the enable budget from the same lead. Building each gate's own leaf level was tried first and gave 1.97 ns of skew at the tree stage (run record).
     - ``scripts/clock_report.tcl`` after the tree and on the ECO database, with insertion and skew at gated and ungated flops, gate pins and SRAM pins, per domain and mode
   * - G3
     - Putting every tracker flop in its entry's group includes the due bits, which the every-cycle compare loads. The entry's enable would take in the compare, the worst path of 1.0.
     - medium
     - The due bits and the release pipeline stay ungated, and no enable reads the compare.
     - ``make gate-cones`` on the placed and the ECO database (no enable cone starts at ``tag_frame``, ``tag_due`` or ``nf_target``), seen to fail by ``make gate-cones-bad``; worst setup paths in the run record
   * - G4
     - One gate per tracker entry opens on every beat and clocks the slot and frame fields as well, which keep their muxes, so area and power fall short.
     - medium
     - Groups are flops that load on one event: slot and frame at accept, the beat count at accept or completion, each with its own gate.
     - ``make -f tests/tests.mk gate-activity`` (flops and workload share by gate, against the specification's table); power by group in the release run record
   * - G5
     - The Gray FIFOs' words fall under the threshold of about eight flops a gate.
     - low
     - Of the FIFOs only the ``cmd_fifo`` words are gated. The completion FIFO's words are 9 bits and the write-free FIFO's 5 bits, not 4 and 6 as the plan says; both stay plain.
     - specification, Clock gating, Gated groups
   * - N1
     - The specification put each gate where a leaf buffer stands and derived gated insertion of 2.2 to 2.65 ns, but the gate pins are balanced against the ungated flops as plain sinks, so gated flops come one gate delay later: at the tree stage of the first build gated flops reached 2.833 ns on clk_frm (estimated), over 2.7 ns.
     - high
     - The derivation now counts the gate's own delay after a tree level that lands with the ungated flops' leaf buffers, and gives the figures measured after the tree and on the routed database. The limit is held on the ECO database, where the estimates now track extraction (the tree stage read 0.335 ns high in 1.0).
     - ``scripts/clock_report.tcl`` on the ECO database in every mode (gated, ungated, gate pins, SRAM pins); the release run record
   * - N2
     - The ``mem_port`` skid and write-data gates take ``mc_wd_ready`` from its port, against the plan's rule of registered enables, and their clones multiply its fanout. Their gating checks are the worst clk_mem paths of the block.
     - medium
     - Kept, with its budget in the specification (4.53 ns from the port). Sign-off times every gating check in every mode and corner. On the first routed build the worst of them met with +0.437 ns at the slow corner, and it is the worst clk_mem path of the block (1.0: +1.048 ns). Taking these enables from registered state would change the skid logic that answers ``mc_wd_ready`` in the same cycle, which this release does not do. From release 1.2 the skid entries load every captured word at the tail, so only the output register's gate still takes the port (row F1).
     - ``signoff`` slack (gating checks) in every mode and corner; the release run record names the worst gating path
   * - N3
     - The crossing resets assert asynchronously into the surviving domain mid-cycle. ``cmd_pop`` and the tracker's event pulses can then fall between edges, while a gate's latch is open, so one latch decision clocks 16 to 40 flops together on a short pulse.
     - medium
     - Closed. A pin that falls alone reaches the crossing state of the other domain only through the two flops of that domain's crossing ``reset_sync``, which assert the reset at an edge of its clock. With both pins low the crossing resets assert at once, since no domain then keeps state. Only ``mc_rd_ready`` still falls at once with either pin, through ``u_rst_ready``, and the beats are taken on a copy of it that falls at an edge, with a claim on a beat taken while ``mc_rd_ready`` is low that lasts only while the controller holds that beat (specification, Read buffer). The clear from the crossing flop to every cleared flop's Q and on to the registers and gate enables behind it is timed with the clear arcs enabled.
     - ``make -f tests/tests.mk reset-tests`` (resets of one domain alone at several phases of the other clock, with a controller that samples through a 2 ns input delay) and its negative targets on the RTL of release 1.2 and on a claim that outlives the reset (``reset-claim-outlives``); ``make reset-assert-timing`` at both grades and ``reset-assert-timing-bad``
   * - N4
     - The gate-level controller bench searches its probes through buffers and inverters only and counts a gate's clock pin as a leaf, so no gated flop is probed.
     - medium
     - The bench's tree walk passes through the functional gates (``sg13g2_slgcp_1``, CLK to GCLK) and probes the latest gated register of each tree besides the root and the latest ungated register. The probed gate, its branch and the buffers on its SCE net are annotated. Both resets are held, so every enable is low, and the probed gate's GATE pin is forced high except in one capture, in which the gated probe must see no pulse. The old walk had also taken a gate's clock pin as the clk_mem leaf, and the leaf probes are now ungated registers only. At the slow corner the gated probes read 2.276 ns (clk_frm) and 2.205 ns (clk_mem) from the clock port against 2.277 ns and 2.199 ns timed. The latch's setup and hold are not simulated, because Icarus skips timing checks, and rest on sign-off.
     - ``make -f tests/tests.mk ctl-gls`` at the slow and fast corners; ``ctl-gls-bad``, in which a late GCLK rise and a late SCE fall at the probed clk_frm gate must each fail at the gated probe alone
   * - N5
     - The specification gave no power estimate, and the gate copies are clocked every cycle.
     - medium
     - Measured instead of estimated: power by group in the release run record.
     - ``signoff`` power goal (``power_mw`` at most 35) on the workload
   * - N6
     - The table's write-side shares are 0% only because the workload reads, and counters 6, 8 and 9 and STATUS wake on every WRITE or WDATA dispatch.
     - low
     - The table names those enables, and the specification says which gates open in a write stream. Sign-off's power check with the locked bench's ``writes`` run as the workload read 29.4 mW against 32.6 mW on the reads, at the typical corner, but that run is not a saturated write stream. The stream testbench's ``write_stream`` run is one: every south frame carries WDATA or the WRITE of the slot just filled, through all 16 write slots, with ``mc_wd_ready`` high, at 1.724 Gb/s (111 MHz) and 1.551 Gb/s (100 MHz). Over its steady state it drew 33.16 mW at 111 MHz and 29.84 mW at 100 MHz on the release 1.2 layout, against 36.22 and 32.62 mW on the read workload. The ``mem_port`` skid, capture and output gates draw 0.55 mW in it at 111 MHz, and the north and read side fall quiet (specification, Stream testbench).
     - ``make power-writes`` (signoff/writes.toml) on the g20 layout; ``make power-write-stream`` (signoff/write_stream.toml and write_stream_g100.toml, power only) on the ECO database of commit 9e798ad; ``make -f tests/tests.mk write-stream write-stream-bad``
   * - N7
     - The Scan section still said that there are no clock gates, and named no SCE pin.
     - low
     - The Scan section names the gates' SCE on ``scan_en``, its settling windows and the copies made at the tree stage.
     - ``make scan-en-window`` (a row for the gates' SCE per domain); ``make -f tests/tests.mk scan-shift scan-shift-bad``; ``signoff`` shift-mode hold
   * - N8
     - The reason given for leaving the completion FIFO plain did not hold.
     - low
     - The specification gives its activity, a word on about every beat of a read.
     - specification
   * - N9
     - The integration notes said nothing of the gates, which the chip top's test plan needs.
     - low
     - The integration notes describe the gates, their SCE and what capture needs.
     - integration notes, Scan
   * - N10
     - The copies made at the tree stage are not seen by the RTL checks.
     - low
     - The specification says which checks see the RTL's 285 gates (bench, four-state check, gate activity) and which see every gate cell of the layout (equivalence and RTL proofs of ``signoff``, scan shift, ``scan_en`` settling, clock report, gate cones).
     - ``signoff`` equiv and rtl on the ECO netlist
   * - N11
     - Gated and ungated flops hang on two trees that meet only at the root, so paths between them take the 5% derate on a clock path of about 1.5 ns that launch and capture do not share.
     - low
     - The specification counts that derate in the skew and enable derivations. Setup and hold between the trees are timed by sign-off with the derate.
     - ``signoff`` slack; hold cells counted in the release run record

Release 1.2: the 111 MHz speed grade
------------------------------------

The speed-grade section of the plan was reviewed against the requirements and the whole plan. Cases worked through without a fault were the throughput and latency at 9 ns, the read macros' DOUT to their capture registers, the write macros in clk_mem, the clock-gate enable budgets, the crossings at the unchanged clock ratio, the ``scan_en`` windows, the controller phases, power and hold. Bench runs of these rows are named by their plusargs in design_g111.json for the 111 MHz grade and in design.json for the 100 MHz grade. The release run of 1.2 is full-11 (runs/signoff-8.rst). Row F6 was found after the release by the stream testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The first limits for the grade scaled the port budgets with the period (4.05, 3.6 and 4.95 ns), but the requirements give them in ns and the neighbour blocks are signed off to those values. At the required 5.5 ns the ``mc_wd_ready`` cone into the ``mem_port`` skid and write-data gates has 10 - 5.5 - 0.30 - 0.45 - 0.30 = 3.45 ns, where release 1.1 uses 3.68 ns, so it misses by 0.23 ns. Every ``mc_`` path with less than +1.08 ns in 1.1 fails too. A registered ready does not help, since the sender then loses or repeats a beat, or leaves a bubble after every beat and halves the burst rate.
     - high
     - The grade keeps the budgets of 4.5, 4.0, 5.5 and 16 ns, and ``mc_wd_ready`` stays unregistered. The cone is closed by structure: the skid entry at the tail loads every captured word, so the four skid gates take no path from the port, and only the output register's gate and the D inputs beside the ``mc_wd_*`` pins follow it (specification, Speed grades). On 1.1's layout at the grade that cone read -0.119 ns (runs/gap-111.rst).
     - ``signoff`` timing of ``chain_router_g111`` in func and capture at the slow and fast corners (full-11). The worst ``mc_`` paths at the slow corner are ``mc_wd_ready`` to ``u_mem_port.u_cg_out``'s gate at +1.652 ns and ``mc_cmd_ready`` to the command queue at +2.344 ns; outputs have at least +2.648 ns (runs/signoff-8.rst).
   * - F2
     - The release edge table has one spare edge, because the hold register must be loaded by E11 for the output shift register to copy it at E12. Splitting both the due compare and the release reduction adds two edges, so row 0 leaves a frame late and row 15 lands in another module's frame. A register added outside the rule that a retirement of every tag clears a decision in flight releases a retired tag.
     - medium
     - Neither is split. Timed at the grade, release 1.1's layout failed on the take path from the payload to the slot state, the completion lookup and the frame start's retire-all, and the release reduction and due compare kept positive slack (runs/gap-111.rst). The edge table of Release is unchanged, and no stage register is added to the decision.
     - ``make -f model/murphi/model.mk model`` on the unchanged table (both models passed at 4ae4442: 2,093,132 and 1,559,968 states); the locked bench's ``workload`` (``FIGURE read_gbps`` 3.556 at 9 ns, 3.2 at 10 ns) and ``late`` runs at both grades in full-11.
   * - F3
     - Two configurations under one name share their rows in ``runs/signoff.csv``, so the record check fails one grade on every release run (period 9 against 10 ns, 3.556 against 3.2 Gb/s), and both write one sign-off folder. With one design file the grade's bench runs with clk_frm at 10 ns, so its throughput and power are measured at the wrong grade. The crossing bounds of 5.0 and 10.0 ns are those of the 100 MHz grade.
     - medium
     - The grade has its own configuration, ``signoff/chain_router_g111.toml`` under the name ``chain_router_g111``, and its own design file, design_g111.json, with clocks of 9 and 10 ns and ``+mem_period_ns=10`` in every run that sets no clk_mem period of its own. Both names are recorded. The crossing bounds are 4.5 and 9.0 ns, which serve both grades.
     - ``signoff run`` of both configurations with ``--release`` in full-11, with ``record`` passing for both, and rows of both names in ``runs/signoff.csv``.
   * - F4
     - A configuration counter whose carry is held in a flop reads 0x0000 for one cycle after 0x00FF counts, and a clearing CFG_WR followed by the carry leaves 0x0100 where the interface gives 0.
     - low
     - No counter is changed: the counters' paths keep positive slack at the grade (runs/gap-111.rst), and the worst counter path on the release layout has +0.711 ns. A counter changed later keeps the interface's rules (Registers in the interface).
     - the locked bench's register checks in its ``errors`` and ``workload`` runs at both grades (full-11).
   * - F5
     - With a throughput limit of 3.55 Gb/s, one own frame lost from the workload's 768 gives 3.551 Gb/s and passes, where the same loss fails 3.2 Gb/s at 100 MHz.
     - low
     - The grade's limit is 3.555 Gb/s, the full rate of 3.556 Gb/s as the bench prints it.
     - ``signoff`` goal ``bench_read_gbps`` >= 3.555 of ``chain_router_g111`` (full-11).
   * - F6
     - Found by the stream testbench after the release. The host pacing of releases 1.0 to 1.2 (one READ or WRITE in 9 south frames on average, bursts of up to 8) lets a host send WRITEs in a row. ``mem_port`` takes a WRITE from ``cmd_fifo`` only after the burst before it starts, and back-to-back bursts start 37 clk_mem cycles apart, so each WRITE taken in the acceptance cycle after another adds 5 cycles of lag. The eighth WRITE in a row misses its acceptance cycle, and a run of seven behind another run of seven holds its word in ``cmd_fifo`` 30 cycles after the acceptance before it. A burst of 8 WRITEs followed by the stream dropped a command to ``CMD_FULL`` in 11 of 28 runs, at the grades' own clocks too.
     - medium
     - The specification's host rule, the block unchanged: at most six WRITEs in a row, derived from the lag recurrence with the measured cycle counts (specification, Pacing and Write issue timing). The rule rests on the controller taking a late-presented command at once after an early acceptance. An RTL change that presents the next WRITE while an earlier one waits for its burst, or starts back-to-back bursts without the 5 idle cycles, would lift the rule in a later release and was not made.
     - ``make -f tests/tests.mk pacing-write-rule`` (runs of six at both grades' floors and own clocks, both controller models, 56 runs) and ``pacing-write-rule-bad`` (runs of seven and eight must drop and be counted), both in CI; ``pacing-write-burst`` kept as the failing case of the old rule; ``make -f tests/tests.mk pacing-trace``; ``tests/stream/write_lag.py``
