# PATHS
CHECKS_DIR     ?= build/checks
CHECKS_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MODELS  := $(CHECKS_CELLS)/sg13g2_stdcell.v $(CHECKS_CELLS)/sg13g2_udp.v
CHECKS_TIMEOUT ?= 120

# The kit's cell models carry timing arcs that Icarus skips with this message.
CHECKS_KIT_NOTE := sorry: ifnone with an edge-sensitive path is not supported

.PHONY: ctl-sim xsim

# CLOCK CONTROLLER BENCH
CTL_DIR   := $(CHECKS_DIR)/ctl
CTL_BENCH := tests/ctl/clock_controller_tb.sv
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

# FOUR-STATE CHECK
XSIM_DIR    := $(CHECKS_DIR)/xsim
XSIM_BENCH  := tests/xsim/chain_router_xsim_tb.sv
XSIM_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
XSIM_MACROS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
XSIM_SRAMS  := $(foreach macro,$(XSIM_MACROS),$(CHECKS_SRAMS)/$(macro).v) \
               $(CHECKS_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

xsim:
	@mkdir -p $(XSIM_DIR)
	@test -n "$(XSIM_RTL)" || { echo "FAIL xsim: no file list in design.json"; exit 1; }
	@test -n "$(XSIM_MACROS)" || { echo "FAIL xsim: no macro list in design.json"; exit 1; }
	@for file in $(XSIM_BENCH) $(XSIM_RTL) $(XSIM_SRAMS) $(CHECKS_MODELS); do \
	  test -f $$file || { echo "FAIL xsim: $$file is missing"; exit 1; }; \
	done
	@echo "iverilog $(XSIM_RTL)"
	@iverilog -g2012 -DFUNCTIONAL -s chain_router_xsim_tb -o $(XSIM_DIR)/xsim.vvp \
	  $(XSIM_BENCH) $(XSIM_RTL) $(XSIM_SRAMS) $(CHECKS_MODELS) > $(XSIM_DIR)/compile.log 2>&1; \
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
