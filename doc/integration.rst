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

Clock controller simulation with delays
---------------------------------------

The chip top can rerun the clock controller bench on the block's routed netlist with delays from its extraction. ``make -f tests/tests.mk ctl-gls`` takes the ECO database (``build/chain_router/eco/final.odb``, or ``GLS_DB``) and sign-off's parasitics of that database (``build/chain_router/signoff_views/parasitics/``, or ``GLS_PARASITICS``), which ``make signoff-checks`` makes before it calls the target. It needs OpenROAD, Icarus Verilog 13 and the kit's cell and SRAM models. Each corner writes its output under ``build/checks/ctl_gls/<corner>/``.

- ``tests/gls/write_sdf.tcl`` writes the netlist and the SDF at the corner, with every instance name reduced to letters, digits and underscores, since Icarus splits SDF instance paths at every dot.
- ``tests/gls/sdf_cone.py`` keeps the entries of the clock cone: the fan-in of both controller outputs back to the ports, the repeaters of both trees and the probed leaf registers. Icarus looks each SDF instance up by a linear search, and the whole file did not finish annotating in 20 minutes.
- ``tests/gls/kit_paths.py`` writes a copy of the kit's cell models in which each cell has one plain module path per input and output. Icarus drops the kit's ``ifnone`` edge paths (on the AOI, mux and XOR cells and on the scan flops' clock-to-Q), and it cannot read the SDF's ``COND`` entries, so the copy takes the unconditional IOPATH of each pin pair.
- ``tests/gls/ctl_gls_tb.sv`` drives the protocol below and checks the controller output (tree root) and the latest register clock pin of each tree. Icarus takes the SDF's maximum delays at the slow corner and its minimum delays at the fast corner.

.. list-table::
   :header-rows: 1

   * - step
     - test_mode
     - scan_en
     - clk_scan
     - test_cap_frm
     - test_cap_mem
   * - func
     - 0
     - 0
     - low
     - 0
     - 0
   * - to shift, both functional clocks low
     - 0 to 1
     - 0, then 1 four clk_mem cycles later
     - low
     - 0
     - 0
   * - shift
     - 1
     - 1
     - six pulses at 40 ns
     - set before the fall of scan_en
     - set before the fall of scan_en
   * - capture (clk_frm, clk_mem, both, none)
     - 1
     - 1 to 0
     - low
     - 1 0, 0 1, 1 1, 0 0
     - held
   * - back to shift
     - 1
     - 0 to 1
     - low, then pulses
     - 0
     - 0
   * - to func, both functional clocks low
     - 1 to 0
     - 0
     - low
     - 0
     - 0

Both functional clocks start low at time 0 and rise first at 5.000 ns (clk_frm, 10 ns) and 5.555 ns (clk_mem, 11.111 ns). Each run repeats the sequence with the fall of scan_en moved by one of 15 offsets from 0 to 10.5 ns in steps of 0.75 ns, which places it across one clk_mem period against both clocks.

A probe fails on an unknown value, an edge while the mode pins move, a phase shorter than half its functional period less 150 ps, a capture with other than two pulses one functional period apart, an output that does not follow clk_scan in shift or the functional clock in func, or a latency from the clock port more than 50 ps away from the timer's. The 150 ps cover the duty-cycle distortion of the trees, which the slow corner shows at the clk_frm leaf in func mode (4.899 ns low, 5.101 ns high). Because scan_en reaches the controllers through its own buffer tree, the first capture pulse may come on the sixth, seventh or eighth clk_func edge after the fall at the port. Any SDF or VPI error also fails the run.

From the slow-corner log of ``make -f tests/tests.mk ctl-gls`` at commit 1d94ccf on the ECO database of run full-5, in which every offset passes at both corners:

.. code-block:: text

   1373.703 ns  clk_frm root capture: 2 pulses 10.000 ns apart, first on clk_func edge 7 after the scan_en fall
   1808.643 ns  clk_mem leaf capture: 2 pulses 11.111 ns apart, first on clk_func edge 7 after the scan_en fall
   clk_frm leaf: latency from the clock port 2.255 ns simulated, 2.275 ns timed
   clk_mem leaf: latency from the clock port 2.106 ns simulated, 2.099 ns timed

.. list-table::
   :header-rows: 1

   * - probe
     - slow, shortest high / low (ns)
     - fast, shortest high / low (ns)
   * - clk_frm root
     - 5.018 / 4.982
     - 4.998 / 5.002
   * - clk_frm leaf
     - 5.101 / 4.899
     - 5.014 / 4.986
   * - clk_mem root
     - 5.534 / 5.577
     - 5.545 / 5.566
   * - clk_mem leaf
     - 5.602 / 5.509
     - 5.573 / 5.538

What the run does not show:

- Timing checks are not simulated, because Icarus does not support them. Setup and hold at the clock gate's latch and at the synchronizers rest on the sign-off timing.
- The SRAM models are compiled with ``FUNCTIONAL``, which has no specify block, so the macros take no delay. They are only clock sinks here.
- Cells outside the clock cone run without delay, and the resets are held asserted, so the functional logic is quiet.
- State-dependent arcs take the unconditional delay of their pin pair (30 conditional entries in the cone).

``make -f tests/tests.mk ctl-gls-bad`` runs two planted faults at the slow corner and passes only if each fails with its own message: the rise of the clk_frm controller's output NAND 2.5 ns late gives high phases of 2.518 ns at the root and 2.601 ns at the leaf, and the rise of its mux select 37 ns late reaches the mux while clk_scan is high and cuts the first pulse of each shift to 0.474 ns at the root.

In that run one corner took 20 s for the netlist and SDF, 5 s to compile and about 37 s for each run, four at a time, so 2.5 minutes in all. Both corners took 5.9 minutes and the two faults 2.1 minutes.
