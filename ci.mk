SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME_g100).toml
SIGNOFF_NAMES := $(foreach grade,$(GRADES),$(SIGNOFF_NAME_$(grade)))
CI_OUT := build/ci

.PHONY: ci ci-function ci-checks ci-flow signoff

# CHECKS ON EVERY LANDING
# Coverage and mutants run on the 100 MHz configuration only, since both
# grades share the RTL and the bench. Every configuration has its lock,
# design file and bench checked, and its constraints held to its limits on
# the one placed database.
ci: ci-function ci-checks ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	signoff run signoff/$(SIGNOFF_NAME_g111).toml --only lock,design,bench --out $(CI_OUT)/function_g111

# The sweep builds the bench with assertions on, which the sign-off bench
# leaves off.
ci-checks:
	python3 model/chain_router_model.py
	$(MAKE) -f tests/tests.mk ctl-sim xsim period-sweep period-sweep-bad period-sweep-g111 period-sweep-g111-bad
	$(MAKE) -f tests/tests.mk pacing-floor pacing-floor-bad pacing-write-rule pacing-write-rule-bad write-stream write-stream-bad \
	  reset-tests reset-tests-release-1.2 reset-stray-repeat reset-stray-repeat-mutant reset-claim-mutant \
	  reset-claim-outlives

ci-flow: $(BUILD)/3_place.odb
	CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml --early $(BUILD)/3_place.odb --out $(CI_OUT)/early/$$name || exit 1; \
	done
	$(MAKE) gate-cones gate-cones-bad

# FULL SIGN-OFF
# SIGNOFF_ARGS=--record renews the rows of both configurations in
# runs/signoff.csv after a change that moves the figures. signoff-checks runs
# the project's own checks on the ECO database, those that depend on the
# clock periods at each grade, and signoff adds the sign-off run of each grade.
.PHONY: signoff-checks
signoff-checks: eco
	$(MAKE) -f tests/tests.mk ctl-sim xsim
	$(MAKE) $(BUILD)/signoff_views/parasitics/slow_1p08V_125C.spef
	$(MAKE) -f tests/tests.mk ctl-gls ctl-gls-bad GLS_DB=$(BUILD)/eco/final.odb GLS_PARASITICS=$(BUILD)/signoff_views/parasitics
	$(MAKE) clock_report CLOCK_REPORT_DB=$(BUILD)/eco/final.odb
	$(MAKE) scan-en-window scan-en-window-bad
	$(MAKE) reset-assert-timing reset-assert-timing-bad
	$(MAKE) gate-cones gate-cones-bad
	$(MAKE) -f tests/tests.mk gate-activity SYNTH=$(BUILD)/synth.v
	$(MAKE) -f tests/tests.mk scan-shift scan-shift-bad SCAN_DB=$(BUILD)/eco/final.odb SCAN_REPORTS=$(REPORTS)
	$(MAKE) antenna-strict
	$(MAKE) views views-bad

# GATE ENABLE CONES
# No functional clock gate's enable may start at the tracker's tag-table
# compare, checked on the placed and on the ECO database. The bad target
# names the live bits, which every tracker entry's enable reads.
GATE_CONES_RUN := $(OPENROAD) scripts/gate_cones.tcl

.PHONY: gate-cones gate-cones-bad
gate-cones: $(BUILD)/3_place.odb
	GATE_CONES_DB=$(BUILD)/3_place.odb $(GATE_CONES_RUN)
	@if [ -f $(BUILD)/eco/final.odb ]; then GATE_CONES_DB=$(BUILD)/eco/final.odb $(GATE_CONES_RUN); fi

gate-cones-bad: $(BUILD)/3_place.odb
	GATE_CONES_DB=$(BUILD)/3_place.odb GATE_CONES_FORBIDDEN='u_tracker.tag_live*' $(GATE_CONES_RUN) \
	  > $(LOGS)/gate_cones_bad.log 2>&1; \
	status=$$?; \
	test $$status -ne 0 && grep -q "^FAIL gate_cones: 96 enable cones start at" $(LOGS)/gate_cones_bad.log || \
	  { tail -5 $(LOGS)/gate_cones_bad.log; echo "FAIL gate-cones-bad: enables that read the live bits went unseen"; exit 1; }
	@echo "PASS gate-cones-bad: the 96 tracker enables that read the live bits are reported"

# POWER BY GROUP
# Sign-off's power of each instance on each grade's workload, summed by class
# of cell and by gate group, on the ECO database, one report a grade. The bad
# target drops the gated flops' lines, which must fail.
POWER_GROUPS_RUN := POWER_DB=$(BUILD)/eco/final.odb $(OPENROAD) scripts/power_groups.tcl
power_tsv = build/signoff/$(SIGNOFF_NAME_$(1))/power/instances.tsv

.PHONY: power-groups power-groups-bad $(GRADES:%=power-groups-%)
power-groups: $(GRADES:%=power-groups-%)

