# Testbench runs in Poppy, the four-state simulator
POPPY_DIR = $(BENCH_DIR)/poppy
POPPY_SEED ?= 1

.PHONY: sim-poppy
sim-poppy: $(BENCH_SOURCES) $(BENCH_HEADERS) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(POPPY_DIR)
	{ echo "-DFUNCTIONAL"; echo "--timescale 1ns/1ps"; \
	  for dir in $(patsubst -I%,%,$(BENCH_INCLUDES)); do echo "+incdir+$$dir"; done; \
	  for file in $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES); do echo "$$file"; done; } > $(POPPY_DIR)/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(POPPY_DIR)/$$(echo $$run | tr '=,' '__').log; \
	  poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads 4 --build-threads 4 \
	    --cache $(POPPY_DIR)/cache $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %s\n" "$$run"; \
	  else \
	    printf "FAIL  %-24s %s\n" "$$run" "$$log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi
