# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture).

![placed layout](runs/place.png)

The picture is the placed design of run place-48 (commit 768edfc): read macros west, write macros east, standard cells in the band between the rows.

**Status: not signed off.** The design is placed at full size; clock trees, routing, GDS and a whole `signoff` run have not completed yet. See "Open" below.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | bench `test=workload` in `signoff --only lock,design,bench`, 768edfc |
| south pass-through latency | <= 3 cycles | 3 | same |
| north pass-through latency | <= 4 cycles | 4 | same |
| placed cells | about 31,000 | 31,001 synthesized, 36,621 placed | place-48 rerun, 768edfc plus uncommitted flow edits (see runs/) |
| utilization at floorplan | 56% | 56.1% | place-48, 768edfc |
| aspect ratio | 1.5:1 | 2302 x 1535 um (1.50) | place-48 |
| setup, clk_frm, slow corner, placed | within 5% of 10 ns | WNS +1.00 ns | place-48 |
| setup, clk_mem, slow corner, placed | within 5% of 11.111 ns | WNS +1.51 ns | place-48 |
| setup and hold, every mode and corner, routed | >= 0 | not run | |
| skew per domain, every mode | <= 0.6 ns | not run | |
| insertion from the port | <= 2.7 ns | not run | |
| static IR drop per rail | <= 1.5% (block share of 3%) | not run | |
| DRC, LVS | clean | not run | |
| clock controller: two pulses per capture, no short phase | exact | pass (13 mode changes) | `make -f tests/tests.mk ctl-sim` |
| no unknown control output after reset | none | pass | `make -f tests/tests.mk xsim` |
| protocol models | no error | pass, about 2.1 M and 1.6 M states | `make -f model/murphi/model.mk model` |

## Using it

Tools needed: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform files at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

- `make place` runs synthesis, floorplan, power grid, placement and scan stitching into `build/chain_router/`. Each stage reruns only when the content of its inputs changes. `NUM_THREADS` (default 8) is passed to every tool.
- `make ci` is the test command: the bench and mutants in `signoff`, the reference model's self test, the controller and four-state simulations, the flow through global placement, the floorplan check and `signoff --early`. `.ci/run` calls it.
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

- Specification, interface and review table, with both review rounds entered and their covers named.
- RTL of every unit at full size. N_TAGS is 48, set from the first synthesis (34,810 cells at 64 tags).
- The bench's workload run passes in `signoff run --only lock,design,bench` and meets the three locked goals.
- Placement at the slow corner within the 5% bar on both clocks.

## Open

- Clock trees, routing, fill and GDS: the stage scripts are being brought up; no routed database exists yet.
- A whole `signoff run`: not run, so timing in every mode and corner, skew, insertion, power, IR drop, DRC and LVS are unmeasured.
- Placed cells are 36,621 against about 31,000, at the lowest accepted N_TAGS. The excess is buffers for the kit's fanout limit of 8 and tie cells for the reset pins of data flops.
- The bench has more runs than design.json lists yet; only the workload run has been judged by `signoff`.
- Mutants and coverage have not been run.
