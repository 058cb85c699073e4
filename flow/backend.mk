PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)

.PHONY: cts route finish gds
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/final.gds $(BUILD)/layout.png
gds: $(BUILD)/final.gds

# STAMPS
$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	$(call fingerprint,flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $<,GRADE=$(GRADE))

$(STAMPS)/shift_hold: $(BUILD)/4_1_cts.odb FORCE
	$(call fingerprint,flow/shift_hold.tcl $(FLOW_COMMON) $(SDC_FILES) $<,GRADE=$(GRADE))

$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	$(call fingerprint,flow/route.tcl $(FLOW_COMMON) $(SDC_FILES) $<,GRADE=$(GRADE))

$(STAMPS)/finish: $(BUILD)/5_route.odb FORCE
	$(call fingerprint,flow/finish.tcl $(FLOW_COMMON) $<)

# STAGES
# The clock report after the tree is printed but does not stop the flow. The
# final database is held to the limits by the clock_report target.
$(BUILD)/4_1_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/7_cts.log 2>&1 || { tail -20 $(LOGS)/7_cts.log; exit 1; }
	@cat $(REPORTS)/cts_timing.txt

$(BUILD)/4_cts.odb: $(STAMPS)/shift_hold
	$(OPENROAD) flow/shift_hold.tcl > $(LOGS)/7_shift_hold.log 2>&1 || { tail -20 $(LOGS)/7_shift_hold.log; exit 1; }
	@cat $(REPORTS)/shift_hold_timing.txt
	-CLOCK_REPORT_DB=$@ CLOCK_REPORT_DIR=$(REPORTS)/cts $(OPENROAD) scripts/clock_report.tcl

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(OPENROAD) flow/route.tcl > $(LOGS)/8_route.log 2>&1 || { tail -20 $(LOGS)/8_route.log; exit 1; }
	@grep -h -A12 "Final congestion report" $(LOGS)/8_route.log > $(REPORTS)/route_overflow.txt
	@echo "detailed route markers: $$(grep -c 'violation type' $(REPORTS)/route_drc.rpt || true)" >> $(REPORTS)/route_overflow.txt
	@cat $(REPORTS)/route_overflow.txt $(REPORTS)/route_timing.txt

$(BUILD)/final.odb: $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl > $(LOGS)/9_finish.log 2>&1 || { tail -20 $(LOGS)/9_finish.log; exit 1; }
	@cat $(REPORTS)/finish.txt

# GDS
# KLayout reads the LEFs that a .lyt names relative to the DEF's folder, and
# drops the signal vias with only a warning when they are not found. The .lyt
# is therefore written afresh beside the DEF, and both paths are resolved
# through the build link, as the generator resolves them.
$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='$(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PLATFORM_DIR)/config.mk)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(BUILD))/final.def -rd out_file=$@ \
	  -rd in_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	  -rd seal_file= -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/10_gds.log 2>&1 || { tail -20 $(LOGS)/10_gds.log; rm -f $@; exit 1; }
	@grep -i "warn\|error" $(LOGS)/10_gds.log || true

$(BUILD)/layout.png: $(BUILD)/final.odb
	klayout -zz -rd def_file=$(BUILD)/final.def -rd png_file=$@ \
	  -r scripts/layout_image.py > $(LOGS)/10_layout_image.log 2>&1 || { tail -20 $(LOGS)/10_layout_image.log; exit 1; }

# CLOCK REPORT
# Skew and insertion per domain in every mode, at each grade, on the ECO
# database unless CLOCK_REPORT_DB names another one.
CLOCK_REPORT_DB ?= $(BUILD)/eco/final.odb

.PHONY: clock_report
clock_report:
	@status=0; \
	for grade in $(GRADES); do \
	  echo "clock report, grade $$grade"; \
	  GRADE=$$grade CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_DIR=$(REPORTS)/clock_report_$$grade \
	    $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# ECO
# The last setup and shift-hold misses are mended on the routed database,
# timed with sign-off's own extraction of final.odb.
.PHONY: eco
eco: $(BUILD)/eco/final.gds $(BUILD)/eco/layout.png

