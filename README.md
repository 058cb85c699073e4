# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture).

![routed layout](runs/layout.png)

The picture is the ECO database of run full-5, which full-7 to full-10 repeat (full-9 drew it again byte for byte): read macros west, write macros east, in a north and a south row, with the standard cells in the band between them.

**Release 1.0 is commit 13711ee (tag `v1.0`), signed off by run full-9.** A clean checkout of that commit ran `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release` from an empty build folder in 105 minutes and ended `SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels`, with nothing pending. Every project check of `make signoff-checks` passed, and the eight committed views were rebuilt byte for byte. The record is runs/signoff-5.rst. What stays open is listed under Open.

Since the release, main has changed the testbench, its planted faults and the documents, and nothing that the flow reads. The controller model asserts a derived bound on the cycles with `mc_rd_ready` low in a read, the command idle check follows `mem_port`'s rule for holding a WRITE back, and four planted faults trip the bench's own bound and idle checks. On the full-9 build at 824ef3a, `signoff --only bench,coverage,mutants` passed (17 of 17, 100%, 30 of 30 and 20 of 20), `--only gatesim,faults` passed (24 of 24, 8 of 8), and the period sweep passed 252 of 252 runs. Run full-10 then built main at c615334 the same way as the release, from a clean checkout and an empty build folder with `--release`, in 102 minutes, and ended `SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels`, with the faults check at 8 of 8, every project check passing, the same figures and the views rebuilt byte for byte. CI passed at c615334 in 16 minutes on 6 threads.

**RTL freeze** is declared at commit 836d1de, the last change to `rtl/`. No RTL change was made after it.

## Targets and results

Figures are from the release run full-9 (commit 13711ee) unless the last column says otherwise; full-7 and full-8 gave the same. The records are in `runs/`, the release run's in runs/signoff-5.rst.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | bench `test=workload` in full-9 |
| south pass-through latency | <= 3 cycles | 3 | same |
| north pass-through latency | <= 4 cycles | 4 | same |
| placed cells | about 31,000 (an estimate) | 31,303 synthesized, 40,240 placed; the plan now gives the placed size at 48 tags and its sources (Size) | full-9 |
| synthesized cells | at most 1.5 x 62,000 (a ceiling) | 31,303 | full-9 |
| die area (outline goal) | <= 3,640,000 um2 | 3,634,334 um2 (2328 x 1561.14 um) | full-9 |
| utilization | 56% at floorplan | 56.5% at placement, 57.9% after routing | full-9 |
| aspect ratio | 1.5:1 | 2307.8 x 1538.5 um core (1.50) | full-9 |
| setup, every mode and corner | >= 0 | +0.683 ns (func and capture, slow corner, tracker tag table); clk_mem +1.048 ns | full-9 |
| setup, typical and fast corners | >= 0 | +2.72 / +3.69 ns (func) | full-9 |
| hold, every mode and corner | >= 0 | +0.020 ns (shift, fast corner); func +0.037 ns, capture +0.077 ns | full-9 |
| skew per domain, every mode | <= 0.6 ns | 0.210 ns clk_frm, 0.224 ns clk_mem in func, shift and capture | `scripts/clock_report.tcl` in full-9 |
| insertion from the port | <= 2.7 ns | 2.389 ns clk_frm, 2.203 ns clk_mem (func and capture; shift 2.310 / 2.101) | same |
| `scan_en` settling after its fall | <= 43.7 ns from the port | 4.97 ns worst arrival at a scan enable, 4.23 ns at a controller input; a fall window of one cycle fails | `make scan-en-window scan-en-window-bad` in full-9 |
| `scan_en` settling after its rise | <= 22.8 ns from the port | same figures | same |
| static IR drop per rail | <= 1.5% (block share of 3%) | 0.112% (1.34 mV), fed over the block's TopMetal2 pins | full-9 |
| power on the workload | | 51.7 mW (typical corner, 22.6 mW of it clock) | full-9 |
| DRC, LVS | clean | 0 DRC markers, LVS clean | full-9 |
| router markers, antenna | 0 | 0, 0; strict antenna deck on the GDS: 0 markers | full-9 |
| mutants, main bench only | 85% of 30, 70% of 20, main bench only | 30 of 30, 20 of 20 | full-9 |
| coverage, main bench only | 90% lines and branches, main bench only | 100% of lines (700), 100% of branches (269) | full-9 |
| `mc_rd_ready` low in one read, clk_mem 7 / 8 / 9 / 10 to 13 ns | at most 94 / 60 / 33 / 0 cycles (derived) | 70 / 40 / 20 / 0 | `make -f tests/tests.mk period-sweep` at 7af1ade |
| clk_mem range of the testbench | 7 to 13 ns | 252 runs pass, and `reset_frm` fails at 16 ns as it must | `make -f tests/tests.mk period-sweep period-sweep-bad` in CI at 13711ee |
| gate-level bench (`signoff` gatesim) | every run on the synthesized and final netlists | 24 of 24 items | full-9 |
| clock controllers at RTL: two pulses per capture, no short phase | exact | pass (13 mode changes) | `make -f tests/tests.mk ctl-sim` in full-9 |
| clock controllers on the routed netlist with SDF delays | two pulses, no phase under half a period less 150 ps | pass at slow and fast, 15 offsets of the `scan_en` fall; shortest phase 4.899 ns (clk_frm leaf, slow); both planted faults fail | `make -f tests/tests.mk ctl-gls ctl-gls-bad` in full-9 |
| no unknown control output after reset | none | pass | `make -f tests/tests.mk xsim` in full-9 |
| scan shift through every chain | every chain, exact length | 8 chains, 5,715 flops, 1,720 shifts; both broken netlists fail | `make -f tests/tests.mk scan-shift scan-shift-bad` in full-9 |
| hand-off views | per corner, equal to the rebuild | LEF 2328 x 1561.14 um with 364 pins; Liberty at slow, typical and fast, each written alone; func, shift and capture SDC with every value resolved and the same worst slack per path group as the flow's SDC at the slow corner; pin order held to the LEF; `rebuilt` 8 of 8; three planted faults fail | `make views views-bad` in full-9 |
| CI | near 20 minutes | pass in 17 minutes on 6 threads, beside the release run | `.ci/run` at 13711ee |
| protocol models | no error | pass, 2,093,132 and 1,559,968 states in 39 and 41 s; they leave out configuration reads, so the held-response rule is shown by the bench only | `make -f model/murphi/model.mk model` at e847cd4 |

## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make signoff` rebuilds everything from a clean checkout: the flow to GDS, the ECO on the routed database and the hand-off views, then the whole `signoff` run beside `make signoff-checks` (the clock controller bench at RTL and on the routed netlist with SDF delays at both corners, the four-state simulation, the clock report, the `scan_en` settling check, the scan shift simulation, the strict antenna check and the views check, each with its planted faults). `SIGNOFF_ARGS=--release` applies the release bars. It took 96 minutes on 8 threads in run full-7 and 105 minutes in the release run full-9, and runs outside CI. After a change to the layout, the views in `build/chain_router/views/` are copied to `views/` and committed.
- `make views` writes the hand-off views of the ECO database (`VIEWS_RUN` names another run folder) and checks them. From an empty build folder it took 5 minutes on 4 threads, sign-off's extraction included. `make views-bad` runs the views checks on three planted faults and passes only if each is reported (1.2 minutes).
- `make -f tests/tests.mk ctl-gls` runs the clock controller bench on the routed netlist with the delays of sign-off's extraction at the slow and fast corners (about 6 minutes), and `ctl-gls-bad` on two planted faults. The integration notes say how the chip top runs it.
- `make scan-en-window` times the `scan_en` tree against its settling windows, and `scan-en-window-bad` narrows the fall window to one cycle, which must fail (3 minutes each).
- `make antenna-strict-bad` runs the strict antenna check on the ECO database without its SRAM diodes, which must fail (about 25 minutes).
- `make ci` is the test command: the bench, coverage and mutants in `signoff`, the reference model's self test, the controller and four-state simulations, the clk_mem period sweep with assertions on and its negative target, the flow through detailed placement and scan stitching, the floorplan check and `signoff --early` on the placed database. `.ci/run` calls it; it passed in 17 minutes on 6 threads at 13711ee.
- `make -f tests/tests.mk bench-one TEST=writes` runs one bench run built as the period sweep builds it (`PERIOD` and `SEED` choose the clk_mem period and the seed, 11.111 ns and 1 by default) and prints every failure line. The bench's own planted faults are run this way.
- `make -f tests/tests.mk gate-activity` runs the bench's workload run with a counter bound into every `clock_gate` and writes `build/checks/gating/activity.txt`: each gate's domain, its clock edges and the share of them with the enable high, and with `SYNTH=build/chain_router/synth.v` (or a final netlist) the flops behind each gate. It fails while the design has no functional gate, as on the 1.0 RTL.
- `make -f model/murphi/model.mk model` runs the Murphi models (outside CI; needs the Debian package rumur).
- `python3 model/chain_router_model.py` runs the reference model's self test.

## Layout of the repository

