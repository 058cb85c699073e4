Clock trees and the first routes
================================

Run route-1 built both trees from the controller outputs with the tree builder's defaults for IHP (clusters of 8, buffers every 200 um). The clock report gave skew within the limit but too much insertion:

::

   mode     domain   root_ns   reg_min   reg_max      skew
   func     clk_frm    1.097     2.751     3.327     0.271
   func     clk_mem    1.168     2.541     3.229     0.404

The 1.1 ns to the controller output came from the controller's NAND2 driving the wire to the top of the tree alone, against the plan's 0.7 ns through the controller. In run route-2 a strong buffer beside each mux output drives that wire, inserted after the tree because the tree builder skips a root net that a buffer already drives (CTS-0105). Insertion fell to 2.62 ns on clk_frm and 2.55 ns on clk_mem, under the 2.7 ns limit in every mode, with skew of 0.23 and 0.36 ns:

::

   mode     domain   root_ns   reg_min   reg_max      skew
   func     clk_frm    0.577     2.166     2.623     0.225
   func     clk_mem    0.598     1.977     2.546     0.356
   shift    clk_frm    0.539     2.121     2.586     0.225
   capture  clk_mem    0.598     1.977     2.546     0.356

Route-1 also showed that antenna repair took about 15 minutes an iteration. The cause was scan_en, a net of 5,719 pins: case analysis holds it in every mode, so repair never saw its fanout. Placement now lifts the case while it repairs the fanout limit. With that fix antenna repair took under a minute, and in route-2 detailed routing finished in about 5 minutes on 8 threads with no router markers.

After detailed routing with extracted parasitics (func mode, from the flow's own timer, not from sign-off):

::

   corner check  group      wns_ns
   slow   setup  clk_frm     1.240
   slow   setup  clk_mem     1.440
   slow   hold   clk_frm     0.250
   slow   hold   clk_mem     0.080
   fast   hold   clk_frm     0.080
   fast   hold   clk_mem     0.030

Open after route-2: 10 antenna violations remain after detailed routing, fill and GDS are not yet written, and sign-off has not judged this database. Route-1 stopped at detailed routing on a deprecated router option and wrote no routed database.
