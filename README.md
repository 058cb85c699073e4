# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture).

![routed layout](runs/layout.png)

The picture is the signed-off ECO database of run full-3: read macros west, write macros east, in a north and a south row, with the standard cells in the band between them.

**Status: signed off at commit 1ae702c.** Run full-4, one `make signoff` at that commit on the build of runs full-2 and full-3, ran the project's own scripts and the whole `signoff` run, which ended `SIGNOFF PASS chain_router: 31 passed; not applicable: frozen, rebuilt, levels`, with every figure within 2% of runs/signoff.csv. The design was built from an empty build folder in run full-2 and its ECO redone in full-3 (`SIGNOFF PASS`, 30 passed, with `--record`). Later commits change only the README and runs/.

**RTL freeze** is declared at commit 836d1de, the last change to `rtl/`. A later RTL change must name in its commit the report, review row or failing test that calls for it.

## Targets and results

Figures are from run full-3 (commit 68aa1fc) unless the row says otherwise; run full-4 (commit 1ae702c, same database) repeated every one of them. The records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | bench `test=workload` in full-3 |
| south pass-through latency | <= 3 cycles | 3 | same |
| north pass-through latency | <= 4 cycles | 4 | same |
| placed cells | about 31,000 | 31,303 synthesized (31,105 logic cells), 40,165 placed | full-3 |
| utilization | 56% at floorplan | 56.4% at floorplan, 57.9% placed | full-3 |
| aspect ratio | 1.5:1 | 2307.8 x 1538.5 um core (1.50), die 2328 x 1561.1 um | full-3 |
| setup, every mode and corner | >= 0 | +0.087 ns (func and capture, slow corner, tracker slot table) | full-3 |
| setup, typical and fast corners | >= 0 | +2.91 / +3.80 ns (func) | full-3 |
| hold, every mode and corner | >= 0 | +0.032 ns (func, fast corner); shift +0.045 ns | full-3 |
| skew per domain, every mode | <= 0.6 ns | 0.211 ns clk_frm, 0.248 ns clk_mem | `scripts/clock_report.tcl` in full-3 |
| insertion from the port | <= 2.7 ns | 2.41 ns clk_frm, 2.16 ns clk_mem (func; shift 2.29 / 2.07) | same |
| static IR drop per rail | <= 1.5% (block share of 3%) | 0.094% (1.13 mV), fed over the block's TopMetal2 pins | full-3 |
| power on the workload | | 51.7 mW (typical corner, 22.7 mW of it clock) | full-3 |
| DRC, LVS | clean | 0 DRC markers (862 rules), LVS clean | full-3 |
| router markers, antenna | 0 | 0, 0 | full-3 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (27 of 30 by the main bench alone); 29 of 30 in full-3 with the earlier bench | full-4 |
| coverage | 90% lines and branches | 100% of 700 lines, 100% of 269 branches | full-3 |
| clock controller: two pulses per capture, no short phase | exact | pass (13 mode changes) | `make -f tests/tests.mk ctl-sim` in full-3 |
| no unknown control output after reset | none | pass | `make -f tests/tests.mk xsim` in full-3 |
| scan shift through every chain | every chain, exact length | 8 chains, 5,715 flops, 1,720 shifts; both broken netlists fail | `make -f tests/tests.mk scan-shift scan-shift-bad` in full-3 |
| hand-off views | per corner | LEF 2328 x 1561.14 um with 364 pins; Liberty at slow, typical and fast, each written alone | `make views` in full-3 |
| protocol models | no error | pass, 2,093,132 and 1,559,968 states in 39 and 41 s; they leave out configuration reads, so the held-response rule is shown by the bench only | `make -f model/murphi/model.mk model` at e847cd4 |

## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make signoff` rebuilds everything from a clean checkout: the flow to GDS, the ECO on the routed database, the clock controller and four-state simulations, the clock report, the scan shift simulation with its two broken netlists, the hand-off views (`make views`), and then the whole `signoff` run. It takes about two hours on 8 threads and runs outside CI.
- `make ci` is the test command: the bench and mutants in `signoff`, the reference model's self test, the controller and four-state simulations, the flow through detailed placement and scan stitching, the floorplan check and `signoff --early` on the placed database. `.ci/run` calls it.
- `make -f model/murphi/model.mk model` runs the Murphi models (outside CI; needs the Debian package rumur).
- `python3 model/chain_router_model.py` runs the reference model's self test.

## Layout of the repository