- `rtl/`: one module per file. `chain_router.sv` is the top; kit cells and macros sit behind the wrappers `ram_2p_1024x32`, `ram_2p_512x32`, `clock_gate`, `clock_mux`, `sync_2ff` and `reset_sync`.
- `tb/`: the top-level testbench, written from the specification, with its test-mode host in `test_modes.sv`.
- `tests/`: the clock controller bench, its gate-level form with SDF delays (`tests/gls/`), the four-state check, the scan shift simulation, the clk_mem period sweep, and `tests/faults/` with the planted faults that `signoff`'s faults check and the negative targets run against the project's own checks.
- `model/`: the Python reference model and the Murphi models.
- `flow/`: Yosys and OpenROAD stage scripts, `flow/rc.tcl` with the parasitics of each corner, and `flow/sdc/` with the constraints of each mode by clock and interface.
- `scripts/`: the floorplan check, the clock report, the `scan_en` settling check, the checks of the hand-off views, the marker count of the strict antenna check and the layout picture.
- `signoff/`: the sign-off configuration and the locked limits.
- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`).
- `views/`: the hand-off LEF, Liberty models, constraints of each mode and pin order of the signed-off database, generated by `make views`.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed

- Specification, interface, integration notes and the review table, with both review rounds entered (R1 to R8, S1 to S4) and the test or run of each.
- RTL of every unit at full size. N_TAGS is 48, set from the first synthesis (34,810 cells at 64 tags). RTL freeze at 836d1de.
- Release 1.0: the whole `signoff` run passes with the release bars in every mode and corner, with the outline goal of the locked limits and nothing pending, from a clean checkout and an empty build folder (full-9, 13711ee). The bench run `test_modes` holds on the scan-stitched netlist: its checked captures follow a shift with clk_scan stopped, and its one shift with clk_scan edges comes last, from a state the bench treats as unknown, followed by both resets.
- The planned size is corrected to the measured one. The plan (Size) gives the 40,240 placed cells at 48 tags and where they differ from the 31,303 synthesized cells: 5,823 buffers from placement repair for the kit's fanout limit of 8, slew and capacitance, 1,021 ties, 1,007 clock buffers, 595 antenna diodes, 305 port buffers and 187 hold cells. The locked `cells = 62000` is a ceiling against runaway synthesis, set at twice the estimate, and not a restatement of the size.
- All twelve bench runs pass on the RTL in `signoff`, among them `test_modes`, which drives the test-mode cases from the main bench, so the coverage and mutant bars hold without another bench (full-9). Coverage 100%, no surviving mutant, and coverage runs in CI.
- The bench keeps the host's pacing rule in every run, and breaking it is a case of its own (`pacing`). The controller model keeps its 32-cycle command bound and checks its 180-cycle bound, the host-wait check covers `mc_cmd_valid` and `mc_wd_valid` as well as `mc_rd_ready`, the chain-end bit is cleared with no frames from below, and the 48-read case of `reset_mem` has margin at clk_mem 13 ns. The `cmd_fifo` room lag is derived in the plan (Command FIFO).
- The testbench holds over the clk_mem range that the specification states (7 to 13 ns), and a sweep of every run across that range is in CI.
- The drain time of a late read is bounded. Outside a reset and the walk, the plan (Completion FIFO) derives that a read sees `mc_rd_ready` low for at most N = floor(192 Tf / Tm) - 180 clk_mem cycles when clk_mem is faster than clk_frm (94 at 7 ns), and never when it is not, so its last beat comes within 1.92 us, or within 180 clk_mem cycles at a slower clk_mem. The interface states the bound, and the controller model fails a read beyond N. A planted fault that holds `mc_rd_ready` low for eight cycles after every beat fails it (`tests/faults/drain_ready_gap.patch`, an entry of `signoff`'s faults check). The faults check passed with the entry at 824ef3a on the full-9 build.
- `scan_en`, which every mode holds by case analysis, is timed on sign-off's slow extraction against windows derived in the plan (Settling of scan_en): 43.7 ns after its fall and 22.8 ns after its rise, from the port.
- The clock controllers are simulated on the routed netlist with SDF delays at the slow and fast corners through every mode change of the test protocol, per domain and both at once, with clk_scan stopped after shift (review row R4).
- The clock report gives skew and insertion in func, shift and capture, capture with both controllers in their pulse state.
- The flow times every stage with sign-off's corner parasitics, so that its routed slack equals sign-off's. Shift-mode hold is repaired after the tree in a session of its own, and the ECO's shift-hold cells go only where sign-off's extraction shows less than 30 ps.
- The project's own checks run in `make signoff` or in CI, and each is seen to fail on a bad input through `signoff`'s faults check (clock controller bench, four-state check, floorplan check, clock report, and the bench's 180-cycle bound and its command and write-data idle checks, each on one bench run) or its own negative target (gate-level controller bench, `scan_en` settling, scan shift, views check, period sweep with the host-wait check on `mc_rd_ready`, strict antenna check).
- Hand-off views: LEF abstract, Liberty per corner, constraints of func, shift and capture with every value resolved, and the pin order (committed in `views/` and held to the rebuild), SPEF per corner, netlist without fill and GDS (`make views`). The integration notes give each view with its run, corner and database, the limits of the timing models, the insertion to balance against, the layers to keep off, the reset and test protocols and the IR share.

## Open

- From the tree stage on, the estimates take the extracted wire resistance, which the platform's values overstated, and placement keeps the platform's values, against which it is closed (runs/estimates.rst). Re-timed with them, the release databases read 2.344 and 2.230 ns of insertion after the tree against 2.389 and 2.203 ns routed (2.724 and 2.704 ns before), and +0.83 ns of worst setup slack on clk_frm at global route against +0.68 ns extracted (-0.18 ns before). The tree stage's clock report stays advisory, and the limit is held on the ECO database.
- Global route and the tree stage still read the tracker's worst extracted path (+0.683 ns) at +1.65 and +1.43 ns, because its routed nets carry more capacitance than any estimate gives them. The worst global-route slack meets extraction within 0.2 ns on the release build only because another path comes close to that one, and a second build of the same netlist read 0.24 ns above extraction on clk_frm. The flow therefore still does not repair at global route.
- The IR figure feeds the grid at the block's TopMetal2 pins; the chip top's bump plan is not known.
- The signoff bench is built without assertions, so the RTL's assertions are checked only by the period sweep, in CI.
- The gate-level controller bench annotates only the clock cone (1,136 IOPATH and 1,158 INTERCONNECT entries), since Icarus did not finish annotating the whole SDF in 20 minutes; the rest of the netlist runs without delays, with both resets held. A copy of the kit's cell models takes the unconditional delay of each pin pair, because Icarus drops the kit's `ifnone` edge paths and reads no `COND` entry. Icarus checks no setup or hold, and the SRAMs have no delays.
- The phase check of that bench allows 150 ps under half a period. The trees' own duty-cycle distortion gives the clk_frm leaf a low phase of 4.899 ns at the slow corner in plain func mode, so the requirement read literally (no phase under half a period) is not met at the leaf in any mode; at the controller outputs the shortest phase is 4.982 ns.
- In the `scan_en` settling check the controllers are taken to see the fall at the tester's reference edge, which counts the 16 ns port budget against the window, and the mux's output NAND, which the clocks also reach, is judged by the gate-level bench only.
- The drain bound on `mc_rd_ready` (plan, Completion FIFO) takes a metastable synchronizer stage to settle within one cycle, which simulation never shows, so the bench exercises only its nominal pointer lags. It is also loose: at clk_mem 7 ns a read saw at most 70 low cycles against the 94 allowed. The sweep keeps clk_frm at 10 ns, and the bound that `mc_rd_ready` stays high after the walk with clk_mem no faster than clk_frm rests on the derivation and on runs at 10 to 13 ns. Reads whose beats a case holds back on purpose are exempt from it, as from the 180-cycle bound.
- The bench's own checks have planted faults of their own since the release (a read answered late by the controller model, a command held in `cmd_fifo` during a write burst, a write burst paused for 40 cycles, `mc_rd_ready` held low after every beat), and `signoff`'s faults check passed all eight entries at 824ef3a on the full-9 build. Each of these commands rebuilds the bench, which took about 4 to 5 minutes, so they add about 10 minutes to the faults check. The command idle check now lets a WRITE wait at the head of `cmd_fifo` only while an accepted WRITE has not started its burst, as `mem_port` holds it; before that change it excused a WRITE through any burst, so that `command_held` went unseen on the `writes` run, which now fails it as well. The 180-cycle bound checks the controller model itself. The block can hold a beat back only by holding `mc_rd_ready` low, which the bound does not count, so a late last beat comes from the model, and that is where its planted fault is. The 32-cycle command bound is kept by the model's `mc_cmd_ready` and is not checked. Reads whose beats a case holds back on purpose are exempt from the 180-cycle bound. After the chain-end bit is cleared with no frames from below, nothing is kept live across the gap, because the specification gives no outcome for an entry whose frame passes without a north frame start.
- The Liberty views carry neither the block's derates nor its uncertainty, model the resets', `mod_id`'s, the capture enables' and `scan_in`'s maximum-delay bounds as plain setup arcs, and model func mode only.
- The written SDC counts port budgets from the register nearest the mean clock arrival at the slow corner. Sign-off picks another register at the fast corner, where the written files read hold up to 4.3 ps and setup up to 5 ps off sign-off's figures. The views check compares slack at the slow corner only, and its older items (LEF size, netlist ports, Liberty corners) have no planted fault.
- The scan shift simulation runs without delays, so it says nothing of shift timing, which rests on `signoff`'s shift mode. Capture of the logic is timed by `signoff` and simulated at RTL by the bench run `test_modes`.
