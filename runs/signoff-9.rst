Resets of one domain alone
==========================

Release 1.2 cleared the crossing state of both domains from the AND of the two reset pins, so a pin that fell alone cleared the other domain's crossing flops mid-cycle. Three defects followed. A fall of ``rst_frm_n`` late in a clk_mem cycle dropped ``mc_rd_ready`` before an edge at which a controller with an input delay still took the beat, so the slot kept 31 beats and stayed pending until ``rst_mem_n``. ``cmd_pop`` and ``cmd_data`` could change between clk_mem edges. A retirement of every tag while clk_mem was in reset kept a held response, which then left in a frame of the new count, and counts decided in the cycle before a fall of ``rst_mem_n`` were lost with the tracker's event registers.

The mend (commits e7fbf16 and 0ad58e9):

- The crossing ``reset_sync`` of each domain takes the AND of both pins as the data of its two flops, so a pin that falls alone asserts the crossing reset at the second or third edge of each domain's clock. With both pins low the OR of the pins clears them at once. A first version without that clear left the crossing state unknown at power-up, and the four-state simulation failed on two assertions of ``north_unit``.
- The tracker's event registers and ``rsp_late`` take the clk_frm reset alone.
- ``mc_rd_ready`` still falls at once with either pin, through ``u_rst_ready``, since the locked bench holds it low at every clk_mem edge with a pin low. A first version that let it fall with the crossing reset failed 1,302 such checks in the clk_mem period sweep. Beats are taken on ``ready_taken``, and a beat taken while ``mc_rd_ready`` is low is claimed, so that a controller that held it and presents it again is not counted twice.

The reset testbench (``make -f tests/tests.mk reset-tests``) fails on release 1.2's RTL at each defect (``reset-tests-release-1.2``) and passes on the mend. It is described in the specification (Verification, Reset testbench). Release 1.2 failed these runs at b18c560:

.. list-table::
   :header-rows: 1

   * - run
     - failed on release 1.2
     - message
   * - ``frm_handshake``, burst
     - every fall closer to the edge than the input path (30 of 60 runs at 2 ns, 42 of 60 at 4.5 ns, none at 0 ns)
     - slot 0 stays pending, so the 64th READ is dropped and ``NO_SLOT`` reads 1
   * - ``frm_handshake``, pop
     - none of 120
     -
   * - ``rsp_drop``, offset write and relock
     - 96 of 96
     - the response leaves in frame S of the new count, and until then it takes the response register, so the CFG_RD of ``CFG_RSP_DROP`` gets no response
   * - ``rsp_drop``, SYNC
     - 30 of 48, those with the fall at most 0.95 cycles after e7
     - as above
   * - ``counts``, ``TAG_BAD``, ``LATE``, ``NO_SLOT``
     - 90 of 108, all but the falls 1.02 cycles after the edge
     - the counter reads 0
   * - ``counts``, ``RETIRE_ALL``
     - 42 of 42
     - 0 or 1 where 2 is due

