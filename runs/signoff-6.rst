Release 1.1 candidate
=====================

Run g16 is the last full sign-off of the gated layout. Its build ran synthesis to routing at commit 2087a4c (the outline of 1.0 held), the tree and routing again at e6b623f, and the ECO at 9129788; the placement inputs are the same at all three, so the stages repeat those of a clean build at 9129788. ``make views`` wrote the eight views, which are committed, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` then ran the whole ``signoff`` run beside the project's own checks. It is not the release run: that run, from a clean checkout and an empty build folder with ``--release``, was not made.

Cause and fixes on the way
--------------------------

- g11, the first whole sign-off of a gated layout, failed four checks. A gate copy drove six flops and gave 151 ps of clock slew at the typical corner, so copies now take five. The copies share their gate's test-enable net, which every mode holds by case analysis, so the repair had not seen it (5.2 ns of slew at SCE): it is repaired with the case analysis released, as placement does for the scan flops. The power recovery at global route had downsized a port buffer to 360 fF, so slew and capacitance are repaired after it with placement's margins. Synthesis had merged the write-free FIFO's Gray top bit with the binary one, which is now listed as a synchronized crossing. The planted unreset ``mc_cmd_valid`` patch was rebased onto the gated ``mem_port``.
- g11 had also shrunk the die to 2299.68 x 1542.24 um, since the floorplan sized the core from the smaller gated netlist. The core is now held at release 1.0's outline, which the chip top reserves.
- g14 routed with clk_frm at -0.37 ns before the ECO (the power recovery spent slack that global route overstates, runs/estimates.rst). The ECO's setup repair brought it to +0.52 ns. Five downsized buffers still drove over 300 fF once extracted, so the ECO now repairs slew and capacitance first (g16).

Results
-------

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   FAIL  electrical   19 of 28 items passed, 173 s
   PASS  clocks       15 of 15 items passed, 399 s
   PASS  power        4 of 4 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  lvs          11 of 11 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 3195 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 547 s
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout19596/X 376.8 fF (at most 300), wire19586/X 305.5 fF (at most 300)
   SIGNOFF FAIL chain_router (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record
   
   PASS ctl-gls: slow_1p08V_125C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS ctl-gls: fast_1p32V_m40C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS clock_report
   PASS scan_en_window
   PASS gate_cones: the enables of 1836 functional clock gates start at none of u_tracker.tag_frame* u_tracker.tag_due* u_north.nf_target*
   PASS gate-cones-bad: the 96 tracker enables that read the live bits are reported
   PASS scan-shift: 8 chains, 1720 shifts, longest chain 732 flops, seed 1
   PASS scan-shift: 5715 flops in 8 chains match the report and shift
   PASS scan-shift-bad: all three broken netlists fail
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks
   
   mode     domain   parasitics registers macros   root_ns   reg_min   reg_max      skew   mac_min   mac_max
   func     clk_frm  extracted    4392      6     0.546     1.739     2.391     0.466     1.828     2.100
   func     clk_mem  extracted    1323      6     0.559     1.671     2.309     0.460     1.624     2.043
   shift    clk_frm  extracted    4392      6     0.472     1.667     2.317     0.466     1.756     2.027
   shift    clk_mem  extracted    1323      6     0.470     1.584     2.220     0.460     1.538     1.953
   capture  clk_frm  extracted    4392      6     0.546     1.739     2.391     0.466     1.828     2.100
   capture  clk_mem  extracted    1323      6     0.559     1.671     2.309     0.460     1.624     2.043

Power by group on the workload (``make power-groups``, typical corner), against full-9:

::

   class                         cells         mW
   ungated flops                  1597      7.633
   gated flops                    4118      2.185
   functional clock gates         1836      3.205
   clock buffers                   632     15.401
   clock controllers                28      0.083
   other logic                   27402      2.314
   SRAMs                             6      1.772
   total                                   32.594

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (full-9)
     - 1.1 candidate (g16)
   * - power on the workload, typical corner (mW)
     - 51.7
     - 32.6
   * - clock_power_mw
     - 22.6
     - 18.6
   * - sequential_power_mw
     - 24.7
     - 9.9
   * - combinational_power_mw
     - 2.6
     - 2.3
   * - macro_power_mw
     - 1.8
     - 1.8
   * - cell area (um2)
     - 699,526
     - 685,947
   * - worst setup / hold (ns)
     - +0.683 / +0.020
     - +0.520 / +0.022
   * - insertion clk_frm / clk_mem, func (ns)
     - 2.389 / 2.203
     - 2.391 / 2.309
   * - skew clk_frm / clk_mem (ns)
     - 0.210 / 0.224
     - 0.466 / 0.460
   * - clock buffers and gate cells
     - 1,007 buffers, no gate
     - 632 buffers, 1,836 gate cells
   * - IR drop
     - 0.112%
     - 0.085%

The gated flops and their share of the workload's cycles by group are in the specification (Clock gating, Gated groups), from ``make -f tests/tests.mk gate-activity``, which g16 ran again on its synthesized netlist with the same table.

Failed and not checked
----------------------

- Sign-off's electrical check: two buffers that the ECO's slew and capacitance repair inserted drive 376.8 fF and 305.5 fF at the slow corner once extracted (300 fF allowed). A try that ran the repair on placement estimates (g17, not kept) left four pins over. Nothing else failed.
- The clock buffers went only from 22.6 to 18.6 mW: 632 of them remain, mostly ``sg13g2_buf_16``, on two trees that run every cycle, and the gate cells themselves draw 3.2 mW. Smaller tree buffers were not tried.
- This is not a release run: the build was not empty, the checkout was a worktree, and ``--record`` renewed ``runs/signoff.csv`` instead of comparing it.
- The power figure holds for the read workload; no write stream was run.
