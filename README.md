# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture).

![routed layout](runs/layout.png)

The picture is the signed-off ECO database of run full-5: read macros west, write macros east, in a north and a south row, with the standard cells in the band between them.

**Status: signed off at commits a3b286a and 935aace.** Run full-5 built the design from an empty build folder with one `make signoff SIGNOFF_ARGS=--record`: the flow to GDS, the ECO, the project's own checks and the whole `signoff` run, which ended `SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, levels, record` and wrote runs/signoff.csv. Run full-6 (commit 935aace) made the ECO and the views again on that build and passed all 32 checks, the record and the rebuilt views included, with every figure repeated. Since full-5 the flow times with sign-off's parasitics, and its own extraction of the routed design read the same slack as sign-off's (+0.68 ns), so the ECO repaired no setup path. Later commits change the README and runs/, and add to `make views` the resolved constraints of each mode and the pin order, made from the same ECO database, which leave the layout unchanged.

**RTL freeze** is declared at commit 836d1de, the last change to `rtl/`. A later RTL change must name in its commit the report, review row or failing test that calls for it.

## Targets and results

Figures are from run full-5 (commit a3b286a). The records are in `runs/`, this run's in runs/signoff-3.rst.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | bench `test=workload` in full-5 |
| south pass-through latency | <= 3 cycles | 3 | same |
| north pass-through latency | <= 4 cycles | 4 | same |
| placed cells | about 31,000 | 31,303 synthesized (31,105 logic cells), 40,240 placed | full-5 |
| utilization | 56% at floorplan | 56.5% at placement, 57.9% after routing | full-5 |
| aspect ratio | 1.5:1 | 2307.8 x 1538.5 um core (1.50), die 2328 x 1561.1 um | full-5 |
| setup, every mode and corner | >= 0 | +0.683 ns (func and capture, slow corner, tracker tag table); clk_mem +1.048 ns | full-5 |
| setup, typical and fast corners | >= 0 | +2.72 / +3.69 ns (func) | full-5 |
| hold, every mode and corner | >= 0 | +0.020 ns (shift, fast corner); func +0.037 ns | full-5 |
| skew per domain, every mode | <= 0.6 ns | 0.210 ns clk_frm, 0.224 ns clk_mem | `scripts/clock_report.tcl` in full-5 |
| insertion from the port | <= 2.7 ns | 2.389 ns clk_frm, 2.203 ns clk_mem (func; shift 2.310 / 2.101) | same |
| static IR drop per rail | <= 1.5% (block share of 3%) | 0.112% (1.34 mV), fed over the block's TopMetal2 pins | full-5 |
| power on the workload | | 51.7 mW (typical corner, 22.6 mW of it clock) | full-5 |
| DRC, LVS | clean | 0 DRC markers, LVS clean | full-5 |
| router markers, antenna | 0 | 0, 0; strict antenna deck on the GDS: 0 markers (212 with the SRAM diodes removed) | full-5 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | full-5 |
| coverage | 90% lines and branches | 100% of lines, 100% of branches | full-5 |
| clk_mem range of the testbench | 7 to 13 ns | 273 runs pass, and `reset_frm` fails at 16 ns as it must | `make -f tests/tests.mk period-sweep period-sweep-bad` at 8626a11 |
| clock controller: two pulses per capture, no short phase | exact | pass (13 mode changes) | `make -f tests/tests.mk ctl-sim` in full-5 |
| no unknown control output after reset | none | pass | `make -f tests/tests.mk xsim` in full-5 |
| scan shift through every chain | every chain, exact length | 8 chains, 5,715 flops, 1,720 shifts; both broken netlists fail | `make -f tests/tests.mk scan-shift scan-shift-bad` in full-5 |
| hand-off views | per corner, equal to the rebuild | LEF 2328 x 1561.14 um with 364 pins; Liberty at slow, typical and fast, each written alone; `rebuilt` 4 of 4 | `make views` in full-5 |
| hand-off constraints and pin order | same slack as the flow's SDC, equal to the rebuild | func, shift and capture SDC with every value resolved, read back without a warning and with every path group's worst setup and hold slack equal at the slow corner; 362 pins held to the LEF; `signoff --only rebuilt` 8 of 8; all three planted faults seen (`make views-bad`) | `make views views-bad` on the ECO database of full-6 |
| protocol models | no error | pass, 2,093,132 and 1,559,968 states in 39 and 41 s; they leave out configuration reads, so the held-response rule is shown by the bench only | `make -f model/murphi/model.mk model` at e847cd4 |

## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make signoff` rebuilds everything from a clean checkout: the flow to GDS, the ECO on the routed database, then `make signoff-checks` (the clock controller and four-state simulations, the clock report, the scan shift simulation with its two broken netlists, the strict antenna check, the hand-off views and their planted faults), and then the whole `signoff` run. It took under three hours on 8 threads in run full-5 and runs outside CI. After a change to the layout, the views in `build/chain_router/views/` are copied to `views/` and committed.
- `make views` writes the hand-off views of the ECO database (`VIEWS_RUN` names another run folder) and checks them. From an empty build folder it took 5 minutes on 4 threads, sign-off's extraction included. `make views-bad` runs the views checks on three planted faults and passes only if each is reported (1.2 minutes).
- `make antenna-strict-bad` runs the strict antenna check on the ECO database without its SRAM diodes, which must fail (about 25 minutes).
- `make ci` is the test command: the bench and mutants in `signoff`, the reference model's self test, the controller and four-state simulations, the clk_mem period sweep with assertions on and its negative target, the flow through detailed placement and scan stitching, the floorplan check and `signoff --early` on the placed database. `.ci/run` calls it; it passed in 14 minutes on 4 threads at ea4a88f.
- `make -f model/murphi/model.mk model` runs the Murphi models (outside CI; needs the Debian package rumur).
- `python3 model/chain_router_model.py` runs the reference model's self test.