$(GRADES:%=power-groups-%): power-groups-%:
	POWER_TSV=$(call power_tsv,$*) POWER_REPORT=$(REPORTS)/power_groups_$*.txt $(POWER_GROUPS_RUN)

# POWER OF A WRITE STREAM
# The power check alone, with the bench's writes run as the workload
# (signoff/writes.toml), then the power by group of that run. A measurement
# beside the sign-off, which judges the read workload.
WRITES_OUT := $(BUILD)/signoff_writes
.PHONY: power-writes
power-writes:
	@mkdir -p $(LOGS)
	signoff run signoff/writes.toml --only power --out $(WRITES_OUT) > $(LOGS)/15_power_writes.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|SIGNOFF)" $(LOGS)/15_power_writes.log; \
	test $$status -eq 0 && grep -q "^PASS  power" $(LOGS)/15_power_writes.log || exit 1
	POWER_TSV=$(WRITES_OUT)/power/instances.tsv POWER_REPORT=$(REPORTS)/power_groups_writes.txt $(POWER_GROUPS_RUN)

# POWER OF A SATURATED WRITE STREAM
# The power check alone at each grade, with the stream bench's write_stream
# run as the workload over its steady state (signoff/write_stream.toml at
# 111 MHz, signoff/write_stream_g100.toml at 100 MHz), then the power by group
# of each. WRITE_STREAM_RUN names the folder of the routed database, by
# default this build's ECO.
WRITE_STREAM_RUN ?= $(BUILD)/eco
WRITE_STREAM_CONFIG_g111 := signoff/write_stream.toml
WRITE_STREAM_CONFIG_g100 := signoff/write_stream_g100.toml
WRITE_STREAM_OUT_g111 := build/signoff_write_stream
WRITE_STREAM_OUT_g100 := build/signoff_write_stream_g100

.PHONY: power-write-stream $(GRADES:%=power-write-stream-%)
power-write-stream: $(GRADES:%=power-write-stream-%)

$(GRADES:%=power-write-stream-%): power-write-stream-%:
	@mkdir -p $(LOGS) $(REPORTS)
	signoff run $(WRITE_STREAM_CONFIG_$*) -j 4 --only power --out $(WRITE_STREAM_OUT_$*) -D run=$(WRITE_STREAM_RUN) \
	  > $(LOGS)/15_power_write_stream_$*.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|SIGNOFF)|figures:" $(LOGS)/15_power_write_stream_$*.log; \
	test $$status -eq 0 && grep -q "^PASS  power" $(LOGS)/15_power_write_stream_$*.log || exit 1
	POWER_DB=$(WRITE_STREAM_RUN)/final.odb POWER_TSV=$(WRITE_STREAM_OUT_$*)/power/instances.tsv \
	  POWER_REPORT=$(REPORTS)/power_groups_write_stream_$*.txt $(OPENROAD) scripts/power_groups.tcl

power-groups-bad:
	@mkdir -p $(BUILD)/power_bad
	grep -v "u_tracker.tag_frame" $(call power_tsv,g111) > $(BUILD)/power_bad/instances.tsv
	POWER_TSV=$(BUILD)/power_bad/instances.tsv POWER_REPORT=$(BUILD)/power_bad/power_groups.txt $(POWER_GROUPS_RUN) \
	  > $(BUILD)/power_bad/power_groups.log 2>&1; \
	status=$$?; \
	test $$status -ne 0 && grep -q "^FAIL power_groups: [0-9]* logic cells have no power" $(BUILD)/power_bad/power_groups.log || \
	  { tail -3 $(BUILD)/power_bad/power_groups.log; echo "FAIL power-groups-bad: the missing tracker flops went unseen"; exit 1; }
	@echo "PASS power-groups-bad: the tracker frame flops without power are reported"

# SCAN_EN SETTLING
# Capture and func mode hold scan_en by case analysis, so its tree is timed
# here, on sign-off's slow extraction of the ECO database, at each grade,
# since the fall window is six clk_frm cycles. The bad target narrows the
# fall window to one clk_frm cycle of the 111 MHz grade, which must fail.
SCAN_EN_SPEF := $(BUILD)/signoff_views/parasitics/slow_1p08V_125C.spef
SCAN_EN_RUN := SCAN_EN_DB=$(BUILD)/eco/final.odb SCAN_EN_SPEF=$(SCAN_EN_SPEF) $(OPENROAD) scripts/scan_en_window.tcl

.PHONY: scan-en-window scan-en-window-bad
scan-en-window: $(SCAN_EN_SPEF)
	@mkdir -p $(LOGS)
	@status=0; \
	for grade in $(GRADES); do \
	  GRADE=$$grade SCAN_EN_REPORT=$(REPORTS)/scan_en_window_$$grade.txt $(SCAN_EN_RUN) \
	    > $(LOGS)/13_scan_en_window_$$grade.log 2>&1 || { tail -40 $(LOGS)/13_scan_en_window_$$grade.log; status=1; continue; }; \
	  cat $(REPORTS)/scan_en_window_$$grade.txt; \
	done; \
	exit $$status

