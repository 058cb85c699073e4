SIGNOFF_CONFIG := signoff/chain_router.toml
CI_OUT := build/ci

.PHONY: ci ci-function ci-checks ci-flow signoff

# CHECKS ON EVERY LANDING
ci: ci-function ci-checks ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

# The sweep builds the bench with assertions on, which the sign-off bench
# leaves off.
ci-checks:
	python3 model/chain_router_model.py
	$(MAKE) -f tests/tests.mk ctl-sim xsim period-sweep period-sweep-bad

ci-flow: $(BUILD)/3_place.odb
	CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb --out $(CI_OUT)/early

# FULL SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
# signoff-checks runs the project's own checks on the ECO database, and
# signoff adds the whole sign-off run.
.PHONY: signoff-checks
signoff-checks: eco
	$(MAKE) -f tests/tests.mk ctl-sim xsim
	$(MAKE) $(BUILD)/signoff_views/parasitics/slow_1p08V_125C.spef
	$(MAKE) -f tests/tests.mk ctl-gls ctl-gls-bad GLS_DB=$(BUILD)/eco/final.odb GLS_PARASITICS=$(BUILD)/signoff_views/parasitics
	CLOCK_REPORT_DB=$(BUILD)/eco/final.odb $(OPENROAD) scripts/clock_report.tcl
	$(MAKE) -f tests/tests.mk scan-shift scan-shift-bad SCAN_DB=$(BUILD)/eco/final.odb SCAN_REPORTS=$(REPORTS)
	$(MAKE) antenna-strict
	$(MAKE) views

signoff: signoff-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
