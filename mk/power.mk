# Power of a sign-off run by unit and cell kind, and the power of a window without traffic
BUILD ?= build
PYTHON ?= python3

# BREAKDOWN
POWER_RUN ?= $(BUILD)/signoff/roller_fqm
POWER_BAD_DIR = $(BUILD)/power_bad

.PHONY: power-breakdown power-breakdown-bad power-idle

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)

# Each copy of the run is spoiled in one way at run time and must be refused with its own
# reason: a line cut short, the last tenth of the instances gone, no instance table, and a
# report without the internal power figure.
power-breakdown-bad:
	@test -s $(POWER_RUN)/report.json && test -s $(POWER_RUN)/power/instances.tsv \
	  || { echo "POWER BREAKDOWN CHECK FAIL: $(POWER_RUN) holds no power run"; exit 1; }
	@rm -rf $(POWER_BAD_DIR)
	@for case in cut short missing figure; do mkdir -p $(POWER_BAD_DIR)/$$case/power; done
	@head -c 200000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/cut/power/instances.tsv
	@lines=$$(wc -l < $(POWER_RUN)/power/instances.tsv); \
	  head -n $$((lines * 9 / 10)) $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/short/power/instances.tsv
	@cp $(POWER_RUN)/power/instances.tsv $(POWER_BAD_DIR)/figure/power/
	@for case in cut short missing; do cp $(POWER_RUN)/report.json $(POWER_BAD_DIR)/$$case/; done
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["internal_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_BAD_DIR)/figure/report.json
	@for expect in "cut:cannot parse" "short:differs from power_mw" "missing:missing file" \
	    "figure:missing figure internal_power_mw"; do \
	  case=$${expect%%:*}; reason=$${expect#*:}; \
	  if $(PYTHON) scripts/power_breakdown.py $(POWER_BAD_DIR)/$$case > $(POWER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "POWER BREAKDOWN CHECK FAIL: the $$case copy was accepted"; exit 1; fi; \
	  grep -q -F "$$reason" $(POWER_BAD_DIR)/$$case.log || { \
	    echo "POWER BREAKDOWN CHECK FAIL: the $$case copy was refused for another reason"; \
	    cat $(POWER_BAD_DIR)/$$case.log; exit 1; }; \
	  echo "refused as expected, $$case: $$(grep -m1 -F "$$reason" $(POWER_BAD_DIR)/$$case.log)"; \
	done

# WINDOW WITHOUT TRAFFIC
# The workload counts cycles, so its times scale with the period. At 8.333 ns an RTL run's last
# classifier and scheduler transfers ended at 384.97 us and the run at 477.43 us; at 7.143 ns
# they end at 330.0 us, and the sign-off's netlist run ends at 398.10 us (403.36 us in release
# 1.4, whose sweep freed the last flows sooner). Between them the sweep
# retires the flows that are left, and the testbench polls FREE_CTX over the register port. The copy of the configuration changes only the window of its
# [power] table, so the workload, netlist, parasitics and corner stay those of the sign-off.
POWER_CONFIG ?= signoff/roller_fqm.toml
POWER_IDLE_FROM_NS ?= 331000
POWER_IDLE_TO_NS ?= 398000
POWER_IDLE_JOBS ?= 3
POWER_IDLE_OUT ?= $(BUILD)/signoff/power_idle
POWER_IDLE_CONFIG = $(BUILD)/power_idle/$(basename $(notdir $(POWER_CONFIG)))_idle.toml

power-idle:
	mkdir -p $(dir $(POWER_IDLE_CONFIG))
	sed -E '/^\[power\]/,/^\[/{s/^from_ns = .*/from_ns = $(POWER_IDLE_FROM_NS)/;s/^to_ns = .*/to_ns = $(POWER_IDLE_TO_NS)/}' \
	  $(POWER_CONFIG) > $(POWER_IDLE_CONFIG)
	@test "$$(diff $(POWER_CONFIG) $(POWER_IDLE_CONFIG) | grep -c '^>')" = 2 \
	  || { echo "POWER IDLE FAIL: $(POWER_CONFIG) has no from_ns and to_ns lines in its [power] table"; exit 1; }
	signoff validate $(POWER_IDLE_CONFIG)
	signoff run $(POWER_IDLE_CONFIG) --only power -j $(POWER_IDLE_JOBS) --out $(POWER_IDLE_OUT)
