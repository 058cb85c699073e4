include = "signoff/chain_router.limits.toml"
design = "design.json"
patience = 4

[vars]
run = "build/chain_router/eco"

[files]
synth = "$run/synth.v"
odb = "$run/final.odb"
gds = "$run/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["mc_cmd_data[32]", "mc_cmd_data[33]", "mc_cmd_data[34]", "mc_cmd_data[35]", "mc_cmd_data[36]", "mc_cmd_data[37]", "mc_cmd_data[38]", "mc_cmd_data[39]", "mc_cmd_data[40]", "mc_cmd_data[41]", "mc_cmd_data[42]", "mc_cmd_data[43]", "mc_cmd_data[44]", "mc_cmd_data[45]", "mc_cmd_data[46]", "mc_cmd_data[47]", "mc_cmd_data[48]", "mc_cmd_data[49]", "mc_cmd_data[50]", "mc_cmd_data[51]", "mc_cmd_data[52]", "mc_cmd_data[53]", "mc_cmd_data[54]", "mc_cmd_data[55]"]
reason = "bits 55:32 of the controller command are reserved and always zero in the command format"

[[crossing]]
scheme = "other"
from = ["rst_frm_n", "rst_mem_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets directly"

[[crossing]]
scheme = "static"
from = ["sbi_data", "sbi_sof", "nbi_data", "nbi_sof", "mc_cmd_ready", "mc_wd_ready", "mc_rd_valid", "mc_rd_id", "mc_rd_beat", "mc_rd_data"]
modes = ["capture", "shift"]
reason = "the tester holds the link and controller inputs steady while it shifts and captures"

[[crossing]]
scheme = "reset"
from = ["rst_frm_n", "rst_mem_n"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.u_fifo.rd_gray", "u_cmd_fifo.u_fifo.wr_gray", "u_read_buffer.u_cpl_fifo.rd_gray", "u_read_buffer.u_cpl_fifo.wr_gray", "u_write_buffer.u_free_fifo.rd_gray", "u_write_buffer.u_free_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_buffer.u_free_fifo.wr_bin[4]"]
reason = "top bit of the write-free FIFO's Gray pointer, equal to the binary pointer's top bit, with which synthesis merges it"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.u_fifo.g_gated.g_word*.word*", "u_read_buffer.u_cpl_fifo.storage", "u_write_buffer.u_free_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["mod_id"]
reason = "module ID, strapped on the board"

[[crossing]]
scheme = "static"
from = ["test_cap_frm", "test_cap_mem"]
reason = "capture enables, set before scan_en falls and held through the capture"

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
command = "CLOCK_REPORT_DB=build/chain_router/eco/final.odb openroad -no_splash -exit -threads 8 scripts/clock_report.tcl"
says = "FAIL shift clk_frm: skew"

[[rebuilt]]
committed = "views/chain_router.lef"
built = "build/chain_router/views/chain_router.lef"

[[rebuilt]]
committed = "views/chain_router_*.lib"
built = "build/chain_router/views/chain_router_*.lib"

[[rebuilt]]
committed = "views/chain_router_*.sdc"
built = "build/chain_router/views/chain_router_*.sdc"

[[rebuilt]]
committed = "views/chain_router_pins.csv"
built = "build/chain_router/views/chain_router_pins.csv"

[[goal]]
figure = "power_mw"
max = 35.0

[[goal]]
figure = "cell_area_um2"
max = 699526
