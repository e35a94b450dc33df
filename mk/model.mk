# Model checking of the table protocol, run by hand and never in CI
# The checker is the Debian package rumur: apt-get install -y rumur

MODEL_DIR = $(BUILD)/model
MODEL_THREADS = 4
MODEL_FAULT_THREADS = 1
MODEL_TIME_LIMIT = 300
MODEL_FAULT_TIME_LIMIT = 900
MODEL_CC = cc -std=c11 -O2 -mcx16

# A run names a model and, after a colon, the constants that it changes, joined by +.
# NAME=VALUE sets a constant, and a bare NAME turns a fix switch off.
# The pipeline model checks one fault case per run, since together they take longer than five minutes.
MODEL_RUNS = \
	table_messages \
	table_pipeline:KEYS=4+UPSETS=0 \
	table_pipeline \
	table_pipeline:UPSET_WAY=1 \
	table_pipeline:UPSETS=0+STUCK_BIT=true+CONTEXTS=3 \
	table_pipeline:UPSETS=0+STUCK_BIT=true+CONTEXTS=3+STUCK_WAY=1 \
	table_pipeline:UPSETS=0+STUCK_BIT=true+CONTEXTS=3+STUCK_ZEROS_GOOD=false \
	table_pipeline:UPSETS=0+STUCK_BIT=true+CONTEXTS=3+STUCK_ZEROS_GOOD=false+STUCK_WAY=1 \
	table_pipeline:RECLAIM=true+UPSETS=0 \
	table_pipeline:RECLAIM=true+KEYS=2

# Each fault run turns the listed fixes off and must end in a counterexample.
# The stash-full retry hides the R3 fault with a one-entry stash, so its run turns both off.
# The open-packet run also turns on packets of two cells, which the passing run leaves out.
# The fault runs search on one thread, which prints the shortest trace and the same one every
# time, and take up to four minutes here, so they get a longer limit.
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
	table_pipeline:KEYS=4+UPSETS=0+FIX_FORWARD \
	table_pipeline:KEYS=4+UPSETS=0+FIX_ALLOC_MASK \
	table_pipeline:KEYS=4+UPSETS=0+FIX_R3+FIX_STASH_FULL \
	table_pipeline:KEYS=4+UPSETS=0+FIX_R4 \
	table_pipeline:KEYS=4+UPSETS=0+FIX_IN_FLIGHT \
	table_pipeline:KEYS=4+UPSETS=0+FIX_STASH_FULL \
	table_pipeline:KEYS=4+UPSETS=0+FIX_PREFETCH \
	table_pipeline:KEYS=4+UPSETS=0+FIX_PROBE_FREE \
	table_pipeline:KEYS=4+UPSETS=0+FIX_PROBE_SWEEP \
	table_pipeline:KEYS=4+UPSETS=0+FIX_DROP_CONTEXT \
	table_pipeline:FIX_SCRUB_WRITTEN \
	table_pipeline:FIX_EVICTED_COMPARE \
	table_pipeline:UPSETS=0+STUCK_BIT=true+FIX_BLOCKED \
	table_pipeline:UPSETS=0+STUCK_BIT=true+FIX_ROW_FAULT \
	table_pipeline:RECLAIM=true+UPSETS=0+FIX_NAMED_MOVES \
	table_pipeline:RECLAIM=true+KEYS=2+FIX_RECLAIM_QUEUE \
	table_pipeline:RECLAIM=true+UPSETS=0+FIX_EMPTY_DEQUEUE

# model_source(run, name): copy the run's model into MODEL_DIR with its constants set
MODEL_SOURCE = $(word 1,$(subst :, ,$(1)))
MODEL_SETTINGS = $(subst +, ,$(word 2,$(subst :, ,$(1))))
MODEL_NAME = $(subst =,_,$(subst :,-,$(subst +,-,$(1))))
MODEL_KEY = $(word 1,$(subst =, ,$(1)))
MODEL_VALUE = $(or $(word 2,$(subst =, ,$(1))),false)

define model_source
	sed -e '' $(foreach setting,$(call MODEL_SETTINGS,$(1)),-e 's/^\( *$(call MODEL_KEY,$(setting)):\) *[A-Za-z0-9]*;/\1 $(call MODEL_VALUE,$(setting));/') \
	  model/murphi/$(call MODEL_SOURCE,$(1)).m > $(MODEL_DIR)/$(2).m
	@for setting in $(call MODEL_SETTINGS,$(1)); do \
	  key=$${setting%%=*}; value=$${setting#*=}; [ "$$value" = "$$setting" ] && value=false; \
	  grep -q "^ *$$key: $$value;" $(MODEL_DIR)/$(2).m || { echo "constant $$key not found"; exit 1; }; \
	done
endef

# model_check(name, threads, limit): generate, compile and run one verifier, keep its log
define model_check
	rumur --threads $(2) --deadlock-detection stuck --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	/usr/bin/time -f "elapsed %e s" timeout $(3) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	  echo "exit $$?" >> $(MODEL_DIR)/$(1).log
endef

.PHONY: model model-faults model-tool model-run model-fault-run

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# A run passes only when the verifier exits 0 inside the time limit, which also
# needs every cover statement to be hit.
model: model-tool
	@for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory model-run MODEL_RUN=$$run || exit 1; \
	done

model-run:
	$(call model_source,$(MODEL_RUN),$(call MODEL_NAME,$(MODEL_RUN)))
	$(call model_check,$(call MODEL_NAME,$(MODEL_RUN)),$(MODEL_THREADS),$(MODEL_TIME_LIMIT))
	@grep -E "states, .* rules fired|cover|elapsed" $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_RUN)).log | grep -v "states explored"
	@grep -q "^exit 0$$" $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_RUN)).log || { \
	  grep -v "states explored\|liveness constraints" $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_RUN)).log | tail -40; \
	  echo "model $(MODEL_RUN) failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }

# A fault run passes only when the verifier stops with an error trace.
model-faults: model-tool
	@for fault in $(MODEL_FAULTS); do \
	  $(MAKE) --no-print-directory model-fault-run MODEL_FAULT=$$fault || exit 1; \
	done

model-fault-run:
	$(call model_source,$(MODEL_FAULT),$(call MODEL_NAME,$(MODEL_FAULT)))
	$(call model_check,$(call MODEL_NAME,$(MODEL_FAULT)),$(MODEL_FAULT_THREADS),$(MODEL_FAULT_TIME_LIMIT))
	@grep -q "^exit 1$$" $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_FAULT)).log \
	  && grep -q "error trace for the error" $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_FAULT)).log || { \
	  tail -20 $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_FAULT)).log; \
	  echo "fault run $(MODEL_FAULT) found no counterexample"; exit 1; }
	@echo "$(MODEL_FAULT): $$(grep -m1 -A2 'error trace for the error' $(MODEL_DIR)/$(call MODEL_NAME,$(MODEL_FAULT)).log | tail -1 | sed 's/^[[:space:]]*//')"
