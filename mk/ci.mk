# Checks that CI runs on every landing
CI_DIR = $(BUILD)/ci
CI_STEPS = ci-function ci-model-tests ci-synth ci-place ci-early ci-equiv ci-netsim
CI_JOBS ?= 8

.PHONY: ci $(CI_STEPS)

# Each step runs even when an earlier one failed, so that one run shows every miss.
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s), last lines of $(CI_DIR)/$$step.log:"; \
	    tail -40 $(CI_DIR)/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/roller_fqm.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-function

ci-model-tests:
	$(MAKE) --no-print-directory model-test

ci-synth:
	$(MAKE) --no-print-directory synth

ci-place: ci-synth
	$(MAKE) --no-print-directory place-ci

ci-early: ci-place
	signoff run signoff/roller_fqm.toml -j $(CI_JOBS) --early $(FLOW_DEF) --out $(CI_DIR)/signoff-early

ci-equiv: ci-place
	$(MAKE) --no-print-directory equiv-place

# Scan shift, memory BIST and unknown state on the placed netlist
ci-netsim: ci-place
	$(MAKE) --no-print-directory scan-sim mbist-sim x-check NETSIM_DB=$(FLOW_RESULTS)/3_place.odb