scan-en-window-bad: $(SCAN_EN_SPEF)
	@mkdir -p $(LOGS)
	GRADE=g111 SCAN_EN_FALL_WINDOW_NS=9 SCAN_EN_REPORT=$(REPORTS)/scan_en_window_bad.txt $(SCAN_EN_RUN) \
	  > $(LOGS)/13_scan_en_window_bad.log 2>&1; \
	status=$$?; \
	test $$status -ne 0 && grep -q "^FAIL .*SCE: slack -" $(REPORTS)/scan_en_window_bad.txt || \
	  { tail -20 $(LOGS)/13_scan_en_window_bad.log; echo "FAIL scan-en-window-bad: a fall window of one cycle went unseen"; exit 1; }
	@grep -c "^FAIL" $(REPORTS)/scan_en_window_bad.txt | xargs echo "PASS scan-en-window-bad: failure lines:"

# RESET ASSERTION TIMING
# The crossing resets assert from a flop at an edge of their own clock, and the clear must pass
# each cleared flop's Q to the registers behind it within the cycle. Timed at each grade with the
# clear arcs enabled, setup at the slow corner and hold at the fast one. The bad target asks for
# 9 ns of slack, more than a clk_frm cycle at 111 MHz leaves, which must fail.
RESET_TIMING_RUN := RESET_TIMING_DB=$(BUILD)/eco/final.odb RESET_TIMING_PARASITICS=$(BUILD)/signoff_views/parasitics \
                    $(OPENROAD) scripts/reset_assert_timing.tcl

.PHONY: reset-assert-timing reset-assert-timing-bad
reset-assert-timing: $(SCAN_EN_SPEF)
	@mkdir -p $(LOGS)
	@status=0; \
	for grade in $(GRADES); do \
	  GRADE=$$grade RESET_TIMING_REPORT=$(REPORTS)/reset_assert_timing_$$grade.txt $(RESET_TIMING_RUN) \
	    > $(LOGS)/13_reset_assert_timing_$$grade.log 2>&1 || { tail -40 $(LOGS)/13_reset_assert_timing_$$grade.log; status=1; continue; }; \
	  cat $(REPORTS)/reset_assert_timing_$$grade.txt; \
	done; \
	exit $$status

reset-assert-timing-bad: $(SCAN_EN_SPEF)
	@mkdir -p $(LOGS)
	GRADE=g111 RESET_TIMING_MARGIN_NS=9 RESET_TIMING_REPORT=$(REPORTS)/reset_assert_timing_bad.txt $(RESET_TIMING_RUN) \
	  > $(LOGS)/13_reset_assert_timing_bad.log 2>&1; \
	status=$$?; \
	test $$status -ne 0 && grep -q "^FAIL u_rst_xfrm.*: max slack .* under 9.000 ns" $(REPORTS)/reset_assert_timing_bad.txt || \
	  { tail -20 $(LOGS)/13_reset_assert_timing_bad.log; echo "FAIL reset-assert-timing-bad: a 9 ns margin went unseen"; exit 1; }
	@grep -c "^FAIL" $(REPORTS)/reset_assert_timing_bad.txt | xargs echo "PASS reset-assert-timing-bad: failure lines:"

# The sign-off runs start once the views that they compare are built, and
# the project's own checks run beside them. Each configuration's output goes
# to a log of its own and its exit status to a file beside it, so that one
# grade's failure stops neither the other grade nor the checks. The power by
# group follows from their power reports.
.PHONY: signoff-runs $(SIGNOFF_NAMES:%=signoff-run-%)
signoff: views
	$(MAKE) -j3 signoff-runs signoff-checks
	$(MAKE) power-groups power-groups-bad

signoff-runs: $(SIGNOFF_NAMES:%=signoff-run-%)
	@status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  echo "$$name: $$(grep -E '^SIGNOFF' $(LOGS)/14_signoff_$$name.log | tail -1), exit status $$(cat $(LOGS)/14_signoff_$$name.status)"; \
	  test "$$(cat $(LOGS)/14_signoff_$$name.status)" = 0 || status=1; \
	done; \
	exit $$status

$(SIGNOFF_NAMES:%=signoff-run-%): signoff-run-%:
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/14_signoff_$*.status
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) > $(LOGS)/14_signoff_$*.log 2>&1; \
	echo $$? > $(LOGS)/14_signoff_$*.status; \
	grep -E "^(FAIL|SIGNOFF)" $(LOGS)/14_signoff_$*.log || true

# Each recording run rewrites runs/signoff.csv, so with --record the two
# runs go in turn rather than side by side.
ifneq ($(filter --record,$(SIGNOFF_ARGS)),)
signoff-run-$(SIGNOFF_NAME_g111): | signoff-run-$(SIGNOFF_NAME_g100)
endif