$(BUILD)/signoff_spef/slow_1p08V_125C.spef: $(BUILD)/final.gds
	signoff run signoff/chain_router_g111.toml -D run=$(BUILD) --only parasitics --out $(BUILD)/signoff_pre
	@mkdir -p $(BUILD)/signoff_spef
	cp $(BUILD)/signoff_pre/parasitics/*.spef $(BUILD)/signoff_spef/

$(STAMPS)/eco_shift: $(BUILD)/signoff_spef/slow_1p08V_125C.spef FORCE
	$(call fingerprint,flow/eco_shift.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/final.odb $(BUILD)/signoff_spef/*.spef,GRADE=$(GRADE))

$(REPORTS)/eco/shift_hold_pins.txt: $(STAMPS)/eco_shift
	$(OPENROAD) flow/eco_shift.tcl > $(LOGS)/11_eco_shift.log 2>&1 || { tail -20 $(LOGS)/11_eco_shift.log; exit 1; }
	@tail -1 $(LOGS)/11_eco_shift.log

$(STAMPS)/eco: $(REPORTS)/eco/shift_hold_pins.txt FORCE
	$(call fingerprint,flow/eco.tcl flow/eco_antenna_pins.txt flow/eco_size.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/final.odb $(BUILD)/signoff_spef/*.spef $<,GRADE=$(GRADE))

$(BUILD)/eco/final.odb: $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl > $(LOGS)/11_eco.log 2>&1 || { tail -20 $(LOGS)/11_eco.log; exit 1; }
	$(OPENROAD) flow/eco_size.tcl > $(LOGS)/11_eco_size.log 2>&1 || { tail -20 $(LOGS)/11_eco_size.log; exit 1; }
	@grep "^limit margin\|^upsized" $(LOGS)/11_eco_size.log
	@cat $(REPORTS)/eco/before.txt $(REPORTS)/eco/after.txt | grep -A4 "^group"

$(BUILD)/eco/layout.png: $(BUILD)/eco/final.odb
	klayout -zz -rd def_file=$(BUILD)/eco/final.def -rd png_file=$@ \
	  -r scripts/layout_image.py > $(LOGS)/11_layout_image.log 2>&1 || { tail -20 $(LOGS)/11_layout_image.log; exit 1; }

$(BUILD)/eco/final.gds: $(BUILD)/eco/final.odb
	cp $(BUILD)/synth.v $(BUILD)/eco/synth.v
	$${PYTHON_EXE:-python3} scripts/stream_gds.py $(DESIGN) $(BUILD)/eco/final.def $@

# VIEWS
# Abstract, timing models, constraints of each mode, pin order, parasitics,
# netlist and GDS of the block for the chip top. They are taken from the ECO
# run unless VIEWS_RUN names another folder that holds final.odb, final.gds
# and synth.v, as sign-off reads them. The constraints are written for each
# grade and carry the name of its sign-off configuration. One set of timing
# models serves both grades, because write_timing_model takes neither period
# nor uncertainty into its arcs, and the bounds that follow the period become
# setup arcs that hold path delays only. That is checked on every build: the
# models are written again with the 111 MHz constraints and must equal the
# others but for the library name.
VIEWS_RUN ?= $(BUILD)/eco
VIEWS := $(BUILD)/views
VIEWS_GRADES := $(BUILD)/views_grades
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture

.PHONY: views views-bad
views: $(VIEWS)/$(DESIGN).lef
	VIEWS_DB=$(VIEWS_RUN)/final.odb VIEW_CORNERS='$(VIEW_CORNERS)' $(OPENROAD) scripts/check_views.tcl
	$(foreach grade,$(GRADES),GRADE=$(grade) VIEWS_DIR=$(VIEWS) SDC_CHECK_DIR=$(VIEWS)/sdc_check/$(grade) \
	  NUM_THREADS=$(NUM_THREADS) tclsh scripts/check_views_sdc.tcl \
	  $(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS)/$(SIGNOFF_NAME_$(grade))_$(mode).sdc) || exit 1;)

$(STAMPS)/views_parasitics: $(VIEWS_RUN)/final.gds FORCE
	$(call fingerprint,$(VIEWS_RUN)/final.odb)

# The ECO changes nets, so the models read sign-off's extraction of the
# database they describe, not the copy in signoff_spef.
$(BUILD)/signoff_views/parasitics/slow_1p08V_125C.spef: $(STAMPS)/views_parasitics
	signoff run signoff/chain_router.toml -D run=$(VIEWS_RUN) --only parasitics --out $(BUILD)/signoff_views

$(STAMPS)/views: $(BUILD)/signoff_views/parasitics/slow_1p08V_125C.spef FORCE
	$(call fingerprint,flow/views.tcl flow/backend.mk $(FLOW_COMMON) $(SDC_FILES) $(VIEWS_RUN)/final.odb $(VIEWS_RUN)/final.gds \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/signoff_views/parasitics/$(corner).spef))

# The models are written from a copy of func.sdc without set_driving_cell,
# since write_timing_model counts the clock port's driver into every arc.
# Each corner's model is written in an openroad session of its own.
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views
	@mkdir -p $(LOGS) $(VIEWS) $(BUILD)/views_sdc $(VIEWS_GRADES)
	sed '/set_driving_cell/d' flow/sdc/environment.sdc > $(BUILD)/views_sdc/environment.sdc
	sed 's|flow/sdc/environment.sdc|$(BUILD)/views_sdc/environment.sdc|' flow/sdc/func.sdc > $(BUILD)/views_sdc/func.sdc
	for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD)/signoff_views/parasitics/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	cp $(VIEWS_RUN)/final.gds $(VIEWS)/$(DESIGN).gds
	VIEWS_DB=$(VIEWS_RUN)/final.odb $(OPENROAD) flow/views.tcl > $(LOGS)/12_views.log 2>&1 || { tail -20 $(LOGS)/12_views.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  GRADE=g100 VIEW_NAME=$(DESIGN) CORNER=$$corner VIEWS_DB=$(VIEWS_RUN)/final.odb $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/12_views_$$corner.log 2>&1 || { tail -20 $(LOGS)/12_views_$$corner.log; exit 1; }; \
	  GRADE=g111 VIEW_NAME=$(SIGNOFF_NAME_g111) CORNER=$$corner VIEWS_DB=$(VIEWS_RUN)/final.odb $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/12_views_g111_$$corner.log 2>&1 || { tail -20 $(LOGS)/12_views_g111_$$corner.log; exit 1; }; \
	  mv $(VIEWS)/$(SIGNOFF_NAME_g111)_$$corner.lib $(VIEWS_GRADES)/ || exit 1; \
	  tail -n +2 $(VIEWS)/$(DESIGN)_$$corner.lib > $(VIEWS_GRADES)/g100_$$corner.body; \
	  tail -n +2 $(VIEWS_GRADES)/$(SIGNOFF_NAME_g111)_$$corner.lib > $(VIEWS_GRADES)/g111_$$corner.body; \
	  cmp $(VIEWS_GRADES)/g100_$$corner.body $(VIEWS_GRADES)/g111_$$corner.body \
	    || { echo "FAIL views: the $$corner models of the two grades differ, so one set no longer serves both"; exit 1; }; \
	done
	@echo "views: the timing models written at both grades are equal but for the library name"
	$(foreach grade,$(GRADES),for mode in $(VIEW_MODES); do \
	  GRADE=$(grade) VIEW_NAME=$(SIGNOFF_NAME_$(grade)) MODE=$$mode VIEWS_DB=$(VIEWS_RUN)/final.odb $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/12_views_$(grade)_$$mode.log 2>&1 || { tail -20 $(LOGS)/12_views_$(grade)_$$mode.log; exit 1; }; \
	done;)
	sed -i '1i # Generated by make views (flow/views.tcl) from the ECO database.' $(VIEWS)/$(DESIGN).lef
	for corner in $(VIEW_CORNERS); do \
	  sed -i '0,/comment *: "";/s//comment : "Generated by make views (flow\/views.tcl) from the ECO database";/' \
	    $(VIEWS)/$(DESIGN)_$$corner.lib || exit 1; \
	  grep -q 'comment : "Generated' $(VIEWS)/$(DESIGN)_$$corner.lib || { echo "no comment line in $$corner Liberty"; exit 1; }; \
	done

# Three planted faults, each of which the views checks must report in their
# own words: a port renamed and an input delay raised in the func SDC, and a
# pin put on another layer in the pin order. The constraints are those of
# the 111 MHz grade.
VIEWS_BAD := $(BUILD)/views_bad
VIEWS_BAD_SDC := $(VIEWS)/$(SIGNOFF_NAME_g111)_func.sdc

views-bad: $(VIEWS)/$(DESIGN).lef
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@for fault in port_renamed delay_raised; do \
	  sed -f tests/faults/views_$$fault.sed $(VIEWS_BAD_SDC) > $(VIEWS_BAD)/$$fault.sdc; \
	  ! cmp -s $(VIEWS_BAD_SDC) $(VIEWS_BAD)/$$fault.sdc || { echo "FAIL views-bad: $$fault changed nothing"; exit 1; }; \
	done
	@sed -f tests/faults/views_pin_layer.sed $(VIEWS)/$(DESIGN)_pins.csv > $(VIEWS_BAD)/pins.csv
	@! cmp -s $(VIEWS)/$(DESIGN)_pins.csv $(VIEWS_BAD)/pins.csv || { echo "FAIL views-bad: pin_layer changed nothing"; exit 1; }
	@GRADE=g111 VIEWS_DIR=$(VIEWS) SDC_CHECK_DIR=$(VIEWS_BAD)/port_renamed NUM_THREADS=$(NUM_THREADS) \
	  tclsh scripts/check_views_sdc.tcl func $(VIEWS_BAD)/port_renamed.sdc > $(VIEWS_BAD)/port_renamed.log 2>&1; \
	test $$? -ne 0 && grep -q "^FAIL views-sdc: func: .* does not read cleanly, .*port 'sbi_start' not found" $(VIEWS_BAD)/port_renamed.log || \
	  { cat $(VIEWS_BAD)/port_renamed.log; echo "FAIL views-bad: the renamed port went unseen"; exit 1; }
	@GRADE=g111 VIEWS_DIR=$(VIEWS) SDC_CHECK_DIR=$(VIEWS_BAD)/delay_raised NUM_THREADS=$(NUM_THREADS) \
	  tclsh scripts/check_views_sdc.tcl func $(VIEWS_BAD)/delay_raised.sdc > $(VIEWS_BAD)/delay_raised.log 2>&1; \
	test $$? -ne 0 && grep -q "^FAIL views-sdc: func clk_frm setup slack .* from the view" $(VIEWS_BAD)/delay_raised.log || \
	  { cat $(VIEWS_BAD)/delay_raised.log; echo "FAIL views-bad: the raised input delay went unseen"; exit 1; }
	@VIEWS_DB=$(VIEWS_RUN)/final.odb VIEW_CORNERS='$(VIEW_CORNERS)' VIEWS_PINS=$(VIEWS_BAD)/pins.csv \
	  $(OPENROAD) scripts/check_views.tcl > $(VIEWS_BAD)/pin_layer.log 2>&1; \
	test $$? -ne 0 && grep -q "^FAIL  pin order .* 1 disagree with the LEF: {clk_frm on Metal2, Metal4 in the LEF}" $(VIEWS_BAD)/pin_layer.log || \
	  { cat $(VIEWS_BAD)/pin_layer.log; echo "FAIL views-bad: the pin on another layer went unseen"; exit 1; }
	@grep -h "^FAIL" $(VIEWS_BAD)/*.log
	@echo "PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks"

# STRICT ANTENNA CHECK
# The SRAM abstracts carry no antenna values, so check_antennas passes nets
# into and out of them, and the kit's deck lets any diode protect a gate, even
# one that only a higher metal joins. A copy of the kit's antenna deck is made
# at run time in which only a diode over 0.16 um2 protects a gate, and it is
# run on the GDS. antenna-strict-bad runs it on the same GDS without the SRAM
# diodes, which must fail.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(abspath $(BUILD))/antenna_strict
ANTENNA_GDS ?= $(BUILD)/eco/final.gds

.PHONY: antenna-strict antenna-strict-bad
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area' "script_dir = '"; do \
	  grep -qF "$$pattern" $@ || { echo "FAIL antenna-strict: the deck no longer takes the edit '$$pattern'"; rm -f $@; exit 1; }; \
	done

$(ANTENNA_DIR)/strict.lyrdb: $(ANTENNA_DIR)/strict.drc $(ANTENNA_GDS)
	rm -f $@
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN) \
	  -rd report=$@ > $(ANTENNA_DIR)/strict.log 2>&1 || { tail -20 $(ANTENNA_DIR)/strict.log; exit 1; }

antenna-strict: $(ANTENNA_DIR)/strict.lyrdb
	python3 scripts/antenna_markers.py $< antenna-strict

antenna-strict-bad: $(ANTENNA_DIR)/strict.drc $(BUILD)/eco/final.odb
	@mkdir -p $(ANTENNA_DIR)/bad
	rm -f $(ANTENNA_DIR)/bad/strict.lyrdb
	ANTENNA_BAD_DEF=$(ANTENNA_DIR)/bad/final.def $(OPENROAD) tests/faults/sram_diodes_removed.tcl > $(ANTENNA_DIR)/bad/remove.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/bad/remove.log; exit 1; }
	$${PYTHON_EXE:-python3} scripts/stream_gds.py $(DESIGN) $(ANTENNA_DIR)/bad/final.def $(ANTENNA_DIR)/bad/final.gds
	klayout -b -r $< -rd input=$(ANTENNA_DIR)/bad/final.gds -rd topcell=$(DESIGN) \
	  -rd report=$(ANTENNA_DIR)/bad/strict.lyrdb > $(ANTENNA_DIR)/bad/strict.log 2>&1 || { tail -20 $(ANTENNA_DIR)/bad/strict.log; exit 1; }
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/bad/strict.lyrdb antenna-strict-bad --expect-markers
