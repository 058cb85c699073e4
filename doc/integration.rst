Integration notes
=================

``chain_router`` is a hard block of 2,328 by 1,561.14 um for the chip top. It has 362 signal pins on its four edges and its supply on TopMetal2 straps. From release 1.2 one layout is signed off at two speed grades, with clk_frm at 100 MHz or 111 MHz (see Clocks). Behaviour at the ports is in :doc:`interface`, and the frames, pipelines and resets in :doc:`plan`.

Hand-off views
--------------

Every view describes the ECO database of run full-17, the layout of the claim mend after release 1.2 (RTL of commit c78c484, flow of commit eb3a9af), signed off at both grades (runs/signoff-10.rst). It is not a tagged release. The views of releases 1.0 to 1.2 are those at tags ``v1.0``, ``v1.1`` and ``v1.2``. ``make views`` writes the views into ``build/chain_router/views/`` from the ECO database in ``build/chain_router/eco/``, and ``VIEWS_RUN`` can name another run folder that holds ``final.odb``, ``final.gds`` and ``synth.v``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - corner
   * - layout
     - ``chain_router.gds``
     - copy of the ECO run's GDS
     -
   * - netlist
     - ``chain_router.v``
     - ``write_verilog`` of the ECO database, fill cells left out
     -
   * - abstract
     - ``views/chain_router.lef``
     - ``write_abstract_lef``, die outline, pins and an obstruction over the whole die on Metal1 to TopMetal2
     -
   * - timing models
     - ``views/chain_router_<corner>.lib``
     - ``write_timing_model`` in func mode, one corner in each session
     - slow, typical, fast
   * - parasitics
     - ``chain_router_<corner>.spef``
     - sign-off's extraction of the ECO database
     - slow, typical, fast
   * - constraints
     - ``views/chain_router_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the mode's own SDC as the timer holds it, with every value resolved
     - slow
   * - pin order
     - ``views/chain_router_pins.csv``
     - the ECO database's signal pins by edge
     -

Both grades share one layout, so the layout, netlist, abstract, parasitics and pin order serve both. The timing models' arcs are the block's own delays, which do not depend on the clock periods, so one set serves both grades too. The constraints differ by grade, and the hand-off SDC is written for each grade and mode: ``views/chain_router_<mode>.sdc`` for the 100 MHz grade and ``views/chain_router_g111_<mode>.sdc`` for the 111 MHz grade, with ``<mode>`` one of ``func``, ``shift`` and ``capture``.

The files named under ``views/`` are committed. They were made by ``make views`` from the ECO database of full-17, and sign-off's rebuilt check holds them to every rebuild (byte for byte, and Liberty figures within 1%). After a change to the layout the new views are copied to ``views/`` and committed with the run's record. The GDS, netlist and SPEF stay in the build folder.

The corners are ``slow_1p08V_125C`` with maximum RC, ``typ_1p20V_25C`` with nominal RC and ``fast_1p32V_m40C`` with minimum RC. The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner.

Constraints
~~~~~~~~~~~

