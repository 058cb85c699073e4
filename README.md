# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture). From release 1.1 its register groups are clocked through 285 functional clock gates.

![routed layout](runs/layout.png)

The picture is the ECO database of run full-10: read macros west, write macros east, in a north and a south row, with the standard cells in the band between them.

**Release 1.1 (clock gating) is commit c18f5a1, tag `v1.1`, signed off by run full-10** (runs/signoff-7.rst). A clean clone of c18f5a1 with an empty build folder ran `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release` in 107 minutes and ended `SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels`, with nothing pending. Every project check of `make signoff-checks` passed, and the eight committed views were rebuilt byte for byte. CI (`.ci/run`) passed at c18f5a1 and again at e51fcbb, each in 15 minutes on 4 threads with an empty HOME. Later commits on main change tests, documents and records only: the gated probes of the gate-level controller bench, the write-side power measurement, and this record. The figures below are from full-10 unless a row says otherwise.

Release 1.0 is commit 13711ee (tag `v1.0`), signed off by run full-9 (runs/signoff-5.rst). It stays buildable from its tag with the same `make signoff`.

**RTL freeze** for release 1.1 is declared at commit ffabf33, the last change to `rtl/`: the gated RTL passed the locked testbench (17 of 17), mutants (27 of 30 and 18 of 20) and coverage (100% of lines and branches) there. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures of 1.1 are from the release run full-10 (commit c18f5a1) and those of 1.0 from the release run full-9 (commit 13711ee), unless the row says otherwise. The records are in `runs/`, full-10's in runs/signoff-7.rst.