## Layout of the repository

- `rtl/`: one module per file. `chain_router.sv` is the top; kit cells and macros sit behind the wrappers `ram_2p_1024x32`, `ram_2p_512x32`, `clock_gate`, `clock_mux`, `sync_2ff` and `reset_sync`.
- `tb/`: the top-level testbench, written from the specification.
- `tests/`: the clock controller bench, the four-state check, the scan shift simulation, the clk_mem period sweep, and `tests/faults/` with the planted faults that `signoff`'s faults check and the negative targets run against the project's own checks.
- `model/`: the Python reference model and the Murphi models.
- `flow/`: Yosys and OpenROAD stage scripts, `flow/rc.tcl` with the parasitics of each corner, and `flow/sdc/` with the constraints of each mode by clock and interface.
- `scripts/`: the floorplan check, the clock report, the check of the hand-off views, the marker count of the strict antenna check and the layout picture.
- `signoff/`: the sign-off configuration and the locked limits.
- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`).
- `views/`: the hand-off LEF, Liberty models, constraints of each mode and pin order of the signed-off database, generated by `make views`.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed

- Specification, interface, integration notes and the review table, with both review rounds entered (R1 to R8, S1 to S4) and the test or run of each.
- RTL of every unit at full size. N_TAGS is 48, set from the first synthesis (34,810 cells at 64 tags). RTL freeze at 836d1de.
- Case S4 of the second review: a held configuration response is dropped at every retirement of all tags, counted in `CFG_RSP_DROP`. Cases S1 to S3 needed no design change; the bench shows each of them.
- All twelve bench runs and the test-mode bench pass in `signoff`, and meet the three locked goals. Coverage 100%, no surviving mutant.
- The testbench holds over the clk_mem range that the specification now states (7 to 13 ns), with the walk and reset bounds in cycles of the slower clock, and a sweep of every run across that range is in CI. The bench changes the chain-end bit with a tag live and a response held, without a relock, and checks that both keep their frames.
- A routed, streamed design that passes the whole `signoff` run in every mode and corner (full-5), built from an empty build folder by `make signoff`.
- The flow times every stage with sign-off's corner parasitics (the technology LEF's via resistance, capacitance at 1.12 and 0.88 of nominal), so that its routed slack equals sign-off's. Shift-mode hold is repaired after the tree in a session of its own, and the ECO's shift-hold cells go only where sign-off's extraction shows less than 30 ps.
- The project's own checks run in `make signoff` or in CI, and each is seen to fail on a bad input through `signoff`'s faults check (clock controller bench, four-state check, floorplan check, clock report) or its own negative target (scan shift, views check, period sweep, strict antenna check).
- Hand-off views: LEF abstract, Liberty per corner, constraints of func, shift and capture with every value resolved, and the pin order (committed in `views/` and held to the rebuild), SPEF per corner, netlist without fill and GDS (`make views`). `make views-bad` plants a renamed port, a raised input delay and a pin on another layer, and each fails the views checks with its own message.

## Open

- Placed cells are 40,240 against about 31,000, at the lowest accepted N_TAGS. Synthesis is at 31,303. The excess is buffers for the kit's fanout limit of 8 (5,138 on 1,284 nets in the first pass of timing-driven placement, and the scan enable, reset and clock trees), 824 tie cells, hold buffers and 524 SRAM antenna diodes. It stands as the project's own pending row `placed_cells`.
- The locked setting `cells = 62000` is twice the size in the requirements, so the size check bounds synthesis at 93,000 cells where 46,500 would follow from the requirements. The design meets either. It stands as the pending row `limit_cells`.
- Insertion after the tree, on placement estimates at the corner's parasitics, reads 2.724 and 2.704 ns, over the 2.7 ns limit; the routed database reads 2.389 and 2.203 ns. The tree stage's clock report is therefore advisory, and the limit is held on the ECO database. Run full-3's insertion, 2.413 ns in its record, reads 2.479 ns with the present extraction.
- The global-route estimate of full-5 read -0.18 ns on clk_frm where extraction read +0.68 ns, so the flow does not repair at global route; a design that misses there would be found only after detailed routing.
- The IR figure feeds the grid at the block's TopMetal2 pins; the chip top's bump plan is not known.
- The signoff bench is built without assertions, so the RTL's assertions are checked only by the period sweep, in CI.
- Bench weaknesses found while mending it: the `cmd_fifo` room lag of 150 ns is a bench figure, not a specified one; several runs (`errors`, `chain_end`, `reset_mem`, `ties`) send READs faster than the host's pacing rule and hold each until `cmd_fifo` room is certain; the bench's controller does not enforce the 180-cycle last-beat bound; the host-wait check looks at `mc_rd_ready` only; the 48-read case of `reset_mem` has little margin at 13 ns; and clearing the chain-end bit with no frames from below is not run.
- Three mutants (in the clock controllers and the test-mode reset bypass) are caught only by the test-mode bench, so the main bench alone catches 27 of 30.
- The Liberty views carry neither the block's derates nor its uncertainty, model the resets', `mod_id`'s, the capture enables' and `scan_in`'s maximum-delay bounds as plain setup arcs, and model func mode only.
- The written SDC counts port budgets from the register nearest the mean clock arrival at the slow corner. Sign-off picks another register at the fast corner, where the written files read hold up to 4.3 ps and setup up to 5 ps off sign-off's figures. The views check compares slack at the slow corner only.
- The scan shift simulation runs without delays, so it says nothing of shift timing, which rests on `signoff`'s shift mode. Capture is simulated only at RTL, by the test-mode bench.