The flow's constraints in ``flow/sdc/`` count the port budgets from the mean clock arrival at the registers, through a helper of the installed sign-off command that the chip top does not have. ``make views`` therefore reads each mode's SDC on the ECO database as sign-off reads it at the slow corner (sign-off's extraction, the tree built, every clock propagated) and writes what the timer then holds with ``write_sdc``. The written files source nothing and set no variable. Each opens with a line that names its generator and source, followed by ``set_units -time ns -capacitance pF``.

- Port delays keep the budgets of the specification, counted from a ``-reference_pin``, which is the clock pin of the register nearest the mean arrival at the slow corner. On the layout of full-17, for clk_frm in func mode that is ``u_write_buffer.fill_mask[28]$_DFFE_PN0P_/CLK``, and for clk_mem ``u_mem_port.skid_data[69]$_DFF_P_/CLK``, at both grades.
- Every clock is propagated. The uncertainty, the 5% derates, the mode's case analysis and every exception with its bound are written out, as are the block's own port environment (``sg13g2_buf_4`` drivers and 20 fF loads).
- Sign-off picks the reference register again at each corner. At the fast corner it takes another register, so the written files read hold at the fast corner up to 4.3 ps off sign-off's figure (shift, clk_scan, 0.0153 against 0.0196 ns) and setup up to 5 ps off. These fast-corner figures come from one session pair on an earlier layout, run outside the check, which times the slow corner only, and were not measured again on full-17.

The views check reads each written SDC in an OpenROAD session of its own with the netlist and the slow SPEF, and the mode's own SDC the normal way in another, at each grade. The worst slack of every path group agrees to the femtosecond in every mode at both grades, so one figure stands for both sessions below. Hold does not depend on the grade.

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup, 100 MHz (ns)
     - setup, 111 MHz (ns)
     - hold (ns)
   * - func
     - asynchronous
     - 5.849679
     - 4.879679
     - 0.758681
   * - func
     - clk_frm
     - 1.248572
     - 0.278572
     - 0.100218
   * - func
     - clk_mem
     - 2.250171
     - 1.173171
     - 0.160681
   * - func
     - path delay
     - 3.051191
     - 3.051191
     -
   * - shift
     - clk_frm
     - 7.228987
     - 6.228987
     - 0.251834
   * - shift
     - clk_mem
     - 7.846061
     - 6.735061
     - 0.256918
   * - shift
     - clk_scan
     - 21.240807
     - 21.240807
     - 0.100199
   * - shift
     - path delay
     - 5.69544
     - 4.69544
     -
   * - capture
     - clk_frm
     - 1.248572
     - 0.278572
     - 0.100218
   * - capture
     - clk_mem
     - 2.415364
     - 1.338364
     - 0.160681
   * - capture
     - path delay
     - 3.051191
     - 3.051191
     -

The figures are from ``make views`` on the ECO database of run full-17, at the slow corner only. The worst setup slack of each mode and the worst hold slack equal the flow's own sign-off SDC at the slow corner.

Timing models
~~~~~~~~~~~~~

- Each model is written in an OpenROAD session that has only its own corner loaded. With the slow and fast corners loaded together, the fast model took the slow corner's clock-to-output (2.71 to 3.91 ns instead of 1.17 to 1.61 ns), which would hide hold misses at the top.
- Only func mode is modelled. ``clk_scan``, ``scan_en`` and ``test_mode`` are pins without arcs, so shift and capture at the top's boundary rest on the written SDC of those modes and the block's own sign-off.
- The arcs carry neither the block's clock uncertainty nor its derates, and the top must apply its own.
- The models are written from a copy of ``func.sdc`` without ``set_driving_cell``, because the top times the block's ports with its own drivers.
- The maximum-delay bounds of ``rst_frm_n``, ``rst_mem_n``, ``mod_id``, ``test_cap_frm``, ``test_cap_mem`` and ``scan_in`` (10 ns, clock latency ignored) come out as plain setup arcs to clk_frm or clk_mem. Their meaning as a bound on an asynchronous or static input is lost, and the top must constrain those inputs as the written SDC does.
- ``max_clock_tree_path`` is the latest register of the tree (2.23 ns for clk_frm and 2.12 ns for clk_mem, rising, at the slow corner without derate). ``min_clock_tree_path`` is the nearest sink, a cell of the clock controller (0.12 and 0.13 ns), and not the earliest register. The insertion to balance against is given under Clocks below.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends with two checks. ``scripts/check_views.tcl`` fails unless:

- the LEF's size equals the die, and every port is a pin of the LEF and of each model
- the pin order lists every signal pin of the LEF once, on its layer, at the centre of its shape, on the edge that the shape touches and in order along that edge
- the netlist declares every signal port
- each SPEF is of ``chain_router`` and each model is characterized at its corner's voltage and temperature
- every delay arc of a model is shorter than the same arc at the next slower corner

``scripts/check_views_sdc.tcl`` fails unless each written SDC opens with its generator line, sources and sets nothing, reads without a single warning (an unmatched port, pin, cell or clock is one), gives the worst setup and hold slack of every path group exactly as the mode's own SDC does, and leaves the timer holding the same constraint lines.

``make views-bad`` plants three faults from ``tests/faults/`` in copies of the views and passes only if each fails its check with its own message: ``sbi_sof`` renamed in the func SDC (three unmatched ports), the maximum input delay of ``sbi_data[7]`` raised from 4.5 to 9.5 ns (clk_frm setup -1.221 ns against +0.683 ns), and ``clk_frm`` put on Metal2 in the pin order. ``make signoff-checks`` runs both targets.

Pins and layers
---------------

Pins sit on the edges that face their neighbours, and ``views/chain_router_pins.csv`` gives each signal pin's edge, its number along that edge (from the west end of the north and south edges, from the south end of the east and west edges), its layer and the centre of its shape in um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins and layers
     - neighbour
   * - west
     - ``sbi_*``, ``nbo_*``
     - 62 on Metal3
     - upstream link I/O
   * - east
     - ``sbo_*``, ``nbi_*``
     - 62 on Metal3
     - downstream link I/O
   * - south
     - ``mc_*``
     - 210 on Metal2 and Metal4
     - SDRAM controller
   * - north
     - ``clk_*``, ``rst_*``, ``scan_*``, ``test_*``, ``mod_id``
     - 28 on Metal2 and Metal4
     - clock, reset and test distribution

The block routes signals on Metal1 to Metal5, and its grid uses Metal5 over the SRAMs and TopMetal1 and TopMetal2 straps over the whole core. The LEF therefore obstructs every layer from Metal1 to TopMetal2 over the whole die. The chip top must route no signal across the block, on any layer, and joins the block's supply only at its TopMetal2 pins ``VDD`` and ``VSS``.

Clocks
------

``clk_frm`` and ``clk_mem`` are asynchronous to each other. Each enters a clock controller in the north pin gap, and the block's trees are rooted at the controllers' outputs. ``clk_scan`` (25 MHz) reaches both trees in shift mode only. The block is signed off at two speed grades on the same layout, each with its own pair of functional clocks.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_frm`` (host reference)
     - ``clk_mem`` (module oscillator)
     - ``clk_scan``
   * - 100 MHz (releases 1.0 to 1.2)
     - 100 MHz, 10.000 ns
     - 90 MHz, 11.111 ns
     - 25 MHz, 40 ns
   * - 111 MHz (from release 1.2)
     - 111.1 MHz, 9.000 ns
     - 100 MHz, 10.000 ns
     - 25 MHz, 40 ns

A module of the 111 MHz grade carries a 100 MHz oscillator for ``clk_mem``, shared with the SDRAM controller. The host paces its READs and WRITEs by the rules of Host pacing in :doc:`interface`, which over a long run allow one in 9 south frames, 324 ns at this grade. Releases 1.0 to 1.2 gave no limit on WRITEs in a row, and a host that sends seven or more at the pacing limit can lose a command to ``CMD_FULL``. The pacing rests on the controller taking a command in 32 ``clk_mem`` cycles, which needs ``clk_mem`` at 98.8 MHz or more. The grade is timed with ``clk_mem`` at 10 ns, so the oscillator must lie between 98.8 and 100 MHz. A 90 MHz oscillator does not serve this grade, since 32 of its cycles take 356 ns. The port budgets, the insertion limit of 2.7 ns and the skew limit of 0.6 ns are the same at both grades, and the plan derives the rest (Speed grades).

The chip top balances the block's clock pins against its neighbours with the insertion below, from the clock port to the block's registers at the slow corner with the 5% late derate. The limit is 2.7 ns. The figures are from ``scripts/clock_report.tcl`` on the ECO database of run full-17, and they are the same at both grades. Flops behind the functional clock gates arrive 0.15 to 0.3 ns after the others and set the latest register. In shift mode the insertion is counted from ``clk_scan``.

.. list-table::
   :header-rows: 1

   * - mode
     - tree
     - registers (behind a gate)
     - earliest register (ns)
     - latest register (ns)
     - skew (ns)
     - SRAM clock pins (ns)
   * - func
     - clk_frm
     - 4,393 (3,345)
     - 1.774
     - 2.380
     - 0.415
     - 1.814 to 2.141
   * - func
     - clk_mem
     - 1,338 (773)
     - 1.664
     - 2.262
     - 0.416
     - 1.558 to 2.020
   * - capture
     - clk_frm
     - 4,393 (3,345)
     - 1.774
     - 2.380
     - 0.415
     - 1.814 to 2.141
   * - capture
     - clk_mem
     - 1,338 (773)
     - 1.664
     - 2.262
     - 0.416
     - 1.558 to 2.020
   * - shift
     - clk_frm
     - 4,393 (3,345)
     - 1.690
     - 2.293
     - 0.415
     - 1.730 to 2.053
   * - shift
     - clk_mem
     - 1,338 (773)
     - 1.562
     - 2.152
     - 0.416
     - 1.455 to 1.911

At the typical and fast corners the latest register, without derate, is given by the timing models' ``max_clock_tree_path``.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - active
     - assertion
     - release
     - minimum length
   * - ``rst_frm_n``
     - low
     - asynchronous
     - on the second rising edge of clk_frm after the pin rises
     - 16 cycles of the slower clock (178 ns at the 100 MHz grade, 160 ns at the 111 MHz grade)
   * - ``rst_mem_n``
     - low
     - asynchronous
     - on the second rising edge of clk_mem after the pin rises
     - 16 cycles of the slower clock (178 ns at the 100 MHz grade, 160 ns at the 111 MHz grade)

- Either reset may be asserted alone at any time. Each is also synchronized into the other domain, where it resets the crossing structures at the second or third clock edge after the fall, so they stay in reset while either pin is low.
- While a domain is in reset its ports take nothing. The links send zeros with the start markers low, ``mc_rd_ready`` is low, and ``mc_cmd_valid`` and ``mc_wd_valid`` are low.
- The SDRAM controller must share ``rst_mem_n`` and drop its outstanding reads and writes while it is asserted.
- After either reset the host waits 1 us before it sends a command, which covers the read-slot walk (at most 975 ns with clk_mem at 13 ns).
- In test mode the reset synchronizers are bypassed, and the tester drives both reset trees directly and releases them long before it clocks.

Scan
----

There are 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 5 in clk_frm and 6 and 7 in clk_mem. Their flop order is written by the scan stage into ``build/chain_router/reports/scan_order.txt``.

From release 1.1 most register groups are clocked through functional clock gates (``sg13g2_slgcp_1``, a latch on the rising edge with the test enable ahead of it). The RTL has 285 of them, and the layout 1,813 cells, because the flow gives every gate cell only a few flops and copies a gate for each cluster of its group. Every functional gate has ``scan_en`` on SCE, so in shift mode every gate is open and each chain shifts through gated and ungated flops alike. In capture mode each gate follows its functional enable: a gated flop captures only if the shifted-in state opens its gate, which the pattern generator must model as a latch-based gate with SCE at 0. The SCE pins are held to the settling windows of ``scan_en`` that the specification derives (Settling of scan_en). The controllers' own gates keep SCE tied low.

Power
-----

The static drop limit of 3% per rail is shared between the block and the chip top, since their drops add (design review, row R8 in :doc:`design_review`). The block takes 1.5% of 1.2 V (18 mV) per rail, measured from its TopMetal2 pins, and on the layout of run full-17, with the grid fed over those pins, the worst rail read 0.110% (1.32 mV, VDD, at a clk_frm leaf buffer) on the 111 MHz grade's workload and 0.099% (1.19 mV) on the 100 MHz grade's. The chip top must hold its own grid and bumps to the other 1.5% (18 mV) per rail at the block's TopMetal2 pins.

Clock controller simulation with delays
---------------------------------------

The chip top can rerun the clock controller bench on the block's routed netlist with delays from its extraction. ``make -f tests/tests.mk ctl-gls`` takes the ECO database (``build/chain_router/eco/final.odb``, or ``GLS_DB``) and sign-off's parasitics of that database (``build/chain_router/signoff_views/parasitics/``, or ``GLS_PARASITICS``), which ``make signoff-checks`` makes before it calls the target. It needs OpenROAD, Icarus Verilog 13 and the kit's cell and SRAM models. It runs at the clock periods of each speed grade that ``GRADES`` names (``g100`` and ``g111`` by default), and each grade and corner writes its output under ``build/checks/ctl_gls/<grade>/<corner>/``.

- ``tests/gls/write_sdf.tcl`` writes the netlist and the SDF at the corner, with every instance name reduced to letters, digits and underscores, since Icarus splits SDF instance paths at every dot.
- ``tests/gls/sdf_cone.py`` keeps the entries of the clock cone: the fan-in of both controller outputs back to the ports, the repeaters of both trees, the probed registers, and for each gated probe its clock gate, the branch from the gate to the register and the buffers on the gate's SCE net. Icarus looks each SDF instance up by a linear search, and the whole file did not finish annotating in 20 minutes.
- ``tests/gls/kit_paths.py`` writes a copy of the kit's cell models in which each cell has one plain module path per input and output. Icarus drops the kit's ``ifnone`` edge paths (on the AOI, mux and XOR cells and on the scan flops' clock-to-Q), and it cannot read the SDF's ``COND`` entries, so the copy takes the unconditional IOPATH of each pin pair.
- ``tests/gls/ctl_gls_tb.sv`` drives the protocol below and checks three probes on each tree: the controller output (tree root), the latest ungated register and the latest register behind a functional clock gate. The resets are held, so every gate enable is low, and the bench forces the probed gates' GATE pins high, except in one added capture of both domains in which the gated probes must see no pulse while the root and leaf see two. Icarus takes the SDF's maximum delays at the slow corner and its minimum delays at the fast corner.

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
     - 0 to 1, 16 clk_mem cycles after the fall (the protocol asks for 12 of the slower clock)
     - low, then pulses
     - 0
     - 0
   * - to func, both functional clocks low
     - 1 to 0
     - 0
     - low
     - 0
     - 0

Both functional clocks start low at time 0 and rise first after their low phase, at 5.000 ns (clk_frm, 10 ns) and 5.555 ns (clk_mem, 11.111 ns) at 100 MHz, and at 4.500 ns (9 ns) and 5.000 ns (10 ns) at 111 MHz. Each run repeats the sequence with the fall of scan_en moved by one of 15 offsets from 0 to 10.5 ns in steps of 0.75 ns, which places it across one clk_mem period against both clocks.

A probe fails on an unknown value, an edge while the mode pins move, a phase shorter than half its functional period less 150 ps, a capture with other than two pulses one functional period apart, an output that does not follow clk_scan in shift or the functional clock in func, or a latency from the clock port more than 50 ps away from the timer's. The 150 ps cover the duty-cycle distortion of the trees, which the slow corner shows at the clk_frm leaf and the gated register (4.977 ns low and 4.967 ns high at 100 MHz). Because scan_en reaches the controllers through its own buffer tree, the bench accepts the first capture pulse on the sixth, seventh or eighth clk_func edge after the fall at the port. The runs gave the seventh or the eighth, which agrees with the window derived in :doc:`plan` (Settling of scan_en). Any SDF or VPI error also fails the run.

From the 100 MHz slow-corner log of ``make -f tests/tests.mk ctl-gls`` in run full-17 (commit a37ef1e), in which every offset passed at both corners and both grades:

.. code-block:: text

   1373.763 ns  clk_frm root capture: 2 pulses 10.000 ns apart, first on clk_func edge 7 after the scan_en fall
   1375.258 ns  clk_frm leaf capture: 2 pulses 10.000 ns apart, first on clk_func edge 7 after the scan_en fall
   1375.497 ns  clk_frm gated capture: 2 pulses 10.000 ns apart, first on clk_func edge 7 after the scan_en fall
   1808.456 ns  clk_mem leaf capture: 2 pulses 11.111 ns apart, first on clk_func edge 7 after the scan_en fall
   clk_frm leaf: latency from the clock port 2.050 ns simulated, 2.027 ns timed
   clk_frm gated: latency from the clock port 2.289 ns simulated, 2.267 ns timed
   clk_mem leaf: latency from the clock port 1.919 ns simulated, 1.917 ns timed
   clk_mem gated: latency from the clock port 2.153 ns simulated, 2.154 ns timed

The shortest phases over the 15 offsets, high / low in ns. The limit is half the period less 150 ps: 4.850 (clk_frm) and 5.405 (clk_mem) at 100 MHz, 4.350 and 4.850 at 111 MHz.

.. list-table::
   :header-rows: 1

   * - probe
     - 100 MHz, slow
     - 100 MHz, fast
     - 111 MHz, slow
     - 111 MHz, fast
   * - clk_frm root
     - 4.978 / 5.022
     - 4.998 / 5.002
     - 4.478 / 4.522
     - 4.498 / 4.502
   * - clk_frm leaf
     - 5.023 / 4.977
     - 5.025 / 4.975
     - 4.523 / 4.477
     - 4.525 / 4.475
   * - clk_frm gated
     - 4.967 / 5.033
     - 4.994 / 5.006
     - 4.467 / 4.533
     - 4.494 / 4.506
   * - clk_mem root
     - 5.554 / 5.557
     - 5.554 / 5.557
     - 4.998 / 5.002
     - 4.998 / 5.002
   * - clk_mem leaf
     - 5.611 / 5.500
     - 5.582 / 5.529
     - 5.055 / 4.945
     - 5.026 / 4.974
   * - clk_mem gated
     - 5.562 / 5.549
     - 5.561 / 5.550
     - 5.006 / 4.994
     - 5.005 / 4.995

What the run does not show:

- Timing checks are not simulated, because Icarus does not support them. Setup and hold at the clock gates' latches and at the synchronizers rest on the sign-off timing.
- One functional gate is probed in each domain, the gate of the latest gated register at that corner, and its enable is forced. The other gates and the enable logic are not simulated here.
- The SRAM models are compiled with ``FUNCTIONAL``, which has no specify block, so the macros take no delay. They are only clock sinks here.
- Cells outside the clock cone run without delay, and the resets are held asserted, so the functional logic is quiet.
- State-dependent arcs take the unconditional delay of their pin pair (34 conditional entries in the cone).

``make -f tests/tests.mk ctl-gls-bad`` runs four planted faults at the slow corner and the 111 MHz grade and passes only if each fails with its own message: on full-17 the rise of the clk_frm controller's output NAND 2.5 ns late gives high phases of 1.978 ns at the root and 2.023 ns at the leaf, the rise of its mux select 37 ns late reaches the mux while clk_scan is high and swallows the first pulse of each shift at the root and the leaf, and at the probed clk_frm gate a GCLK rise 2.5 ns late gives a gated high phase of 1.967 ns. An SCE fall 100 ns late keeps the gate open through the capture without enable, which then shows two pulses. Neither of the last two may show at a root or leaf probe.

In full-17 one grade and corner took about 15 s for the netlist and SDF, 4 s to compile and 95 to 109 s for its 15 runs.
