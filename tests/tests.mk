# PATHS
CHECKS_DIR     ?= build/checks
CHECKS_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MODELS  := $(CHECKS_CELLS)/sg13g2_stdcell.v $(CHECKS_CELLS)/sg13g2_udp.v
CHECKS_TIMEOUT ?= 120

# Speed grades, the rows of flow/sdc/grades.sdc. A check that depends on the
# clock periods runs at each of them and names the grade itself.
GRADES ?= g100 g111

# The kit's cell models carry timing arcs that Icarus skips with this message.
CHECKS_KIT_NOTE := sorry: ifnone with an edge-sensitive path is not supported

.PHONY: ctl-sim xsim

# CLOCK CONTROLLER BENCH
CTL_DIR   := $(CHECKS_DIR)/ctl
CTL_BENCH := tests/ctl/clock_monitor.sv tests/ctl/clock_controller_tb.sv
CTL_RTL   ?= rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_controller.sv

ctl-sim:
	@mkdir -p $(CTL_DIR)
	@for file in $(CTL_BENCH) $(CTL_RTL) $(CHECKS_MODELS); do \
	  test -f $$file || { echo "FAIL ctl-sim: $$file is missing"; exit 1; }; \
	done
	@echo "iverilog $(CTL_RTL)"
	@iverilog -g2012 -s clock_controller_tb -o $(CTL_DIR)/ctl.vvp \
	  $(CTL_BENCH) $(CTL_RTL) $(CHECKS_MODELS) > $(CTL_DIR)/compile.log 2>&1; \
	status=$$?; \
	grep -vF "$(CHECKS_KIT_NOTE)" $(CTL_DIR)/compile.log; \
	test $$status -eq 0 || { echo "FAIL ctl-sim: compile error"; exit 1; }
	@timeout $(CHECKS_TIMEOUT) vvp -n $(CTL_DIR)/ctl.vvp > $(CTL_DIR)/sim.log 2>&1; \
	status=$$?; \
	cat $(CTL_DIR)/sim.log; \
	test $$status -eq 0 || { echo "FAIL ctl-sim: vvp ended with status $$status"; exit 1; }; \
	grep -q "^PASS ctl-sim" $(CTL_DIR)/sim.log || { echo "FAIL ctl-sim: no PASS line"; exit 1; }

# CLOCK CONTROLLERS WITH DELAYS
# The controller bench on the routed netlist of the ECO database, with the
# delays of sign-off's parasitics at the slow and the fast corner, at the
# clock periods of each grade. Icarus reads a copy of the kit's cell models
# in which every module path is a plain one, because it drops the ifnone edge
# paths of the originals.
GLS_DIR         := $(CHECKS_DIR)/ctl_gls
GLS_DB          ?= build/chain_router/eco/final.odb
GLS_PARASITICS  ?= build/chain_router/signoff_views/parasitics
GLS_CORNERS     := slow_1p08V_125C fast_1p32V_m40C
GLS_OFFSETS     ?= $(shell seq 0 0.75 10.5)        # ns added to every scan_en fall
GLS_BENCH       := tests/ctl/clock_monitor.sv tests/gls/ctl_gls_tb.sv
GLS_MODELS       = $(GLS_DIR)/sg13g2_stdcell.v $(CHECKS_CELLS)/sg13g2_udp.v $(XSIM_SRAMS)
GLS_RUN          = python3 tests/gls/ctl_gls.py --db $(GLS_DB) --bench $(GLS_BENCH) \
                   --models $(GLS_MODELS) --timeout $(CHECKS_TIMEOUT)

.PHONY: ctl-gls ctl-gls-bad

$(GLS_DIR)/sg13g2_stdcell.v: $(CHECKS_CELLS)/sg13g2_stdcell.v tests/gls/kit_paths.py
	@mkdir -p $(@D)
	@python3 tests/gls/kit_paths.py $< $@

ctl-gls: $(GLS_DIR)/sg13g2_stdcell.v
	@status=0; \
	for grade in $(GRADES); do \
	  for corner in $(GLS_CORNERS); do \
	    $(GLS_RUN) --grade $$grade --corner $$corner --spef $(GLS_PARASITICS)/$$corner.spef \
	      --out $(GLS_DIR)/$$grade/$$corner --offsets $(GLS_OFFSETS) || status=1; \
	  done; \
	done; \
	exit $$status

# Four planted faults at the slow corner must each fail with their own message:
# the rise of the clk_frm controller's output gate 2.5 ns late, which shortens
# every high phase, and the rise of its mux select 37 ns late, which reaches
# the mux while clk_scan is high. That cut the first shift pulse to 0.5 ns on
# the 1.0 layout and swallows it whole on the 1.1 layout, whose select path is
# a little faster, so either symptom counts. The other two sit behind the
# probed clk_frm clock gate and only its gated probe may see them: the rise at
# GCLK 2.5 ns late, and the fall of SCE 100 ns late, which keeps the gate open
# through the capture in which its enable is low. They run at the 111 MHz
# grade, whose shorter phases leave the least room. There a rise 2.5 ns late
# leaves a high phase of about 2.0 ns, which read 1.997 ns at the root on the
# 1.2 layout, so the message is matched for 1.x and 2.x ns.
GLS_BAD_GRADE := g111
GLS_BAD_DIR    = $(GLS_DIR)/$(GLS_BAD_GRADE)
GLS_BAD        = $(GLS_RUN) --grade $(GLS_BAD_GRADE) --corner slow_1p08V_125C \
                 --spef $(GLS_PARASITICS)/slow_1p08V_125C.spef

ctl-gls-bad: $(GLS_DIR)/sg13g2_stdcell.v
	@mkdir -p $(GLS_BAD_DIR)
	@$(GLS_BAD) --out $(GLS_BAD_DIR)/late_rise --fault tests/faults/ctl_gls_late_rise.py > $(GLS_BAD_DIR)/late_rise.log 2>&1; \
	status=$$?; \
	grep "high phase" $(GLS_BAD_DIR)/late_rise.log | head -2; \
	test $$status -ne 0 && grep -q "clk_frm root: high phase of [12]\.[0-9]* ns, under half the functional period" $(GLS_BAD_DIR)/late_rise.log \
	  && grep -q "clk_frm leaf: high phase of [12]\.[0-9]* ns, under half the functional period" $(GLS_BAD_DIR)/late_rise.log || \
	  { echo "FAIL ctl-gls-bad: the late rise at the clk_frm controller output went unseen"; exit 1; }
	@$(GLS_BAD) --out $(GLS_BAD_DIR)/late_select --fault tests/faults/ctl_gls_late_select.py > $(GLS_BAD_DIR)/late_select.log 2>&1; \
	status=$$?; \
	grep -E "high phase|clk_out=0 but clk_scan=1" $(GLS_BAD_DIR)/late_select.log | head -2; \
	test $$status -ne 0 && grep -qE "clk_frm root: (high phase of [0-3].[0-9]* ns, under half the functional period|shift mode, clk_out=0 but clk_scan=1)" $(GLS_BAD_DIR)/late_select.log \
	  && grep -qE "clk_frm leaf: (high phase of [0-3].[0-9]* ns, under half the functional period|shift mode, clk_out=0 but clk_scan=1)" $(GLS_BAD_DIR)/late_select.log || \
	  { echo "FAIL ctl-gls-bad: the late mux select of the clk_frm controller went unseen"; exit 1; }
	@$(GLS_BAD) --out $(GLS_BAD_DIR)/gate_late_rise --fault tests/faults/ctl_gls_gate_late_rise.py > $(GLS_BAD_DIR)/gate_late_rise.log 2>&1; \
	status=$$?; \
	grep "high phase" $(GLS_BAD_DIR)/gate_late_rise.log | head -2; \
	test $$status -ne 0 && grep -q "clk_frm gated: high phase of [12]\.[0-9]* ns, under half the functional period" $(GLS_BAD_DIR)/gate_late_rise.log \
	  && ! grep -qE "ERROR.*clk_(frm|mem) (root|leaf)[: ]" $(GLS_BAD_DIR)/gate_late_rise.log || \
	  { echo "FAIL ctl-gls-bad: the late rise at the probed clk_frm clock gate went unseen, or was seen outside its branch"; exit 1; }
	@$(GLS_BAD) --out $(GLS_BAD_DIR)/late_test_enable --fault tests/faults/ctl_gls_late_test_enable.py > $(GLS_BAD_DIR)/late_test_enable.log 2>&1; \
	status=$$?; \
	grep "capture without enable" $(GLS_BAD_DIR)/late_test_enable.log | grep ERROR | head -2; \
	test $$status -ne 0 && grep -q "clk_frm gated: [1-9][0-9]* pulses in a capture without enable" $(GLS_BAD_DIR)/late_test_enable.log \
	  && ! grep -qE "ERROR.*clk_(frm|mem) (root|leaf)[: ]" $(GLS_BAD_DIR)/late_test_enable.log || \
	  { echo "FAIL ctl-gls-bad: the late SCE fall at the probed clk_frm clock gate went unseen, or was seen outside its branch"; exit 1; }
	@echo "PASS ctl-gls-bad: at grade $(GLS_BAD_GRADE), the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench"

# FOUR-STATE CHECK
# The design is elaborated alone first, so that every clock gate cell in it
# can be probed from the testbench by its hierarchical name.
XSIM_DIR    := $(CHECKS_DIR)/xsim
XSIM_BENCH  := tests/xsim/chain_router_xsim_tb.sv
XSIM_GATES  := tests/xsim/clock_gate_monitor.sv
XSIM_TOP    ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
XSIM_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
XSIM_MACROS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
XSIM_SRAMS  := $(foreach macro,$(XSIM_MACROS),$(CHECKS_SRAMS)/$(macro).v) \
               $(CHECKS_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

xsim:
	@mkdir -p $(XSIM_DIR)
	@test -n "$(XSIM_RTL)" || { echo "FAIL xsim: no file list in design.json"; exit 1; }
	@test -n "$(XSIM_MACROS)" || { echo "FAIL xsim: no macro list in design.json"; exit 1; }
	@for file in $(XSIM_BENCH) $(XSIM_GATES) $(XSIM_RTL) $(XSIM_SRAMS) $(CHECKS_MODELS); do \
	  test -f $$file || { echo "FAIL xsim: $$file is missing"; exit 1; }; \
	done
	@iverilog -g2012 -DFUNCTIONAL -s $(XSIM_TOP) -o $(XSIM_DIR)/design.vvp \
	  $(XSIM_RTL) $(XSIM_SRAMS) $(CHECKS_MODELS) > $(XSIM_DIR)/design.log 2>&1 || \
	  { grep -vF "$(CHECKS_KIT_NOTE)" $(XSIM_DIR)/design.log; echo "FAIL xsim: the design does not elaborate"; exit 1; }
	@python3 tests/xsim/gate_probes.py $(XSIM_DIR)/design.vvp $(XSIM_DIR)/gate_probes.sv \
	  --root chain_router_xsim_tb.dut
	@echo "iverilog $(XSIM_RTL)"
	@iverilog -g2012 -DFUNCTIONAL -s chain_router_xsim_tb -o $(XSIM_DIR)/xsim.vvp \
	  $(XSIM_BENCH) $(XSIM_GATES) $(XSIM_DIR)/gate_probes.sv \
	  $(XSIM_RTL) $(XSIM_SRAMS) $(CHECKS_MODELS) > $(XSIM_DIR)/compile.log 2>&1; \
	status=$$?; \
	grep -vF "$(CHECKS_KIT_NOTE)" $(XSIM_DIR)/compile.log; \
	test $$status -eq 0 || { echo "FAIL xsim: compile error"; exit 1; }
	@timeout $(CHECKS_TIMEOUT) vvp -n $(XSIM_DIR)/xsim.vvp > $(XSIM_DIR)/sim.log 2>&1; \
	status=$$?; \
	cat $(XSIM_DIR)/sim.log; \
	test $$status -eq 0 || { echo "FAIL xsim: vvp ended with status $$status"; exit 1; }; \
	grep -q "^PASS xsim" $(XSIM_DIR)/sim.log || { echo "FAIL xsim: no PASS line"; exit 1; }; \
	assertions=$$(grep -c "^ERROR: rtl/" $(XSIM_DIR)/sim.log); \
	test $$assertions -eq 0 || { echo "FAIL xsim: $$assertions RTL assertions failed"; exit 1; }

# SCAN SHIFT
SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_DB      ?= build/chain_router/eco/final.odb
SCAN_REPORTS ?= build/chain_router/reports
SCAN_BENCH   := tests/scan/scan_shift_tb.sv
SCAN_MODELS  := $(CHECKS_MODELS) $(XSIM_SRAMS)
SCAN_SEED    ?= 1
SCAN_TIMEOUT ?= 600
SCAN_CHECK   := python3 tests/scan/scan_shift.py --reports $(SCAN_REPORTS) --bench $(SCAN_BENCH) \
                --models $(SCAN_MODELS) --timeout $(SCAN_TIMEOUT) --seed $(SCAN_SEED)

.PHONY: scan-shift scan-shift-netlist scan-shift-bad

scan-shift-netlist:
	@mkdir -p $(SCAN_DIR)
	@test -n "$(XSIM_MACROS)" || { echo "FAIL scan-shift: no macro list in design.json"; exit 1; }
	@test -f $(SCAN_DB) || { echo "FAIL scan-shift: $(SCAN_DB) is missing"; exit 1; }
	@echo "write_verilog $(SCAN_DB)"
	@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/chain_router.v timeout $(CHECKS_TIMEOUT) \
	  openroad -no_splash -exit -threads 1 tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || \
	  { cat $(SCAN_DIR)/netlist.log; echo "FAIL scan-shift: no netlist from $(SCAN_DB)"; exit 1; }

scan-shift: scan-shift-netlist
	@$(SCAN_CHECK) --netlist $(SCAN_DIR)/chain_router.v --out $(SCAN_DIR)/run

# Three broken copies of the netlist must each fail with their own message:
# two neighbours of chain 2 swapped, which only the trace sees, scan_in[5]
# tied low, which the shift sees as well, and the first functional clock gate
# with SCE tied low, so that its flops hold in shift.
scan-shift-bad: scan-shift-netlist
	@python3 tests/scan/break_chain.py $(SCAN_DIR)/chain_router.v $(SCAN_DIR)/swapped.v \
	  --order $(SCAN_REPORTS)/scan_order.txt --chain 2 --swap 300
	@python3 tests/scan/break_chain.py $(SCAN_DIR)/chain_router.v $(SCAN_DIR)/tied.v \
	  --order $(SCAN_REPORTS)/scan_order.txt --chain 5 --tie
	@python3 tests/scan/break_chain.py $(SCAN_DIR)/chain_router.v $(SCAN_DIR)/closed.v --close-gate || \
	  { echo "FAIL scan-shift-bad: no functional clock gate to close"; exit 1; }
	@$(SCAN_CHECK) --netlist $(SCAN_DIR)/swapped.v --out $(SCAN_DIR)/swapped > $(SCAN_DIR)/swapped.log 2>&1 & \
	swapped_job=$$!; \
	$(SCAN_CHECK) --netlist $(SCAN_DIR)/closed.v --out $(SCAN_DIR)/closed > $(SCAN_DIR)/closed.log 2>&1 & \
	closed_job=$$!; \
	$(SCAN_CHECK) --netlist $(SCAN_DIR)/tied.v --out $(SCAN_DIR)/tied > $(SCAN_DIR)/tied.log 2>&1; \
	tied=$$?; wait $$swapped_job; swapped=$$?; wait $$closed_job; closed=$$?; \
	grep "^FAIL" $(SCAN_DIR)/swapped.log $(SCAN_DIR)/tied.log $(SCAN_DIR)/closed.log; \
	test $$swapped -ne 0 && grep -q "^FAIL scan-shift: chain 2: flop 300 is " $(SCAN_DIR)/swapped.log || \
	  { echo "FAIL scan-shift-bad: the swapped links of chain 2 went unseen"; exit 1; }; \
	test $$tied -ne 0 && grep -q "^FAIL scan-shift: 1 of 8 chains do not shift" $(SCAN_DIR)/tied.log || \
	  { echo "FAIL scan-shift-bad: the tied scan_in[5] went unseen"; exit 1; }; \
	test $$closed -ne 0 && grep -q "^FAIL scan-shift: clock gate .*: SCE comes from closed_gate_sce_tie, not from scan_en" $(SCAN_DIR)/closed.log \
	  && grep -q "^FAIL scan-shift: [1-8] of 8 chains do not shift" $(SCAN_DIR)/closed.log || \
	  { echo "FAIL scan-shift-bad: the clock gate with SCE tied low went unseen"; exit 1; }; \
	echo "PASS scan-shift-bad: all three broken netlists fail"

# CLOCK PERIOD SWEEP
# Every run of the bench at each clk_mem period of the testbench range. The bench is built once
# with Verilator, as sign-off builds it, with the kit's cell and SRAM models and assertions on.
SWEEP_DIR       := $(CHECKS_DIR)/sweep
SWEEP_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
SWEEP_MODELS    := $(XSIM_SRAMS) $(CHECKS_MODELS)
SWEEP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --assert -DFUNCTIONAL \
                   -Wno-fatal -Wno-lint -Wno-style -j 4 --output-groups 4 \
                   --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SWEEP_RUN       := python3 tests/period_sweep.py --bench $(SWEEP_DIR)/bench/bench \
                   --timeout $(CHECKS_TIMEOUT)

.PHONY: period-sweep period-sweep-bad

$(SWEEP_DIR)/bench/bench: $(SWEEP_BENCH) $(XSIM_RTL) design.json
	@test -n "$(XSIM_RTL)" || { echo "FAIL period-sweep: no file list in design.json"; exit 1; }
	@test -n "$(SWEEP_BENCH)" || { echo "FAIL period-sweep: no bench files in design.json"; exit 1; }
	@for file in $(SWEEP_MODELS); do \
	  test -f $$file || { echo "FAIL period-sweep: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@echo "verilator $(SWEEP_BENCH)"
	@$(SWEEP_VERILATOR) --Mdir $(@D) --top-module chain_router_tb -o bench \
	  $(SWEEP_MODELS) $(XSIM_RTL) $(SWEEP_BENCH) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; echo "FAIL period-sweep: $(SWEEP_BENCH) does not build"; exit 1; }

period-sweep: $(SWEEP_DIR)/bench/bench
	@$(SWEEP_RUN) --out $(SWEEP_DIR)/runs

# At clk_mem 16 ns the read-slot walk outlasts the host's 1 us wait after a reset, and the
# bench must say so.
period-sweep-bad: $(SWEEP_DIR)/bench/bench
	@rm -rf $(SWEEP_DIR)/bad
	@$(SWEEP_RUN) --tests reset_frm --periods 16 --seeds 1 --out $(SWEEP_DIR)/bad; \
	status=$$?; \
	test $$status -ne 0 && grep -q "outlasts the host's 1 us wait" $(SWEEP_DIR)/bad/*.log || \
	  { echo "FAIL period-sweep-bad: the walk beyond the host's wait at clk_mem 16 ns went unseen"; exit 1; }; \
	echo "PASS period-sweep-bad: reset_frm fails at clk_mem 16 ns, the walk outlasts the host's wait"

# 111 MHZ GRADE
# The same bench binary with clk_frm at 9 ns from design_g111.json, so both design files must
# name the same RTL and bench. clk_mem stops at 10.125 ns because the pacing rule needs the
# controller's 32 cycles within the host's 36 clk_frm cycles. 9 ns is where clk_mem stops being
# the faster clock and the drain bound drops to zero, and 10 ns is the grade's own period.
SWEEP_G111_DESIGN  := design_g111.json
SWEEP_G111_PERIODS := 7 8 9 10 10.125
SWEEP_G111_RUN     := $(SWEEP_RUN) --design $(SWEEP_G111_DESIGN) --name period-sweep-g111
SWEEP_SAME_FILES   := python3 -c 'import json, sys; \
  names = [(setup["files"], setup["bench"]["files"]) for setup in map(json.load, map(open, sys.argv[1:]))]; \
  sys.exit(names[0] != names[1])'

.PHONY: period-sweep-g111 period-sweep-g111-bad

period-sweep-g111: $(SWEEP_DIR)/bench/bench
	@$(SWEEP_SAME_FILES) design.json $(SWEEP_G111_DESIGN) || \
	  { echo "FAIL period-sweep-g111: $(SWEEP_G111_DESIGN) and design.json name different files"; exit 1; }
	@$(SWEEP_G111_RUN) --periods $(SWEEP_G111_PERIODS) --out $(SWEEP_DIR)/runs_g111

# The walk makes 65 reports at one a cycle of the slower clock, so at clk_mem 16 ns it takes
# 1,040 ns or more at either grade. The pacing run cannot serve here: at clk_mem 11.111 ns its
# 24 commands at the limit gain only about two words on the controller, and it passes.
period-sweep-g111-bad: $(SWEEP_DIR)/bench/bench
	@rm -rf $(SWEEP_DIR)/bad_g111
	@$(SWEEP_G111_RUN) --tests reset_frm --periods 16 --seeds 1 --out $(SWEEP_DIR)/bad_g111; \
	status=$$?; \
	test $$status -ne 0 && grep -q "outlasts the host's 1 us wait" $(SWEEP_DIR)/bad_g111/*period_ns=9.log || \
	  { echo "FAIL period-sweep-g111-bad: the walk beyond the host's wait at clk_frm 9 ns and clk_mem 16 ns went unseen"; exit 1; }; \
	echo "PASS period-sweep-g111-bad: reset_frm fails at clk_frm 9 ns and clk_mem 16 ns, the walk outlasts the host's wait"

# CLOCK GATE ACTIVITY
# The workload run of the bench, built as the period sweep builds it, with a
# counter bound into every clock_gate. SYNTH names a netlist in which the
# flops behind each gate are counted.
GATING_DIR  := $(CHECKS_DIR)/gating
GATING_BIND := tests/gating/gate_activity.sv
SYNTH       ?=

.PHONY: gate-activity

$(GATING_DIR)/bench/bench: $(GATING_BIND) $(SWEEP_BENCH) $(XSIM_RTL) design.json
	@test -n "$(XSIM_RTL)" || { echo "FAIL gate-activity: no file list in design.json"; exit 1; }
	@test -n "$(SWEEP_BENCH)" || { echo "FAIL gate-activity: no bench files in design.json"; exit 1; }
	@for file in $(SWEEP_MODELS); do \
	  test -f $$file || { echo "FAIL gate-activity: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@echo "verilator $(SWEEP_BENCH) $(GATING_BIND)"
	@$(SWEEP_VERILATOR) --Mdir $(@D) --top-module chain_router_tb -o bench \
	  $(SWEEP_MODELS) $(XSIM_RTL) $(SWEEP_BENCH) $(GATING_BIND) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; echo "FAIL gate-activity: the bench does not build with $(GATING_BIND)"; exit 1; }

gate-activity: $(GATING_DIR)/bench/bench
	@python3 tests/gating/gate_activity.py --bench $< --out $(GATING_DIR) \
	  --timeout $(CHECKS_TIMEOUT) $(if $(SYNTH),--netlist $(SYNTH))

# ONE BENCH RUN
# A single run of the sweep's bench, as the planted faults of the bench's own checks need it.
# On a failure every failure line of the log is printed, not only the first.
TEST   ?=
PERIOD ?= 11.111
SEED   ?= 1

.PHONY: bench-one

bench-one: $(SWEEP_DIR)/bench/bench
	@test -n "$(TEST)" || { echo "FAIL bench-one: no TEST given"; exit 1; }
	@rm -rf $(SWEEP_DIR)/one
	@$(SWEEP_RUN) --tests $(TEST) --periods $(PERIOD) --seeds $(SEED) --jobs 1 --out $(SWEEP_DIR)/one || \
	  { grep -hsE "BENCH FAIL|%Error|Assertion failed" $(SWEEP_DIR)/one/*.log; exit 1; }

# STREAM BENCH
# A top-level bench of its own, written from the interface and the specification, built as the
# period sweep builds the locked bench. Its runs and each grade's clk_frm come from the write
# stream's design files, which must name the RTL of design.json.
STREAM_DIR     := $(CHECKS_DIR)/stream
STREAM_BENCH   := tests/stream/chain_router_stream_tb.sv
STREAM_G111    := design_write_stream.json
STREAM_G100    := design_write_stream_g100.json
STREAM_BINARY  := $(STREAM_DIR)/bench/bench
STREAM_RUN     := python3 tests/period_sweep.py --bench $(STREAM_BINARY) --timeout $(CHECKS_TIMEOUT)
STREAM_SAME_RTL = python3 -c 'import json, sys; \
  files = [json.load(open(name))["files"] for name in sys.argv[1:]]; \
  sys.exit(any(item != files[0] for item in files))'

.PHONY: pacing-floor pacing-floor-bad pacing-write-burst write-stream write-stream-bad

$(STREAM_BINARY): $(STREAM_BENCH) $(XSIM_RTL) design.json
	@test -n "$(XSIM_RTL)" || { echo "FAIL stream bench: no file list in design.json"; exit 1; }
	@for file in $(SWEEP_MODELS); do \
	  test -f $$file || { echo "FAIL stream bench: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@echo "verilator $(STREAM_BENCH)"
	@$(SWEEP_VERILATOR) --Mdir $(@D) --top-module chain_router_stream_tb -o bench \
	  $(SWEEP_MODELS) $(XSIM_RTL) $(STREAM_BENCH) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; echo "FAIL stream bench: $(STREAM_BENCH) does not build"; exit 1; }

# The pacing floor of each grade and a margin above it, in every phase of the clocks that the
# seeds give (clk_mem's start offset and the controller's acceptance cycle). The controller
# model takes one command in 32 clk_mem cycles.
STREAM_SEEDS ?= 1 2 3 4 5 6 7

pacing-floor: $(STREAM_BINARY)
	@$(STREAM_SAME_RTL) design.json $(STREAM_G111) $(STREAM_G100) || \
	  { echo "FAIL pacing-floor: $(STREAM_G111) or $(STREAM_G100) names other RTL than design.json"; exit 1; }
	@status=0; \
	$(STREAM_RUN) --design $(STREAM_G111) --name pacing-floor-g111 --tests pacing --periods 10.125 10 \
	  --seeds $(STREAM_SEEDS) --out $(STREAM_DIR)/pacing_g111 || status=1; \
	$(STREAM_RUN) --design $(STREAM_G100) --name pacing-floor-g100 --tests pacing --periods 11.25 11.111 \
	  --seeds $(STREAM_SEEDS) --out $(STREAM_DIR)/pacing_g100 || status=1; \
	exit $$status

# clk_mem at 10.5 ns with clk_frm at 9 ns takes a command in 336 ns against one sent in 324 ns,
# so the stream must lose at least two commands to CMD_FULL, and the bench must count the same
# number missing at mc_cmd as the register reads.
pacing-floor-bad: $(STREAM_BINARY)
	@rm -rf $(STREAM_DIR)/pacing_bad
	@$(STREAM_RUN) --design $(STREAM_G111) --name pacing-floor-bad --tests pacing --periods 10.5 --seeds 1 \
	  --out $(STREAM_DIR)/pacing_bad > /dev/null; \
	status=$$?; \
	grep -h "commands dropped" $(STREAM_DIR)/pacing_bad/*.log; \
	test $$status -ne 0 \
	  && grep -qE "^BENCH FAIL pacing: ([2-9]|[1-9][0-9]+) of [0-9]+ commands dropped \(CMD_FULL reads [1-9]" $(STREAM_DIR)/pacing_bad/*.log \
	  && ! grep -q "but CMD_FULL reads" $(STREAM_DIR)/pacing_bad/*.log || \
	  { echo "FAIL pacing-floor-bad: the commands lost at clk_mem 10.5 ns went unseen or miscounted"; exit 1; }; \
	echo "PASS pacing-floor-bad: at clk_frm 9 ns and clk_mem 10.5 ns the bench reports the dropped commands"

# A burst of 8 WRITEs from filled slots in place of the 8 READs, then the same stream. mem_port
# presents no WRITE on mc_cmd while an accepted WRITE waits for its burst, and back-to-back bursts
# take 37 clk_mem cycles, so at the pacing floor one command is dropped in some phases. The
# target fails while that holds.
pacing-write-burst: $(STREAM_BINARY)
	@mkdir -p $(STREAM_DIR)/write_burst
	@failed=0; runs=0; \
	for clocks in 9:10.125 9:10 10:11.25 10:11.111; do \
	  for seed in $(STREAM_SEEDS); do \
	    log=$(STREAM_DIR)/write_burst/frm$${clocks%%:*}_mem$${clocks##*:}_seed$$seed.log; \
	    timeout $(CHECKS_TIMEOUT) $(STREAM_BINARY) +test=pacing +burst_writes=8 +seed=$$seed \
	      +mem_period_ns=$${clocks##*:} +period_ns=$${clocks%%:*} > $$log 2>&1; \
	    runs=$$((runs + 1)); \
	    grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" || { failed=$$((failed + 1)); grep -h "commands dropped" $$log; }; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "FAIL pacing-write-burst: $$failed of $$runs runs dropped commands"; exit 1; }; \
	echo "PASS pacing-write-burst: $$runs runs"

# The host's write rule: at most six WRITEs in a row. Every write slot is filled before the
# burst, the burst holds six WRITEs, a READ and a WRITE, and the stream keeps runs of six WRITEs
# with a single READ between them while filled slots last. Each clock pair runs with the
# controller taking one command in 32 cycles and with one that takes every WRITE as soon as it is
# presented, which raises each burst's wait behind the one before.
STREAM_CLOCKS ?= 9:10.125 9:10 10:11.25 10:11.111

.PHONY: pacing-write-rule pacing-write-rule-bad

pacing-write-rule: $(STREAM_BINARY)
	@mkdir -p $(STREAM_DIR)/write_rule
	@failed=0; runs=0; \
	for accept in slot early; do \
	  for clocks in $(STREAM_CLOCKS); do \
	    passed=0; count=0; \
	    for seed in $(STREAM_SEEDS); do \
	      log=$(STREAM_DIR)/write_rule/$${accept}_frm$${clocks%%:*}_mem$${clocks##*:}_seed$$seed.log; \
	      timeout $(CHECKS_TIMEOUT) $(STREAM_BINARY) +test=pacing +write_run=6 +accept=$$accept +seed=$$seed \
	        +mem_period_ns=$${clocks##*:} +period_ns=$${clocks%%:*} > $$log 2>&1; \
	      count=$$((count + 1)); \
	      if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); \
	      else \
	        grep -h "BENCH FAIL" $$log | head -3; \
	      fi; \
	    done; \
	    echo "pacing-write-rule: accept=$$accept clk_frm $${clocks%%:*} ns, clk_mem $${clocks##*:} ns: $$passed of $$count runs passed"; \
	    runs=$$((runs + count)); failed=$$((failed + count - passed)); \
	  done; \
	done; \
	echo "$$((runs - failed)) passed, $$failed failed"; \
	test $$failed -eq 0 || { echo "FAIL pacing-write-rule: $$failed of $$runs runs failed"; exit 1; }; \
	echo "PASS pacing-write-rule: $$runs runs"

# One WRITE beyond the rule. Runs of seven lose no acceptance slot on their own, but each carries
# 3 cycles of lag into the next run, so the seventh WRITE of the second run leaves cmd_fifo 30
# cycles after the acceptance before it, and in some phases a push then meets a full FIFO. The
# seeds below are such phases at each floor. Runs of eight lose the slot of every eighth WRITE,
# which the floor never makes up, in every phase. Each run must report its dropped commands, and
# CMD_FULL must count the same number.
WRITE_RULE_BAD := 7:9:10.125:5 7:9:10.125:8 7:10:11.25:7 7:10:11.25:10 \
  $(foreach seed,$(STREAM_SEEDS),8:9:10.125:$(seed) 8:10:11.25:$(seed))

pacing-write-rule-bad: $(STREAM_BINARY)
	@mkdir -p $(STREAM_DIR)/write_rule_bad
	@missed=0; runs=0; \
	for case in $(WRITE_RULE_BAD); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  log=$(STREAM_DIR)/write_rule_bad/run$$1_frm$$2_mem$$3_seed$$4.log; \
	  timeout $(CHECKS_TIMEOUT) $(STREAM_BINARY) +test=pacing +write_run=$$1 +seed=$$4 \
	    +mem_period_ns=$$3 +period_ns=$$2 > $$log 2>&1; \
	  runs=$$((runs + 1)); \
	  echo "runs of $$1, seed $$4: $$(grep -h "commands dropped" $$log)"; \
	  grep -qE "^BENCH FAIL pacing: [1-9][0-9]* of [0-9]+ commands dropped \(CMD_FULL reads [1-9]" $$log \
	    && ! grep -q "but CMD_FULL reads" $$log || missed=$$((missed + 1)); \
	done; \
	test $$missed -eq 0 || { echo "FAIL pacing-write-rule-bad: $$missed of $$runs runs beyond the write rule saw no drop or miscounted it"; exit 1; }; \
	echo "PASS pacing-write-rule-bad: all $$runs runs beyond the write rule report the dropped commands"

# mem_port's command and burst timing in clk_mem cycles, from a second build of the stream bench
# with a monitor bound into mem_port: pop, mc_cmd_valid, acceptance, burst start, last beat and
# ws_done of every write, and each acceptance slot that found a command waiting in cmd_fifo but
# mc_cmd_valid low. It runs the burst of 8 WRITEs at clk_frm 9 ns and clk_mem 10 ns.
STREAM_TRACE        := tests/stream/mem_port_trace.sv
STREAM_TRACE_BINARY := $(STREAM_DIR)/trace/bench
TRACE_ARGS          ?= +test=pacing +burst_writes=8 +seed=1 +mem_period_ns=10 +period_ns=9

.PHONY: pacing-trace

$(STREAM_TRACE_BINARY): $(STREAM_BENCH) $(STREAM_TRACE) $(XSIM_RTL) design.json
	@mkdir -p $(@D)
	@echo "verilator $(STREAM_BENCH) $(STREAM_TRACE)"
	@$(SWEEP_VERILATOR) --Mdir $(@D) --top-module chain_router_stream_tb -o bench \
	  $(SWEEP_MODELS) $(XSIM_RTL) $(STREAM_BENCH) $(STREAM_TRACE) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; echo "FAIL pacing-trace: the stream bench does not build with $(STREAM_TRACE)"; exit 1; }

pacing-trace: $(STREAM_TRACE_BINARY)
	@timeout $(CHECKS_TIMEOUT) $(STREAM_TRACE_BINARY) $(TRACE_ARGS) > $(STREAM_DIR)/trace/run.log 2>&1; \
	grep -E "^(TRACE|BENCH FAIL)" $(STREAM_DIR)/trace/run.log; \
	grep -q "^TRACE [0-9]* commands taken" $(STREAM_DIR)/trace/run.log || \
	  { echo "FAIL pacing-trace: the run ended without its trace"; exit 1; }

# WRITE STREAM
# The write_stream run at each grade's clocks, and two planted faults of its checks: one
# expected word of write 20 flipped, and mc_wd_last taken as low on that write's last beat.
write-stream: $(STREAM_BINARY)
	@status=0; \
	$(STREAM_RUN) --design $(STREAM_G111) --name write-stream-g111 --tests write_stream --periods 10 --seeds 1 \
	  --out $(STREAM_DIR)/write_g111 || status=1; \
	$(STREAM_RUN) --design $(STREAM_G100) --name write-stream-g100 --tests write_stream --periods 11.111 --seeds 1 \
	  --out $(STREAM_DIR)/write_g100 || status=1; \
	grep -H "FIGURE write_gbps" $(STREAM_DIR)/write_g111/*.log $(STREAM_DIR)/write_g100/*.log; \
	exit $$status

write-stream-bad: $(STREAM_BINARY)
	@mkdir -p $(STREAM_DIR)/write_bad
	@for fault in data last; do \
	  timeout $(CHECKS_TIMEOUT) $(STREAM_BINARY) +test=write_stream +fault=$$fault +mem_period_ns=10 +period_ns=9 \
	    > $(STREAM_DIR)/write_bad/$$fault.log 2>&1; \
	  grep "^BENCH FAIL" $(STREAM_DIR)/write_bad/$$fault.log | head -1; \
	done
	@! grep -v "^- " $(STREAM_DIR)/write_bad/data.log | tail -1 | grep -qx "BENCH PASS" \
	  && grep -q "^BENCH FAIL write_stream: write 20 (slot 4) beat 7: mc_wd_data" $(STREAM_DIR)/write_bad/data.log || \
	  { echo "FAIL write-stream-bad: the flipped word of write 20 went unseen"; exit 1; }
	@! grep -v "^- " $(STREAM_DIR)/write_bad/last.log | tail -1 | grep -qx "BENCH PASS" \
	  && grep -q "^BENCH FAIL write_stream: write 20 (slot 4) beat 31: mc_wd_last 0" $(STREAM_DIR)/write_bad/last.log || \
	  { echo "FAIL write-stream-bad: the missing mc_wd_last of write 20 went unseen"; exit 1; }
	@echo "PASS write-stream-bad: the flipped word and the missing mc_wd_last both fail the write stream"

# RESET BENCH
# A top-level bench of its own for resets of one domain alone or of both, built as the stream
# bench is. Its controller model sees the block's pins 2 ns late, through an input path inside the
# port budget. Each run sets one fall of a reset against an edge that the bench finds from the
# ports. The offsets keep clear of 2 ns before a clk_mem edge, where the delayed view and the edge
# coincide.
RESET_DIR    := $(CHECKS_DIR)/reset
RESET_BENCH  := tests/reset/chain_router_reset_tb.sv
RESET_BINARY := $(RESET_DIR)/bench/bench
RESET_SWEEP  := python3 tests/reset/reset_sweep.py --timeout $(CHECKS_TIMEOUT)
RESET_SEEDS  ?= 1 2 3

# rst_frm_n falls this many ns before a clk_mem edge, and rst_mem_n this many clk_frm cycles after
# e7 or E3 of the event (before it when negative).
RESET_FRM_OFFSETS   ?= 0.25 0.5 1 1.5 1.9 2.1 3 5 7 9
RESET_RSP_OFFSETS   ?= -8.5 -2.5 0.05 0.5 0.95 1.05 1.5 1.95
RESET_COUNT_OFFSETS ?= 0.02 0.25 0.5 0.75 0.98 1.02
RESET_SYNC_OFFSETS  ?= 0.5 0.02 -0.05 -2.5 -8.5 -17 -18.5
RESET_PIN_OFFSETS   ?= 0.25 1 3 5

.PHONY: reset-tests reset-frm-handshake reset-rsp-drop reset-counts reset-stray-repeat reset-read-stream reset-both-pins \
        reset-write-burst reset-claim-reuse reset-tests-release-1.2 reset-stray-repeat-mutant reset-claim-mutant \
        reset-claim-outlives FORCE

$(RESET_BINARY): $(RESET_BENCH) $(XSIM_RTL) design.json
	@test -n "$(XSIM_RTL)" || { echo "FAIL reset bench: no file list in design.json"; exit 1; }
	@for file in $(SWEEP_MODELS); do \
	  test -f $$file || { echo "FAIL reset bench: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@echo "verilator $(RESET_BENCH)"
	@$(SWEEP_VERILATOR) --Mdir $(@D) --top-module chain_router_reset_tb -o bench \
	  $(SWEEP_MODELS) $(XSIM_RTL) $(RESET_BENCH) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; echo "FAIL reset bench: $(RESET_BENCH) does not build"; exit 1; }

reset-tests: reset-frm-handshake reset-rsp-drop reset-counts reset-stray-repeat reset-read-stream reset-both-pins \
  reset-write-burst reset-claim-reuse

# rst_frm_n alone, while a read streams its beats (after the controller has counted 10) and in the
# cycle where mem_port pops a command onto mc_cmd. The controller holds back the last beat of each
# read taken by the fall, and after the walk a READ must take the lowest slot not held, its release
# must carry its data, and BEAT_DROP must read 0 once the held beats are in. Then 64 READs must take
# the lowest free slot each, with none dropped, and every command taken must be one that the block
# was given. The controller's input path is 2 ns, and also 0 and 4.5 ns, since the block must keep
# the slot whole whichever way the controller sees the fall.
reset-frm-handshake: $(RESET_BINARY)
	@$(RESET_SWEEP) --bench $< --name reset-frm-handshake --out $(RESET_DIR)/frm_handshake \
	  --run "+test=frm_handshake +case=burst" "+test=frm_handshake +case=pop" \
	        "+test=frm_handshake +case=burst +seen_ns=0" "+test=frm_handshake +case=burst +seen_ns=4.5" \
	        "+test=frm_handshake +case=pop +seen_ns=4.5" \
	  --sweep offset_ns $(RESET_FRM_OFFSETS) --seeds $(RESET_SEEDS)

# A CFG_RD held 1500 frames ahead when every tag is retired during a reset of clk_mem alone, by an
# offset write, a SYNC that moves the counter or a relock of the north phase.
reset-rsp-drop: $(RESET_BINARY)
	@$(RESET_SWEEP) --bench $< --name reset-rsp-drop --out $(RESET_DIR)/rsp_drop \
	  --run "+test=rsp_drop +case=offset" "+test=rsp_drop +case=sync" "+test=rsp_drop +case=relock" \
	  --sweep offset_cycles $(RESET_RSP_OFFSETS) --seeds $(RESET_SEEDS)

# TAG_BAD, LATE and NO_SLOT decided in the cycle before rst_mem_n falls, and RETIRE_ALL for a SYNC
# that moves the counter while clk_mem is in reset.
reset-counts: $(RESET_BINARY)
	@status=0; \
	$(RESET_SWEEP) --bench $< --name reset-counts --out $(RESET_DIR)/counts \
	  --run "+test=counts +case=tag_bad" "+test=counts +case=late" "+test=counts +case=no_slot" \
	  --sweep offset_cycles $(RESET_COUNT_OFFSETS) --seeds $(RESET_SEEDS) || status=1; \
	$(RESET_SWEEP) --bench $< --name reset-counts-sync --out $(RESET_DIR)/counts \
	  --run "+test=counts +case=retire_all" \
	  --sweep offset_cycles $(RESET_SYNC_OFFSETS) --seeds $(RESET_SEEDS) || status=1; \
	exit $$status

# A stray beat that repeats one already taken, for a slot that is no longer pending, must be
# dropped and counted in BEAT_DROP, and the next READ must take that slot and be released whole.
# In normal operation the stray repeats the last beat of a read, 0 to 4 clk_mem cycles after it.
# After a fall of rst_frm_n during a read, it repeats each beat that the block may have claimed,
# once the read is complete and the claim has ended.
RESET_STRAY_GAPS ?= 0 1 4

reset-stray-repeat: $(RESET_BINARY)
	@status=0; \
	$(RESET_SWEEP) --bench $< --name reset-stray-repeat --out $(RESET_DIR)/stray \
	  --run "+test=stray +case=last" --sweep stray_gap $(RESET_STRAY_GAPS) --seeds $(RESET_SEEDS) || status=1; \
	$(RESET_SWEEP) --bench $< --name reset-stray-repeat-claim --out $(RESET_DIR)/stray \
	  --run "+test=stray +case=claim" "+test=stray +case=claim +seen_ns=4.5" \
	  --sweep offset_ns $(RESET_FRM_OFFSETS) --seeds $(RESET_SEEDS) || status=1; \
	exit $$status

# A reset while four READs are outstanding, after 10 beats of the first: rst_frm_n alone, whose
# reads go on after the walk, and rst_mem_n alone, whose reads the controller drops. rst_mem_n
# alone also in a pop cycle. Afterwards the same checks as in the handshake test.
reset-read-stream: $(RESET_BINARY)
	@$(RESET_SWEEP) --bench $< --name reset-read-stream --out $(RESET_DIR)/read_stream \
	  --run "+test=frm_handshake +case=stream" "+test=mem_handshake +case=stream" "+test=mem_handshake +case=pop" \
	  --sweep offset_ns $(RESET_PIN_OFFSETS) --seeds $(RESET_SEEDS)

# Both pins during a read burst and in a pop cycle, together and with rst_mem_n 3 ns after or
# before rst_frm_n.
reset-both-pins: $(RESET_BINARY)
	@$(RESET_SWEEP) --bench $< --name reset-both-pins --out $(RESET_DIR)/both_pins \
	  --run "+test=both_handshake +case=burst" "+test=both_handshake +case=burst +apart_ns=3" \
	        "+test=both_handshake +case=burst +apart_ns=-3" "+test=both_handshake +case=pop" \
	        "+test=both_handshake +case=pop +apart_ns=3" "+test=both_handshake +case=pop +apart_ns=-3" \
	  --sweep offset_ns $(RESET_PIN_OFFSETS) --seeds $(RESET_SEEDS)

# rst_frm_n alone after 10 beats of a write burst. The burst must complete whole on mc_wd and its
# slot must take a new WRITE. With mc_wd_ready held low for 5 us from the fall, the burst outlasts
# the walk, and a WDATA to its slot after the walk must count in WSLOT_BUSY. A beat corrupted in
# the controller model must fail the beat check, and a WDATA sent to another slot the busy check.
reset-write-burst: $(RESET_BINARY)
	@status=0; \
	$(RESET_SWEEP) --bench $< --name reset-write-burst --out $(RESET_DIR)/write_burst \
	  --run "+test=frm_handshake +case=write" "+test=frm_handshake +case=write +wd_hold_ns=5000" \
	  --sweep offset_ns $(RESET_PIN_OFFSETS) --seeds $(RESET_SEEDS) || status=1; \
	$(RESET_SWEEP) --bench $< --name reset-write-burst-bad --out $(RESET_DIR)/write_burst \
	  --run "+test=frm_handshake +case=write +fault=write" --sweep offset_ns 1 --seeds 1 \
	  --expect "^BENCH FAIL frm_handshake: WRITE 0 \(write slot 5\) beat 20: mc_wd_data [0-9a-f]+ taken at" || status=1; \
	$(RESET_SWEEP) --bench $< --name reset-write-busy-bad --out $(RESET_DIR)/write_burst \
	  --run "+test=frm_handshake +case=write +wd_hold_ns=5000 +fault=busy" --sweep offset_ns 1 --seeds 1 \
	  --expect "^BENCH FAIL frm_handshake: WSLOT_BUSY reads 0 after a WDATA to write slot 5 while its burst is held" || status=1; \
	exit $$status

# A read whose last beat b the controller counts at the first clk_mem edge after a fall of
# rst_frm_n, which the block takes and claims, with nothing else outstanding. After the walk, a
# SYNC and the chain-end bit, a READ takes the same slot and the controller returns beat b first.
# Its release must carry the beats as sent with a good CRC on every row, LATE must read 0, and the
# READ after that release must take the slot again. Each beat b runs with the fall closer to the
# edge than the controller's input path, of 2 ns or 4.5 ns.
RESET_REUSE_BEATS        ?= $(shell seq 0 31)
RESET_REUSE_OFFSETS      ?= 0.25 0.5 1 1.5 1.9
RESET_REUSE_SLOW_OFFSETS ?= 0.25 0.5 1 1.5 1.9 2.1 3 4
RESET_REUSE_RUNS          = $(foreach offset,$(RESET_REUSE_OFFSETS),"+test=claim_reuse +offset_ns=$(offset)") \
                            $(foreach offset,$(RESET_REUSE_SLOW_OFFSETS),"+test=claim_reuse +seen_ns=4.5 +offset_ns=$(offset)")

reset-claim-reuse: $(RESET_BINARY)
	@$(RESET_SWEEP) --bench $< --name reset-claim-reuse --out $(RESET_DIR)/claim_reuse \
	  --run $(RESET_REUSE_RUNS) --sweep beat $(RESET_REUSE_BEATS) --seeds $(RESET_SEEDS)

# BENCH ON PATCHED RTL
# The bench is built on a copy of rtl/ in $(RESET_DIR)/NAME, with the patch RESET_PATCH_NAME
# applied. The copy is made afresh on every run and replaces the last one only when it differs,
# so the binary follows both rtl/ and the patch that is given.
RESET_PATCHED               := release_1_2 mutant_claim mutant_no_claim claim_outlives
RESET_PATCH_release_1_2      = $(RESET_OLD_PATCH)
RESET_PATCH_mutant_claim    ?= tests/reset/mutant_claim.patch
RESET_PATCH_mutant_no_claim ?= tests/reset/mutant_no_claim.patch
RESET_PATCH_claim_outlives  ?= tests/reset/claim_outlives.patch

FORCE:

$(RESET_PATCHED:%=$(RESET_DIR)/%/rtl.stamp): $(RESET_DIR)/%/rtl.stamp: FORCE
	@rm -rf $(@D)/next
	@mkdir -p $(@D)/next
	@cp -r rtl $(@D)/next/rtl
	@patch -p1 -s -d $(@D)/next < $(RESET_PATCH_$*) || \
	  { echo "FAIL reset bench: $(RESET_PATCH_$*) does not apply to rtl/"; exit 1; }
	@if test -f $@ && diff -r -q $(@D)/next/rtl $(@D)/rtl > /dev/null 2>&1; then \
	  rm -rf $(@D)/next; \
	else \
	  rm -rf $(@D)/rtl; mv $(@D)/next/rtl $(@D)/rtl; \
	  rm -rf $(@D)/next; touch $@; \
	fi

$(RESET_PATCHED:%=$(RESET_DIR)/%/bench/bench): $(RESET_DIR)/%/bench/bench: $(RESET_BENCH) $(RESET_DIR)/%/rtl.stamp
	@mkdir -p $(@D)
	@echo "verilator $(RESET_BENCH) on rtl/ with $(RESET_PATCH_$*)"
	@$(SWEEP_VERILATOR) --Mdir $(@D) --top-module chain_router_reset_tb -o bench \
	  $(SWEEP_MODELS) $(RESET_DIR)/$*/rtl/*.sv $(RESET_BENCH) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; echo "FAIL reset bench: $(RESET_BENCH) does not build with $(RESET_PATCH_$*)"; exit 1; }

# The same bench on release 1.2's RTL, which tests/reset/release_1_2.patch makes from rtl/ in a
# copy. Each test must fail there, with its own message, in the runs where the crossing resets
# act in mid cycle: the burst with rst_frm_n closer to the edge than the controller's input path,
# every retirement but the SYNC whose drop reached the response register a cycle before the reset,
# and every count decided in the cycle before the fall. A command corrupted in the controller
# model must fail the command check.
RESET_OLD_DIR    := $(RESET_DIR)/release_1_2
RESET_OLD_PATCH  ?= tests/reset/release_1_2.patch
RESET_OLD_BINARY := $(RESET_OLD_DIR)/bench/bench
RESET_OLD_SWEEP   = $(RESET_SWEEP) --bench $(RESET_OLD_BINARY) --seeds $(RESET_SEEDS)

reset-tests-release-1.2: $(RESET_OLD_BINARY) $(RESET_BINARY)
	@rm -rf $(RESET_OLD_DIR)/runs
	@status=0; \
	$(RESET_OLD_SWEEP) --name reset-frm-handshake-1.2 --out $(RESET_OLD_DIR)/runs \
	  --run "+test=frm_handshake +case=burst" --sweep offset_ns 0.25 0.5 1 1.5 1.9 \
	  --expect "^BENCH FAIL frm_handshake: NO_SLOT reads 1 after 64 READs, expected 0" || status=1; \
	$(RESET_OLD_SWEEP) --name reset-frm-handshake-4.5-1.2 --out $(RESET_OLD_DIR)/runs \
	  --run "+test=frm_handshake +case=burst +seen_ns=4.5" --sweep offset_ns 0.25 0.5 1 1.5 1.9 2.1 3 \
	  --expect "^BENCH FAIL frm_handshake: NO_SLOT reads 1 after 64 READs, expected 0" || status=1; \
	$(RESET_OLD_SWEEP) --name reset-rsp-drop-1.2 --out $(RESET_OLD_DIR)/runs \
	  --run "+test=rsp_drop +case=offset" "+test=rsp_drop +case=relock" --sweep offset_cycles $(RESET_RSP_OFFSETS) \
	  --expect "^BENCH FAIL rsp_drop: north frame [0-9]+ \(S in the new count\) carries a frame of this module" || status=1; \
	$(RESET_OLD_SWEEP) --name reset-rsp-drop-sync-1.2 --out $(RESET_OLD_DIR)/runs \
	  --run "+test=rsp_drop +case=sync" --sweep offset_cycles -8.5 -2.5 0.05 0.5 0.95 \
	  --expect "^BENCH FAIL rsp_drop: north frame [0-9]+ \(S in the new count\) carries a frame of this module" || status=1; \
	for count in tag_bad:TAG_BAD late:LATE no_slot:NO_SLOT; do \
	  $(RESET_OLD_SWEEP) --name reset-counts-$${count%%:*}-1.2 --out $(RESET_OLD_DIR)/runs \
	    --run "+test=counts +case=$${count%%:*}" --sweep offset_cycles 0.02 0.25 0.5 0.75 0.98 \
	    --expect "^BENCH FAIL counts: $${count##*:} reads 0 after the walk, expected 1" || status=1; \
	done; \
	$(RESET_OLD_SWEEP) --name reset-counts-sync-1.2 --out $(RESET_OLD_DIR)/runs \
	  --run "+test=counts +case=retire_all" --sweep offset_cycles $(RESET_SYNC_OFFSETS) \
	  --expect "^BENCH FAIL counts: RETIRE_ALL reads [01] after the walk, expected 2" || status=1; \
	$(RESET_SWEEP) --bench $(RESET_BINARY) --name reset-command-bad --out $(RESET_OLD_DIR)/runs \
	  --run "+test=frm_handshake +case=pop +fault=command" --sweep offset_ns -0.5 1 --seeds 1 \
	  --expect "^BENCH FAIL frm_handshake: mc_cmd_data [0-9a-f]+ taken at [0-9.]+ ns is no command that the block was given" || status=1; \
	test $$status -eq 0 || { echo "FAIL reset-tests-release-1.2: a run on release 1.2 passed or failed without its message"; exit 1; }; \
	echo "PASS reset-tests-release-1.2: every reset test fails on release 1.2 with its own message"

# The stray test on mutant 93 of the sign-off mutant check, which claims every beat taken
# (tests/reset/mutant_claim.patch). The claim of a beat taken with mc_rd_ready high ends at the
# next edge unless the beat is still on mc_rd, so the mutant ignores a stray repeat of a read's last
# beat only at the edge after it. Every run with the stray at that edge must fail with its message.
RESET_MUTANT_DIR    := $(RESET_DIR)/mutant_claim
RESET_MUTANT_BINARY := $(RESET_MUTANT_DIR)/bench/bench

reset-stray-repeat-mutant: $(RESET_MUTANT_BINARY)
	@rm -rf $(RESET_MUTANT_DIR)/runs
	@$(RESET_SWEEP) --bench $< --name reset-stray-repeat-mutant --out $(RESET_MUTANT_DIR)/runs \
	  --run "+test=stray +case=last" --sweep stray_gap 0 --seeds $(RESET_SEEDS) \
	  --expect "^BENCH FAIL stray: BEAT_DROP reads 0 after stray repeats of slot 0 beat [0-9]+, expected 1$$" || \
	  { echo "FAIL reset-stray-repeat-mutant: a run on the mutant passed or failed without its message"; exit 1; }; \
	echo "PASS reset-stray-repeat-mutant: a stray repeat of a last beat at the next edge goes uncounted on the mutant, and the test fails"

# The handshake test on the claim never set (tests/reset/mutant_no_claim.patch). ready_taken stays
# high up to the third clk_mem edge after the fall, so the beat that the controller holds is taken
# again at the edges after the first, and after the walk, whether or not the controller counted
# the first edge's beat. The slot then ends early and a READ takes it while its last beat is still
# held. Every run of the burst and of the stream must fail with both messages.
RESET_NO_CLAIM_DIR    := $(RESET_DIR)/mutant_no_claim
RESET_NO_CLAIM_BINARY := $(RESET_NO_CLAIM_DIR)/bench/bench

reset-claim-mutant: $(RESET_NO_CLAIM_BINARY)
	@rm -rf $(RESET_NO_CLAIM_DIR)/runs
	@$(RESET_SWEEP) --bench $< --name reset-claim-mutant --out $(RESET_NO_CLAIM_DIR)/runs \
	  --run "+test=frm_handshake +case=burst" "+test=frm_handshake +case=burst +seen_ns=0" \
	        "+test=frm_handshake +case=burst +seen_ns=4.5" "+test=frm_handshake +case=stream" \
	  --sweep offset_ns $(RESET_FRM_OFFSETS) --seeds $(RESET_SEEDS) \
	  --expect "^BENCH FAIL frm_handshake: READ [0-9]+ after the reset took read slot 0, expected slot [0-9]+, with the last beat of [0-9]+ reads held back$$" \
	           "^BENCH FAIL frm_handshake: BEAT_DROP reads [1-9][0-9]* once the reads outstanding at the reset are complete, expected 0$$" || \
	  { echo "FAIL reset-claim-mutant: a run on the mutant passed or failed without both messages"; exit 1; }; \
	echo "PASS reset-claim-mutant: with the claim never set, every burst and stream across rst_frm_n takes a beat twice, and the test fails"

# The claim reuse test on the claim's clear of commit 9950f30 (tests/reset/claim_outlives.patch),
# which ends the claim only with a beat that passes with mc_rd_ready high. The claim of the beat
# that the controller counted outlives the reset, and the same beat of the next read of the slot
# is ignored as its repeat. Every run must fail with each of the four messages.
RESET_OUTLIVES_DIR    := $(RESET_DIR)/claim_outlives
RESET_OUTLIVES_BINARY := $(RESET_OUTLIVES_DIR)/bench/bench

reset-claim-outlives: $(RESET_OUTLIVES_BINARY)
	@rm -rf $(RESET_OUTLIVES_DIR)/runs
	@$(RESET_SWEEP) --bench $< --name reset-claim-outlives --out $(RESET_OUTLIVES_DIR)/runs \
	  --run $(RESET_REUSE_RUNS) --sweep beat $(RESET_REUSE_BEATS) --seeds $(RESET_SEEDS) \
	  --expect "^BENCH FAIL claim_reuse: row [0-9]+ of READ 1 after the reset \(north frame [0-9]+\): beat [0-9]+ reads [0-9a-f]+, expected [0-9a-f]+ as sent, the data of READ 0 before the reset$$" \
	           "^BENCH FAIL claim_reuse: 16 of 16 rows of READ 1 after the reset have a bad CRC, 16 of them inverted, expected none$$" \
	           "^BENCH FAIL claim_reuse: LATE reads 1 after the release of READ 1, expected 0$$" \
	           "^BENCH FAIL claim_reuse: READ 2 after the release of READ 1 took read slot 1, expected slot 0$$" || \
	  { echo "FAIL reset-claim-outlives: a run on the old clear passed or failed without all four messages"; exit 1; }; \
	echo "PASS reset-claim-outlives: with the claim's clear of 9950f30, every claim reuse run fails"
