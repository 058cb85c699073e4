Layout at the 111 MHz grade
===========================

Four runs built the layout on the 111 MHz constraints (clk_frm 9 ns, clk_mem 10 ns), synthesis included (ABC at 9 ns). Each ran at 8 threads. Timing is at the slow corner in func mode, from the flow's own reports (global-route estimate, then the flow's extraction of the routed database) and, where marked, sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - global route after repair, clk_frm / clk_mem (ns)
     - routed before the ECO (ns)
     - result
   * - g21
     - 48922be
     - RTL of 1.1, constraints of the grade
     - +0.18 / +0.20 (+0.50 / +0.20 before repair)
     - not reached
     - stopped in the antenna rounds once g22 was placed, since g22 had the new RTL
   * - g22
     - 8128c6e
     - the RTL changes of the gap report (runs/gap-111.rst)
     - +0.55 / +1.05
     - -0.01 / +1.06
     - clk_mem tracks; clk_frm reads 0.56 ns worse once extracted. The ECO took it to +0.43 / +1.06 ns on sign-off's extraction
   * - g23
     - 2c2a854
     - power recovery leaves the drivers of nets of 200 um or more at their size (3,244 drivers held)
     - +0.55 / +1.57
     - +0.53 / +1.48 (flow and sign-off alike)
     - both clocks within 0.1 ns of the estimate; no pin inside the 5% limit margin after the ECO. Sign-off of the 111 MHz grade passed every timing, layout and logic check on its ECO database (DRC and LVS not run there)
   * - g24
     - 6208e62
     - g23 and no delay cells in repair_design or setup repair
     - +0.55 / +1.57
     - see below
     - started from g22's tree database; not used for the release

g22 to g24 share g22's placement and clock tree (same netlist and tree stage), so they differ in the route stage alone.

Cause
-----

On g22, power recovery at global route resized 743 cells while the estimate held clk_frm at +0.55 ns, and extraction then read -0.01 ns. The worst routed path runs from the tracker's free-slot bits through the free-slot search into a ``cmd_fifo`` word (14 cells). On it a ``buf_1`` left by placement drives 181 fF (0.98 ns), and two ``sg13g2_dlygate4sd3_1`` that the repair after recovery laid as repeaters on a long net take 2.1 ns between them. Release 1.1 showed the same miss (+0.78 against -0.37 ns), and the record of the estimates (runs/estimates.rst) found its cause in the long Metal5 nets, whose capacitance the global-route estimate reads low: recovery downsizes their drivers on slack that extraction does not confirm.

Fix
---

From g23 on, recovery leaves alone every driver of a net whose pin bounding box spans 200 um or more. On g23's database that holds 3,244 drivers (1,365 of them ``buf_1``), and recovery resized 277 cells against 743. Global route then read +0.55 / +1.57 ns and extraction +0.53 / +1.48 ns, so the estimate tracks on both clocks, and only one delay cell remains as a repeater, on no failing path. The bar on delay cells outside hold repair (g24) addresses the second symptom directly. It was not ready in time to be judged, and the release is built on g23's flow.

Estimates against the routed database
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func (clk_frm / clk_mem)
     - estimate
     - routed (g23 ECO database)
     - bound
   * - insertion at the tree stage (ns)
     - 2.412 / 2.258
     - 2.485 / 2.238
     - within 0.1 ns
   * - skew at the tree stage (ns)
     - 0.470 / 0.418
     - 0.540 / 0.413
     -
   * - worst setup slack, global route after repair, against routed before the ECO (ns)
     - +0.55 / +1.57
     - +0.53 / +1.48
     - within 0.2 ns

The tree-stage figures are the flow's clock report after the tree; the routed ones are the clock report of the 111 MHz grade on g23's ECO database (extracted parasitics).

Sign-off of g23 at the 111 MHz grade
------------------------------------

``signoff run signoff/chain_router_g111.toml`` with ``run`` set to g23's ECO folder, every check but lock, design, bench, coverage, mutants, frozen, DRC, LVS, rebuilt, levels and faults:

::

    PASS  slack        54 of 54 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        4 of 4 items passed
    pass power_mw: 36.216 (at most 38.9)
    pass cell_area_um2: 6.8625e+05 (at most 6.9953e+05)
    setup_slack_ns=0.52653 hold_slack_ns=0.030061 clock_slew_ps=126.11 ir_drop_pct=0.09275

Failed and not checked
----------------------

- g21 was stopped, so the 1.1 RTL was never routed at the grade.
- g24's routed result was not waited for before the release commit.
- The clk_frm skew of g23 is 0.540 ns at the routed database against 0.466 ns in 1.1, within 0.6 ns.
