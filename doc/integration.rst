Integration notes
=================

These notes are for the chip top that instantiates ``chain_router``. Behaviour at the ports is in :doc:`interface`, and the frames, pipelines and resets in :doc:`plan`.

Views
-----

``make finish`` writes the block's views under ``build/chain_router/``: ``final.gds``, ``final.def``, ``final.odb``, the netlist ``final.v`` and the constraints as read (``final.sdc``). The constraints of each mode are in ``flow/sdc/`` (``func.sdc``, ``shift.sdc``, ``capture.sdc``), built from parts by clock and interface, and source the mean-arrival helper of the installed sign-off command. A LEF abstract, Liberty timing views and SPEF are not written yet.

Placement and pins
------------------

The block is about 2,322 by 1,557 um with a core of 2,302 by 1,535 um. Pins sit on the edges that face their neighbours:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - west
     - ``sbi_*``, ``nbo_*``
     - upstream link I/O
   * - east
     - ``sbo_*``, ``nbi_*``
     - downstream link I/O
   * - south
     - ``mc_*``
     - SDRAM controller
   * - north
     - ``clk_*``, ``rst_*``, ``scan_*``, ``test_*``, ``mod_id``
     - clock, reset and test distribution

The order of the pins along each edge is written by the floorplan stage into ``build/chain_router/reports/floorplan.txt``, and the DEF holds their exact places. Signals use Metal1 to Metal5. The block's supply pins are TopMetal2 straps, and TopMetal1, TopMetal2 and Metal5 over the SRAMs carry the grid, so the chip top must not route signals over the block on those layers.

Clocks
------

- ``clk_frm`` (100 MHz) and ``clk_mem`` (90 MHz) are asynchronous to each other. Each enters a clock controller near the middle of the north edge, and the block's trees are rooted at the controllers' outputs.
- The insertion limit from the block's clock port is 2.7 ns at the slow corner, so the chip top can balance the block against its neighbours. The measured insertion is in the runs table; the first clock tree (run route-1) exceeds this limit.
- ``clk_scan`` (25 MHz) reaches both trees in shift mode only.

Resets and test
---------------

- ``rst_frm_n`` and ``rst_mem_n`` are asynchronous and active low, each at least 16 clk_mem cycles long. The SDRAM controller must share ``rst_mem_n`` and drop its outstanding reads and writes when it is asserted.
- After either reset the host waits 1 us before it sends commands that need the buffer slots.
- Test protocol: ``test_mode`` changes only while the functional clocks are low; clk_scan is low while ``scan_en`` changes and stays low from the fall of ``scan_en`` until the next shift; the capture enables are set before ``scan_en`` falls. The controllers then give exactly two functional-period pulses per capture.
- There are 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 5 in clk_frm and 6 and 7 in clk_mem. Their flop order is written by the scan stage into ``build/chain_router/reports/scan_order.txt``.

Power
-----

The static drop limit of 3% per rail is shared with the chip top, since the drops add. The block takes 1.5% of 1.2 V (18 mV), measured from its TopMetal2 pins, and the chip top must hold its own grid and bumps to the other 1.5% at those pins.
