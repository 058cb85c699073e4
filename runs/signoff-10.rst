The beat claim after a counted beat
===================================

The reset mend of full-14 takes beats around a fall of ``rst_frm_n`` on ``ready_taken`` and claims a beat taken while ``mc_rd_ready`` is low, so that a controller that did not count it and presents it again is not counted twice. The claim ended only with a beat that passed with ``mc_rd_ready`` high. When the controller had counted the claimed beat (its input path still saw ``mc_rd_ready`` high) and nothing else was in flight, no such beat came, and the claim outlived the reset. After the walk, the first beat of the same slot and number of a later read was ignored as its repeat: that read was released with every CRC of its 16 rows inverted and the first read's data in the row of that beat, ``LATE`` counted 1, and the slot stayed pending, so the next READ took slot 1.

A controller that did not count the beat holds it at every following edge while ``mc_rd_ready`` is low, and one that counted it never presents it again. Commit c78c484 therefore ends the claim at the first clk_mem edge at which ``mc_rd`` does not present the claimed slot and beat with ``mc_rd_valid`` high and ``mc_rd_ready`` low. The held beat's pass with ``mc_rd_ready`` high is still ignored, at the edge that ends the claim. The other state that the mend added (``ready_taken``, the tracker's event registers and ``rsp_late``) is loaded at every edge, and ``u_rst_ready`` is a synchronizer, so none of it can outlive what it guards.

Tests
-----

The reset testbench's ``claim_reuse`` run (``make -f tests/tests.mk reset-claim-reuse``) returns a read's beats with beat b last and nothing else outstanding, lets ``rst_frm_n`` fall closer to that beat's edge than the controller's input path, and after the walk sends a READ to the same slot whose beat b comes first. On the RTL of 9950f30 all 2,496 runs failed, for every b at both grades, with four messages (b = 13, 1 ns, 9 and 10 ns clocks)::

   BENCH FAIL claim_reuse: row 6 of READ 1 after the reset (north frame 424): beat 13 reads 0c2352108029490e, expected 925ad46f2f17997f as sent, the data of READ 0 before the reset
   BENCH FAIL claim_reuse: 16 of 16 rows of READ 1 after the reset have a bad CRC, 16 of them inverted, expected none
   BENCH FAIL claim_reuse: LATE reads 1 after the release of READ 1, expected 0
   BENCH FAIL claim_reuse: READ 2 after the release of READ 1 took read slot 1, expected slot 0

``reset-claim-outlives`` keeps that failure as a negative target, on the claim's old clear applied by a committed patch. At commit 8c842ce every target of the reset testbench passed on the mended RTL:

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - result
   * - ``reset-tests`` (``reset-claim-reuse`` included)
     - 3,496
     - all pass
   * - ``reset-tests-release-1.2``
     - 334
     - every run fails with its message, as it must
   * - ``reset-claim-mutant``
     - 240
     - every run fails with both messages, as it must
   * - ``reset-claim-outlives``
     - 2,496
     - every run fails with the four messages, as it must
   * - ``reset-stray-repeat-mutant``
     - 6
     - every run fails with its message, as it must

Mutant 93 (the claim taken on every beat) now differs from the design only when a beat repeats at the very next edge, since its claim of a beat taken with ``mc_rd_ready`` high ends at that edge. The stray runs with the repeat 1 and 4 cycles later pass on it (12 of 18), so ``reset-stray-repeat-mutant`` runs the stray at the next edge only (6 runs), where every run fails. Mutant 93 still survives the locked bench.

The locked bench passed at both grades (17 of 17 items each, 3.2 and 3.556 Gb/s), and CI passed at fa6feb3 (22 minutes on 4 threads, a clean clone with an empty HOME), with the clk_mem period sweep with assertions at both grades, the four-state simulation and the stream testbench's targets. The Murphi models hold no rule of the beat handshake and were not run.

Run full-16
-----------

