# Gate-level checks of the layout netlist: scan shift, memory BIST and unknown state after reset
NETSIM_DIR = $(BUILD)/netsim
NETSIM_DB ?= $(FLOW_RESULTS)/6_final.odb
NETSIM_NETLIST = $(NETSIM_DIR)/netlist.v
NETSIM_CHAINS = $(NETSIM_DIR)/chains.svh
NETSIM_BROKEN = $(NETSIM_DIR)/broken_chain.v
NETSIM_TIMEOUT_S = 900

# A later release points these at its patched copy of the RTL and of the benches.
NETSIM_RTL_DIR ?= rtl
NETSIM_RTL_FILES = $(sort $(wildcard $(NETSIM_RTL_DIR)/*.v))
NETSIM_TESTS ?= tests/netlist

# Roller-FQM interface, section Memory BIST: mbist_done rises at this clk_core edge,
# counted from the first edge that samples mbist_en = 1 as edge 0.
MBIST_CYCLES = 6664

# MODELS
NETSIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_UDP = $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
NETSIM_MACROS = $(foreach model,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(NETSIM_KIT)/sg13g2_sram/verilog/$(model).v)

# The kit's flops and latches switch Q with no delay, so whether a flop behind a clock
# gate or clock-tree buffer samples its driver's old or new value rests on the order in
# which a simulator takes zero-delay events. A copy with 0.1 ns on every Q and Q_N takes
# that order out of the result.
NETSIM_CELLS = $(NETSIM_DIR)/sg13g2_stdcell_qdelay.v

$(NETSIM_CELLS): $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(NETSIM_DIR)
	sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' $< > $@
	test $$(grep -c 'buf #(0.1) (Q' $@) -gt 0

# SCAN CHAINS
# Chain lengths come from the netlist itself: each scan output is traced back to its
# scan input. The broken copy bypasses one flop of chain 3, so one chain is one short.
$(NETSIM_CHAINS): $(NETSIM_NETLIST) $(NETSIM_TESTS)/scan_chains.py
	python3 $(NETSIM_TESTS)/scan_chains.py $(NETSIM_NETLIST) --chains 8 --header $@ --broken $(NETSIM_BROKEN) \
	  | tee $(NETSIM_DIR)/chains.log

# MUTANT
# The RTL copy for the unknown-state check's own failure run has the reset taken off
# the register port's acknowledge flop.
NETSIM_MUTANT_RTL = $(patsubst $(NETSIM_RTL_DIR)/%,$(NETSIM_DIR)/mutant/rtl/%,$(NETSIM_RTL_FILES))

$(NETSIM_DIR)/mutant/stamp: $(NETSIM_RTL_FILES) $(NETSIM_TESTS)/x_reset_mutant.patch
	rm -rf $(NETSIM_DIR)/mutant && mkdir -p $(NETSIM_DIR)/mutant
	cp -r $(NETSIM_RTL_DIR) $(NETSIM_DIR)/mutant/
	patch -d $(NETSIM_DIR)/mutant -p1 --no-backup-if-mismatch < $(NETSIM_TESTS)/x_reset_mutant.patch
	touch $@

define netsim_newline


endef

# FILE LISTS
# $(call netsim_list,FILE,SOURCES)
define netsim_list
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) > $(1)
endef

$(NETSIM_DIR)/scan.f: $(NETSIM_CHAINS) $(NETSIM_CELLS) FORCE
	$(call netsim_list,$@,-I$(NETSIM_DIR) $(NETSIM_UDP) $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_NETLIST) $(NETSIM_TESTS)/scan_shift_tb.sv)

$(NETSIM_DIR)/scan_broken.f: $(NETSIM_CHAINS) $(NETSIM_CELLS) FORCE
	$(call netsim_list,$@,-I$(NETSIM_DIR) $(NETSIM_UDP) $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_BROKEN) $(NETSIM_TESTS)/scan_shift_tb.sv)

$(NETSIM_DIR)/mbist.f: $(NETSIM_NETLIST) $(NETSIM_CELLS) FORCE
	$(call netsim_list,$@,$(NETSIM_UDP) $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_NETLIST) $(NETSIM_TESTS)/mbist_tb.sv)

$(NETSIM_DIR)/x_netlist.f: $(NETSIM_NETLIST) $(NETSIM_CELLS) FORCE
	$(call netsim_list,$@,$(NETSIM_UDP) $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_NETLIST) $(NETSIM_TESTS)/x_reset_tb.sv)

$(NETSIM_DIR)/x_rtl.f: FORCE
	$(call netsim_list,$@,$(NETSIM_UDP) $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(NETSIM_MACROS) $(NETSIM_RTL_FILES) $(NETSIM_TESTS)/x_reset_tb.sv)

$(NETSIM_DIR)/x_mutant.f: $(NETSIM_DIR)/mutant/stamp FORCE
	$(call netsim_list,$@,$(NETSIM_UDP) $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(NETSIM_MACROS) $(NETSIM_MUTANT_RTL) $(NETSIM_TESTS)/x_reset_tb.sv)

# NETLIST
# Written again at every check, so it always follows NETSIM_DB.
.PHONY: netsim-netlist scan-sim mbist-sim x-check

$(NETSIM_NETLIST): FORCE
	@test -s $(NETSIM_DB) || { echo "NETSIM FAIL: no database $(NETSIM_DB)"; exit 1; }
	mkdir -p $(NETSIM_DIR)
	$(call netsim_write_netlist,$(NETSIM_DB),$@)
	test -s $@
	echo "$(NETSIM_DB) sha256 $$(sha256sum < $(NETSIM_DB) | cut -c1-16) written $$(date -u -r $(NETSIM_DB) +%FT%TZ)" \
	  | tee $(NETSIM_DIR)/netlist.source

netsim-netlist: $(NETSIM_NETLIST)

# RUNS
# $(call netsim_run,RUN,LIST,TOP,PLUSARGS)
# A run that hits the time limit exits 124 and never counts as the expected failure.
define netsim_run
	@start=$$(date +%s); \
	timeout $(NETSIM_TIMEOUT_S) $(NETSIM_SIM) -f $(2) --top $(3) $(4) > $(NETSIM_DIR)/$(1).log 2>&1; \
	status=$$?; echo $$status > $(NETSIM_DIR)/$(1).status; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h -E '(PASS|FAIL):' $(NETSIM_DIR)/$(1).log | head -1)"
endef

# $(call netsim_expect,RUN,pass|fail,PATTERN)
define netsim_expect
status=$$(cat $(NETSIM_DIR)/$(1).status); \
if [ "$(2)" = pass ]; then test "$$status" = 0 && grep -q -E "$(3)" $(NETSIM_DIR)/$(1).log; \
else test "$$status" != 0 && test "$$status" != 124 && grep -q -E "$(3)" $(NETSIM_DIR)/$(1).log; fi
endef

scan-sim: $(NETSIM_DIR)/scan.f $(NETSIM_DIR)/scan_broken.f
	$(call netsim_run,scan,$(NETSIM_DIR)/scan.f,scan_shift_tb,)
	$(call netsim_run,scan_broken,$(NETSIM_DIR)/scan_broken.f,scan_shift_tb,)
	@if ! { $(call netsim_expect,scan,pass,^SCAN SHIFT PASS); }; then \
	  echo "SCAN SIM FAIL: see $(NETSIM_DIR)/scan.log"; exit 1; \
	elif ! { $(call netsim_expect,scan_broken,fail,load: chain 3 .* [1-9][0-9]* mismatches); }; then \
	  echo "SCAN SIM FAIL: the copy with a broken chain was not caught, see $(NETSIM_DIR)/scan_broken.log"; exit 1; \
	else \
	  echo "SCAN SIM PASS: $$(grep -c '^chain' $(NETSIM_DIR)/chains.log) chains shift, capture and unload; the broken chain fails"; \
	fi

# Every macro gets one run with a stuck read bit on port A, and every two-port macro one
# on port B. Each must fail and name that macro alone.
MBIST_STUCK_RUNS = $(foreach macro,0 1 2 3 4 5 6 7 8 9 10 11 12 13,a$(macro)) \
                   $(foreach macro,4 5 6 7 8 9 10 11 12 13,b$(macro))

mbist-sim: $(NETSIM_DIR)/mbist.f
	$(call netsim_run,mbist,$(NETSIM_DIR)/mbist.f,mbist_tb,+mbist_cycles=$(MBIST_CYCLES))
	@start=$$(date +%s); missed=""; \
	for run in $(MBIST_STUCK_RUNS); do \
	  macro=$${run#?}; log=$(NETSIM_DIR)/mbist_stuck_$$run.log; \
	  args="+mbist_cycles=$(MBIST_CYCLES) +stuck_macro=$$macro"; \
	  if [ $${run:0:1} = b ]; then args="$$args +stuck_port_b"; fi; \
	  timeout $(NETSIM_TIMEOUT_S) $(NETSIM_SIM) -f $(NETSIM_DIR)/mbist.f --top mbist_tb $$args > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] || [ $$status = 124 ] || ! grep -q "MBIST FAIL:" $$log \
	     || [ "$$(grep -E 'macro [0-9]+ failed' $$log)" != "$$(grep -E "macro $$macro failed" $$log)" ] \
	     || ! grep -q "macro $$macro failed" $$log; then missed="$$missed $$run"; fi; \
	done; \
	echo "mbist_stuck: $(words $(MBIST_STUCK_RUNS)) runs after $$(( $$(date +%s) - start )) s, not caught:$${missed:- none}"; \
	echo "$$missed" > $(NETSIM_DIR)/mbist_stuck.missed
	@if ! { $(call netsim_expect,mbist,pass,^MBIST PASS); }; then \
	  echo "MBIST SIM FAIL: see $(NETSIM_DIR)/mbist.log"; exit 1; \
	elif [ -n "$$(cat $(NETSIM_DIR)/mbist_stuck.missed)" ]; then \
	  echo "MBIST SIM FAIL: stuck bits not reported as their own macro:$$(cat $(NETSIM_DIR)/mbist_stuck.missed)"; exit 1; \
	else \
	  echo "MBIST SIM PASS: done at edge $(MBIST_CYCLES) with every macro passing; a stuck read bit in each macro and port raises mbist_fail for that macro alone"; \
	fi

# The RTL and the netlist each run with both resets released together, and with each
# one released 500 ns before the other.
X_CHECK_RUNS = $(foreach design,rtl netlist,$(foreach order,both core reg,x_$(design)_$(order)))

x-check: $(NETSIM_DIR)/x_rtl.f $(NETSIM_DIR)/x_netlist.f $(NETSIM_DIR)/x_mutant.f
	$(foreach run,$(X_CHECK_RUNS),$(call netsim_run,$(run),$(NETSIM_DIR)/x_$(word 2,$(subst _, ,$(run))).f,x_reset_tb,+release_order=$(lastword $(subst _, ,$(run))))$(netsim_newline))
	$(call netsim_run,x_mutant,$(NETSIM_DIR)/x_mutant.f,x_reset_tb,)
	@missed=""; \
	for run in $(X_CHECK_RUNS); do \
	  if ! { $(call netsim_expect,$$run,pass,^X CHECK PASS); }; then missed="$$missed $$run"; fi; \
	done; \
	if [ -n "$$missed" ]; then \
	  echo "X CHECK FAIL:$$missed, see $(NETSIM_DIR)/x_*.log"; exit 1; \
	elif ! { $(call netsim_expect,x_mutant,fail,reg_ack is x); }; then \
	  echo "X CHECK FAIL: the RTL without the acknowledge reset was not caught, see $(NETSIM_DIR)/x_mutant.log"; exit 1; \
	else \
	  echo "X CHECK PASS: control outputs known after reset in the RTL and the netlist, for three release orders; the missing reset is caught"; \
	fi