| target | limit | 1.1 (full-10) | 1.0 (full-9) |
|---|---|---|---|
| power on the workload, typical corner | <= 35 mW (goal) | 32.6 mW: clock 18.6, sequential 9.9, combinational 2.3, SRAMs 1.8 | 51.7 mW: clock 22.6, sequential 24.7, combinational 2.6, SRAMs 1.8 |
| cell area | <= 699,526 um2 (goal) | 685,950 um2 | 699,526 um2 |
| die area (outline goal) | <= 3,640,000 um2 | 3,634,334 um2 (2328 x 1561.14 um), the outline of 1.0 | 3,634,334 um2 |
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | 3.2 Gb/s |
| south / north pass-through latency | <= 3 / 4 cycles | 3 / 4 | 3 / 4 |
| synthesized cells | at most 1.5 x 62,000 | 25,558 | 31,303 |
| gated flops | | 4,118 of 5,727 behind 285 gates, 1,836 gate cells in the layout | none |
| setup, every mode and corner | >= 0 | +0.520 ns (func and capture, slow corner, clk_frm); the worst clk_mem paths are `mem_port` gating checks from `mc_wd_ready` | +0.683 ns (tracker tag table) |
| hold, every mode and corner | >= 0 | +0.022 ns | +0.020 ns (shift, fast) |
| skew per domain, every mode | <= 0.6 ns | 0.466 / 0.460 ns clk_frm / clk_mem | 0.210 / 0.224 ns |
| insertion from the port | <= 2.7 ns | 2.391 / 2.309 ns clk_frm / clk_mem (func and capture; shift 2.317 / 2.220) | 2.389 / 2.203 ns |
| gated / ungated flops, clk_frm (func) | | 1.931 to 2.391 / 1.739 to 2.144 ns | |
| tree-stage insertion against routed | within 0.1 ns | 2.294 / 2.248 against 2.391 / 2.309 ns | 2.724 / 2.704 against 2.389 / 2.203 ns |
| global-route setup slack against routed | within 0.2 ns per clock | +0.78 / +0.80 ns at global route after its repair, against -0.37 / +0.85 ns extracted before the ECO (+0.52 / +0.85 ns after it) | -0.18 against +0.683 ns (clk_frm) |
| clock slew at register pins, typical corner | <= 150 ps | 132 ps | within |
| `scan_en` settling after its fall / rise | <= 43.7 / 22.8 ns from the port | 9.40 ns worst arrival (a clock gate's SCE, rise), 8.55 ns at scan flops; a one-cycle fall window fails | 4.97 ns |
| static IR drop per rail | <= 1.5% | 0.085% | 0.112% |
| DRC, LVS, router markers, antennas | clean | 0 DRC, LVS clean, 0 router markers, 0 antenna nets; strict antenna deck 0 markers; electrical passed, worst capacitance 299.3 fF (300 allowed) | clean |
| mutants, locked bench | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 (survivors under Open) | 30 of 30, 20 of 20 |
| coverage, locked bench | 90% lines and branches | 100% of lines, 100% of branches | 100% / 100% |
| gate-level bench (`signoff` gatesim) | every run, both netlists | 24 of 24 items | 24 of 24 |
| clock controllers with SDF delays | two pulses, no phase under half a period less 150 ps | pass at slow and fast, 15 offsets of the `scan_en` fall; shortest phase 4.927 ns (clk_frm leaf, slow); gated probes 4.998 / 5.553 ns (after the release, same database); all four planted faults fail | pass, shortest 4.899 ns |
| no unknown control output or gate pin after reset | none | pass, 287 gates probed | pass |
| scan shift through every chain | every chain | 8 chains, 5,715 flops, 1,720 shifts, through 1,836 gate cells; the swapped, tied and closed-gate netlists fail | 8 chains, 5,715 flops |
| hand-off views | equal to the rebuild | `rebuilt` 8 of 8; LEF 2328 x 1561.14 um | 8 of 8 |
| CI | near 20 minutes | pass in 15 minutes on 4 threads at c18f5a1 (clean clone, empty HOME) | 17 minutes |


## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make signoff` rebuilds everything from a clean checkout: the flow to GDS, the ECO on the routed database and the hand-off views. It then runs the whole `signoff` run of each speed grade side by side, `chain_router` (100 MHz) and `chain_router_g111` (111 MHz), each with its own log and exit status in `build/chain_router/logs/`, beside `make signoff-checks`. Those are the clock controller bench at RTL and on the routed netlist with SDF delays, the four-state simulation, the clock report, the `scan_en` settling check, the gate enable cones, the gate activity, the scan shift simulation, the strict antenna check and the views check, each with its planted faults. The gate-level controller bench, the clock report and the `scan_en` settling check run at both grades. The power by group of each grade's workload follows. `SIGNOFF_ARGS=--release` applies the release bars. The release run of 1.1 (full-10), with one grade, took 107 minutes on 8 threads, and the target runs outside CI. After a change to the layout, the views in `build/chain_router/views/` are copied to `views/` and committed, and `SIGNOFF_ARGS=--record` renews the rows of both names in `runs/signoff.csv` (the two runs then go one after the other, since each rewrites the file).
- `make views` writes the hand-off views of the ECO database (`VIEWS_RUN` names another run folder) and checks them. The constraints are written for each grade, `chain_router_<mode>.sdc` at 100 MHz and `chain_router_g111_<mode>.sdc` at 111 MHz. One set of Liberty models, each corner written in a session of its own, serves both grades: the target writes them again with the 111 MHz constraints and fails unless they are equal but for the library name. `make views-bad` runs the views checks on three planted faults, with the 111 MHz constraints, and passes only if each is reported.
- `make -f tests/tests.mk ctl-gls` runs the clock controller bench on the routed netlist with the delays of sign-off's extraction at the slow and fast corners, at the clock periods of each grade (`GRADES`, both by default), which the bench takes from `flow/sdc/grades.sdc`. Pulses and phases are judged against the grade's period, and no phase may fall more than 150 ps under half of it. Each tree is probed at its root, at the latest ungated register and at the latest register behind a functional gate, whose enable the bench holds open except for one capture that must show no pulse. `ctl-gls-bad` runs four planted faults at the 111 MHz grade: a late rise at the clk_frm controller output, a late mux select, and at the probed clk_frm gate a late GCLK rise and a late SCE fall. The integration notes say how the chip top runs it.
- `make scan-en-window` times the `scan_en` tree, the scan flops' and the clock gates' SCE pins included, against its settling windows at each grade. The fall window is six clk_frm cycles, so the bound from the port is 43.7 ns at 100 MHz and 37.73 ns at 111 MHz, and the rise bound is 22.8 ns at both. `scan-en-window-bad` narrows the fall window to one cycle of the 111 MHz grade, which must fail.
- `make clock_report` gives insertion and skew per domain in func, shift and capture, at gated and ungated flops and SRAM pins, on the ECO database (or `CLOCK_REPORT_DB`) at each grade, with a report for each in `build/chain_router/reports/clock_report_<grade>/`.
- `make gate-cones` holds every functional gate's enable to start at none of the tag-table compare's registers, on the placed and on the ECO database, and `gate-cones-bad` names the live bits, which 96 enables read, and must fail.
- `make power-writes` runs sign-off's power check alone with the bench's `writes` run as the workload (`signoff/writes.toml`), a measurement beside the sign-off, and then the power by group of that run.
- `make power-groups` sums sign-off's power of each instance on each grade's workload (`build/signoff/<name>/power/instances.tsv`) by class of cell and by gate group, one report a grade (`runs/signoff-6.rst` has the table of 1.1), and `power-groups-bad` drops some flops' lines from the 111 MHz workload's, which must fail.
- `make -f tests/tests.mk gate-activity` runs the bench's workload run with a counter bound into every `clock_gate` and writes `build/checks/gating/activity.txt`: each gate's domain, its clock edges and the share of them with the enable high, and with `SYNTH=build/chain_router/synth.v` the flops behind each gate. It fails while the design has no functional gate, as on the 1.0 RTL.
- `make antenna-strict-bad` runs the strict antenna check on the ECO database without its SRAM diodes, which must fail (about 25 minutes).
- `make ci` is the test command: the lock, design file and bench of both configurations and the coverage and mutants of `chain_router` in `signoff`, the reference model's self test, the controller and four-state simulations, the clk_mem period sweep with assertions on at both grades (`period-sweep` at clk_frm 10 ns, `period-sweep-g111` at 9 ns with clk_mem up to the pacing floor of 10.125 ns) and their negative targets, the flow through detailed placement and scan stitching (once, at the 111 MHz grade), the floorplan check, `signoff --early` of both configurations on that placed database and the gate enable cones. `.ci/run` calls it.
- `make -f tests/tests.mk bench-one TEST=writes` runs one bench run built as the period sweep builds it (`PERIOD` and `SEED` choose the clk_mem period and the seed, 11.111 ns and 1 by default) and prints every failure line. The bench's own planted faults are run this way.
- `make -f model/murphi/model.mk model` runs the Murphi models (outside CI; needs the Debian package rumur).
- `python3 model/chain_router_model.py` runs the reference model's self test.

## Layout of the repository

- `rtl/`: one module per file. `chain_router.sv` is the top; kit cells and macros sit behind the wrappers `ram_2p_1024x32`, `ram_2p_512x32`, `clock_gate`, `clock_mux`, `sync_2ff` and `reset_sync`.
- `tb/`: the top-level testbench, written from the specification, with its test-mode host in `test_modes.sv`. It is locked and unchanged since release 1.0.
- `tests/`: the clock controller bench, its gate-level form with SDF delays (`tests/gls/`), the four-state check with a probe of every clock gate, the gate activity counter (`tests/gating/`), the scan shift simulation, the clk_mem period sweep, and `tests/faults/` with the planted faults that `signoff`'s faults check and the negative targets run against the project's own checks.
- `model/`: the Python reference model and the Murphi models.
- `flow/`: Yosys and OpenROAD stage scripts, `flow/gated_tree.tcl` with the placement and copying of the clock gates, `flow/eco.tcl` and `flow/eco_size.tcl` with the ECO on the routed database, `flow/rc.tcl` with the parasitics of each corner and stage, and `flow/sdc/` with the constraints of each mode by clock and interface.
- `scripts/`: the floorplan check, the clock report, the `scan_en` settling check, the gate enable cones, the power by group, the checks of the hand-off views, the marker count of the strict antenna check and the layout picture.
- `signoff/`: the sign-off configuration with the goals of release 1.1, and the locked limits.
- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`).
- `views/`: the hand-off LEF, Liberty models, constraints of each mode and pin order of the signed-off database, generated by `make views`.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed

- Release 1.1, clock gating: 285 functional clock gates on `sg13g2_slgcp_1` clock 4,118 of the 5,727 flops, grouped by the event that loads them, each with `scan_en` on SCE; the controllers' own gates keep SCE tied low. The specification (Clock gating) lists each group with its flops, enable and workload share, the groups left ungated and why, the enable budget at the slow corner, and insertion and skew of gated and ungated flops. Power on the workload fell from 51.7 to 32.6 mW at the typical corner, cell area from 699,526 to 685,950 um2, with the function, ports, outline, macro rows, modes and every limit of 1.0 kept (full-10).
- The clock trees are built through the gates. Each gate drives at most five flops within 60 um, and the flow copies a gate for each cluster of a larger group, so that a gate stands where a leaf buffer stands; the tree builder balances the gates' tree against the registers' tree (runs/gating.rst). The clock report gives insertion and skew at gated and ungated flops, gate pins and SRAM pins per domain in every mode, after the tree and on the routed database.
- The review of the plan's gating section (G1 to G5) and an independent reading of the changed specification (N1 to N11) are in the review table, each row with its test or run; what stays open is listed below.
- The locked testbench passes unchanged on the gated RTL and on both netlists; mutants and coverage hold their bars on it. New checks of the gating are the project's own: the four-state check probes every gate, `gate-activity` measures each enable's share of the workload, `gate-cones` shows that no enable starts at the tracker's compare, the scan shift simulation and the `scan_en` settling check cover every gate's SCE, and `power-groups` gives power by group; each has a planted fault or negative target.
- Estimates: the tree stage's insertion now tracks the routed figure within 0.1 ns (2.294 / 2.248 against 2.391 / 2.309 ns), after the estimates took the extracted wire resistance, which the platform's values overstated (runs/estimates.rst). The flow repairs setup, hold, slew and capacitance at global route and recovers power on paths with slack.
- The ECO's own nets: repair_design sizes the buffers that it inserts by their pins alone, since their nets have no extracted parasitics yet, and in g16 two of them drove 377 and 306 fF once extracted. A second ECO session (`flow/eco_size.tcl`) reads the ECO's own extraction, swaps each driver over its limit for the next larger cell of its family, takes the wires off every net of a swapped or moved cell, routes those nets again and checks a new extraction, which must show no pin over. It stops with an error when a pin over its limit has no larger cell (seen once on an SRAM output in a trial session). Two earlier tries are in the run table: repair_design run again on the extraction put another `sg13g2_buf_1` on the same long net (g18), and sizing in the ECO's own session lost the router's patches to the extraction (g19, 9,705 Min_Area markers).
- Review row N4: the gate-level controller bench now also probes the latest register behind a functional gate in each domain, with the gate's enable forced open except in one capture that must show no pulse, and two more planted faults at the probed gate. It passed at both corners on full-10's database after the release (runs/signoff-7.rst); the release run itself ran the earlier bench.
- Everything closed for release 1.0 still holds, except the items listed below.

## Open

- The worst capacitance is 299.3 fF at the port buffer `input16932` against 300 fF. The sizing session works to the limit without a margin, and the flow's extraction read that net under the limit where sign-off's reads 0.7 fF below it.
- Global route's worst setup slack misses the routed figure by more than 0.2 ns on clk_frm (+0.78 / +0.80 ns at global route after its repair, against -0.37 / +0.85 ns extracted before the ECO (+0.52 / +0.85 ns after it)). Three attempts measured the cause: the layer resistance of extraction (the change that made the difference), the layers' capacitance without the 12% global-route excess, and placement on the platform's estimate. The worst routed clk_frm paths run on long Metal5 nets that carry more capacitance than any estimate gives them (runs/estimates.rst), and the power recovery at global route spends slack that the estimate shows there.
- Mutant survivors on the locked bench (the bars hold): 1, `dsp_tag == i` stuck at 1 in a tracker entry's accept enable, which loads every idle entry on any READ and changes no output while entries are read only when live, so only the gate activity (the accept gates' share) would show it; 9, the enable of read slot 33's beat-count gate stuck at 1, which only clocks the counter more often and changes no output, likewise seen only in power; 5 and 98, the slot and address compare of a write slot's fill-mask update stuck at 1, caught only by a WDATA frame with a bad CRC for beat k of slot s while a macro write to another slot, or a free report, opens slot s's gate with `wb_wr_addr[4:0] = k`, followed by a WRITE to slot s, which must be dropped; 107, `wb_wr_en` without a reset, caught only by a start from a random state that writes the macro before the first WDATA.
- Review row N3: the crossing resets assert asynchronously into the surviving domain, and a gate's latch can then take a falling enable between edges. The hazard was there through the enable muxes in 1.0; handing each crossing reset to the surviving domain through a flop was not done.
- The write side's gates open far more often in a write stream than on the read workload. Sign-off's power check with the bench's `writes` run as workload (`make power-writes`, g20 layout) read 29.4 mW, under the 32.6 mW of the reads, but that run is not a saturated write stream, and none was run (review row N6).
- The `mem_port` skid and write-data gates take `mc_wd_ready` from its port, and their gating checks are the worst clk_mem paths (review row N2).
- The tree builder balances the gates' tree against the registers' tree at the roots only, and gated flops arrive 0.15 to 0.3 ns after ungated ones; the clock buffers, mostly `sg13g2_buf_16`, still draw the most power (18.6 mW), and smaller buffers were not tried.
- The IR figure feeds the grid at the block's TopMetal2 pins; the chip top's bump plan is not known.
- The signoff bench is built without assertions, so the RTL's assertions are checked only by the period sweep, in CI.
- The gate-level controller bench annotates only the clock cone (1,136 IOPATH and 1,158 INTERCONNECT entries), since Icarus did not finish annotating the whole SDF in 20 minutes; the rest of the netlist runs without delays, with both resets held. A copy of the kit's cell models takes the unconditional delay of each pin pair, because Icarus drops the kit's `ifnone` edge paths and reads no `COND` entry. Icarus checks no setup or hold, and the SRAMs have no delays.
- The phase check of that bench allows 150 ps under half a period. The trees' own duty-cycle distortion gives the clk_frm leaf a low phase of 4.899 ns at the slow corner in plain func mode, so the requirement read literally (no phase under half a period) is not met at the leaf in any mode; at the controller outputs the shortest phase is 4.982 ns.
- In the `scan_en` settling check the controllers are taken to see the fall at the tester's reference edge, which counts the 16 ns port budget against the window, and the mux's output NAND, which the clocks also reach, is judged by the gate-level bench only.
- The drain bound on `mc_rd_ready` (plan, Completion FIFO) takes a metastable synchronizer stage to settle within one cycle, which simulation never shows, so the bench exercises only its nominal pointer lags. It is also loose: at clk_mem 7 ns a read saw at most 70 low cycles against the 94 allowed. At clk_frm 9 ns a read saw at most 48 low cycles against 66 at clk_mem 7 ns and 20 against 36 at 8 ns. The bound that `mc_rd_ready` stays high after the walk with clk_mem no faster than clk_frm rests on the derivation and on runs at 10 to 13 ns (clk_frm 10 ns) and 9 to 10.125 ns (clk_frm 9 ns). Reads whose beats a case holds back on purpose are exempt from it, as from the 180-cycle bound.
- The pacing rule at the 111 MHz grade (clk_mem at 10.125 ns or faster) is not checked by the bench. Its pacing run sends only 24 commands at the limit, which at clk_mem 11.111 ns gain about two words on the controller, and it passes there and at 12 and 13 ns. The grade's negative target is therefore the slot walk at clk_mem 16 ns, which fails at either grade.
- The bench's own checks have planted faults of their own since the release (a read answered late by the controller model, a command held in `cmd_fifo` during a write burst, a write burst paused for 40 cycles, `mc_rd_ready` held low after every beat), and `signoff`'s faults check passed all eight entries at 824ef3a on the full-9 build. Each of these commands rebuilds the bench, which took about 4 to 5 minutes, so they add about 10 minutes to the faults check. The command idle check now lets a WRITE wait at the head of `cmd_fifo` only while an accepted WRITE has not started its burst, as `mem_port` holds it; before that change it excused a WRITE through any burst, so that `command_held` went unseen on the `writes` run, which now fails it as well. The 180-cycle bound checks the controller model itself. The block can hold a beat back only by holding `mc_rd_ready` low, which the bound does not count, so a late last beat comes from the model, and that is where its planted fault is. The 32-cycle command bound is kept by the model's `mc_cmd_ready` and is not checked. Reads whose beats a case holds back on purpose are exempt from the 180-cycle bound. After the chain-end bit is cleared with no frames from below, nothing is kept live across the gap, because the specification gives no outcome for an entry whose frame passes without a north frame start.
- The Liberty views carry neither the block's derates nor its uncertainty, model the resets', `mod_id`'s, the capture enables' and `scan_in`'s maximum-delay bounds as plain setup arcs, and model func mode only.
- The written SDC counts port budgets from the register nearest the mean clock arrival at the slow corner. Sign-off picks another register at the fast corner, where the written files read hold up to 4.3 ps and setup up to 5 ps off sign-off's figures. The views check compares slack at the slow corner only, and its older items (LEF size, netlist ports, Liberty corners) have no planted fault.
- The scan shift simulation runs without delays, so it says nothing of shift timing, which rests on `signoff`'s shift mode. Capture of the logic is timed by `signoff` and simulated at RTL by the bench run `test_modes`.

