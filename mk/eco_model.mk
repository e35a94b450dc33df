# Model checking of release 1.1 on a patched copy of model/, run by hand and never in CI

ECO_MODEL_PATCH = eco/model.patch
ECO_MODEL_ROOT = $(BUILD)/eco/model_src
ECO_MODEL_DIR = $(BUILD)/eco/model

# The runs of model-faults, then those of release 1.1.
# The probed-head fault needs a fourth flow, which the pipeline model of release 1.1 leaves out.
# UPSET_OUTSIDE_MOVES is a limit of the passing run, not a fix. Its run shows why the limit is there.
ECO_MODEL_FAULTS = \
	$(filter-out table_pipeline:FIX_PROBE_SWEEP,$(MODEL_FAULTS)) \
	table_pipeline:FIX_SCRUB_WRITTEN \
	table_pipeline:UPSET_OUTSIDE_MOVES

.PHONY: eco-model eco-model-faults eco-model-source eco-model-run eco-model-fault-run

eco-model-source: model-tool
	rm -rf $(ECO_MODEL_ROOT)
	mkdir -p $(ECO_MODEL_ROOT) $(ECO_MODEL_DIR)
	cp -r model $(ECO_MODEL_ROOT)/model
	patch -p1 --no-backup-if-mismatch -d $(ECO_MODEL_ROOT) -i $(CURDIR)/$(ECO_MODEL_PATCH)

eco-model: eco-model-source
	@for name in table_messages table_pipeline; do \
	  $(MAKE) --no-print-directory eco-model-run MODEL_NAME=$$name || exit 1; \
	done

eco-model-faults: eco-model-source
	@for fault in $(ECO_MODEL_FAULTS); do \
	  $(MAKE) --no-print-directory eco-model-fault-run MODEL_FAULT=$$fault || exit 1; \
	done

# Same pass and fail rules as model-run and model-fault-run, on the patched copy
eco-model-run eco-model-fault-run: MODEL_DIR = $(ECO_MODEL_DIR)

eco-model-run:
	$(call model_check,$(ECO_MODEL_ROOT)/model/murphi/$(MODEL_NAME).m,$(MODEL_NAME))
	@grep -E "states, .* rules fired|cover|elapsed" $(MODEL_DIR)/$(MODEL_NAME).log | grep -v "states explored"
	@grep -q "^exit 0$$" $(MODEL_DIR)/$(MODEL_NAME).log || { \
	  grep -v "states explored\|liveness constraints" $(MODEL_DIR)/$(MODEL_NAME).log | tail -40; \
	  echo "model $(MODEL_NAME) of release 1.1 failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }

eco-model-fault-run:
	sed $(foreach fix,$(MODEL_FAULT_FIXES),-e 's/^\( *$(fix):\) *true;/\1 false;/') \
	  $(ECO_MODEL_ROOT)/model/murphi/$(MODEL_FAULT_SOURCE).m > $(MODEL_DIR)/$(MODEL_FAULT_NAME).m
	@for fix in $(MODEL_FAULT_FIXES); do \
	  grep -q "^ *$$fix: false;" $(MODEL_DIR)/$(MODEL_FAULT_NAME).m || { echo "switch $$fix not found"; exit 1; }; \
	done
	$(call model_check,$(MODEL_DIR)/$(MODEL_FAULT_NAME).m,$(MODEL_FAULT_NAME))
	@grep -q "^exit 1$$" $(MODEL_DIR)/$(MODEL_FAULT_NAME).log \
	  && grep -q "error trace for the error" $(MODEL_DIR)/$(MODEL_FAULT_NAME).log || { \
	  tail -20 $(MODEL_DIR)/$(MODEL_FAULT_NAME).log; echo "fault run $(MODEL_FAULT) found no counterexample"; exit 1; }
	@echo "$(MODEL_FAULT): $$(grep -m1 -A2 'error trace for the error' $(MODEL_DIR)/$(MODEL_FAULT_NAME).log | tail -1 | sed 's/^[[:space:]]*//')"
