# Model checking of the table protocol, run by hand and never in CI
# The checker is the Debian package rumur: apt-get install -y rumur

MODEL_DIR = $(BUILD)/model
MODEL_SOURCES = model/murphi/table_messages.m model/murphi/table_pipeline.m
MODEL_THREADS = 4
MODEL_TIME_LIMIT = 300
MODEL_CC = cc -std=c11 -O2 -mcx16

# Each fault run turns the listed fixes off and must end in a counterexample.
# The stash-full retry hides the R3 fault with a one-entry stash, so its run turns both off.
# The open-packet run also turns on packets of two cells, which the passing run leaves out.
MODEL_FAULTS = \
	table_messages:FIX_R3+FIX_STASH_FULL \
	table_messages:FIX_R4 \
	table_messages:FIX_IN_FLIGHT \
	table_messages:FIX_STASH_FULL \
	table_messages:FIX_PREFETCH \
	table_messages:FIX_OPEN+SINGLE_CELL_PACKETS \
	table_messages:FIX_REFILL \
	table_messages:FIX_PROBE \
	table_messages:FIX_PROBE_FREE \
	table_messages:FIX_PROBE_SWEEP \
	table_messages:FIX_DROP_CONTEXT \
	table_pipeline:FIX_FORWARD \
	table_pipeline:FIX_ALLOC_MASK \
	table_pipeline:FIX_R3+FIX_STASH_FULL \
	table_pipeline:FIX_R4 \
	table_pipeline:FIX_IN_FLIGHT \
	table_pipeline:FIX_STASH_FULL \
	table_pipeline:FIX_PREFETCH \
	table_pipeline:FIX_PROBE_FREE \
	table_pipeline:FIX_PROBE_SWEEP \
	table_pipeline:FIX_DROP_CONTEXT

# model_check(source, name): generate, compile and run one verifier, keep its log
define model_check
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	/usr/bin/time -f "elapsed %e s" timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1; \
	  echo "exit $$?" >> $(MODEL_DIR)/$(2).log
endef

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# A run passes only when the verifier exits 0 inside the time limit, which also
# needs every cover statement to be hit.
model: model-tool
	@for name in table_messages table_pipeline; do \
	  $(MAKE) --no-print-directory model-run MODEL_NAME=$$name || exit 1; \
	done

.PHONY: model-run
model-run:
	$(call model_check,model/murphi/$(MODEL_NAME).m,$(MODEL_NAME))
	@grep -E "states, .* rules fired|cover|elapsed" $(MODEL_DIR)/$(MODEL_NAME).log | grep -v "states explored"
	@grep -q "^exit 0$$" $(MODEL_DIR)/$(MODEL_NAME).log || { \
	  grep -v "states explored\|liveness constraints" $(MODEL_DIR)/$(MODEL_NAME).log | tail -40; \
	  echo "model $(MODEL_NAME) failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }

# A fault run passes only when the verifier stops with an error trace.
model-faults: model-tool
	@for fault in $(MODEL_FAULTS); do \
	  $(MAKE) --no-print-directory model-fault-run MODEL_FAULT=$$fault || exit 1; \
	done

MODEL_FAULT_SOURCE = $(word 1,$(subst :, ,$(MODEL_FAULT)))
MODEL_FAULT_FIXES = $(subst +, ,$(word 2,$(subst :, ,$(MODEL_FAULT))))
MODEL_FAULT_NAME = $(MODEL_FAULT_SOURCE)-$(subst +,-,$(word 2,$(subst :, ,$(MODEL_FAULT))))

.PHONY: model-fault-run
model-fault-run:
	sed $(foreach fix,$(MODEL_FAULT_FIXES),-e 's/^\( *$(fix):\) *true;/\1 false;/') \
	  model/murphi/$(MODEL_FAULT_SOURCE).m > $(MODEL_DIR)/$(MODEL_FAULT_NAME).m
	@for fix in $(MODEL_FAULT_FIXES); do \
	  grep -q "^ *$$fix: false;" $(MODEL_DIR)/$(MODEL_FAULT_NAME).m || { echo "switch $$fix not found"; exit 1; }; \
	done
	$(call model_check,$(MODEL_DIR)/$(MODEL_FAULT_NAME).m,$(MODEL_FAULT_NAME))
	@grep -q "^exit 1$$" $(MODEL_DIR)/$(MODEL_FAULT_NAME).log \
	  && grep -q "error trace for the error" $(MODEL_DIR)/$(MODEL_FAULT_NAME).log || { \
	  tail -20 $(MODEL_DIR)/$(MODEL_FAULT_NAME).log; echo "fault run $(MODEL_FAULT) found no counterexample"; exit 1; }
	@echo "$(MODEL_FAULT): $$(grep -m1 -A2 'error trace for the error' $(MODEL_DIR)/$(MODEL_FAULT_NAME).log | tail -1 | sed 's/^[[:space:]]*//')"
