Runs
====

Each row is one run of the flow on the full-size design. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the locked uncertainties; before the clock tree it uses ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - N_TAGS
     - stage reached
     - WNS clk_frm / clk_mem (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-64
     - b730e19
     - 64
     - synthesis
     -
     -
     -
     -
     -
     - 34,810
     - 1,908,786 with macros
   * - place-64
     - b730e19
     - 64
     - detailed placement
     - +1.03 / not recorded
     - 0
     - not run
     -
     -
     - not recorded
     -
   * - place-48
     - 768edfc
     - 48
     - detailed placement, scan stitched
     - +1.00 / +1.51
     - 0
     - not run
     -
     -
     - 31,001 synthesized, 38,335 placed
     - 643,843 cells, 56.7% utilization
   * - route-1
     - 8b1d1d6 with a local copy of the tree stage
     - 48
     - global route; detailed route stopped at a deprecated option (DRT-0509)
     - +0.61 / +1.13 after global route
     - 0
     - repaired at the tree (186 buffers)
     - 0
     - not run
     - 37,633 placed before the tree
     -
   * - route-2
     - working tree after 8b1d1d6 (tree and route stages being committed)
     - 48
     - detailed route, extracted parasitics
     - +1.24 / +1.44 (fast corner +4.58 / +3.69)
     - 0
     - slow +0.25 / +0.08, fast +0.08 / +0.03
     - 0
     - 0 router markers, 10 antenna violations
     - 39,389 instances with 524 SRAM antenna diodes
     - 58% utilization
   * - route-3, full-1
     - 9e0e38e, back-end scripts being edited
     - 48
     - GDS; whole sign-off run
     - -0.222 (sign-off, slow, max RC) / clk_mem met
     - -1.508
     - shift fast -0.026, func fast +0.041
     - 0
     - 0 DRC, LVS clean, 0 router markers
     - 39,843 placed
     - 57.8% utilization
   * - full-eco
     - 3506e73
     - 48
     - ECO on route-3; whole sign-off run
     - met (slow setup positive)
     - 0
     - shift fast -0.012 (one chain head)
     - 0
     - LVS clean; DRC still running at the time of writing
     - 39,843 plus 28 delay cells
     -
   * - eco-3
     - b5da640
     - 48
     - ECO with chain-head delay cells; whole sign-off run full-eco3, all 29 checks passed but a stale pending row
     - +0.336 (worst over all modes and corners)
     - 0
     - +0.041
     - 0
     - 0 router markers after the incremental route
     - 39,843 plus 36 delay cells
     -
   * - full-r
     - cfa8f44
     - 48
     - clean rebuild with one ``make signoff``; SIGNOFF PASS, every figure equal to runs/signoff.csv
     - +0.336
     - 0
     - +0.041
     - 0
     - 0 DRC, LVS clean
     - 39,879 placed
     - 57.8% utilization
   * - full-2
     - 836d1de
     - 48
     - clean build of the response-drop RTL; sign-off failed on two ECO antenna nets and the record
     - +0.087
     - 0
     - +0.032
     - 0
     - 0 DRC, LVS clean, 2 antenna nets
     - 31,303 synthesized, 40,163 placed
     - 57.9% utilization
   * - full-3
     - 68aa1fc
     - 48
     - ECO with antenna repair; SIGNOFF PASS, recorded runs/signoff.csv
     - +0.087
     - 0
     - +0.032
     - 0
     - 0 DRC, LVS clean, 0 antenna nets
     - 40,165 placed
     - 57.9% utilization
   * - full-4
     - 1ae702c
     - 48
     - bench of S1 to S4 on full-3's database; SIGNOFF PASS with the record
     - +0.087
     - 0
     - +0.032
     - 0
     - 0 DRC, LVS clean, 0 antenna nets
     - 40,165 placed
     - 57.9% utilization
   * - full-5
     - a3b286a
     - 48
     - clean build with the flow timing at sign-off's corner parasitics, shift hold repaired after the tree; SIGNOFF PASS with ``--record``
     - +0.683 / +1.048
     - 0
     - +0.020 (shift, fast corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, strict antenna deck 0 markers
     - 31,303 synthesized, 40,240 placed
     - 57.9% utilization
   * - full-6
     - 935aace
     - 48
     - ECO and views made again on full-5's build; SIGNOFF PASS with the record and the rebuilt views
     - +0.683 / +1.048
     - 0
     - +0.020 (shift, fast corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, strict antenna deck 0 markers
     - 31,303 synthesized, 40,240 placed
     - 57.9% utilization
   * - full-7
     - b61f705
     - 48
     - clean build with the outline goal, nothing pending and the ``scan_en`` settling check; SIGNOFF PASS
     - +0.683 / +1.048
     - 0
     - +0.020 (shift, fast corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, strict antenna deck 0 markers
     - 31,303 synthesized, 40,240 placed
     - 57.9% utilization
   * - full-8
     - db3c7d2
     - 48
     - clean clone at the intended release commit, with ``--release``, the gate-level controller bench and the written constraints; SIGNOFF FAIL on one gatesim item (``test_modes`` on the final netlist)
     - +0.683 / +1.048
     - 0
     - +0.020 (shift, fast corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, strict antenna deck 0 markers
     - 31,303 synthesized, 40,240 placed
     - 57.9% utilization
   * - full-9
     - 13711ee
     - 48
     - release 1.0: clean clone, empty build, ``--release`` with nothing pending; SIGNOFF PASS, views rebuilt byte for byte
     - +0.683 / +1.048
     - 0
     - +0.020 (shift, fast corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, strict antenna deck 0 markers
     - 31,303 synthesized, 40,240 placed
     - 57.9% utilization
   * - full-10
     - c615334
     - 48
     - main after the release (bench, planted faults, documents): clean clone, empty build, ``--release``; SIGNOFF PASS, faults 8 of 8, views rebuilt byte for byte
     - +0.683 / +1.048
     - 0
     - +0.020 (shift, fast corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, strict antenna deck 0 markers
     - 31,303 synthesized, 40,240 placed
     - 57.9% utilization
   * - est-1
     - d3319ca
     - 48
     - from the power grid with the measured signal estimate in placement too; stopped in detailed routing (runs/estimates.rst)
     - +0.048 / not recorded at placement, +0.36 / +1.26 at global route
     - 0
     - +0.06 (fast corner, after the tree)
     -
     -
     - 38,204 placed
     -
   * - est-2
     - c0aed96
     - 48
     - from the power grid, placement on the platform's estimate, the tree and later on the measured one; stopped in the antenna rounds of detailed routing
     - +0.600 / +1.040 at placement, +0.83 / +0.97 at global route
     - 0
     - +0.04 (fast corner, after the tree)
     -
     -
     - 38,458 placed, 39,568 after the tree
     -
   * - g7
     - fb6f716
     - 48
     - gated RTL, gate copies of eight flops within 80 um, tree stage (runs/gating.rst)
     - +0.18 / +0.12 after the tree
     - 0
     - +0.07 / +0.04 after the tree
     -
     -
     - 1,326 gate cells
     -
   * - g9
     - fb6f716
     - 48
     - the same to ECO and a partial sign-off (power, slack, clocks); clock slew 207 ps at the typical corner
     - +0.80 / +0.39 routed in the flow; +0.437 worst in sign-off
     - 0
     - +0.025 worst in sign-off
     - 0
     - 0 router markers
     - 34,349 placed
     - 667,376 um2 cell area
   * - g11
     - 50ab6ef
     - 48
     - estimates that track extraction, repair at global route, gate copies of six flops within 60 um; ECO and a whole sign-off (--record): 26 passed, failed crossings (a merged Gray bit), electrical (gate SCE slew 5.2 ns, a port buffer at 360 fF), clocks (151 ps at one gate), rebuilt, faults (a stale patch)
     - +0.229 / +1.07 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 DRC, LVS clean
     - 25,558 synthesized
     - 675,970 um2 cell area; die 2299.68 x 1542.24 um
   * - g14
     - e6b623f
     - 48
     - outline of 1.0 held; copies of five flops within 60 um; gate enables repaired with scan_en released; to ECO and a partial sign-off (--record): electrical failed on five buffers over 300 fF
     - -0.37 / +0.85 routed before the ECO, +0.519 after (sign-off)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0 router markers
     - 25,558 synthesized, 35,598 placed
     - 685,821 um2 cell area
   * - g16
     - 9129788
     - 48
     - g14 with slew and capacitance mended in the ECO; views, and ``make signoff --record`` on the build (runs/signoff-6.rst)
     - +0.520 / +0.85 (flow, after the ECO)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 DRC, LVS clean; electrical: 2 pins over 300 fF
     - 25,558 synthesized
     - 685,745 um2 cell area at routing
   * - g17
     - 9129788
     - 48
     - g16's ECO with slew and capacitance repaired on placement estimates in place of sign-off's extraction (not kept)
     -
     -
     -
     -
     - 4 pins over 300 fF (flow's extraction)
     -
     -
   * - g18
     - 9129788 and a working copy of ``flow/eco.tcl``
     - 48
     - g16's ECO with repair_design run again on the ECO's own extraction of its routed result, up to three rounds (stopped in the second round, not kept)
     -
     -
     -
     -
     - round 1: 2 pins over; round 2 read 8 pins over, since a second extraction in one session read 1.27 times the first (``adjust_rc`` keeps its last factor); with that reset, the new buffer that repair_design put on the same net was 370 fF once routed
     -
     -
   * - g19
     - 9129788 and a working copy of ``flow/eco.tcl``
     - 48
     - g16's ECO, then each driver over its limit on the ECO's own extraction swapped for the next larger size, in the same session; views and a partial sign-off with ``--record`` (not kept)
     - +0.520 / +0.850 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - electrical passed (``fanout19596`` and ``wire19586`` to ``sg13g2_buf_2``); routing failed: 9,705 Min_Area markers on Metal2 to Metal4, since ``extract_parasitics`` had dropped the router's patches before the database was written
     - 25,558 synthesized
     - 685,950 um2 cell area (sign-off)
   * - g20
     - the commit that adds ``flow/eco_size.tcl``
     - 48
     - g16's ECO, then a sizing session of its own on the ECO's extraction: 2 drivers to ``sg13g2_buf_2``, the wires of the 2 cells that moved taken off and 4 nets routed again; views and a partial sign-off with ``--record``
     - +0.520 / +0.850 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 router markers; electrical passed, worst capacitance 299.3 fF at ``input16932/X`` (300 allowed); DRC and LVS not run
     - 25,558 synthesized, 35,613 placed
     - 685,950 um2 cell area (sign-off)
   * - full-10
     - c18f5a1
     - 48
     - release run of 1.1: clean clone, empty build folder, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release``, 107 minutes (runs/signoff-7.rst)
     - +0.520 / +0.850 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - SIGNOFF PASS, 32 passed: 0 DRC, LVS clean, electrical within (299.3 fF worst)
     - 25,558 synthesized, 35,613 placed
     - 685,950 um2 cell area (sign-off)
   * - g21
     - 48922be
     - 48
     - detailed route, stopped in the antenna rounds: RTL of 1.1 on the 111 MHz constraints (runs/route-111.rst)
     - +0.18 / +0.20 (global route after repair)
     - 0
     - +0.05 (global route, fast)
     - 0
     -
     - 25,564 synthesized
     -
   * - g22
     - 8128c6e
     - 48
     - ECO: the RTL changes of runs/gap-111.rst at 9 / 10 ns
     - -0.01 / +1.06 routed, +0.43 / +1.06 after the ECO (sign-off extraction)
     - -0.02 routed
     - +0.01 (flow, fast)
     - 0
     - 0 router markers
     - 25,749 synthesized, 35,746 routed
     -
   * - g23
     - 2c2a854
     - 48
     - ECO from g22's tree database: power recovery leaves drivers of nets of 200 um or more at their size; views and a partial sign-off of both grades with ``--record``
     - +0.527 / +1.48 at 111 MHz, +1.497 at 100 MHz (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 router markers; electrical passed with no pin inside the 5% margin on the ECO's extraction; DRC and LVS not run
     - 25,743 synthesized, 35,579 placed
     - 686,246 um2 cell area (sign-off)
   * - g24
     - 6208e62
     - 48
     - route from g22's tree database: g23 and no delay cells as repeaters; not used
     - +0.55 / +1.57 (global route after repair)
     -
     - +0.05 (global route, fast)
     - 0
     -
     - 25,743 synthesized
     -
   * - full-11
     - 09e1912
     - 48
     - release candidate of 1.2: clean clone, empty build folder, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release``; repeated g23 (runs/signoff-8.rst)
     - +0.527 / +1.479 at 111 MHz, +1.497 / +2.556 at 100 MHz (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - SIGNOFF PASS for chain_router (32 passed) and chain_router_g111 (31 passed); ``ctl-gls-bad`` failed on its own pattern
     - 25,743 synthesized, 35,579 placed
     - 686,246 um2 cell area (sign-off)
   * - full-12
     - 9e798ad
     - 48
     - release run of 1.2: clean clone, empty build folder, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release``, 126 minutes; repeated full-11 (runs/signoff-8.rst)
     - +0.527 / +1.479 at 111 MHz, +1.497 / +2.556 at 100 MHz (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - SIGNOFF PASS for chain_router (32 passed) and chain_router_g111 (31 passed); every project check passed
     - 25,743 synthesized, 35,579 placed
     - 686,246 um2 cell area (sign-off)
   * - full-13
     - 0ad58e9
     - 48
     - the reset mend with the flow of 1.2, to the ECO and the 100 MHz sign-off run, stopped in its DRC; the reset assertion untimed, -2.115 ns at 111 MHz once timed (runs/signoff-9.rst)
     - +0.070 / +0.950 after the ECO (flow, 111 MHz)
     - 0
     - +0.029 (sign-off, 100 MHz)
     - 0
     - 0 router markers, LVS clean; rebuilt failed (views of 1.2)
     - 25,663 synthesized
     -
   * - full-14
     - 4694086, views 5240d0b
     - 48
     - the flow times and repairs the reset assertion; from full-13's synthesis, the floorplan on; sign-off of both grades with ``--record`` (runs/signoff-9.rst)
     - +0.217 / +0.901 at 111 MHz, +1.187 / +1.978 at 100 MHz (sign-off and views check); reset assertion +0.073 at 111 MHz
     - 0
     - +0.029 (sign-off)
     - 0
     - SIGNOFF PASS for chain_router_g111 (30 passed, ``--record``); chain_router failed only faults (a stale patch), then at b76fd17 SIGNOFF PASS for both (32 and 31 passed)
     - 25,663 synthesized, 35,478 placed
     - 687,081 um2 cell area (sign-off)
   * - full-15
     - 738f9d4
     - 48
     - clean clone, empty build folder, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release``, 64 minutes; repeated full-14 (runs/signoff-9.rst)
     - as full-14
     - 0
     - +0.029 (sign-off)
     - 0
     - SIGNOFF PASS for chain_router (32 passed) and chain_router_g111 (31 passed) under the release bars; every project check passed
     - 25,663 synthesized, 35,478 placed
     - 687,081 um2 cell area (sign-off)
   * - full-16
     - 0f753f1, views fa6feb3
     - 48
     - the claim mend (RTL of c78c484) with the flow of full-14, clean clone, empty build folder; ``--record``; the 100 MHz sign-off passed, the strict antenna check found 8 markers on one gate, and the 111 MHz run did not start (runs/signoff-10.rst)
     - +0.284 / +1.173 at 111 MHz, +1.254 / +2.250 at 100 MHz (views check); flow's figures -0.42 / +0.23 after the ECO, with clear paths that cannot occur
     - 0
     - +0.007 (sign-off, 100 MHz)
     - 0
     - SIGNOFF PASS for chain_router (31 passed, ``--record``); ``antenna-strict`` failed (ratio 200.45 of 200)
     - 25,590 synthesized, 35,419 placed
     - 686,876 um2 cell area (sign-off)
   * - full-17
     - a37ef1e (ECO of eb3a9af)
     - 48
     - full-16's build with the ECO's strict antenna diode, from the ECO on; ``make signoff --record``, 76 minutes (runs/signoff-10.rst)
     - +0.279 / +1.173 at 111 MHz, +1.249 / +2.250 at 100 MHz (sign-off and views check); reset assertion +0.054 at 111 MHz
     - 0
     - +0.007 (sign-off, shift)
     - 0
     - SIGNOFF PASS for chain_router (31 passed) and chain_router_g111 (30 passed), ``--record``; every project check passed, no strict antenna marker
     - 25,590 synthesized, 35,419 placed
     - 686,876 um2 cell area (sign-off)
   * - full-18
     - 9fbcd2d
     - 48
     - clean clone, empty build folder, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release``, 76 minutes; repeated full-17 (runs/signoff-10.rst)
     - as full-17
     - 0
     - +0.007 (sign-off, shift)
     - 0
     - SIGNOFF PASS for chain_router (32 passed) and chain_router_g111 (31 passed) under the release bars; every project check passed
     - 25,590 synthesized, 35,419 placed
     - 686,876 um2 cell area (sign-off)
   * - cb-1
     - 9e798ad + runs/clock-buffers.patch
     - 48
     - study from full-12's tree stage to the ECO, ``CTS_BUFFERS="sg13g2_buf_4 sg13g2_buf_8"``; fails the clock report's clk_frm skew (0.642 ns); not used (runs/clock-buffers.rst)
     - +0.416 at 111 MHz (sign-off timing only)
     - 0
     - +0.031 (sign-off)
     - not read
     - not run
     - 25,743 synthesized
     -
   * - cb-2
     - 9e798ad + runs/clock-buffers.patch
     - 48
     - study from full-12's tree stage to the ECO, ``LEAF_MARGIN=0.10`` (308 leaf buffers to ``sg13g2_buf_8``); 33.42 mW at 111 MHz; a whole sign-off run of ``chain_router_g111`` failed only ``record`` (power moved from 36.216 mW), and ``make signoff-checks`` passed; not in the release (runs/clock-buffers.rst)
     - +0.519 worst at 111 MHz, +1.489 worst at 100 MHz (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 (sign-off drc, 3 of 3)
     - 25,743 synthesized
     - 679,920 um2 cell area (sign-off)
