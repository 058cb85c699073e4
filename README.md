# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. One netlist and one layout serve two speed grades: a frame clock (`clk_frm`) of 100 MHz with a 90 MHz memory clock (`clk_mem`), and from release 1.2 a frame clock of 111 MHz with a 100 MHz memory clock. A 25 MHz scan clock and three modes (func, shift, capture) serve both. Its register groups are clocked through 285 functional clock gates.

![routed layout](runs/layout.png)

The picture is the ECO database of run full-17, the layout of the claim mend after release 1.2: read macros west, write macros east, in a north and a south row, with the standard cells in the band between them.

**Main carries the mend of resets of one domain alone and of its beat claim, laid out by run full-17 and signed off on it at both grades** (runs/signoff-10.rst, and runs/signoff-9.rst for the reset mend). A pin that falls alone reaches the other domain's crossing state only through that domain's crossing synchronizer, at an edge of its clock. The tracker's event registers and the drop of a held response keep the clk_frm reset. Beats around a fall of `rst_frm_n` are taken so that the block agrees on every beat with a controller of any input delay inside the port budget (commits e7fbf16 and 0ad58e9), and the claim on a beat taken while `mc_rd_ready` is low lasts only while the controller holds that beat, so a beat that the controller counted no longer drops a later read's beat (c78c484). The flow times and repairs the assertion of the crossing resets through the flops that they clear (4694086), and the ECO puts a diode on each gate pin that the strict antenna check marks, from a committed list (eb3a9af). full-17 is run full-16's routed database (a clean clone of 0f753f1) with that ECO, in a checkout of a37ef1e. Its `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` ended `SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, levels, record` and `SIGNOFF PASS chain_router_g111: 30 passed; not applicable: frozen, levels, faults, record`, and every project check of `make signoff-checks` passed, `reset-assert-timing` and `antenna-strict` among them. A clean clone of 9fbcd2d with an empty build folder then ran `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release` in 76 minutes (run full-18): it repeated full-17's layout exactly (the routed and the ECO's DEF are equal), ended `SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults` under the release bars, and every project check passed. CI passed at fa6feb3 in 22 minutes and at 06628bd in 18 minutes. This layout is not a tagged release, and release 1.2 below is the last one.

**Release 1.2 (the 111 MHz speed grade) is commit 9e798ad, tag `v1.2`, signed off at both grades by run full-12** (runs/signoff-8.rst). A clean clone of 9e798ad with an empty build folder ran `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release` in 126 minutes and ended `SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS chain_router_g111: 31 passed; not applicable: frozen, levels, faults`, with nothing pending. Every project check of `make signoff-checks` passed, at both grades where the period matters, and the views were rebuilt equal to the committed ones. Its layout repeats the candidate run full-11 (commit 09e1912) exactly, whose own negative target `ctl-gls-bad` had matched its planted fault too narrowly. CI (`.ci/run`) passed at 09e1912 and at 9e798ad, each in 23 minutes on 4 threads with an empty HOME. Later commits on main add the project's own stream and reset testbenches, a correction of the host's pacing rule (review row F6, below), a study of the clock buffers, the reset mend and its claim above, which change `rtl/`, `flow/` and `views/`, records and documents.

Release 1.1 is commit c18f5a1 (tag `v1.1`), signed off at 100 MHz by run full-10 (runs/signoff-7.rst), and release 1.0 is commit 13711ee (tag `v1.0`), signed off by run full-9 (runs/signoff-5.rst). Both stay buildable from their tags with the same `make signoff`.

**RTL freeze** for release 1.2 is declared at commit dbaf442, the last change to `rtl/`. The freeze of 1.1 (ffabf33) was reopened by the timing of 1.1's routed database at the 111 MHz grade (runs/gap-111.rst), which failed on 61 endpoints by up to 0.45 ns. The changed RTL passed the locked testbench unchanged at both grades (17 of 17 items each, 3.2 and 3.556 Gb/s), mutants (27 of 30 and 18 of 20), coverage (100% of lines and branches), the clk_mem period sweep with assertions at clk_frm 10 and 9 ns, and the Murphi models, whose release table is unchanged. Later RTL changes need a reason from a report, a review or a failing test. The reset mend (e7fbf16, 0ad58e9) has the reset testbench's failing runs on release 1.2's RTL for its reason, and the claim's mend (c78c484) the `claim_reuse` runs that fail on 9950f30. The changed RTL passes the locked testbench unchanged at both grades (17 of 17 items each, 3.2 and 3.556 Gb/s), mutants (27 of 30 and 17 of 20 at each grade), coverage (100% at 111 MHz; 99.48% of lines and 99.27% of branches at 100 MHz, where the bench does not reach the claim's lines), the clk_mem period sweep with assertions at clk_frm 10 and 9 ns, the four-state simulation and the reset testbench. The Murphi models passed on the reset mend and hold no rule of the beat handshake, so they were not run on c78c484.

## Targets and results

Figures of main are from run full-17 (runs/signoff-10.rst) and those of 1.2 from its release run full-12 (commit 9e798ad, runs/signoff-8.rst), unless the row says otherwise. Where a limit differs by grade, the 111 MHz grade's is given second.

| target | limit (100 / 111 MHz) | main at 111 MHz (full-17) | main at 100 MHz (full-17) | 1.2 at 111 MHz (full-12) |
|---|---|---|---|---|
| clocks clk_frm / clk_mem | 10 / 11.111 ns; 9 / 10 ns | 9 / 10 ns | 10 / 11.111 ns | 9 / 10 ns |
| power on the workload, typical corner | <= 35 / 38.9 mW (goal) | 36.36 mW: clock 20.67, sequential 11.16, combinational 2.58, SRAMs 1.96 | 32.75 mW: clock 18.60, sequential 10.05, combinational 2.32, SRAMs 1.77 | 36.22 mW |
| cell area | <= 699,526 um2 (goal) | 686,876 um2 | the same layout | 686,246 um2 |
| die area (outline goal) | <= 3,640,000 um2 | 3,634,334 um2 (2328 x 1561.14 um), the outline of 1.0 | the same | the same |
| read throughput | >= 3.2 / 3.555 Gb/s | 3.556 Gb/s | 3.2 Gb/s | 3.556 Gb/s |
| south / north pass-through latency | <= 3 / 4 cycles | 3 / 4 | 3 / 4 | 3 / 4 |
| synthesized cells | at most 1.5 x 62,000 | 25,590 | the same netlist | 25,743 |
| gated flops | | 4,118 of 5,731 behind 285 gates, 1,813 gate cells in the layout | the same | 4,118 of 5,728, 1,767 gate cells |
| setup, every mode and corner | >= 0 | +0.279 ns (`u_south.payload` to a configuration counter) | +1.249 ns (the same path) | +0.527 ns (read macro DOUT to `u_north.capture`) |
| setup clk_mem (views check, func) | >= 0 | +1.173 ns | +2.250 ns | +1.479 ns |
| crossing reset assertion, setup / hold (`make reset-assert-timing`) | >= 0 | +0.054 / +0.181 ns | +0.591 / +0.181 ns | not timed |
| hold, every mode and corner | >= 0 | +0.007 ns (shift, `scan_in[0]` to the head of chain 0), +0.031 ns (func), fast corner | the same | +0.030 ns |
| skew per domain, every mode | <= 0.6 ns | 0.415 / 0.416 ns clk_frm / clk_mem | the same | 0.540 / 0.413 ns |
| insertion from the port | <= 2.7 ns | 2.380 / 2.262 ns (func and capture; shift 2.293 / 2.152) | the same | 2.485 / 2.238 ns |
| tree-stage insertion against routed | within 0.1 ns | 2.340 / 2.290 against 2.380 / 2.262 ns | | 2.412 / 2.258 against 2.485 / 2.238 ns |
| global-route setup slack against routed before the ECO | within 0.2 ns per clock | +0.04 / +0.44 against -0.26 / +0.23 ns: 0.30 and 0.21 ns apart, missed (flow's figures, which include clear paths that cannot occur; see Open) | | +0.55 / +1.57 against +0.53 / +1.48 ns |
| clock slew at register pins, typical corner | <= 150 ps | 134 ps | the same | 126 ps |
| `scan_en` settling after its fall / rise | <= 43.7 / 22.8 ns; 37.73 / 22.8 ns from the port | 6.81 / 7.82 ns worst arrival (clk_frm gates' SCE); a one-cycle fall window fails | the same arrivals | 6.63 / 7.48 ns |
| static IR drop per rail | <= 1.5% | 0.110% | 0.099% | 0.093% |
| DRC, LVS, router markers, antennas | clean | 0 DRC, LVS clean, 0 router markers, 0 antenna nets, no strict antenna marker | the same layout | clean |
| slew and capacitance, 5% margin kept | within | worst slew 0.464 of 0.595 ns (SRAM `B_ADDR`); no pin within 5% of a limit in the ECO's own extraction | the same | 0.480 of 0.595 ns, 253.9 of 300 fF |
| mutants, locked bench | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 (survivors under Open) | the same | 27 of 30, 18 of 20 |
| coverage, locked bench | 90% lines and branches | 100% of lines and branches | 99.48% of lines, 99.27% of branches | 100% / 100% |
| gate-level bench (`signoff` gatesim) | every run, both netlists | 24 of 24 items | 24 of 24 | 24 of 24 |
| clock controllers with SDF delays | two pulses, no phase under half a period less 150 ps | pass at slow and fast, 15 offsets of the `scan_en` fall; all four planted faults fail | pass; shortest 4.967 ns at the clk_frm gated register (slow, limit 4.850) | pass |
| reset testbench (`make -f tests/tests.mk reset-tests`) | every run | 3,496 of 3,496 runs at both grades; its negative targets fail as they must | | 1.2's RTL fails it (runs/signoff-9.rst) |
| hand-off views | equal to the rebuild | `rebuilt` 8 of 8 in each configuration | | 8 of 8 |
| CI | near 20 minutes | pass in 22 and 18 minutes on 4 threads at fa6feb3 and 06628bd (clean clone, empty HOME) | | 23 minutes |

## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make signoff` rebuilds everything from a clean checkout: the flow to GDS, the ECO on the routed database and the hand-off views. It then runs the whole `signoff` run of each speed grade side by side, `chain_router` (100 MHz) and `chain_router_g111` (111 MHz), each with its own log and exit status in `build/chain_router/logs/`, beside `make signoff-checks`. Those are the clock controller bench at RTL and on the routed netlist with SDF delays, the four-state simulation, the clock report, the `scan_en` settling check, the reset assertion timing, the gate enable cones, the gate activity, the scan shift simulation, the strict antenna check and the views check, each with its planted faults. The gate-level controller bench, the clock report, the `scan_en` settling check and the reset assertion timing run at both grades. The power by group of each grade's workload follows. `SIGNOFF_ARGS=--release` applies the release bars. The release run of 1.1 (full-10), with one grade, took 107 minutes on 8 threads, and those of full-15 and full-18, with both grades, 64 and 76 minutes. The target runs outside CI. After a change to the layout, the views in `build/chain_router/views/` are copied to `views/` and committed, and `SIGNOFF_ARGS=--record` renews the rows of both names in `runs/signoff.csv` (the two runs then go one after the other, since each rewrites the file).
- `make views` writes the hand-off views of the ECO database (`VIEWS_RUN` names another run folder) and checks them. The constraints are written for each grade, `chain_router_<mode>.sdc` at 100 MHz and `chain_router_g111_<mode>.sdc` at 111 MHz. One set of Liberty models, each corner written in a session of its own, serves both grades: the target writes them again with the 111 MHz constraints and fails unless they are equal but for the library name. `make views-bad` runs the views checks on three planted faults, with the 111 MHz constraints, and passes only if each is reported.
- `make -f tests/tests.mk ctl-gls` runs the clock controller bench on the routed netlist with the delays of sign-off's extraction at the slow and fast corners, at the clock periods of each grade (`GRADES`, both by default), which the bench takes from `flow/sdc/grades.sdc`. Pulses and phases are judged against the grade's period, and no phase may fall more than 150 ps under half of it. Each tree is probed at its root, at the latest ungated register and at the latest register behind a functional gate, whose enable the bench holds open except for one capture that must show no pulse. `ctl-gls-bad` runs four planted faults at the 111 MHz grade: a late rise at the clk_frm controller output, a late mux select, and at the probed clk_frm gate a late GCLK rise and a late SCE fall. The integration notes say how the chip top runs it.
- `make scan-en-window` times the `scan_en` tree, the scan flops' and the clock gates' SCE pins included, against its settling windows at each grade. The fall window is six clk_frm cycles, so the bound from the port is 43.7 ns at 100 MHz and 37.73 ns at 111 MHz, and the rise bound is 22.8 ns at both. `scan-en-window-bad` narrows the fall window to one cycle of the 111 MHz grade, which must fail.
- `make clock_report` gives insertion and skew per domain in func, shift and capture, at gated and ungated flops and SRAM pins, on the ECO database (or `CLOCK_REPORT_DB`) at each grade, with a report for each in `build/chain_router/reports/clock_report_<grade>/`.
- `make gate-cones` holds every functional gate's enable to start at none of the tag-table compare's registers, on the placed and on the ECO database, and `gate-cones-bad` names the live bits, which 96 enables read, and must fail.
- `make power-writes` runs sign-off's power check alone with the bench's `writes` run as the workload (`signoff/writes.toml`), a measurement beside the sign-off, and then the power by group of that run.
- `make power-groups` sums sign-off's power of each instance on each grade's workload (`build/signoff/<name>/power/instances.tsv`) by class of cell and by gate group, one report a grade (`runs/signoff-6.rst` has the table of 1.1), and `power-groups-bad` drops some flops' lines from the 111 MHz workload's, which must fail.
- `make -f tests/tests.mk gate-activity` runs the bench's workload run with a counter bound into every `clock_gate` and writes `build/checks/gating/activity.txt`: each gate's domain, its clock edges and the share of them with the enable high, and with `SYNTH=build/chain_router/synth.v` the flops behind each gate. It fails while the design has no functional gate, as on the 1.0 RTL.
- `make antenna-strict-bad` runs the strict antenna check on the ECO database without its SRAM diodes, which must fail (about 25 minutes).
- `make ci` is the test command: the lock, design file and bench of both configurations and the coverage and mutants of `chain_router` in `signoff`, the reference model's self test, the controller and four-state simulations, the clk_mem period sweep with assertions on at both grades (`period-sweep` at clk_frm 10 ns, `period-sweep-g111` at 9 ns with clk_mem up to the pacing floor of 10.125 ns) and their negative targets, the stream testbench's pacing and write-stream targets with their negative targets, the reset testbench with its negative targets, the flow through detailed placement and scan stitching (once, at the 111 MHz grade), the floorplan check, `signoff --early` of both configurations on that placed database and the gate enable cones. `.ci/run` calls it.
- `make -f tests/tests.mk pacing-floor` runs the stream testbench (`tests/stream/`, the project's own, written from the specification) with a burst of 8 READs and then one command every 9 frames against a controller that takes one command in 32 clk_mem cycles, at clk_frm 9 ns with clk_mem 10.125 and 10 ns and at clk_frm 10 ns with 11.25 and 11.111 ns, seven clock phases each; `pacing-floor-bad` runs clk_mem 10.5 ns and must see the dropped commands. `pacing-write-rule` runs the same stream with runs of six WRITEs, the most the host's rule allows, with two controller models, and `pacing-write-rule-bad` runs of seven and eight, which must drop. `pacing-write-burst`, a burst of 8 WRITEs under the rule of releases 1.0 to 1.2, is kept as a failing target. `write-stream` checks a saturated write stream at both grades, and `write-stream-bad` plants a wrong word and a missing `mc_wd_last`.
- `make power-write-stream` runs sign-off's power check alone at each grade with the stream testbench's `write_stream` run as the workload (`signoff/write_stream.toml`, `signoff/write_stream_g100.toml`) on the ECO database (`WRITE_STREAM_RUN` names another run folder), and the power by group of each.
- `make -f tests/tests.mk reset-tests` runs the reset testbench (`tests/reset/`, the project's own, written from the specification): resets of one domain or both in mid-traffic at several phases of the other clock, with a controller that sees the block's pins through an input delay inside the port budget, judged at the ports and in the registers, at both grades. `reset-tests-release-1.2`, `reset-stray-repeat-mutant`, `reset-claim-mutant` and `reset-claim-outlives` build the same bench on release 1.2's RTL, on two mutants of the beat claim and on the claim's clear of 9950f30, from committed patches, and pass only if the runs named fail with their own messages.
- `make reset-assert-timing` times, at each grade on the ECO database with sign-off's parasitics, the assertion of the crossing resets: from the second flop of each crossing synchronizer through the clear of every flop it resets to every register, gate enable, macro pin and port behind it that the same reset does not clear, setup at the slow corner and hold at the fast one, with OpenSTA's clear arcs enabled. `reset-assert-timing-bad` asks for 9 ns of slack at 111 MHz, which must fail. Both run in `make signoff-checks`.
- `make -f tests/tests.mk bench-one TEST=writes` runs one bench run built as the period sweep builds it (`PERIOD` and `SEED` choose the clk_mem period and the seed, 11.111 ns and 1 by default) and prints every failure line. The bench's own planted faults are run this way.
- `make -f model/murphi/model.mk model` runs the Murphi models (outside CI; needs the Debian package rumur).
- `python3 model/chain_router_model.py` runs the reference model's self test.

## Layout of the repository

- `rtl/`: one module per file. `chain_router.sv` is the top; kit cells and macros sit behind the wrappers `ram_2p_1024x32`, `ram_2p_512x32`, `clock_gate`, `clock_mux`, `sync_2ff` and `reset_sync`.
- `tb/`: the top-level testbench, written from the specification, with its test-mode host in `test_modes.sv`. It is locked and unchanged since release 1.0.
- `tests/`: the reset testbench (`tests/reset/`, with the patches that make release 1.2's RTL, two mutants of the beat claim and the claim's earlier clear for its negative targets), the clock controller bench, its gate-level form with SDF delays (`tests/gls/`), the four-state check with a probe of every clock gate, the gate activity counter (`tests/gating/`), the scan shift simulation, the clk_mem period sweep, the stream testbench (`tests/stream/`, with its trace of `mem_port`'s write timing and the lag model `write_lag.py`), and `tests/faults/` with the planted faults that `signoff`'s faults check and the negative targets run against the project's own checks.
- `model/`: the Python reference model and the Murphi models.
- `flow/`: Yosys and OpenROAD stage scripts, `flow/open.tcl` with the timing of the crossing resets' assertion that the stages repair (`time_reset_assertion`), `flow/gated_tree.tcl` with the placement and copying of the clock gates, `flow/eco.tcl` and `flow/eco_size.tcl` with the ECO on the routed database (`flow/eco_antenna_pins.txt` lists the gate pins that get a diode there), `flow/rc.tcl` with the parasitics of each corner and stage, and `flow/sdc/` with the constraints of each mode by clock and interface, whose periods come from the table of speed grades in `flow/sdc/grades.sdc` (the variable `GRADE` chooses `g100` or `g111`; the flow builds at `g111`).
- `scripts/`: the floorplan check, the clock report, the reset assertion timing, the `scan_en` settling check, the gate enable cones, the power by group, the checks of the hand-off views, the marker count of the strict antenna check, the layout picture, the setup paths by class (`gap_report.tcl` and `gap_paths.py`, used for runs/gap-111.rst), the tree-stage estimate of clock buffer power (`clock_power_estimate.tcl`, used for runs/clock-buffers.rst), and the flow's slack without the own-pin reset synchronizers' falls (`own_reset_falls.tcl`, run by hand with `RESULTS` and `REPORTS` as the make sets them, used for runs/signoff-10.rst on full-17's ECO database).
- `signoff/`: the sign-off configurations of the two speed grades, `chain_router.toml` (100 MHz, design file `design.json`) and `chain_router_g111.toml` (111 MHz, design file `design_g111.json`), with their shared settings in `chain_router.common.toml`, their goals and the locked limits of each. `writes.toml`, `write_stream.toml` and `write_stream_g100.toml` are measurement configurations of the power check alone, with their own workloads (design files `design_write_stream.json` and `design_write_stream_g100.json` for the stream testbench).
- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`).
- `views/`: the hand-off LEF, Liberty models (one set for both grades), constraints of each mode at each grade and pin order of the signed-off database, generated by `make views`.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed

- Release 1.2, the 111 MHz speed grade: one netlist and one layout signed off at both grades, with the function, ports, latency in cycles, outline, macro rows, modes, clock gates and every limit of 1.1 kept. Each grade has its own sign-off configuration, name and design file (`chain_router`, `chain_router_g111`), and both are recorded in `runs/signoff.csv`. The constraints stay one set of files by clock and interface, with each grade's periods from one table (`flow/sdc/grades.sdc`) and the crossing bounds at 4.5 and 9.0 ns for both.
- The gap of 1.1 at the grade was timed and classed (runs/gap-111.rst). Three RTL changes close it within 1.1's latency and interfaces: the tracker registers the READ's live-bit lookup a cycle ahead, retire-all takes `nf_jump` alone, and the `mem_port` skid entries load every captured word at the tail, so that `mc_wd_ready` leaves their gate enables (review row F1). The release table and the configuration counters are unchanged (rows F2 and F4); the Murphi models pass on it.
- The specification has a section on the speed grades: periods, budgets and uncertainty of each grade, the read macros' DOUT path that sets the grade, the pacing floor on clk_mem (98.8 MHz with clk_frm at 111 MHz), crossings, drain bound, reset lengths, `scan_en` windows, enable budgets and controller phases restated at 9 and 10 ns, and the 5% margin to slew and capacitance limits. The integration notes give the clocks of each grade, the pairing with a 100 MHz module oscillator and the views of each grade. Review rows F1 to F5 are in the review table with their tests.
- Estimates track extraction at the grade: power recovery at global route leaves the drivers of long nets at their size, after which global route reads +0.55 / +1.57 ns against +0.53 / +1.48 ns extracted, and the tree stage's insertion is within 0.08 ns of the routed figure (runs/route-111.rst). 1.1's miss of 1.15 ns on clk_frm is gone.
- The ECO's sizing session keeps a 5% margin to every capacitance and slew limit on its own extraction, and sign-off reads no pin above 95% of a limit on the release layout. 1.1's open item of 0.7 fF of margin at `input16932` is closed.
- The period-bound project checks run at both grades: the gate-level controller bench (phases against half of each grade's period less 150 ps), the `scan_en` windows, the clock report and the power by group; the clk_mem sweep with assertions runs at clk_frm 10 and 9 ns in CI, each with a negative target. The hand-off SDC is written for each grade, and the Liberty models, each corner written in a session of its own, are checked equal at both grades on every build.
- Release 1.1, clock gating: 285 functional clock gates on `sg13g2_slgcp_1` clock 4,118 of the 5,727 flops, grouped by the event that loads them, each with `scan_en` on SCE; the controllers' own gates keep SCE tied low. The specification (Clock gating) lists each group with its flops, enable and workload share, the groups left ungated and why, the enable budget at the slow corner, and insertion and skew of gated and ungated flops. Power on the workload fell from 51.7 to 32.6 mW at the typical corner, cell area from 699,526 to 685,950 um2, with the function, ports, outline, macro rows, modes and every limit of 1.0 kept (full-10).
- The clock trees are built through the gates. Each gate drives at most five flops within 60 um, and the flow copies a gate for each cluster of a larger group, so that a gate stands where a leaf buffer stands; the tree builder balances the gates' tree against the registers' tree (runs/gating.rst). The clock report gives insertion and skew at gated and ungated flops, gate pins and SRAM pins per domain in every mode, after the tree and on the routed database.
- The review of the plan's gating section (G1 to G5) and an independent reading of the changed specification (N1 to N11) are in the review table, each row with its test or run; what stays open is listed below.
- The locked testbench passes unchanged on the gated RTL and on both netlists; mutants and coverage hold their bars on it. New checks of the gating are the project's own: the four-state check probes every gate, `gate-activity` measures each enable's share of the workload, `gate-cones` shows that no enable starts at the tracker's compare, the scan shift simulation and the `scan_en` settling check cover every gate's SCE, and `power-groups` gives power by group; each has a planted fault or negative target.
- Estimates: the tree stage's insertion now tracks the routed figure within 0.1 ns (2.294 / 2.248 against 2.391 / 2.309 ns), after the estimates took the extracted wire resistance, which the platform's values overstated (runs/estimates.rst). The flow repairs setup, hold, slew and capacitance at global route and recovers power on paths with slack.
- The ECO's own nets: repair_design sizes the buffers that it inserts by their pins alone, since their nets have no extracted parasitics yet, and in g16 two of them drove 377 and 306 fF once extracted. A second ECO session (`flow/eco_size.tcl`) reads the ECO's own extraction, swaps each driver over its limit for the next larger cell of its family, takes the wires off every net of a swapped or moved cell, routes those nets again and checks a new extraction, which must show no pin over. It stops with an error when a pin over its limit has no larger cell (seen once on an SRAM output in a trial session). Two earlier tries are in the run table: repair_design run again on the extraction put another `sg13g2_buf_1` on the same long net (g18), and sizing in the ECO's own session lost the router's patches to the extraction (g19, 9,705 Min_Area markers).
- Review row N4: the gate-level controller bench now also probes the latest register behind a functional gate in each domain, with the gate's enable forced open except in one capture that must show no pulse, and two more planted faults at the probed gate. It passed at both corners on full-10's database after the release (runs/signoff-7.rst); the release run itself ran the earlier bench.
- Everything closed for release 1.0 still holds, except the items listed below.

## Closed after release 1.2

- Resets of one domain alone (review row N3). A fall of `rst_frm_n` late in a clk_mem cycle no longer loses a beat that the controller took through its input delay (1.2 kept the slot pending until `rst_mem_n`), `mc_cmd` and the slot state change only at clk_mem edges, a retirement of every tag while clk_mem is in reset drops a held response and counts it in `CFG_RSP_DROP` and in `RETIRE_ALL`, and `TAG_BAD`, `LATE` and `NO_SLOT` decided just before a fall of `rst_mem_n` are counted. The crossing resets assert through their synchronizers at an edge of each domain's clock (at once with both pins low), the event registers and `rsp_late` keep the clk_frm reset, and `mc_rd_ready` still falls at once with either pin while the beats are taken on a copy that falls at an edge, with a claim on a beat taken while `mc_rd_ready` is low. The interface states that a beat at the first clk_mem edge after a fall of `rst_frm_n` may count as taken or not and none from the second. The reset testbench fails on release 1.2's RTL at each defect and passes on the mend. The flow repairs the reset assertion through the cleared flops, which OpenSTA leaves untimed by default: on the first layout of the mend (full-13) the clear reached a configuration counter 2.115 ns late at 111 MHz, on full-17 it has +0.054 ns. First laid out and signed off by run full-14 (runs/signoff-9.rst).
- The beat claim of that mend lasts only while `mc_rd` holds the claimed beat with `mc_rd_ready` low (c78c484), so a beat that the controller counted at the first clk_mem edge after a fall of `rst_frm_n` no longer drops the same beat of the slot's next read. The reset testbench's `claim_reuse` runs (2,496, every beat at both grades) check it, and `reset-claim-outlives` must fail on the earlier claim. Laid out and signed off at both grades by run full-17 (runs/signoff-10.rst).
- The ECO puts a diode beside each gate pin listed in `flow/eco_antenna_pins.txt` (eb3a9af), for gates that the strict antenna check marks while `check_antennas` passes them. full-17 lists one, the tag gate enable of tracker slot 2, and has no strict antenna marker.
- The documents: the hand-off views, the clock insertion table, the IR figure, the views check table and the clock controller simulation with delays name the signed-off database (full-17's); `UNKNOWN_TYPE` counts only frames addressed to this module; the write-free FIFO has 16 words; the interface gives the outcome of a READ that meets its tag's release or retirement, which events count in `RETIRE_ALL` (a SYNC that moves the counter counts twice), that a `STATUS` bit is set by every event of a saturated counter, and the host's limit over any run of south frames (at most 8 + floor((n - 1) / 9) READs and WRITEs in n frames); the specification states that a frame in a gap of the north frame starts has no specified outcome, and at which edge a retirement of every tag acts and which decisions it clears.
- The stream testbench (`tests/stream/`), written from the specification, checks the pacing floor at both grades (`pacing-floor`, 28 of 28 runs with no command dropped; at clk_mem 10.5 ns with clk_frm 9 ns `pacing-floor-bad` sees 4 dropped, as `CMD_FULL` counts), and the host's write rule (`pacing-write-rule`, 56 of 56 runs). runs/stream.rst has the runs.
- Review row N6: a saturated write stream (1.724 Gb/s at 111 MHz and 1.551 Gb/s at 100 MHz, set by the south link) drew 33.16 mW at 111 MHz and 29.84 mW at 100 MHz in sign-off's power check on the release 1.2 layout (`make power-write-stream`), under the read workload's 36.22 and 32.62 mW.
- The specification's Completion FIFO section states its bound on unseen pops at both grades.
- The interface gives the reset values of the writable registers (`CTRL`, `NORTH_OFFSET`, `STATUS`, `WDROP` and the counters, all cleared by `rst_frm_n`).
- Review row F6 has its fix in the specification and the interface: the host sends at most six WRITEs in a row, besides its limit on READs and WRITEs in any run of south frames (interface, Host pacing; what stays open is listed below).

## Open

- The reset assertion is timed by the project's own check and the flow's repair, not by `signoff`, whose timing leaves the clear arcs out. On full-17 it has +0.054 ns at 111 MHz (`u_tracker.beat_tag[2]`). Registers cleared by the same reset are left out of it as held for the whole pulse, and the check times the func mode only.
- The reset testbench runs at zero delay, so it cannot tear a command on `mc_cmd` or a value on any port; that rests on the reset assertion timing. Its controller holds back the last beat of the reads outstanding at a reset, which the interface's 180-cycle rule does not allow, and the pop runs put no beat on `mc_rd` near the fall. `ready_taken` falling at the fourth clk_mem edge after a fall (the synchronizer's metastable case) was not simulated.
- A north frame that the module is sending when the crossing reset asserts (a reset of clk_mem alone) is cut at a clk_frm edge, because the merge select is on the crossing reset, so the rest of that frame passes from the link below and the frame goes out with a bad CRC. The mend did not change this.
- The flow's timing with the clear arcs enabled (`time_reset_assertion`, from 4694086) also launches a fall at the clock pins of `u_rst_frm`, `u_rst_mem` and `u_rst_ready`, whose Q cannot fall at a clock edge. Those paths set the flow's worst figures on full-16 and full-17 (clk_frm -0.42 and -0.40 ns after the ECO, `u_rst_frm` through a cleared flop to `u_cfg.counter[107]`), so the placement, tree, global-route and ECO repairs spent effort on them, and the global-route estimate against the routed figure (0.30 and 0.21 ns apart, over the 0.2 ns target) compares figures that both include them. With a `set_false_path -fall_through` on those flops' Q, in a session of its own on full-17's ECO database, the flow reads +0.06 / +1.18 ns. The flow was not changed. Sign-off, `reset-assert-timing` and the views check do not time these paths.
- full-17's worst setup at 111 MHz is +0.279 ns (`u_south.payload[69]` to `u_cfg.counter[121]`), against +0.527 ns on release 1.2. The crossing reset net keeps placement's chain of `sg13g2_buf_1` and `sg13g2_buf_2`, and was not rebuilt as a buffered tree of its own.
- The ECO's list of gate pins for the strict antenna diodes (`flow/eco_antenna_pins.txt`) is made from the strict check's markers on this routed layout. A flow change that moves the routing must make it again: a listed cell that is gone stops the ECO, and a new marker fails `antenna-strict`.
- Hold in shift mode at the fast corner has +0.007 ns on full-17, from `scan_in[0]` to the head of chain 0 (`u_north.capture[64]` SCD), against +0.029 ns on full-14. It meets the limit. The ECO's shift-hold stage adds a delay cell only to endpoints that its own session reads under 0.03 ns.
- Mutant 93 (the beat claim taken on every beat) survives the locked bench, which never reaches the claim's lines at 100 MHz. With the claim of c78c484 it differs from the design only when a beat repeats at the very next edge, which the reset testbench's stray runs with that gap catch (`reset-stray-repeat-mutant`); the stray runs 1 and 4 cycles later pass on it.
- Mutant survivors on the locked bench (the bars hold): 1, `dsp_tag == i` stuck at 1 in a tracker entry's accept enable, which loads every idle entry on any READ and changes no output while entries are read only when live, so only the gate activity (the accept gates' share) would show it; 9, the enable of read slot 33's beat-count gate stuck at 1, which only clocks the counter more often and changes no output, likewise seen only in power; 5 and 98, the slot and address compare of a write slot's fill-mask update stuck at 1, caught only by a WDATA frame with a bad CRC for beat k of slot s while a macro write to another slot, or a free report, opens slot s's gate with `wb_wr_addr[4:0] = k`, followed by a WRITE to slot s, which must be dropped; 107, `wb_wr_en` without a reset, caught only by a start from a random state that writes the macro before the first WDATA. The release 1.2 RTL keeps the same five survivors (its run numbers them 1, 5, 9, 98 and 108), and the RTL of the reset mend numbers them 1, 5, 9, 99 and 109.
- The 111 MHz grade pairs only with a clk_mem of 98.8 to 100 MHz (pacing floor to the grade's own period). The locked bench does not check the floor (its pacing run sends only 24 commands at the limit and passes at clk_frm 9 ns with clk_mem at 11.111, 12 and 13 ns), and the grade's negative sweep target is the slot walk at clk_mem 16 ns, which is not specific to the grade. The floor is checked by the project's stream testbench (`pacing-floor`).
- The read macros' DOUT path set the grade on release 1.2 (+0.527 ns at 111 MHz), and the plan's arithmetic leaves nothing at 120 MHz.
- clk_frm skew is 0.415 ns against 0.6 ns on full-17 (0.540 ns on release 1.2), with the gated flops 0.15 to 0.25 ns after the ungated ones.
- Repair at global route may lay delay cells as repeaters on long nets; in run g22 two of them in a row took 2.1 ns on the worst routed path. With the long-net drivers held (the release flow) one such cell remains, on no failing path. A bar on delay cells outside hold repair (run g24) routed to +0.53 / +1.53 ns and was not taken into the release, because it had not been judged after the ECO.
- The locked limits now include the 111 MHz grade's file, so the `lock` check of a checkout of v1.1 or v1.0 reports that file as missing until the lock is copied into the checkout again; the builds themselves are unchanged.
- Host pacing of releases 1.0 to 1.2 (review row F6): the rule they shipped with, one READ or WRITE in 9 south frames on average and bursts of up to 8, lets a host send WRITEs in a row, and `mem_port` issues those at one in 37 clk_mem cycles, so a host that keeps it can lose a command to `CMD_FULL` (counted, not silent). The specification now adds that the host sends at most six WRITEs in a row. `pacing-write-burst` (a burst of 8 WRITEs) stays as a failing target of the old rule: it dropped a command in 11 of 28 runs, also at the grades' own clocks. The new rule rests on the controller counting its 32 cycles from its previous acceptance and taking a command presented later than that at once, which the interface now states and the controller's owners have not confirmed; a controller that takes early and then keeps 32-cycle points from there falls behind with runs of three WRITEs in the lag model (`tests/stream/write_lag.py`), and no rule on the order of commands alone protects the floor against it. A run of seven WRITEs also drops a command in 14 of 64 phases without losing an acceptance cycle, because the word waits longer in `cmd_fifo`; the margin of runs of six against that effect rests on the phase sweep, not on a derivation. Presenting the next WRITE while an earlier one waits for its burst, or starting back-to-back bursts without the 5 idle cycles, would lift the rule; that RTL change was not made.
- The `mem_port` output register's gate still takes `mc_wd_ready` from its port (review row N2). From 1.2 the skid gates do not, and the output gate's check had +1.652 ns at the 111 MHz grade on release 1.2 (not read on full-14 or full-17).
- The tree builder balances the gates' tree against the registers' tree at the roots only, and gated flops arrive 0.15 to 0.3 ns after ungated ones. The clock buffers, nearly all `sg13g2_buf_16`, draw the most power (17.20 of 36.22 mW at 111 MHz). A study on a copy of the release's build (runs/clock-buffers.rst) swapped the leaf buffers off the latest branches to `sg13g2_buf_8` and read 33.42 mW at 111 MHz and 30.10 mW at 100 MHz in sign-off's power check, with clk_frm skew 0.567 ns (run cb-2). A whole sign-off run of the 111 MHz configuration on it failed only `record`, since the power moved from the recorded figure, and every project check of `make signoff-checks` passed. It is in neither release 1.2's layout nor full-17's, and the 100 MHz configuration was run on it for timing and power only. Its change to the tree stage is kept outside the flow as runs/clock-buffers.patch, made at and for commit 9e798ad (release 1.2), and the study's figures are of that commit's layout. A tree built without `sg13g2_buf_16` read 30.89 mW but failed the 0.6 ns skew limit (0.642 ns).
- The IR figure feeds the grid at the block's TopMetal2 pins; the chip top's bump plan is not known.
- The signoff bench is built without assertions, so the RTL's assertions are checked only by the period sweep, in CI.
- The gate-level controller bench annotates only the clock cone (1,136 IOPATH and 1,158 INTERCONNECT entries), since Icarus did not finish annotating the whole SDF in 20 minutes; the rest of the netlist runs without delays, with both resets held. A copy of the kit's cell models takes the unconditional delay of each pin pair, because Icarus drops the kit's `ifnone` edge paths and reads no `COND` entry. Icarus checks no setup or hold, and the SRAMs have no delays.
- The phase check of that bench allows 150 ps under half a period. The trees' own duty-cycle distortion gives the clk_frm leaf a low phase of 4.899 ns at the slow corner in plain func mode, so the requirement read literally (no phase under half a period) is not met at the leaf in any mode; at the controller outputs the shortest phase is 4.982 ns.
- In the `scan_en` settling check the controllers are taken to see the fall at the tester's reference edge, which counts the 16 ns port budget against the window, and the mux's output NAND, which the clocks also reach, is judged by the gate-level bench only.
- The drain bound on `mc_rd_ready` (plan, Completion FIFO) takes a metastable synchronizer stage to settle within one cycle, which simulation never shows, so the bench exercises only its nominal pointer lags. It is also loose: at clk_mem 7 ns a read saw at most 70 low cycles against the 94 allowed. At clk_frm 9 ns a read saw at most 48 low cycles against 66 at clk_mem 7 ns and 20 against 36 at 8 ns. The bound that `mc_rd_ready` stays high after the walk with clk_mem no faster than clk_frm rests on the derivation and on runs at 10 to 13 ns (clk_frm 10 ns) and 9 to 10.125 ns (clk_frm 9 ns). Reads whose beats a case holds back on purpose are exempt from it, as from the 180-cycle bound.
- The bench's own checks have planted faults of their own since the release (a read answered late by the controller model, a command held in `cmd_fifo` during a write burst, a write burst paused for 40 cycles, `mc_rd_ready` held low after every beat), and `signoff`'s faults check passed all eight entries at 824ef3a on the full-9 build. Each of these commands rebuilds the bench, which took about 4 to 5 minutes, so they add about 10 minutes to the faults check. The command idle check now lets a WRITE wait at the head of `cmd_fifo` only while an accepted WRITE has not started its burst, as `mem_port` holds it; before that change it excused a WRITE through any burst, so that `command_held` went unseen on the `writes` run, which now fails it as well. The 180-cycle bound checks the controller model itself. The block can hold a beat back only by holding `mc_rd_ready` low, which the bound does not count, so a late last beat comes from the model, and that is where its planted fault is. The 32-cycle command bound is kept by the model's `mc_cmd_ready` and is not checked. Reads whose beats a case holds back on purpose are exempt from the 180-cycle bound. After the chain-end bit is cleared with no frames from below, nothing is kept live across the gap, because the specification gives no outcome for an entry whose frame passes without a north frame start.
- The Liberty views carry neither the block's derates nor its uncertainty, model the resets', `mod_id`'s, the capture enables' and `scan_in`'s maximum-delay bounds as plain setup arcs, and model func mode only.
- The written SDC counts port budgets from the register nearest the mean clock arrival at the slow corner. Sign-off picks another register at the fast corner, where the written files read hold up to 4.3 ps and setup up to 5 ps off sign-off's figures. The views check compares slack at the slow corner only, and its older items (LEF size, netlist ports, Liberty corners) have no planted fault.
- The scan shift simulation runs without delays, so it says nothing of shift timing, which rests on `signoff`'s shift mode. Capture of the logic is timed by `signoff` and simulated at RTL by the bench run `test_modes`.

