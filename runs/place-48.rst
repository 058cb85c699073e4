Placement at 48 tags
====================

The first synthesis of the whole design, with the planned 64 tags, gave 34,810 mapped cells, against the planned 31,000 placed cells. The tracker costs about 195 to 245 cells a tag depending on the mapping, so we set N_TAGS to 48, the lowest value the requirements accept. Synthesis then gave 31,001 cells.

Placement (run place-48, commit 768edfc) holds 38,335 cells. Of the 7,334 added, 2,744 are tie cells and about 4,000 are buffers. The tie cells come from the kit's flops: every scan flop has an asynchronous reset pin, so each of the 2,463 data flops without a reset gets its RESET_B tied high, and the flow places one tie cell per pin. Sharing a tie cell among up to eight pins would remove about 2,100 cells. That is not done yet.

::

   core 2302.08 x 1534.68 um, area 3532956 um2
   cells 625213 um2, macros 1357969 um2, utilization 56.1 %
   placed cells 38335, cell area 643843 um2, utilization 56.7 %

   group             wns_ns      tns_ns  failing
   clk_frm            1.000       0.000        0
   clk_mem            1.510       0.000        0
   asynchronous       4.930       0.000        0

The worst clk_frm path runs from the south unit's decoded payload to the tracker's tag-to-slot table (dispatch into all 48 entries), with 1.0 ns to spare at ideal clocks. Scan stitching gave 8 chains: 6 in clk_frm of 732 flops and 2 in clk_mem of 661 and 662, none ending on a synchronizer's first stage.

Not yet run on this database: the clock tree, hold, routing and sign-off.
