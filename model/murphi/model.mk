MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_NAMES := tracker_messages tracker_pipeline

RUMUR ?= rumur
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

# RUN ALL MODELS
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -n 1 | awk '{ print $$1 }'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, no result within $(MODEL_TIME_LIMIT) s"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (exit $$status), see $$log"; \
	    grep -A 2 -E 'error trace for|violated|not hit' $$log | head -n 12; \
	    failed=1; \
	  else \
	    echo "model $$name: PASS, $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# GENERATE VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# COMPILE VERIFIERS
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<