Two mutants of the claim are kept as negative targets. With ``!mc_rd_ready`` stuck at 1 (mutant 93 of sign-off's mutant check, which the locked bench does not catch) every normal-operation stray run fails at aff7922 with ``BEAT_DROP reads 0 after stray repeats of slot 0 beat 24, expected 1``. With the claim never set all 240 burst and stream runs fail, ``BEAT_DROP`` reading 3 in the 138 runs where the controller did not count the first edge's beat and 2 in the 102 where it did. The bench of de5061b, built by hand on that mutant, passed all 300 handshake runs, since it cleared ``BEAT_DROP`` after the reset; the bench now keeps it. A claim that never ends, run once by hand and not kept, failed every stray run after ``rst_frm_n`` with ``BEAT_DROP`` one short. Sign-off's locked bench reaches none of the claim's lines (coverage 99.48% of lines and 99.64% of branches, ``rtl/read_buffer.sv`` lines 80 to 83 uncovered).

Run full-13
-----------

Commit 0ad58e9, with the flow of release 1.2, on the main build. Synthesis to the ECO took 33 minutes on 8 threads. The ECO closed at +0.070 / +0.950 ns (111 MHz, the flow's extraction), and the 100 MHz sign-off run passed every check up to and including LVS except ``rebuilt``, whose committed views were release 1.2's:

::

   PASS  crossings    12 of 12 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  rebuilt      2 of 8 items passed

The assertion of the crossing resets was not timed. OpenSTA leaves out the arcs from a clear pin to Q, so the path from the crossing synchronizer's second flop through a cleared flop to a register that survives had no check. ``scripts/reset_assert_timing.tcl`` times those paths with the arcs enabled, and on full-13's ECO database it failed at both grades:

::

   launch                       check clear_pins  held_ends   judged   slack_ns  endpoint
   u_rst_xfrm.stage2$_DFF_PN0_  setup        932       1732     2534     -2.115  u_cfg.counter[68]$_DFF_PN0_/D
   u_rst_xmem.stage2$_DFF_PN0_  setup         70        104      409      1.006  u_write_buffer.u_free_fifo.g_wr_gray_sync[3].u_sync.stage1$_DFF_PN0_/D
   FAIL u_rst_xfrm.stage2$_DFF_PN0_: max slack -2.115 ns at u_cfg.counter[68]$_DFF_PN0_/D, under 0.000 ns   (111 MHz; -1.180 ns at 100 MHz)

The clear reached ``u_write_buffer.fill_mask[34]`` 3.2 ns after the second flop's Q, through the bypass mux (0.75 ns) and a chain of five ``sg13g2_buf_1`` that placement had laid for the fanout limit, and the fill mask's cone to the write-drop counters took 6.6 ns more. A write dispatched in that cycle could then load a counter with a mix of old and new bits. Endpoints that the same reset clears are held in reset for the whole pulse and are counted, not judged (``held_ends``).

The run was stopped in the 100 MHz run's DRC when a commit of the flow change below under its checkout made its check targets rebuild from the tree stage.

Run full-14
-----------

Commit 4694086 adds ``time_reset_assertion`` to the flow (``flow/open.tcl``): the clear arcs are enabled for repair, the pins' own asynchronous clears stay out, and a false path from each crossing second flop to the data pins of the registers that the same reset clears. Placement, the tree stage, global route and the ECO call it before they repair. Tried first on full-13's tree database, repair took the worst setup slack from -2.219 to +0.052 ns with 123 cells resized and 15 buffers. full-14 ran from a copy of full-13's build in a checkout of its own, from the floorplan on.

.. list-table::
   :header-rows: 1

   * - stage (111 MHz, slow corner)
     - full-13 clk_frm / clk_mem (ns)
     - full-14 clk_frm / clk_mem (ns)
   * - global route, after repair
     - +0.34 / +0.76
     - +0.08 / +0.22
   * - routed, before the ECO
     - -0.050 / +0.950
     - -0.170 / +0.230
   * - after the ECO (flow's extraction)
     - +0.070 / +0.950
     - +0.080 / +0.230

full-14's figures include the clear paths. Its routed worst path (-0.167 ns) runs from ``u_rst_xfrm.stage2`` through the bypass mux, a ``sg13g2_buf_16`` and four ``sg13g2_buf_1`` and ``sg13g2_buf_2`` of placement's fanout repair (2.0 ns to the clear pin), the clear of ``u_tracker.slot_free[10]`` and the free-slot search to ``u_tracker.tag_slot[169]``. That register has no reset and is read only for a live tag, so the path is judged although the same reset clears the live bits. Without the clear paths the routed clk_frm worst is +0.10 ns at ``u_cfg.counter[117]``. The views check, which times without them, reads +0.217 / +0.901 ns in func mode at 111 MHz on sign-off's extraction.

The sign-off runs of full-14 started before its views were committed, so the make was stopped when they started, the views were copied to ``views/`` and committed (5240d0b), and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` was run again in the same checkout, which rebuilt the views equal and ran both grades in turn. The 111 MHz run passed. The 100 MHz run failed only ``faults``, because the planted fault ``drain_ready_gap`` no longer applied to ``rtl/read_buffer.sv``; b76fd17 moves it onto both ready registers, and the bench fails on it as the fault expects (``read slot 0 saw mc_rd_ready low for 95 cycles, beyond the drain bound of 94``).

::

   SIGNOFF PASS chain_router_g111: 30 passed; not applicable: frozen, levels, faults, record
   ERROR faults       9 of 10 items passed, 320 s
           error drain_ready_gap: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL chain_router (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

In a checkout of b76fd17 both runs were repeated on full-14's database without ``--record``, and both passed:

::

   PASS  faults       10 of 10 items passed, 380 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults

Every project check of ``make signoff-checks`` passed on full-14's database, and the power by group ran after the sign-off runs:

::

   PASS ctl-gls: g100 and g111, slow_1p08V_125C and fast_1p32V_m40C, 15 offsets of the scan_en fall each
   PASS ctl-gls-bad: at grade g111, the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench
   PASS clock_report (g100, g111)
   PASS scan_en_window (g100, g111)
   PASS scan-en-window-bad: failure lines: 21
   PASS reset_assert_timing (g100, g111)
   PASS reset-assert-timing-bad: failure lines: 4
   PASS gate-cones-bad: the 96 tracker enables that read the live bits are reported
   PASS scan-shift: 5731 flops in 8 chains match the report and shift
   PASS scan-shift-bad: all three broken netlists fail
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks
   PASS power-groups-bad: the tracker frame flops without power are reported

The assertion of the crossing resets on full-14 (``make reset-assert-timing``, 111 MHz):

::

   launch                       check clear_pins  held_ends   judged   slack_ns  endpoint
   u_rst_xfrm.stage2$_DFF_PN0_  setup        932       1732     2534      0.073  u_cfg.counter[84]$_DFF_PN0_/D
   u_rst_xfrm.stage2$_DFF_PN0_   hold        932       1732     2519      0.315  u_cfg.rsp_reg[0]$_DFF_P_/SCD
   u_rst_xmem.stage2$_DFF_PN0_  setup         70        104      409      1.217  u_read_buffer.u_cpl_fifo.g_wr_gray_sync[4].u_sync.stage1$_DFF_PN0_/D
   u_rst_xmem.stage2$_DFF_PN0_   hold         70        104      395      0.120  u_read_buffer.beat_count[202]$_DFF_PN0_/SCD

Results of full-14 and release 1.2
----------------------------------

Sign-off's figures at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - full-14 at 111 MHz
     - full-14 at 100 MHz
     - 1.2 at 111 MHz (full-12)
   * - setup, worst of the block
     - +0.217 ns (``u_south.payload[68]`` to a tracker entry's count gate)
     - +1.187 ns (the same path)
     - +0.527 ns (read macro DOUT to ``u_north.capture``)
   * - setup, clk_mem (views check, func)
     - +0.901 ns
     - +1.978 ns
     - +1.479 ns
   * - reset assertion, setup / hold (project check)
     - +0.073 / +0.120 ns
     - +0.544 / +0.120 ns (a crossing bound of 4.5 ns)
     - not timed
   * - hold, fast corner
     - +0.029 ns (shift), +0.034 ns (func)
     - the same
     - +0.030 / +0.043 ns
   * - power on the workload, typical corner
     - 36.37 mW: clock 20.72, sequential 11.14, combinational 2.54, SRAMs 1.96 (goal 38.9)
     - 32.76 mW: clock 18.65, sequential 10.04, combinational 2.30, SRAMs 1.77 (goal 35)
     - 36.22 mW
   * - cell area
     - 687,081 um2
     - the same layout
     - 686,246 um2
   * - synthesized / placed cells
     - 25,663 / 35,478
     - the same
     - 25,743 / 35,579
   * - insertion clk_frm / clk_mem, func
     - 2.422 / 2.208 ns
     - the same
     - 2.485 / 2.238 ns
   * - skew clk_frm / clk_mem, func
     - 0.498 / 0.431 ns
     - the same
     - 0.540 / 0.413 ns
   * - clock slew at register pins, typical
     - 130 ps
     - the same
     - 126 ps
   * - static IR drop, worst rail
     - 0.086% (1.04 mV)
     - 0.078% (0.93 mV)
     - 0.093%
   * - worst slew (sign-off)
     - 0.457 of 0.595 ns at an SRAM ``B_ADDR``
     - the same
     - 0.480 of 0.595 ns
   * - mutants, coverage
     - 27 of 30 and 17 of 20; 100% of lines and branches
     - 27 of 30 and 17 of 20; 99.48% of lines, 99.64% of branches
     - 27 of 30 and 18 of 20; 100%

The worst setup path of clk_frm moved from the read macros to the tracker entries' count gates, whose enable takes a READ's tag from the south payload. The new survivor is mutant 93 (the claim taken on every beat), which the reset testbench's stray test catches (``reset-stray-repeat-mutant``). The 100 MHz bench does not reach the claim's four lines, while the 111 MHz bench does.

Run full-15
-----------

A clean clone of 738f9d4 (main with the records of full-14) and an empty build folder ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` in 64 minutes on 8 threads. Synthesis, the routed slack and the ECO's DEF equal full-14's, the views rebuilt equal the committed ones, and the power by group is the same. Both sign-off runs passed under the release bars, and every project check passed:

::

   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults
   PASS reset_assert_timing (g100, g111)
   PASS reset-assert-timing-bad: failure lines: 4
   PASS ctl-gls-bad: at grade g111, the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench
   PASS scan-shift: 5731 flops in 8 chains match the report and shift
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks
