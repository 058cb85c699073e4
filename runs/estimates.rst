Estimates against extraction
============================

In release 1.0 the flow's estimates did not track the routed design. At the tree stage the clock report, on placement estimates, read 2.724 and 2.704 ns of insertion (clk_frm and clk_mem, func mode, slow corner) where the routed database read 2.389 and 2.203 ns. At global route the estimate read -0.18 ns of worst setup slack on clk_frm where extraction of the routed database read +0.68 ns. We compared the estimates with the flow's slow extraction net by net on the databases of release run full-10 (commit c615334, the same layout and figures as full-9): 4_cts.odb re-timed with placement estimates, a global route of a copy of 4_cts.odb with the flow's own settings, and 5_route.odb re-timed both with placement estimates and with its extraction, so that placement and parasitics could be told apart.

Cause
-----

The resistance was wrong, not the capacitance. A least-squares fit of every routed net's extracted resistance to its wire length per layer and its cut count gives 0.44 ohm/um on Metal2 to Metal5 and 20 ohms a cut, the technology LEF's value. The platform's values lump the vias into the wire (2.5, 1.5, 0.63 and 0.68 ohm/um on Metal2 to Metal5, 2.1 ohm/um for signal and 2.5 for clock estimates), and global routing adds its own vias on top of that.

::

   fit over 39,889 routed nets      Metal2  Metal3  Metal4  Metal5   cuts
   resistance, ohm/um or ohm         0.437   0.440   0.434   0.440   20.1
   capacitance, fF/um (x 1.12)       0.148   0.182   0.136   0.169

- On one placement (5_route.odb), the estimate gave the upper clock tree 5.04 ns of summed wire delay against 2.78 ns extracted, with the capacitance within 0.5%. Most of the routed resistance of a net sits in the via stack at each pin, in series with that pin alone. Along the trunk a routed net has 0.63 ohm/um (clock nets) and 0.755 ohm/um (signal nets over 50 um), vias on the route included.
- The placement estimate uses the clock wire values only for the tree above the leaf buffers. The leaf nets and the controllers' nets, 756 of the 1,015 nets of the two trees, are estimated with the signal values, so the signal values set the leaf level of the tree.
- Placement estimates lay 13% more signal capacitance than extraction (508 against 449 pF), and the clock values already match (within 0.5%).
- Global routing lays 12% more wire capacitance than detailed routing at the extracted per-layer values. The excess is on short nets (1.74 times on nets under 5 fF, 1.18 on nets of 5 to 20 fF, 1.00 on nets over 60 fF), whose global routes come in whole gcells of 7.2 um.
- Placement made little difference. With the same settings, the tree-stage database and the routed database gave estimated clock-net capacitance within 2.1% of each other and worst setup slack within 0.02 ns.

Fix
---

flow/rc.tcl now sets the layers to the extracted resistance and to the extracted capacitance divided by 1.12, which is what the global-route estimate reads. From the tree stage on, the placement estimates take the trunk resistance (0.755 ohm/um signal, 0.63 ohm/um clock), the clock capacitance stays at the platform's value, and the signal capacitance is 0.153 fF/um, the extracted value per micron of estimate. The capacitance factor of each corner is unchanged.

Placement and its timing reports keep the platform's signal values. A first build from the power grid took the measured values throughout. Its placement had 259 fewer buffers (6,067 against 6,326), and its worst clk_frm slack was -0.825 ns on the platform's values, where the release placement reads +0.597 ns, and +0.048 ns on the measured values, where the release placement reads +1.075 ns. The placed design is closed against the platform's pessimism, so that build was stopped at the tree stage. With the split, global placement, scan stitching and placement give the release's figures again (+0.600 / +1.040 ns, 38,458 instances).

Results
-------

The existing databases were re-timed with the new settings. The routed figures do not depend on them. Global-route slack is the flow's own report in route.tcl, with both corners loaded, against the extraction in the same session (sign-off read +0.683 and +1.048 ns).

