Clock buffers of the trees (study on release 1.2)
=================================================

The clock buffers draw the largest share of the block's power: 17.20 of 36.22 mW at 111 MHz in release 1.2 (run full-12). The tree builder is given ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and takes the largest almost everywhere. After the tree stage of release 1.2, 636 of its 638 buffers are ``sg13g2_buf_16``. We tried the tree without ``sg13g2_buf_16`` to see what the buffer size costs in power and what it buys in insertion and skew. The release flow is unchanged, and the study is not part of any release.

Run
---

A copy of the build folder of run full-12 (commit 9e798ad) was taken from the tree stage on, with one change to ``flow/cts.tcl``: ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}``, the root buffers left at ``sg13g2_buf_16``. It was routed and put through the ECO with ``make eco NUM_THREADS=8``, at the same thread count as the release. ``scripts/clock_power_estimate.tcl`` gave the placement-estimate figures at the typical corner with the default activity, to judge the idea after the tree stage. The routed figures are from ``signoff run`` of each configuration with ``--only`` the timing, clock, electrical, power and IR checks on the study's ECO database, and from ``scripts/clock_report.tcl`` and ``scripts/power_groups.tcl`` on it. A list of ``sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8`` gave the same tree as ``sg13g2_buf_4 sg13g2_buf_8``: the builder took ``sg13g2_buf_8`` for 582 buffers and kept 56 ``sg13g2_buf_16`` at the top levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (full-12)
     - ``sg13g2_buf_8`` tree
   * - clock buffer power, tree stage estimate, typical
     - 7.01 mW
     - 4.34 mW
   * - tree-stage insertion clk_frm / clk_mem
     - 2.412 / 2.258 ns
     - 2.565 / 2.471 ns
   * - power on the workload at 111 MHz, sign-off
     - 36.22 mW, clock buffers 17.20
     - 30.89 mW, clock buffers 11.93
   * - power on the workload at 100 MHz, sign-off
     - 32.62 mW
     - 27.83 mW
   * - setup / hold at 111 MHz, sign-off
     - +0.527 / +0.030 ns
     - +0.416 / +0.031 ns
   * - insertion clk_frm / clk_mem, routed
     - 2.485 / 2.238 ns
     - 2.699 / 2.452 ns
   * - skew clk_frm / clk_mem, routed
     - 0.540 / 0.413 ns
     - **0.642** / 0.566 ns
   * - spread of the gated flops' arrivals, clk_frm
     - 0.243 ns
     - 0.374 ns
   * - clock slew at register pins, typical
     - 126 ps
     - 135 ps
   * - static IR drop
     - 0.093%
     - 0.077%

The smaller buffers save 5.3 mW at 111 MHz and 4.8 mW at 100 MHz, nearly all in the clock buffers themselves. They cost 0.21 ns of insertion, which leaves clk_frm 1 ps under the 2.7 ns limit, and the clock report fails clk_frm skew in every mode:

::

   FAIL func clk_frm: skew 0.642 ns over 0.600 ns
   FAIL shift clk_frm: skew 0.642 ns over 0.600 ns
   FAIL capture clk_frm: skew 0.642 ns over 0.600 ns

Sign-off's clock checks passed on the study database, since the 0.6 ns skew and 2.7 ns insertion limits are the specification's and are judged by the project's clock report.

Cause
-----

A leaf ``sg13g2_buf_8`` that drives eight flops or gates is slower than a ``sg13g2_buf_16`` and more sensitive to the load of its cluster. The gated flops sit one gate deeper than the ungated ones, so the spread of their arrivals grows the most (0.243 to 0.374 ns on clk_frm), and the latest gated flop sets both the skew and the insertion. The tree builder balances the gates' tree against the registers' tree only at the roots, so it does not take back the spread.

Outcome
-------

The study is not taken into the flow. The saving is real, but the tree fails the skew limit and leaves no insertion margin. A tree that keeps ``sg13g2_buf_16`` on the gates' branches and sizes the register leaves down after the tree, leaf by leaf within the skew budget, would be the next step. It was not tried. Nothing in this record was run through DRC, LVS, the gate-level benches or the views.