Commit 0f753f1 (the RTL of c78c484 with the flow of full-14) in a clean clone with an empty build folder, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``. Synthesis gave 25,590 cells (25,663 on full-14). The flow's own figures at 111 MHz, slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - clk_frm / clk_mem (ns)
   * - global route, after repair
     - +0.04 / +0.44
   * - routed, before the ECO
     - -0.26 / +0.23
   * - after the ECO (the ECO's extraction)
     - -0.42 / +0.23

The flow's worst paths both before and after the ECO start at ``u_rst_frm.stage2`` and ``u_rst_mem.stage2``, the synchronizers of each pin's own reset, and run through the clear of a flop to a register that the same reset clears (``u_rst_frm.stage2`` through ``u_south.dsp_wdata`` to ``u_cfg.counter[107]``, -0.42 ns after the ECO). ``time_reset_assertion`` enables every clear arc and takes out only the synchronizers' own clears, so the timer also launches a fall at those flops' clock pins. Their Q cannot fall at a clock edge, since the first flop's D is tied high and the pin clears both asynchronously, so these paths do not exist. With ``set_false_path -fall_through`` on the Q of ``u_rst_frm``, ``u_rst_mem`` and ``u_rst_ready`` added in a session of its own on full-17's ECO database (``scripts/own_reset_falls.tcl``), the flow's figures read +0.06 / +1.18 ns, the worst being the crossing reset's clear of ``u_tracker`` to ``u_tracker.beat_tag[2]``, a register without reset. Sign-off, which leaves the clear arcs out, and ``make reset-assert-timing``, which launches only at the crossing synchronizers, are not affected. The flow was not changed, so the ECO spent its repair on those paths, and the global-route estimate against the routed figure (0.30 ns apart on clk_frm, 0.21 on clk_mem) compares figures that both include them.

The views were committed (fa6feb3), the make was started again in the same checkout, and the 100 MHz sign-off run passed (``SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, levels, record``). The project's strict antenna check failed:

::

   Ant.b_Metal4         2
   Ant.b_Metal5         2
   Ant.b_TopMetal1      2
   Ant.b_TopMetal2      2
   FAIL antenna-strict: 8 markers

All eight markers sit on the two gate shapes of the GATE input of ``u_tracker.g_slot[2].u_cg_tag.u_cell``, at a cumulative ratio of 200.45 against 200, nearly all of it Metal4 (196.7). The enable net reaches five copies of that gate over 245 um of Metal4 and 138 um of Metal5. ``check_antennas`` reads 47.5 on Metal4 for the same net, with the LEF's gate area and the driver counted as protection, so neither the router's repair nor the ECO's touches it. The make stopped there, and the 111 MHz sign-off run did not start.

Run full-17
-----------

Commit eb3a9af gives the ECO a list of gate pins that get a diode (``flow/eco_antenna_pins.txt``, which joins the ECO's fingerprint). ``eco.tcl`` puts an ``sg13g2_antennanp`` beside each listed cell, connects it to the pin's net, takes the net's wires off and routes it again with the rest of the ECO. full-17 is full-16's build copied into a checkout of a37ef1e (with the views of the diode's layout), so the flow ran again from the ECO only. The ECO's route ended with 0 markers, and the strict antenna check passed (``PASS antenna-strict: no marker``). The views check reads func setup +0.279 / +1.173 ns at 111 MHz and +1.249 / +2.250 ns at 100 MHz.

The make ran the views check, ``make signoff-checks`` and the two sign-off runs with ``--record``, one after the other, in 76 minutes on 8 threads. Both passed, and every project check passed:

::

   SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS chain_router_g111: 30 passed; not applicable: frozen, levels, faults, record
   PASS ctl-gls: g100 and g111, slow_1p08V_125C and fast_1p32V_m40C, 15 offsets of the scan_en fall each
   PASS ctl-gls-bad: at grade g111, the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench
   PASS reset_assert_timing (g100, g111)
   PASS reset-assert-timing-bad: failure lines: 4
   PASS scan-shift: 5731 flops in 8 chains match the report and shift
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks
   PASS power-groups-bad: the tracker frame flops without power are reported

The assertion of the crossing resets on full-17 (``make reset-assert-timing``, 111 MHz):

::

   launch                       check clear_pins  held_ends   judged   slack_ns  endpoint
   u_rst_xfrm.stage2$_DFF_PN0_  setup        932       1702     2562      0.054  u_tracker.beat_tag[2]$_DFF_P_/D
   u_rst_xfrm.stage2$_DFF_PN0_   hold        932       1702     2548      0.194  u_rst_frm.stage1$_DFF_PN0_/SCD
   u_rst_xmem.stage2$_DFF_PN0_  setup         70        101      414      0.887  u_write_buffer.u_free_fifo.g_wr_gray_sync[4].u_sync.stage1$_DFF_PN0_/D
   u_rst_xmem.stage2$_DFF_PN0_   hold         70        101      400      0.181  u_read_buffer.u_cpl_fifo.storage[3][4]$_DFFE_PP_/SCD

Run full-18
-----------

A clean clone of 9fbcd2d (main with full-17's record) and an empty build folder ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` in 76 minutes on 8 threads, beside a CI run for part of it. The routed DEF and the ECO's DEF equal full-16's and full-17's, and the views rebuilt equal the committed ones. Both sign-off runs passed under the release bars, ``record`` against full-17's figures among them, and every project check passed:

::

   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults
   PASS antenna-strict: no marker
   PASS reset-assert-timing-bad: failure lines: 4
   PASS ctl-gls-bad: at grade g111, the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench

Results of full-17 and full-14
------------------------------

Sign-off's figures at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - full-17 at 111 MHz
     - full-17 at 100 MHz
     - full-14 at 111 MHz
   * - setup, worst of the block
     - +0.279 ns (``u_south.payload[69]`` to ``u_cfg.counter[121]``)
     - +1.249 ns (the same path)
     - +0.217 ns
   * - setup, clk_mem (views check, func)
     - +1.173 ns
     - +2.250 ns
     - +0.901 ns
   * - reset assertion, setup / hold (project check)
     - +0.054 / +0.181 ns
     - +0.591 / +0.181 ns
     - +0.073 / +0.120 ns
   * - hold, fast corner
     - +0.007 ns (shift, ``scan_in[0]`` to ``u_north.capture[64]`` SCD), +0.031 ns (func)
     - the same
     - +0.029 / +0.034 ns
   * - power on the workload, typical corner
     - 36.36 mW: clock 20.67, sequential 11.16, combinational 2.58, SRAMs 1.96
     - 32.75 mW: clock 18.60, sequential 10.05, combinational 2.32, SRAMs 1.77
     - 36.37 mW
   * - cell area
     - 686,876 um2
     - the same layout
     - 687,081 um2
   * - synthesized / placed cells
     - 25,590 / 35,419
     - the same
     - 25,663 / 35,478
   * - insertion clk_frm / clk_mem, func
     - 2.380 / 2.262 ns (tree stage 2.340 / 2.290)
     - the same
     - 2.422 / 2.208 ns
   * - skew clk_frm / clk_mem, func
     - 0.415 / 0.416 ns
     - the same
     - 0.498 / 0.431 ns
   * - clock slew at register pins, typical
     - 134 ps
     - the same
     - 130 ps
   * - static IR drop, worst rail
     - 0.110% (1.32 mV, VDD)
     - 0.099% (1.19 mV)
     - 0.086%
   * - worst slew (sign-off)
     - 0.464 of 0.595 ns at an SRAM ``B_ADDR``
     - the same
     - 0.457 of 0.595 ns
   * - mutants, coverage
     - 27 of 30 and 17 of 20; 100% of lines and branches
     - 27 of 30 and 17 of 20; 99.48% of lines, 99.27% of branches
     - 27 of 30 and 17 of 20; 100%

The survivors are the same as on full-14 (1, 5, 9, 93, 99 and 109). At 100 MHz the locked bench still reaches none of the claim's lines (``rtl/read_buffer.sv`` lines 82 to 86 uncovered).

Not run: the Murphi models (no rule of theirs changed), and ``make antenna-strict-bad`` and ``make power-write-stream``, which are outside ``make signoff``.
