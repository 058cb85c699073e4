Flow timing at sign-off's parasitics
====================================

Run full-5 rebuilt the design from an empty build folder with a flow that estimates and extracts parasitics as sign-off does, repairs shift-mode hold in a session of its own, and takes its ECO shift-hold cells from a list of endpoints. The RTL is that of the freeze (836d1de); the bench is the one of commit 8626a11, which holds over the clk_mem range of the specification.

Cause
-----

Up to full-4, every stage of the flow timed with the platform's nominal RC. Those values give each via 2 ohms, where the technology LEF and sign-off give Via1 to Via4 20 ohms, and sign-off's slow corner has 12% more capacitance than nominal. On the routed database of full-3 the flow's own extraction read -0.25 ns on clk_frm, sign-off's -0.97 ns, and the ECO had to repair the tracker's slot table from -0.97 ns. Extracting the same database with the LEF's cut resistance and the capacitance scaled by 1.12 gave -0.97 ns on the same endpoint (``u_tracker.slot_tag[99]``), so these two settings account for the whole difference.

The tree stage also repaired shift-mode hold after reading ``shift.sdc`` on top of func mode's constraints. OpenSTA adds to the constraints that it has read, so the repair ran on a mix of both modes, and its report showed a false -1.54 ns on the asynchronous group.

Fix
---

- ``flow/rc.tcl`` sets the estimates of each corner (capacitance at 1.12 and 0.88 of nominal, cut resistance from the technology LEF), and extracts once and writes one SPEF a corner scaled by the same factors. Every stage, the clock report and the ECO use it.
- ``flow/shift_hold.tcl`` repairs shift-mode hold after the tree in its own session (``4_1_cts.odb`` to ``4_cts.odb``).
- ``flow/eco_shift.tcl`` times the routed database in shift mode with sign-off's extraction and lists the hold endpoints within 30 ps. The ECO puts one delay cell in front of each, in place of cells on every synchronizer first stage and chain head by name.
- The ECO writes its netlist without fill cells.

Results
-------

Slack of clk_frm at the slow corner, worst endpoint:

.. list-table::
   :header-rows: 1

   * - stage
     - full-3 (nominal RC)
     - full-5 (corner RC)
   * - detailed placement
     - +0.05
     - +0.60
   * - after the tree and repair
     - +0.08
     - +0.47
   * - global route, estimated
     - +0.37
     - -0.18
   * - detailed route, the flow's extraction
     - -0.25
     - +0.68
   * - detailed route, sign-off's extraction
     - -0.97
     - +0.68
   * - after the ECO, sign-off
     - +0.087
     - +0.683

The flow's extraction now equals sign-off's. The worst path after the ECO ends at ``u_tracker.tag_slot[86]``; clk_mem has +1.048 ns. No setup repair ran at placement, after the tree or in the ECO (``RSZ-0098 No setup violations found``), so the better slack comes from placement itself. We read it as the work of timing-driven global placement, which now weights the tracker's nets by slacks at the corner's parasitics, but we have not traced it further. The global-route estimate is 0.86 ns more pessimistic than extraction, so it should not be taken as the routed slack.

Shift-mode hold after the tree:

::

   Shift mode after the tree, before repair
   fast   hold   clk_scan          -0.060      -0.160        4
   Shift mode after repair
   fast   hold   clk_scan           0.050       0.000        0

On the routed database, sign-off's extraction left one shift-hold endpoint within 30 ps (``u_tracker.tag_beats[205]`` scan input), so the ECO placed one delay cell where full-3 had placed 36.

The project's own checks passed in the same ``make signoff``: the clock controller bench, the four-state check, the scan shift of 8 chains (5,715 flops) with both broken netlists failing, the hand-off views, and the new strict antenna check (no marker). ``make antenna-strict-bad`` removed the 524 SRAM diodes from the same database and found 212 markers (Ant.b on Metal2 to TopMetal2), so the check can fail.

Skew and insertion on the ECO database, with the corner's extraction:

::

   mode     domain   root_ns   reg_min   reg_max      skew
   func     clk_frm    0.530     1.968     2.389     0.210
   func     clk_mem    0.609     1.785     2.203     0.224
   shift    clk_frm    0.451     1.892     2.310     0.210
   shift    clk_mem    0.507     1.691     2.101     0.224

With the same extraction, the ECO database of full-3 reads 2.479 and 2.221 ns of insertion, where its record gave 2.413 and 2.161 ns from the nominal extraction. After the tree, the placement estimate reads 2.724 and 2.704 ns, over the 2.7 ns limit, so the tree stage's clock report is advisory and the limit is held on the routed database.

Not checked here: density (the DRC check says so), the SRAMs' insides (black boxes), and glitch power.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit a3b286a, which also commits the hand-off LEF and Liberty views of this database and names them under ``[[rebuilt]]``:

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        54 of 54 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  drc          3 of 3 items passed, 3702 s
   PASS  faults       4 of 4 items passed, 256 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - full-3 (68aa1fc)
     - full-5 (a3b286a)
   * - placed cells
     - 40,165
     - 40,240
   * - setup slack, worst mode and corner (ns)
     - +0.087
     - +0.683
   * - hold slack, worst mode and corner (ns)
     - +0.032 (func, fast)
     - +0.020 (shift, fast)
   * - hold slack in func mode, fast corner (ns)
     - +0.032
     - +0.037
   * - power on the workload (mW)
     - 51.73
     - 51.70
   * - static drop, worst rail
     - 0.094%
     - 0.112%
   * - wire length (m)
     - 2.852
     - 2.832
   * - ECO cells
     - setup repair from -0.97 ns, 36 delay cells
     - 1 delay cell

Repeat
------

Run full-6 was ``make signoff`` at commit 935aace on the build of full-5. Only the ECO's setup comment had changed, so the ECO, the GDS, the project's checks and the views were made again. The rebuilt views equalled the committed ones, and every figure repeated:

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3443 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels
