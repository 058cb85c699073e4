Sign-off from a clean build
===========================

These runs were made on a machine whose build folder was empty, each with one ``make signoff`` (synthesis to ECO, the project's own scripts, then the whole ``signoff`` run) at 8 threads. Synthesis to the tree took about 10 minutes, routing about 25 and the ECO about 15. A whole sign-off run took 60 to 65 minutes, more than half of it in DRC, with a second run sharing the machine.

Rebuild of the previous state
-----------------------------

Run full-r rebuilt commit cfa8f44 unchanged. It placed the same 39,843 cells as before, and every figure equalled the ones in runs/signoff.csv, so the flow repeats exactly at a fixed thread count:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chain_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

Held response and the ECO's antennas
------------------------------------

Run full-2 built the RTL that drops a held configuration response at every retirement of all tags (commit 836d1de, tracker only). Synthesis gave 31,303 cells against 31,141, and the changed placement moved two chain heads away from their scan input buffers. The ECO's delay cells in front of them then had long input nets, which broke the antenna rule. The ECO only reported them:

::

   [INFO ANT-0002] Found 2 net violations.
   FAIL  antenna      0 of 1 items passed, 197 s
     fail nets: 2 nets break an antenna rule: net20248 on Metal3 at scan_in_5__hold21793/A
     (ratio 632.08, at most 200.00), net20250 on Metal2 at scan_in_7__hold21795/A (ratio 422.87, at most 200.00)

The record check failed as well, because setup slack moved from +0.336 to +0.087 ns. The worst path is in the tracker's slot table (``slot_free[4]`` to ``slot_tag[33]``), the same path that the ECO mends in every run. Every other check passed.

The ECO now repairs antennas with diodes for up to three rounds, with the fill taken out so that they find room, and stops if any net still breaks the rule. On the same database one round placed two diodes and left none. Run full-3 (commit 68aa1fc, ``make signoff SIGNOFF_ARGS=--record``) reran only the ECO and the checks:

::

   PASS  antenna      1 of 1 items passed, 90 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  faults       4 of 4 items passed, 244 s
   SIGNOFF PASS chain_router: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - full-r (cfa8f44)
     - full-3 (68aa1fc)
   * - synthesized cells
     - 31,141
     - 31,303
   * - placed cells
     - 39,879
     - 40,165
   * - setup slack, worst mode and corner (ns)
     - +0.336
     - +0.087
   * - hold slack, worst mode and corner (ns)
     - +0.041
     - +0.032
   * - power on the workload (mW)
     - 51.72
     - 51.73
   * - static drop, worst rail
     - 0.094%
     - 0.094%
   * - wire length (m)
     - 2.856
     - 2.852
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The project's own scripts in the same ``make signoff`` of full-3 all passed: the clock controller bench, the four-state check, the clock report, the scan shift through all 8 chains (5,715 flops) with both broken netlists failing, and the check of the hand-off views. Skew and insertion on the ECO database, with extracted parasitics:

::

   mode     domain   root_ns   reg_min   reg_max      skew
   func     clk_frm    0.579     1.989     2.413     0.211
   func     clk_mem    0.542     1.727     2.161     0.248
   shift    clk_frm    0.454     1.873     2.288     0.211
   shift    clk_mem    0.456     1.644     2.074     0.248

Not checked here: density (the DRC check says so), the SRAMs' insides (black boxes), and glitch power.

Final run
---------

Run full-4 was ``make signoff`` at commit 1ae702c, which adds the bench cases of review rows S1 to S4, the renewed runs/signoff.csv and the layout picture rule to full-3's state. No stage of the flow reran. The whole run passed, with 30 of 30 mutants caught (27 by the main bench alone) and every recorded figure repeated:

::

   PASS  mutants      2 of 2 items passed, 435 s
   PASS  drc          3 of 3 items passed, 3436 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, rebuilt, levels
