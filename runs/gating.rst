Clock trees through the gates
=============================

Release 1.1 clocks 4,118 of the 5,727 flops through 285 functional clock gates. The runs below built the clock trees through them and decided how. All are from the gated RTL at 48 tags, with 8 threads, slow corner with derates. Tree-stage figures are on placement estimates, routed ones on extraction.

Own leaf buffers behind each gate
---------------------------------

The first tree (g1, ffabf33 with the flow of 2845d57) centred each gate on its flops and gave every group of more than eight flops a level of ``sg13g2_buf_4`` leaf buffers of its own, with a ``buf_8`` beside the gate from g2 on. The tree builder hangs the gates' clock pins on a tree of its own with the SRAMs. Gated flops then came one gate and one leaf stage below a tree level that lands with the ungated leaf buffers, and the gate, a drive-1 cell, drove long nets where a group was spread out:

::

   func     clk_frm  ungated    1047     2.063     2.670     0.383
   func     clk_frm  gated      3345     2.090     4.251     1.936
   FAIL func clk_frm: skew 1.965 ns over 0.600 ns
   FAIL func clk_frm: registers insertion 4.251 ns over 2.700 ns

Moving each gate to the tree net whose arrival plus its own latency met the ungated mean (g4) found too few nets with room near the gates, loaded the upper tree and made it worse (gated up to 3.499 ns). Letting the tree builder build the gated subtrees too (g3) gave each a root buffer and a leaf level, gated flops up to 3.305 ns, and its latency balancer inserted no buffer.

Copies of the gate per cluster
------------------------------

A gate stands where a leaf buffer stands if it drives its flops directly. From g6 each group is split by place into clusters, and every cluster gets a copy of the gate on the same enable and test enable. With eight flops a copy and no limit on the span, some copies still drove 8 flops spread over the die (gate delay up to 0.92 ns). Limiting the span fixed that:

.. list-table::
   :header-rows: 1

   * - run
     - clusters
     - gate cells
     - gated flops, clk_frm (ns)
     - skew clk_frm / clk_mem (ns)
     - insertion clk_frm / clk_mem (ns)
   * - g5
     - own leaf buffers, no moves
     - 285
     - 2.129 to 3.317
     - not recorded (gated flops alone spread 0.958 / 0.840)
     - 3.317 / 3.084
   * - g6
     - 8 flops
     - 626
     - 2.101 to 3.252
     - 0.983 / 0.784
     - 3.252 / 2.867
   * - g7
     - 8 flops within 80 um
     - 1,326
     - 2.189 to 2.833
     - 0.587 / 0.562
     - 2.833 / 2.655
   * - g8
     - 8 flops within 150 um
     - 888
     - up to 2.961
     - 0.688 / 0.722
     - 2.961 / 2.811

Routed with ECO (g9, fb6f716, platform estimates): skew 0.503 / 0.513 ns, insertion 2.449 / 2.211 ns, setup +0.437 ns worst in sign-off (the gating check of a ``mem_port`` skid gate from ``mc_wd_ready``), cell area 667,376 um2, and 30.4 mW on the workload (clock 16.1, sequential 10.0, combinational 2.5, SRAMs 1.8). Sign-off's clock check failed at the typical corner:

::

   fail slew/func/typ_1p20V_25C: 207.04 ps (at most 150), u_cfg.counter[187]$_DFF_PN0_/CLK; 608 of 5727 pins over

A copy of the gate drives up to eight flop clock pins and the wire between them on its own weak output. From 50ab6ef a copy takes at most six flops within 60 um, which makes 1,693 gate cells. With the estimates that track extraction (runs/estimates.rst) the tree stage of g11 read:

::

   func     clk_frm  ungated    1047     1.713     2.107     0.208
   func     clk_frm  gated      3345     1.911     2.333     0.216
   func     clk_frm  gates      1358     1.780     2.088     0.115
   func     clk_mem  ungated     550     1.549     1.910     0.193
   func     clk_mem  gated       773     1.808     2.245     0.243
   func     clk_mem  gates       335     1.677     1.970     0.112

Power by group
--------------

``make power-groups`` sums sign-off's power of each instance on the workload (g9, typical corner):

::

   class                         cells         mW
   ungated flops                  1597      7.745
   gated flops                    4118      2.174
   functional clock gates         1326      2.374
   clock buffers                   569     13.731
   clock controllers                28      0.083
   other logic                   26738      2.497
   SRAMs                             6      1.772
   total                                   30.376

The gated flops draw 2.2 mW against about 17 mW for the flops with an enable, the fill masks and the error counters in 1.0. The gate cells, clocked every cycle, take 2.4 mW of it back. The clock buffers still draw the most, with ``sg13g2_buf_16`` at most levels of both trees; smaller buffers were not tried.

Not done
--------

- The gates' tree and the register tree are balanced by the tree builder at their roots only. Gated flops come 0.15 to 0.3 ns after the ungated ones, which the skew limit allows, and no run placed the gate pins earlier than the ungated leaf buffers.
- No write-stream workload was run for power, so the power figure holds for reads only.