- `rtl/`: one module per file. `chain_router.sv` is the top; kit cells and macros sit behind the wrappers `ram_2p_1024x32`, `ram_2p_512x32`, `clock_gate`, `clock_mux`, `sync_2ff` and `reset_sync`.
- `tb/`: the top-level testbench, written from the specification.
- `tests/`: the clock controller bench, the four-state check, the scan shift simulation, and `tests/faults/` with the planted faults that `signoff`'s faults check runs against the project's own checks.
- `model/`: the Python reference model and the Murphi models.
- `flow/`: Yosys and OpenROAD stage scripts, and `flow/sdc/` with the constraints of each mode by clock and interface.
- `scripts/`: the floorplan check, the clock report, the check of the hand-off views and the layout picture.
- `signoff/`: the sign-off configuration and the locked limits.
- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`) and the design review table (`design_review.rst`).
- `runs/`: the table of runs and a record of each run that decided something.

## Closed

- Specification, interface, integration notes and the review table, with both review rounds entered (R1 to R8, S1 to S4) and the test or run of each.
- RTL of every unit at full size. N_TAGS is 48, set from the first synthesis (34,810 cells at 64 tags). RTL freeze at 836d1de.
- Case S4 of the second review: a held configuration response is dropped at every retirement of all tags, counted in `CFG_RSP_DROP`. Cases S1 to S3 needed no design change; the bench now shows each of them.
- All twelve bench runs and the test-mode bench pass in `signoff`, and meet the three locked goals. Coverage 100%, no surviving mutant with the bench of 83f7594.
- A routed, streamed design that passes the whole `signoff` run in every mode and corner (full-3 and full-4), built from an empty build folder by `make signoff`.
- The project's own checks run in `make signoff`, and each is seen to fail on a bad input through `signoff`'s faults check (clock controller bench, four-state check, floorplan check, clock report) or its own negative target (scan shift, views check).
- Hand-off views: LEF abstract, Liberty per corner, SPEF per corner, netlist and GDS (`make views`).

## Open

- Placed cells are 40,165 against about 31,000, at the lowest accepted N_TAGS. Synthesis is at 31,303. The excess is buffers for the kit's fanout limit of 8 (scan enable, resets, clock trees), hold buffers and 524 SRAM antenna diodes. It stands as the project's own pending row `placed_cells`.
- The locked setting `cells = 62000` is twice the size in the requirements, so the size check bounds synthesis at 93,000 cells where 46,500 would follow from the requirements. The design meets either. It stands as the pending row `limit_cells`.
- Timing is closed by the ECO, not by the flow's own stages. After detailed routing the flow's timer (nominal RC) read -0.25 ns on clk_frm at the slow corner in full-3, and sign-off's extraction of the same database -0.97 ns over 303 endpoints, all in the tracker's slot table. The ECO repairs setup with sign-off's parasitics to +0.087 ns. The flow's own stages should time with the maximum RC, so that routing ends near closure.
- The tree stage repairs shift-mode hold in a session that still holds func mode's constraints, so that repair is ineffective and the stage's "after repair" report mixes both modes (its -1.54 ns on the asynchronous group in full-3 is not a real path). The ECO mends shift hold with 36 delay cells.
- The IR figure feeds the grid at the block's TopMetal2 pins; the chip top's bump plan is not known.
- The bench does not change the chain-end bit while a response or tag is held without a relock. The specification settles that case (entries keep their frames), but no test shows it.
- Bench runs at clk_mem periods that the sign-off draw does not use fail: `reset_frm` at 6 to 8 ns and at 15 ns and slower, and `late` with `+seed=2` at 13 and 14 ns. In each case the design was traced doing what the specification says, and the bench is at fault: its earliest write-walk report leaves out the crossing synchronizers (fast clk_mem), its walk limit is a fixed 1 us where 65 cycles at 16 ns take 1.04 us, and in `late` it waits on a time worked out before a beat had arrived, after sending 42 READs in consecutive frames against the host's pacing rule. The bench is not yet mended, and the specification gives clk_mem only at 11.111 ns without a supported range, although several of its derived times hold only there.
- Three mutants (in the clock controllers and the test-mode reset bypass) are caught only by the test-mode bench, so the main bench alone catches 27 of 30.
- The Liberty views carry neither the block's derates nor its uncertainty, and model the resets', `mod_id`'s and `scan_in`'s maximum-delay bounds as plain setup arcs. The views are not committed, so `rebuilt` has nothing to compare.
- The scan shift simulation runs without delays, so it says nothing of shift timing, which rests on `signoff`'s shift mode. Capture is simulated only at RTL, by the test-mode bench.
- The ECO writes its netlist `eco/final.v` with the fill cells in it.
