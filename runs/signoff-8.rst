Release 1.2
===========

Release 1.2 adds the 111 MHz speed grade (clk_frm 9 ns, clk_mem 10 ns) to the 100 MHz grade on one netlist and one layout. Its release runs cloned the release commit into a clean checkout and ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` from an empty build folder: synthesis to GDS at the 111 MHz constraints, the ECO and its sizing session, the hand-off views of both grades, then the ``signoff`` runs of ``chain_router`` (100 MHz) and ``chain_router_g111`` (111 MHz) side by side beside the project's own checks, and the power by group of each grade.

Run full-11
-----------

Commit 09e1912. The flow repeated run g23 stage by stage: synthesis, the tree database and the routed slack equal g22's and g23's (+0.53 / +1.48 ns before the ECO), the sizing session found no pin inside the 5% margin, and the views rebuilt equal the committed ones.

::

   limit margin on the ECO's extraction: 0 pins inside
   views: the timing models written at both grades are equal but for the library name
   PASS views-sdc: every written SDC reads cleanly and times as its mode's own constraints

   PASS  rebuilt      8 of 8 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          11 of 11 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults

It failed in the project's own checks. ``ctl-gls-bad`` planted a rise 2.5 ns late at the clk_frm controller's output, and the bench failed as it should, but the target looks for the bench's message with a high phase of 2.x ns, and at the 111 MHz grade the root read 1.997 ns:

::

   sim_00: ERROR 18.532 ns clk_frm root: high phase of 1.997 ns, under half the functional period
   FAIL ctl-gls-bad: the late rise at the clk_frm controller output went unseen

Commit 9e798ad matches 1.x and 2.x ns. On full-11's database the target then passed with all four faults seen. The checks that the failure had cut off were run on full-11's database by hand and passed: the clock report and the ``scan_en`` settling check at both grades, the gate cones, the gate activity, the scan shift simulation, the views' planted faults and the strict antenna check (see below).

Run full-12
-----------

Commit 9e798ad, the release commit of 1.2 (tag ``v1.2``). The build took 126 minutes on 8 threads. Every stage repeated full-11: synthesis, the tree database, the routed slack, the ECO's DEF and the power by group are equal, and the views rebuilt equal the committed ones. Both sign-off runs passed, and every project check passed:

::

   SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels
   PASS ctl-gls: g100 and g111, slow_1p08V_125C and fast_1p32V_m40C, 15 offsets of the scan_en fall each
   PASS ctl-gls-bad: at grade g111, the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench
   PASS clock_report (g100, g111)
   PASS scan_en_window (g100, g111)
   PASS scan-en-window-bad: failure lines: 21
   PASS gate-cones-bad: the 96 tracker enables that read the live bits are reported
   PASS scan-shift-bad: all three broken netlists fail
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks
   PASS power-groups-bad: the tracker frame flops without power are reported

The figures below are full-11's and hold for full-12.

Results of the 1.2 layout
-------------------------

Sign-off's figures of full-11, at the slow corner unless stated. Release 1.1 is run full-10, signed off at 100 MHz only.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 111 MHz
     - 1.2 at 100 MHz
     - 1.1 at 100 MHz (full-10)
   * - setup, clk_frm
     - +0.527 ns (read macro DOUT to ``u_north.capture``)
     - +1.497 ns
     - +0.520 ns (tracker)
   * - setup, clk_mem
     - +1.479 ns (``u_read_buffer.in_slot`` to ``beat_count``)
     - +2.556 ns
     - +0.850 ns (``mc_wd_ready`` to the ``mem_port`` gates)
   * - hold, clk_frm / clk_mem (fast corner)
     - +0.030 / +0.043 ns
     - +0.030 / +0.043 ns
     - +0.022 ns
   * - worst ``mc_`` path
     - +1.652 ns, ``mc_wd_ready`` to ``u_mem_port.u_cg_out``'s gate
     -
     - -0.119 ns at the 111 MHz grade (runs/gap-111.rst)
   * - power on the workload, typical corner
     - 36.22 mW: clock 20.63, sequential 11.07, combinational 2.56, SRAMs 1.96 (goal 38.9)
     - 32.62 mW: clock 18.57, sequential 9.98, combinational 2.31, SRAMs 1.77 (goal 35)
     - 32.59 mW: clock 18.6, sequential 9.9, combinational 2.3, SRAMs 1.8
   * - cell area
     - 686,246 um2
     - 686,246 um2
     - 685,950 um2
   * - insertion clk_frm / clk_mem, func
     - 2.485 / 2.238 ns
     - 2.485 / 2.238 ns
     - 2.391 / 2.309 ns
   * - skew clk_frm / clk_mem, func
     - 0.540 / 0.413 ns
     - 0.540 / 0.413 ns
     - 0.466 / 0.460 ns
   * - clock slew at register pins, typical
     - 126 ps
     - 126 ps
     - 132 ps
   * - static IR drop
     - 0.093%
     - 0.084%
     - 0.085%
   * - worst slew and capacitance (sign-off)
     - 0.480 of 0.595 ns at an SRAM ``A_DIN``; 253.9 of 300 fF at ``u_north.capture[114]``
     - the same
     - 299.3 of 300 fF at ``input16932``
   * - mutants, coverage
     - 27 of 30 and 18 of 20; 100% of lines and branches
     - the same
     - 27 of 30 and 18 of 20; 100%

Both sign-off runs of full-11 passed, and the 100 MHz run's faults check passed all ten planted faults:

::

   PASS  faults       10 of 10 items passed, 612 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels

Power by class of cell on each grade's workload (``make power-groups``, full-11):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - 111 MHz (mW)
     - 100 MHz (mW)
     - 1.1, 100 MHz (mW)
   * - ungated flops
     - 1,598
     - 8.604
     - 7.746
     - 7.633
   * - gated flops
     - 4,118
     - 2.395
     - 2.163
     - 2.185
   * - functional clock gates
     - 1,767 (1.1: 1,836)
     - 3.414
     - 3.074
     - 3.205
   * - clock buffers
     - 638
     - 17.199
     - 15.479
     - 15.401
   * - clock controllers
     - 28
     - 0.092
     - 0.083
     - 0.083
   * - other logic
     - 27,430
     - 2.555
     - 2.305
     - 2.314
   * - SRAMs
     - 6
     - 1.957
     - 1.772
     - 1.772
   * - total
     -
     - 36.216
     - 32.622
     - 32.594

The skid gates of ``mem_port`` draw 0.001 mW at either grade, so loading every captured word into the tail entry costs nothing on the read workload.

Insertion, skew and hold do not depend on the grade. No pin is above 95% of its slew or capacitance limit in sign-off's extraction (the release record's margin, specification, Slew and capacitance margin).

The worst path classes at the 111 MHz grade, func mode (``scripts/gap_report.tcl`` and ``gap_paths.py`` on full-11's sign-off database and slow SPEF):

- Read macro DOUT to the capture registers of ``u_north`` (128 endpoints, +0.526 to +0.709 ns, no logic between). This is the path that the plan expected to set the grade.
- The tracker's free-slot search to the registered live-bit lookup (+0.631 ns) and to the slot state (+0.957 ns), and the write buffer's fill mask to the configuration counters (+0.711 ns).
- clk_mem: the read buffer's completion slot to its beat counts (+1.479 ns).

Project checks on full-11's database:

::

   PASS ctl-gls: g100 slow_1p08V_125C, 15 offsets of the scan_en fall, two pulses per capture at root, leaf and gated register, none behind a closed gate, no short phase
   PASS ctl-gls: g111 slow_1p08V_125C, 15 offsets of the scan_en fall, ...
   probe           high_ns   low_ns limit_ns      (111 MHz, slow)
   clk_frm root      4.497    4.503    4.350
   clk_frm leaf      4.532    4.468    4.350
   clk_mem leaf      5.037    4.963    4.850
   PASS ctl-gls-bad: at grade g111, the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench
   PASS clock_report      (both grades: insertion 2.485 / 2.238 ns, skew 0.540 / 0.413 ns in func)
   PASS scan_en_window    (fall 6.63 ns and rise 7.48 ns worst arrival, against 43.70 / 37.73 and 22.80 ns)
   PASS scan-en-window-bad: failure lines: 21
   PASS gate_cones: the enables of 1767 functional clock gates start at none of u_tracker.tag_frame* u_tracker.tag_due* u_north.nf_target*
   PASS gate-cones-bad: the 96 tracker enables that read the live bits are reported
   PASS gate-activity: 285 functional clock gates
   PASS scan-shift: 5716 flops in 8 chains match the report and shift
   PASS scan-shift-bad: all three broken netlists fail
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks
   PASS power-groups-bad: the tracker frame flops without power are reported
   PASS antenna-strict: no marker

Failed and not checked
----------------------

- full-11 failed on its own negative target, as above. The hand runs on its database were made from a checkout of 09e1912 with the fixed pattern taken from 9e798ad for ``ctl-gls-bad`` only.
