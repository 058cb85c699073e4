DESIGN := chain_router
NUM_THREADS ?= 8
N_TAGS ?=

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

export RESULTS := $(BUILD)
export REPORTS := $(BUILD)/reports
export NUM_THREADS
export N_TAGS
export RTL_FILES
# SPEED GRADES
# The layout is built and closed at the 111 MHz grade (flow/sdc/grades.sdc);
# the 100 MHz grade signs off the same database. Checks that time a grade of
# their own set GRADE themselves, for each grade of GRADES, and each grade
# signs off under its own configuration name.
export GRADE := g111
GRADES := g100 g111
SIGNOFF_NAME_g100 := chain_router
SIGNOFF_NAME_g111 := chain_router_g111

# Yosys's abc hangs with a long TMPDIR.
YOSYS := env TMPDIR=/tmp yosys
OPENROAD := openroad -no_splash -exit -threads $(NUM_THREADS)

FLOW_COMMON := flow/config.tcl flow/open.tcl flow/rc.tcl
SDC_FILES := $(wildcard flow/sdc/*)

.DELETE_ON_ERROR:
.PHONY: all synth units floorplan pdn place check_floorplan clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb

# STAMPS
# A stage reruns when the content of its inputs changes. The stamp is
# rewritten only when their hash differs, so fresh checkouts keep the build.
define fingerprint
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call fingerprint,flow/synth.tcl flow/abc.script flow/config.tcl design.json $(RTL_FILES),N_TAGS=$(N_TAGS))

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call fingerprint,flow/floorplan.tcl $(FLOW_COMMON) $<)

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb FORCE
	$(call fingerprint,flow/pdn.tcl $(FLOW_COMMON) $<)

$(STAMPS)/global_place: $(BUILD)/2_pdn.odb FORCE
	$(call fingerprint,flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILES) $<,GRADE=$(GRADE))

$(STAMPS)/scan: $(BUILD)/3_1_global.odb FORCE
	$(call fingerprint,flow/scan_chains.tcl $(FLOW_COMMON) $(SDC_FILES) $<,GRADE=$(GRADE))

$(STAMPS)/place: $(BUILD)/3_2_scan.odb FORCE
	$(call fingerprint,flow/place.tcl flow/report_timing.tcl scripts/layout_image.py $(FLOW_COMMON) $(SDC_FILES) $<,GRADE=$(GRADE))

# STAGES
$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(REPORTS)/floorplan.txt

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

$(BUILD)/3_1_global.odb: $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/4_global_place.log 2>&1 || { tail -20 $(LOGS)/4_global_place.log; exit 1; }

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan
	$(OPENROAD) flow/scan_chains.tcl > $(LOGS)/5_scan.log 2>&1 || { tail -20 $(LOGS)/5_scan.log; exit 1; }
	@cat $(REPORTS)/scan_chains.txt

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || { tail -20 $(LOGS)/6_place.log; exit 1; }
	klayout -zz -rd def_file=$(BUILD)/3_place.def -rd png_file=$(REPORTS)/3_place.png \
	  -r scripts/layout_image.py > $(LOGS)/6_place_image.log 2>&1
	for mode in capture shift; do \
	  STAGE=place MODE=$$mode CHECKPOINT=3_place.odb $(OPENROAD) flow/report_timing.tcl > $(LOGS)/6_place_$$mode.log 2>&1 || exit 1; \
	done
	@cat $(REPORTS)/place_area.txt
	@for mode in func capture shift; do echo "$$mode"; sed -n '1,/^$$/p' $(REPORTS)/place_timing_$$mode.txt; done

# Cell count and area of each unit, from a synthesis that keeps the hierarchy.
units: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	SYNTH_UNITS=1 $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth_units.log 2>&1 || { tail -20 $(LOGS)/1_synth_units.log; exit 1; }
	@sed -n '/design hierarchy/,/^$$/p;/design hierarchy/,$$p' $(REPORTS)/synth_units.txt | grep -v 'sync_2ff\|clock_gate\|clock_mux\|ram_2p' | head -40

check_floorplan: $(BUILD)/3_place.odb
	CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

include flow/backend.mk
include tests/tests.mk
include model/murphi/model.mk
include ci.mk
