# The 100 MHz grade of releases 1.0 and 1.1 (clk_frm 10 ns, clk_mem 11.111 ns).
include = ["signoff/chain_router.limits.toml", "signoff/chain_router.common.toml"]
design = "design.json"
patience = 4

[vars]
run = "build/chain_router/eco"

[files]
synth = "$run/synth.v"
odb = "$run/final.odb"
gds = "$run/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]
vars = { GRADE = "g100" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
vars = { GRADE = "g100" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]
vars = { GRADE = "g100" }

[[fault]]
patch = "tests/faults/ctl_three_pulses.patch"
command = "make -f tests/tests.mk ctl-sim"
says = "FAIL ctl-sim"

[[fault]]
patch = "tests/faults/xsim_valid_no_reset.patch"
command = "make -f tests/tests.mk xsim"
says = "FAIL xsim"

[[fault]]
patch = "tests/faults/xsim_gate_unknown.patch"
command = "make -f tests/tests.mk xsim"
says = "u_cg_count: en = x"

[[fault]]
patch = "tests/faults/xsim_gate_enable_unknown.patch"
command = "make -f tests/tests.mk xsim"
says = "clock gate u_ctl_mem.u_gate: en = x"

[[fault]]
patch = "tests/faults/late_read.patch"
command = "make -f tests/tests.mk bench-one TEST=workload"
says = "cycles after its command, beyond the 180-cycle bound"

[[fault]]
patch = "tests/faults/command_held.patch"
command = "make -f tests/tests.mk bench-one TEST=mixed"
says = "mc_cmd_valid low for 17 cycles with mc_cmd_data"

[[fault]]
patch = "tests/faults/write_pause.patch"
command = "make -f tests/tests.mk bench-one TEST=writes"
says = "mc_wd_valid low for 17 cycles in the burst of write slot"

[[fault]]
patch = "tests/faults/drain_ready_gap.patch"
command = "make -f tests/tests.mk bench-one TEST=mixed PERIOD=7 SEED=2"
says = "beyond the drain bound of 94"

[[fault]]
name = "macro_turned"
build = "openroad -no_splash -exit tests/faults/macro_flip.tcl"
needs = ["build/chain_router/3_place.odb"]
command = "CHECK_ODB=build/chain_router/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  u_wb_hi orientation R0"

[[fault]]
name = "clock_leaf_delayed"
build = "openroad -no_splash -exit tests/faults/clock_skew.tcl"
needs = ["build/chain_router/eco/final.odb"]
command = "GRADE=g100 CLOCK_REPORT_DB=build/chain_router/eco/final.odb openroad -no_splash -exit -threads 8 scripts/clock_report.tcl"
says = "FAIL shift clk_frm: skew"

[[rebuilt]]
committed = "views/chain_router.lef"
built = "build/chain_router/views/chain_router.lef"

[[rebuilt]]
committed = "views/chain_router_*.lib"
built = "build/chain_router/views/chain_router_*.lib"

# Each mode is named, so that the 111 MHz grade's constraints
# (chain_router_g111_*.sdc) are left to that grade's configuration.
[[rebuilt]]
committed = "views/chain_router_func.sdc"
built = "build/chain_router/views/chain_router_func.sdc"

[[rebuilt]]
committed = "views/chain_router_shift.sdc"
built = "build/chain_router/views/chain_router_shift.sdc"

[[rebuilt]]
committed = "views/chain_router_capture.sdc"
built = "build/chain_router/views/chain_router_capture.sdc"

[[rebuilt]]
committed = "views/chain_router_pins.csv"
built = "build/chain_router/views/chain_router_pins.csv"

[[goal]]
figure = "power_mw"
max = 35.0

[[goal]]
figure = "cell_area_um2"
max = 699526
