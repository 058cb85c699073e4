# Chain router

`chain_router` is the link and buffer block of a spacecraft recorder's memory-module buffer chip, in IHP SG13G2. It repeats southbound frames from the host down the module chain, terminates the commands and write data addressed to its module, hands them to the local SDRAM controller, buffers the controller's out-of-order read data in four two-port SRAMs, and merges it into the northbound frames in the slots that the host scheduled. Two more SRAMs hold write data. It runs on a 100 MHz frame clock (`clk_frm`) and a 90 MHz memory clock (`clk_mem`), with a 25 MHz scan clock and three modes (func, shift, capture).

![placed layout](runs/place.png)

The picture is the placed design of run place-48 (commit 768edfc): read macros west, write macros east, standard cells in the band between the rows.

**Status: not signed off.** The full-size design is routed (run route-2) with setup and hold met at both corners in the flow's own timer; fill, GDS and a whole `signoff` run have not completed yet. See "Open" below.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| read throughput | >= 3.2 Gb/s | 3.2 Gb/s | bench `test=workload` in `signoff --only lock,design,bench`, 768edfc |
| south pass-through latency | <= 3 cycles | 3 | same |
| north pass-through latency | <= 4 cycles | 4 | same |
| placed cells | about 31,000 | 30,995 synthesized, 37,633 placed | route-2 (see runs/route.rst) |
| utilization at floorplan | 56% | 56.1% | place-48, 768edfc |
| aspect ratio | 1.5:1 | 2302 x 1535 um (1.50) | place-48 |
| setup, clk_frm, slow corner, placed | within 5% of 10 ns | WNS +1.00 ns | place-48 |
| setup, clk_mem, slow corner, placed | within 5% of 11.111 ns | WNS +1.51 ns | place-48 |
| setup, routed, func, slow corner (flow's timer) | >= 0 | +1.24 ns clk_frm, +1.44 ns clk_mem | route-2 |
| hold, routed, func, fast corner (flow's timer) | >= 0 | +0.08 ns clk_frm, +0.03 ns clk_mem | route-2 |
| setup and hold in every mode and corner, by `signoff` | >= 0 | not run | |
| skew per domain, every mode | <= 0.6 ns | 0.23 ns clk_frm, 0.36 ns clk_mem (estimated parasitics) | route-2 tree, `scripts/clock_report.tcl` |
| insertion from the port | <= 2.7 ns | 2.62 ns clk_frm, 2.55 ns clk_mem | same |
| router markers | 0 | 0 | route-2 |
| antenna | 0 | 10 violations | route-2 |
| static IR drop per rail | <= 1.5% (block share of 3%) | not run | |
| DRC, LVS | clean | not run | |
| mutants | 85% of 30, 70% of 20 | 70% of 30 (fails) | `signoff --only coverage,mutants` at ef79da9 |
| coverage | 90% lines and branches | pass | same run |
| clock controller: two pulses per capture, no short phase | exact | pass (13 mode changes) | `make -f tests/tests.mk ctl-sim` |
| no unknown control output after reset | none | pass | `make -f tests/tests.mk xsim` |
| protocol models | no error | pass, about 2.1 M and 1.6 M states | `make -f model/murphi/model.mk model` |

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

- Specification, interface and review table, with both review rounds entered and their covers named.
- RTL of every unit at full size. N_TAGS is 48, set from the first synthesis (34,810 cells at 64 tags).
- All twelve bench runs pass in `signoff run --only lock,design,bench` (29 s together) and meet the three locked goals. Coverage passes.
- Clock trees within the skew and insertion limits in all three modes, and a routed database with no router markers (route-2).
- Placement at the slow corner within the 5% bar on both clocks.

## Open

- Fill, final views and GDS of the routed database; 10 antenna violations after detailed routing.
- A whole `signoff run`: not run, so timing in every mode and corner, skew, insertion, power, IR drop, DRC and LVS are unmeasured.
- Placed cells are 36,621 against about 31,000, at the lowest accepted N_TAGS. The excess is buffers for the kit's fanout limit of 8 and tie cells for the reset pins of data flops.
- Mutants: 21 of 30 caught, against 85%. The survivors sit mostly in test-mode logic that the functional bench never drives.
- The timing figures of route-2 come from the flow's own timer in func mode; `signoff` has not timed the routed design in any mode.