.. list-table::
   :header-rows: 1

   * - figure (slow corner, clk_frm / clk_mem)
     - before
     - after
     - routed
   * - insertion at the tree stage, func (ns)
     - 2.724 / 2.704
     - 2.344 / 2.230
     - 2.389 / 2.203
   * - insertion at the tree stage, shift (ns)
     - 2.665 / 2.592
     - 2.291 / 2.137
     - 2.310 / 2.101
   * - skew at the tree stage, func (ns)
     - 0.204 / 0.344
     - 0.175 / 0.251
     - 0.210 / 0.224
   * - worst setup slack at global route (ns)
     - -0.18 / +0.38
     - +0.83 / +0.99
     - +0.68 / +0.98
   * - worst setup slack at the tree stage (ns)
     - +0.469 / +0.818
     - +0.966 / +1.076
     - +0.683 / +1.048

A second build of the same netlist, whose tree came out differently (2.746 / 2.682 ns at the tree stage), was re-timed the same way without any further change: insertion 2.349 / 2.215 ns against 2.354 / 2.184 routed, and global-route slack +0.84 / +0.98 ns against +0.60 / +1.06 extracted.

Failed and not checked
----------------------

- Global route and the tree stage still miss the worst path of the tracker. The 1.0 worst extracted path (slot table to ``u_tracker.tag_slot[86]``, +0.683 ns) reads +1.65 ns at global route and +1.43 ns at the tree stage, and read +1.34 and +0.77 ns before the change. Its routed nets carry more capacitance than any estimate gives them (124 fF on a 525 um net mostly on Metal5, 0.24 fF/um against 0.17 on average). The worst global-route slack meets extraction within 0.2 ns on 1.0 only because another path (``u_cfg.counter``, +0.835 ns at global route, +0.927 ns extracted) comes within 0.25 ns of it. On the second build that path is 0.29 ns from the tracker's, and clk_frm reads 0.24 ns above extraction.
- With physical layer capacitance (extracted values, not divided by 1.12) the global route tracked the nets of the 200 worst extracted paths of each clock more closely (0.95 and 1.08 of their extracted capacitance, against 0.85 and 0.96), but read the worst slack 0.33 and 0.26 ns below sign-off's.
- The tree stage's setup estimate turned from 0.21 ns pessimistic to 0.28 ns optimistic on clk_frm. In 1.0 the tree stage repaired no setup path either way, since its worst slack was above the 0.05 ns margin.
- Run est-2 built the design from the power grid with these settings (3 threads). Its clock report after the tree read exactly the figures of the release's tree re-timed (2.344 / 2.230 ns in func mode, 2.291 / 2.137 ns in shift). Global route read +0.83 / +0.97 ns. The tree stage's hold repair, now on the measured estimate, left 62 fewer cells (39,568 instances against 39,630), and its fast-corner hold after repair read +0.04 ns on both clocks against the release's +0.04 and +0.05 ns. Est-2 was stopped during the antenna rounds of detailed routing, so its routed slack, hold and insertion were not measured, and the fewer hold cells are not yet judged by extraction or sign-off.

On the gated design
-------------------

The settings above were kept for release 1.1, whose flow also repairs at global route and recovers power there. Run g16 (commit 9129788, gate copies of five flops, outline of 1.0), slow corner, func mode:

.. list-table::
   :header-rows: 1

   * - figure (clk_frm / clk_mem)
     - estimate
     - routed
   * - insertion, tree stage against the ECO database (ns)
     - 2.294 / 2.248
     - 2.391 / 2.309
   * - worst setup slack, global route after its repair against the routed database before the ECO (ns)
     - +0.78 / +0.80
     - -0.37 / +0.85

The tree stage holds within 0.1 ns. Global route does not on clk_frm. It read +1.36 ns before its repair, and the power recovery then downsized cells on paths that it read with more than 0.3 ns to spare; extraction gave 28 of them -0.37 ns, which the ECO brought to +0.52 ns by resizing. The same miss showed on g11 (+0.91 at global route, +0.23 routed) and not on g12 (+1.12 against +1.04 on clk_mem, +0.89 against +0.53 on clk_frm). We did not make a fourth attempt: the three of the section above found the cause in the long Metal5 nets of the tracker and its neighbours, and the recovery spends the slack that the estimate overstates there. A larger recovery margin on clk_frm, or recovery only on clk_mem, is the next thing to try.
