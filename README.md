# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture).

![routed layout](runs/layout.png)

The picture is the routed design of run route-3: read macros west, write macros east, standard cells in the band between the rows.

**Status: not signed off.** The whole `signoff` run of the final ECO database (run full-eco3, commit b5da640 with `-D run=` pointing at that database) passed 29 checks, every one that applies: function, logic, timing in every mode and corner (setup +0.336 ns, hold +0.041 ns), layout, DRC, LVS, IR drop and goals. Its verdict was still SIGNOFF FAIL, for one item only: the pending list it read at its start carried a `record` row that this same run made obsolete by writing runs/signoff.csv. The row is gone and the file is committed, but no run has yet been made on this commit, so nothing here is signed off until one gives SIGNOFF PASS.

## Targets and results

Figures from `signoff` are from run full-1 unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | full-1, bench `test=workload` |
| south pass-through latency | <= 3 cycles | 3 | full-1 |
| north pass-through latency | <= 4 cycles | 4 | full-1 |
| placed cells | about 31,000 | 31,141 synthesized, 39,843 placed | full-1 |
| utilization | 56% at floorplan | 56.1% at floorplan, 57.8% placed | place-48, full-1 |
| aspect ratio | 1.5:1 | 2302 x 1535 um core (1.50) | place-48 |
| setup, every mode and corner | >= 0 | -0.222 ns in full-1; +0.336 ns after the ECO | full-1, full-eco3 |
| setup, fast and typical corners | >= 0 | +3.71 / +2.76 ns | full-1 |
| hold, func and capture | >= 0 | +0.041 ns (fast) | full-1 |
| hold, every mode and corner | >= 0 | -0.026 ns in full-1 (shift, Gray synchronizers); +0.041 ns after the ECO | full-1, full-eco3 |
| skew per domain, every mode | <= 0.6 ns | 0.25 ns clk_frm, 0.18 ns clk_mem | `scripts/clock_report.tcl` on route-3 |
| insertion from the port | <= 2.7 ns | 2.32 ns clk_frm (2.34 in shift), 2.08 ns clk_mem | same |
| static IR drop per rail | <= 1.5% (block share of 3%) | 0.094% (1.1 mV), fed over all top straps | full-1 |
| power on the workload | | 51.7 mW | full-1 |
| DRC, LVS | clean | clean (0 DRC markers) | full-1, full-eco3 |
| router markers, antenna | 0 | 0, 0 | full-1 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (26 of 30 by the main bench alone) | `signoff --only coverage,mutants` at 62f5ffe |
| coverage | 90% lines and branches | 100% lines, 100% branches | same run |
| clock controller: two pulses per capture, no short phase | exact | pass (13 mode changes) | `make ctl-sim` |
| no unknown control output after reset | none | pass | `make xsim` |
| protocol models | no error | pass, about 2.1 M and 1.6 M states | `make model` |

## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make ci` is the test command: the bench and mutants in `signoff`, the reference model's self test, the controller and four-state simulations, the flow through detailed placement and scan stitching, the floorplan check and `signoff --early` on the placed database. `.ci/run` calls it.
- `make -f model/murphi/model.mk model` runs the Murphi models (outside CI; needs the Debian package rumur).
- `python3 model/chain_router_model.py` runs the reference model's self test.

## Layout of the repository

- `rtl/`: one module per file. `chain_router.sv` is the top; kit cells and macros sit behind the wrappers `ram_2p_1024x32`, `ram_2p_512x32`, `clock_gate`, `clock_mux`, `sync_2ff` and `reset_sync`.
- `tb/`: the top-level testbench, written from the specification.
- `tests/`: the clock controller bench and the four-state check.
- `model/`: the Python reference model and the Murphi models.
- `flow/`: Yosys and OpenROAD stage scripts, and `flow/sdc/` with the constraints of each mode by clock and interface.
- `scripts/`: the floorplan check, the clock report and the layout picture.
- `signoff/`: the sign-off configuration and the locked limits.
- `doc/`: the specification (`plan.rst`), the interface (`interface.rst`) and the design review table (`design_review.rst`).
- `runs/`: the table of runs and a record of each run that decided something.

## Closed

- Specification, interface, integration notes and the review table, with both review rounds entered and their covers named.
- RTL of every unit at full size. N_TAGS is 48, set from the first synthesis (34,810 cells at 64 tags).
- All twelve bench runs and the test-mode bench pass in `signoff`, and meet the three locked goals. Coverage and mutants pass.
- A routed, streamed design in which DRC, LVS, routing, antenna, grid, IR drop, power, crossings, structure, equivalence and gate-level simulation pass in a whole `signoff` run.
- Clock trees within the skew and insertion limits in all three modes.

## Open

- A whole `signoff` run on the committed state, which should now give SIGNOFF PASS; full-eco3 failed only on the stale `record` row.
- Placed cells are about 39,900 against about 31,000, at the lowest accepted N_TAGS. The excess is buffers for the kit's fanout limit of 8 (scan enable, resets, clock trees) and hold buffers. It stands as the project's own pending row `placed_cells`.
- The flow's own timer extracts with nominal RC, so it reads about 0.65 ns more setup slack than sign-off at the slow corner; only the ECO uses sign-off's parasitics, and `make eco` runs a parasitics-only sign-off pass to get them.
- The flow repairs hold in func mode only: a second constraint file read into the same OpenROAD session keeps the first one's exceptions. Shift-mode hold is mended by the ECO.
- The IR figure uses the block pins as the feed; the chip top's bump plan is not known.
- A LEF abstract and Liberty views of the block are not written, so the hand-off views are GDS, DEF, netlist and the SDC of each mode.
- The scan chains are stitched and counted, but the shift simulation through every chain on the netlist has not been written.
- Two mutants survive: a synchronized read-pointer bit of the write-free FIFO, which only delays a walk, and a write-enable register without reset that only a test-mode reset with stopped clocks would show.
