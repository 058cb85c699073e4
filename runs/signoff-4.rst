The outline goal, scan_en and the controllers with delays
=========================================================

Runs full-7 and full-8 rebuilt the design from an empty build folder with one ``make signoff`` each. Full-7 ran at commit b61f705, with the outline goal in the locked limits, nothing pending and the ``scan_en`` settling check. Full-8 ran at commit db3c7d2 in a clean clone, with ``SIGNOFF_ARGS=--release``, and adds the gate-level controller bench, the written constraints and pin order, and the bench that no longer needs a second one. The RTL and the flow scripts up to the ECO are those of full-5, so the layout is the same.

Cause
-----

- The locked limits gained the outline as a goal, ``die_area_um2`` at most 3,640,000 um2, which the die of full-5 (3,634,334 um2) meets.
- Every mode holds ``scan_en`` by case analysis, so its tree to the scan enables and the controllers was timed in no mode.
- The requirement of two pulses per capture and no short phase had been shown only at RTL, with zero-delay cell models.
- At ``--release`` an extra bench counts for neither coverage nor mutants, and three mutants had been caught only by the test-mode bench.
- The constraints of ``flow/sdc/`` source a helper of the sign-off command, which the chip top does not have.
- The pending list held the two cell rows, although the requirements call every cell count an estimate.

Fix
---

- ``make scan-en-window`` releases ``scan_en`` in capture mode on sign-off's slow extraction and holds every scan enable and controller input to 43.7 ns after the fall and 22.8 ns after the rise, the windows that the plan derives (Settling of scan_en).
- ``make -f tests/tests.mk ctl-gls`` runs the controller bench on the routed netlist with the SDF of sign-off's extraction at the slow and fast corners.
- The test-mode cases became the bench run ``test_modes``, and the extra bench entry was removed.
- ``make views`` writes each mode's constraints with every value resolved, and the pin order, and the views check reads them back.
- The plan gives the placed size of 48 tags and its sources, and the pending list is empty.
- ``make signoff`` starts the sign-off run beside the project's own checks once the views are built, which took the whole run from about three hours (full-5) to 96 minutes (full-7).

Results
-------

::

   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels      (full-7)
   FAIL  gatesim      23 of 24 items passed                                 (full-8, --release)
           fail final/test=test_modes,seed=2: BENCH FAIL at 3601.300 ns: mc_cmd_data is 28000000081403e1
   SIGNOFF FAIL chain_router (not signed off): 31 passed; failed: gatesim   (full-8)

   Fall: window 60.0 ns - port budget 16.0 ns - uncertainty 0.3 ns = 43.7 ns from the port.
   Rise: window 40.0 ns - port budget 16.0 ns - uncertainty 1.2 ns = 22.8 ns from the port.
   pins                      count  pin_fall_ns  pin_rise_ns
   SCE of clk_frm flops       4392        4.304        4.917
   SCE of clk_mem flops       1323        4.371        4.969
   u_ctl_frm inputs             11        4.231        3.846
   u_ctl_mem inputs             11        4.233        3.848
   PASS scan_en_window
   PASS scan-en-window-bad: failure lines: 21

   mode     domain   parasitics registers macros   root_ns   reg_min   reg_max      skew
   capture  clk_frm  extracted    4392      6     0.530     1.968     2.389     0.210
   capture  clk_mem  extracted    1323      6     0.609     1.785     2.203     0.224

   PASS ctl-gls: slow_1p08V_125C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS ctl-gls: fast_1p32V_m40C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS ctl-gls-bad: the late output rise and the late mux select both show as short high phases

.. list-table::
   :header-rows: 1

   * - figure
     - full-5
     - full-8
   * - die area (goal at most 3,640,000 um2)
     - 3,634,334 um2, no goal
     - 3,634,334 um2, goal met
   * - setup, slow corner (clk_frm / clk_mem)
     - +0.683 / +1.048 ns
     - +0.683 / +1.048 ns
   * - hold, worst (shift, fast corner)
     - +0.020 ns
     - +0.020 ns
   * - skew and insertion in capture mode
     - not in the record
     - 0.210 / 0.224 ns, 2.389 / 2.203 ns
   * - ``scan_en`` worst arrival
     - not timed
     - 4.97 ns against 22.8 ns
   * - controllers with delays, shortest phase at a leaf
     - not simulated
     - 4.899 ns (slow), 4.986 ns (fast)
   * - mutants caught by the main bench alone
     - 27 of 30
     - 30 of 30
   * - pending rows
     - 2
     - 0
   * - ``make signoff``
     - under three hours
     - 96 minutes (full-7)

Failed and not checked
----------------------

- Full-8 failed one gate-level item, so release 1.0 is not cut. The bench run ``test_modes`` shifts with ``scan_en`` high and then expects the state of the RTL, which has no chains. On the scan-stitched final netlist the shift moves that state through the chains, so ``mc_cmd_data`` and the write beats differ after the capture. The run passes on the RTL and the synthesized netlist. It must reset or reload the state after each shift, and the row stands in the pending list until a whole run passes.
- Every other check of full-8 passed, the project's own checks included, and the rebuilt views equal the committed ones byte for byte.

- The gate-level controller bench annotates only the clock cone, takes one unconditional delay per pin pair, checks no setup or hold, and allows 150 ps of duty-cycle distortion under half a period.
- The written SDC is compared with the flow's at the slow corner only.
