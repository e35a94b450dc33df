# Testbench runs on the RTL
BENCH_DIR = $(BUILD)/bench
BENCH_TOP = roller_fqm_tb
BENCH_RTL = $(sort $(wildcard rtl/*.v))
BENCH_SOURCES = tb/roller_fqm_tb.sv
BENCH_HEADERS = $(wildcard tb/*.svh) $(wildcard tests/cases/*)
BENCH_INCLUDES = -Itb -Itests/cases
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# The table memory is the testbench's own model, which can hold a row with bad parity.
BENCH_MODELS = tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               tb/models/sg13g2_slgcp_1.v
BENCH_PERIOD_NS = 7.143

# One entry per run, with commas between plusargs as in the run's name. The
# simulator's own report lines start with "- " and are not read.
BENCH_RUNS = test=workload \
             test=model \
             test=random,seed=1 \
             test=random,seed=2 \
             test=registers \
             test=queue \
             test=limits \
             test=table \
             test=resets \
             test=reset_sweep \
             test=mbist \
             test=mc_cases

comma := ,

.PHONY: sim bench-build
sim: $(BENCH_DIR)/$(BENCH_TOP)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '__').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    printf "pass  %-24s %6.1f s\n" "$$run" "$$seconds"; \
	  else \
	    printf "FAIL  %-24s %6.1f s  %s\n" "$$run" "$$seconds" "$$log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_HEADERS) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) $(BENCH_INCLUDES) --build-jobs 4 \
	  --Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 -e "%Error" $(BENCH_DIR)/build.log; exit 1; }
