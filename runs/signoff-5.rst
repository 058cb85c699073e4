Release 1.0
===========

Run full-9 is the release run. Commit 13711ee was cloned into a clean checkout, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran from an empty build folder: synthesis to GDS, the ECO, the hand-off views, then the ``signoff`` run beside the project's own checks. The RTL and flow scripts are those of full-8, so the layout and every figure repeat.

Cause
-----

Full-8 failed one gate-level item, the bench run ``test_modes`` on the final netlist. The run shifted with clk_scan cycles between its captures and then expected the state that the RTL keeps, since the RTL has no chains. On the scan-stitched netlist each scan edge moves every chained flop and can write the SRAMs, so the command and write beats after the capture differed.

Fix
---

- Before each capture whose outcome is checked, ``scan_en`` is high for one clk_scan period with clk_scan stopped. That clears the controllers and leaves the chained flops alone, so the capture starts from the state that the bench built.
- One shift of 16 clk_scan cycles and a capture of both clocks end the run. The bench treats the state as unknown there and judges only when the outputs move. Both resets then fall in test mode, where the bypass must clear every output at once, and rise in functional mode. The controller side must then stay idle and the repeater must pass the link words again.
- clk_scan still runs in functional mode while the write burst starts, so a clock mux that lets clk_scan through in func mode is caught as before.

Results
-------

::

   PASS  gatesim      24 of 24 items passed, 481 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  faults       4 of 4 items passed, 333 s
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels      (--release, nothing pending)
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks

   mode     domain   parasitics registers macros   root_ns   reg_min   reg_max      skew
   func     clk_frm  extracted    4392      6     0.530     1.968     2.389     0.210
   func     clk_mem  extracted    1323      6     0.609     1.785     2.203     0.224

   PASS views-sdc: every written SDC reads cleanly and times as its mode's own constraints
   PASS ctl-gls: slow_1p08V_125C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS ctl-gls: fast_1p32V_m40C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS scan-shift: 5715 flops in 8 chains match the report and shift

The eight files under ``views/`` were rebuilt byte for byte (``cmp`` on each, and ``signoff``'s rebuilt check, 8 of 8).

.. list-table::
   :header-rows: 1

   * - figure
     - full-8
     - full-9
   * - ``signoff``
     - FAIL, gatesim 23 of 24
     - PASS at ``--release``, gatesim 24 of 24
   * - setup, slow corner (clk_frm / clk_mem)
     - +0.683 / +1.048 ns
     - +0.683 / +1.048 ns
   * - hold, worst (shift, fast corner)
     - +0.020 ns
     - +0.020 ns
   * - die area
     - 3,634,334 um2
     - 3,634,334 um2
   * - power on the workload, IR drop
     - 51.7 mW, 0.112%
     - 51.7 mW, 0.112%
   * - mutants, coverage
     - 30 of 30, 20 of 20, 100%
     - 30 of 30, 20 of 20, 100%
   * - ``make signoff`` from an empty build folder, 8 threads
     - 96 minutes (full-7)
     - 105 minutes, with CI running beside it for 17 of them

Failed and not checked
----------------------

- Nothing failed in full-9. The open items that the README lists stand as before.
- The run judges the chains only through the separate scan shift simulation. The main bench's test-mode run no longer carries checked state across a shift with clk_scan edges, since the contents of the chains are not known to it.

After the release
-----------------

Main then changed the testbench, its planted faults and the documents: a derived bound on the cycles with ``mc_rd_ready`` low in a read, a command idle check that follows ``mem_port``'s rule for holding a WRITE back, and four planted faults for the bench's own checks. Run full-10 built commit c615334 the same way as the release, in 102 minutes::

   PASS  faults       8 of 8 items passed, 578 s
   PASS  gatesim      24 of 24 items passed, 349 s
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels      (--release, nothing pending)
   PASS antenna-strict: no marker

Every figure equals full-9's, and the eight views were rebuilt byte for byte.

