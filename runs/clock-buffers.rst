Clock buffers of the trees (study on release 1.2)
=================================================

The clock buffers draw the largest share of the block's power: 17.20 of 36.22 mW at 111 MHz in release 1.2 (run full-12). The tree builder is given ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and takes the largest almost everywhere. After the tree stage of release 1.2, 636 of its 638 buffers are ``sg13g2_buf_16``. We tried two ways to smaller buffers: a tree built without ``sg13g2_buf_16``, and the release's tree with its leaf buffers swapped to ``sg13g2_buf_8`` wherever the skew allows. The release flow is unchanged, and the study is not part of any release. ``runs/clock-buffers.patch`` holds both changes to ``flow/cts.tcl`` (``git apply`` on any commit from 9e798ad on): ``CTS_BUFFERS`` sets the tree builder's list, and ``LEAF_MARGIN`` turns the leaf swap on.

Runs
----

Each attempt took a copy of the build folder of run full-12 (commit 9e798ad) from the tree stage on, with the patch applied. The first ran with ``CTS_BUFFERS="sg13g2_buf_4 sg13g2_buf_8"``, the root buffers left at ``sg13g2_buf_16``. The second kept the release's list and ran with ``LEAF_MARGIN=0.10``: after the tree, each leaf buffer (one that drives no other buffer) whose latest register, through a clock gate where it drives one, arrives more than 0.10 ns before the latest register of its domain is swapped to ``sg13g2_buf_8``, before timing repair. That swapped 308 of 448 leaves. Each was routed and put through the ECO with ``make eco NUM_THREADS=8``, at the same thread count as the release. ``scripts/clock_power_estimate.tcl`` gave the placement-estimate figures at the typical corner with the default activity, to judge the idea after the tree stage. The routed figures are from ``signoff run`` of each configuration with ``--only`` the timing, clock, electrical, power and IR checks on the study's ECO database, and from ``scripts/clock_report.tcl`` and ``scripts/power_groups.tcl`` on it. A list of ``sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8`` gave the same tree as ``sg13g2_buf_4 sg13g2_buf_8``: the builder took ``sg13g2_buf_8`` for 582 buffers and kept 56 ``sg13g2_buf_16`` at the top levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (full-12)
     - ``sg13g2_buf_8`` tree
     - leaves swapped, margin 0.10 ns
   * - clock buffer power, tree stage estimate, typical
     - 7.01 mW
     - 4.34 mW
     - 5.60 mW
   * - tree-stage insertion clk_frm / clk_mem
     - 2.412 / 2.258 ns
     - 2.565 / 2.471 ns
     - 2.412 / 2.255 ns
   * - power on the workload at 111 MHz, sign-off
     - 36.22 mW, clock buffers 17.20
     - 30.89 mW, clock buffers 11.93
     - 33.42 mW, clock buffers 14.42
   * - power on the workload at 100 MHz, sign-off
     - 32.62 mW
     - 27.83 mW
     - 30.10 mW
   * - setup / hold at 111 MHz, sign-off
     - +0.527 / +0.030 ns
     - +0.416 / +0.031 ns
     - +0.519 / +0.030 ns
   * - insertion clk_frm / clk_mem, routed
     - 2.485 / 2.238 ns
     - 2.699 / 2.452 ns
     - 2.490 / 2.242 ns
   * - skew clk_frm / clk_mem, routed
     - 0.540 / 0.413 ns
     - **0.642** / 0.566 ns
     - 0.567 / 0.433 ns
   * - spread of the gated flops' arrivals, clk_frm
     - 0.243 ns
     - 0.374 ns
     - 0.261 ns
   * - clock slew at register pins, typical
     - 126 ps
     - 135 ps
     - 127 ps
   * - static IR drop
     - 0.093%
     - 0.077%
     - 0.086%

The tree without ``sg13g2_buf_16`` saves 5.3 mW at 111 MHz and 4.8 mW at 100 MHz, nearly all in the clock buffers themselves. It costs 0.21 ns of insertion, which leaves clk_frm 1 ps under the 2.7 ns limit, and the clock report fails clk_frm skew in every mode:

::

   FAIL func clk_frm: skew 0.642 ns over 0.600 ns
   FAIL shift clk_frm: skew 0.642 ns over 0.600 ns
   FAIL capture clk_frm: skew 0.642 ns over 0.600 ns

Sign-off's clock checks passed on that database, since the 0.6 ns skew and 2.7 ns insertion limits are the specification's and are judged by the project's clock report.

Cause
-----

A leaf ``sg13g2_buf_8`` that drives eight flops or gates is slower than a ``sg13g2_buf_16`` and more sensitive to the load of its cluster. The gated flops sit one gate deeper than the ungated ones, so the spread of their arrivals grows the most (0.243 to 0.374 ns on clk_frm), and the latest gated flop sets both the skew and the insertion. The tree builder balances the gates' tree against the registers' tree only at the roots, so it does not take back the spread.

The leaf swap keeps the tree's topology and the buffers on the latest branches. A leaf drives at most eight sinks, which an ``sg13g2_buf_8`` drives nearly as fast, so the swapped leaves moved their registers by a few ps, and the insertion stayed within 5 ps of the release's. It saves 2.80 mW at 111 MHz and 2.52 mW at 100 MHz (clock buffers 17.20 to 14.42 mW), with setup 8 ps lower and skew 27 and 20 ps higher after routing. Every sign-off check that it ran passed, and so did the clock report.

Outcome
-------

Neither attempt is taken into release 1.2, whose layout is signed off. The tree without ``sg13g2_buf_16`` fails the skew limit and leaves no insertion margin. The leaf swap is a candidate for the next layout: it passed timing, clocks, electrical, power and IR in sign-off and the project's clock report, and it costs 27 ps of the clk_frm skew margin (0.567 against 0.6 ns). Afterwards the leaf-swap database went through a whole ``signoff run signoff/chain_router_g111.toml`` (not ``--release``) and ``make signoff-checks NUM_THREADS=4``. The sign-off run ended with 30 checks passed, DRC (3 of 3), LVS, gatesim (24 of 24) and goals (cell area 679,920 um2) among them, and failed only ``record``, because its power moved from the recorded figure, as intended:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 33.418, recorded as 36.216 (within 0.724)
   SIGNOFF FAIL chain_router_g111 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its ``rebuilt`` check compared the committed views with copies of them in the study's build folder, so it says nothing of this layout. Every project check of ``make signoff-checks`` passed, the gate-level controller bench at both grades and corners, the ``scan_en`` windows, the clock reports, the gate cones, the scan shift, the strict antenna check and the views checks among them. The 100 MHz configuration was run for timing and power only, and the margin of 0.10 ns was the only one tried.
