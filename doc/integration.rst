Integration notes
=================

These notes are for the chip top that instantiates ``chain_router``. Behaviour at the ports is in :doc:`interface`, and the frames, pipelines and resets in :doc:`plan`.

Views
-----

``make finish`` writes the routed database under ``build/chain_router/`` as ``final.gds``, ``final.def``, ``final.odb`` and the netlist ``final.v``, and ``make eco`` writes the signed-off database in the same form under ``build/chain_router/eco/``. The constraints of each mode are in ``flow/sdc/`` (``func.sdc``, ``shift.sdc``, ``capture.sdc``), built from parts by clock and interface, and source the mean-arrival helper of the installed sign-off command.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views that the chip top reads into ``build/chain_router/views/``. They describe the ECO database in ``build/chain_router/eco/``, and ``VIEWS_RUN`` can name another run folder that holds ``final.odb``, ``final.gds`` and ``synth.v``.

The LEF and the three Liberty models of the signed-off database are committed in ``views/``, and the sign-off run fails unless a rebuild writes the same LEF and Liberty figures within 1%. After a change to the layout, the new views are copied there and committed with the run's record.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``chain_router.lef``
     - abstract with the die outline, every signal and supply pin, and an obstruction over the whole die on Metal1 to TopMetal2
   * - ``chain_router_<corner>.lib``
     - timing model in func mode: setup and hold at the inputs, clock-to-output, and the clock insertion of clk_frm and clk_mem
   * - ``chain_router_<corner>.spef``
     - sign-off's extraction of the same database
   * - ``chain_router.v``
     - netlist without fill cells
   * - ``chain_router.gds``
     - copy of the layout

The corners are ``slow_1p08V_125C`` with maximum RC, ``typ_1p20V_25C`` with nominal RC and ``fast_1p32V_m40C`` with minimum RC. The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner.

- Each timing model is written in an OpenROAD session that has only its own corner loaded. With the slow and fast corners loaded together, the fast model took the slow corner's clock-to-output (2.71 to 3.91 ns instead of 1.17 to 1.61 ns), which would hide hold misses at the top.
- The models are written from a copy of ``func.sdc`` without ``set_driving_cell``, because the top times the block's ports with its own drivers. The arcs carry neither the block's clock uncertainty nor its derates, so the top applies its own.
- The SPEF is extracted again from the database that the views describe. The copy in ``build/chain_router/signoff_spef/`` is of the database before the ECO, and 108 loaded drivers of the ECO database are missing from it.
- Only func mode is modelled, so ``clk_scan`` is a pin without arcs. Shift and capture are timed by the block's own sign-off.

The target ends with ``scripts/check_views.tcl``, which fails it unless:

- the LEF's size equals the die, and every port is a pin of the LEF and of each model
- the netlist declares every signal port
- each SPEF is of ``chain_router`` and each model is characterized at its corner's voltage and temperature
- every delay arc of a model is shorter than the same arc at the next slower corner

Placement and pins
------------------

The block is 2,328 by 1,561.14 um (the LEF's size) with a core of about 2,302 by 1,535 um. Pins sit on the edges that face their neighbours:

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

- ``rst_frm_n`` and ``rst_mem_n`` are asynchronous and active low, each at least 16 cycles of the slower clock long (178 ns at the nominal periods). The SDRAM controller must share ``rst_mem_n`` and drop its outstanding reads and writes when it is asserted.
- After either reset the host waits 1 us before it sends commands that need the buffer slots.
- Test protocol: ``test_mode`` changes only while the functional clocks are low; clk_scan is low while ``scan_en`` changes and stays low from the fall of ``scan_en`` until the next shift; the capture enables are set before ``scan_en`` falls. The controllers then give exactly two functional-period pulses per capture.
- There are 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 5 in clk_frm and 6 and 7 in clk_mem. Their flop order is written by the scan stage into ``build/chain_router/reports/scan_order.txt``.

Power
-----

The static drop limit of 3% per rail is shared with the chip top, since the drops add. The block takes 1.5% of 1.2 V (18 mV), measured from its TopMetal2 pins, and the chip top must hold its own grid and bumps to the other 1.5% at those pins.
