# A metal-only ECO on the spare cells of the routed layout, its sign-off and its own checks. It
# takes eco/rtl.patch, eco/bench.patch, eco/synth_edits.txt, eco/metal_edits.txt, eco/mutants and
# signoff/roller_fqm_eco.toml, none of which exist until an ECO is made; release 1.1 was made so
# on the 1.0.1 layout (tag v1.1.1). None of these targets runs in make signoff or CI. The layout
# variables (ECO_VARIANT, ECO_BASE_VARIANT, ECO_EDIT_LIST) stand with the flow commands in tools/.

PYTHON ?= python3
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/roller_fqm/$(ECO_VARIANT)
ECO_SIGNOFF = $(BUILD)/signoff/roller_fqm_eco

.PHONY: eco-src eco-synth eco-layout eco-signoff-run eco-checks handoff-eco

# PATCHED SOURCES
# The copy is made in a folder of its own and moved into place only once both patches have
# applied without fuzz and design.json names the copy, so a failed patch never leaves a copy
# that looks current.
ECO_COPIED = rtl tb tests model doc design.json
ECO_SRC_INPUTS = $(sort $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print)) \
	$(wildcard $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))
eco_patch = patch -d $(ECO_DIR)/src.new -p1 -F0 --batch --no-backup-if-mismatch -i $(abspath $(1))

$(ECO_DIR)/src.sha: FORCE
	$(call content_stamp,$@,$(ECO_SRC_INPUTS))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	@test -s $(ECO_RTL_PATCH) || { echo "ECO FAIL: no RTL patch $(ECO_RTL_PATCH)"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new
	cp -r $(ECO_COPIED) $(ECO_DIR)/src.new/
	find $(ECO_DIR)/src.new -name __pycache__ -prune -exec rm -rf {} +
	$(call eco_patch,$(ECO_RTL_PATCH))
	$(if $(wildcard $(ECO_BENCH_PATCH)),$(call eco_patch,$(ECO_BENCH_PATCH)),@echo "no bench patch $(ECO_BENCH_PATCH): the base testbench is used")
	$(PYTHON) scripts/eco_design.py $(ECO_DIR)/src.new/design.json --prefix $(ECO_SRC)
	mv $(ECO_DIR)/src.new $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# SCRUB MUTANTS
# Each patch in eco/mutants takes one term out of the scrub's still-held test in a copy of the
# patched sources. The bench run that holds the scrub window trials must fail on every copy, and
# fail in those trials. A copy that does not patch or build, or a run that leaves no verdict,
# fails the target.
ECO_MUTANTS = $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANT_RUN = test=table
ECO_MUTANT_CAUSE = window trial|held trial|committed after a write|probe
ECO_TABLE_MODEL = tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: eco-mutants

eco-mutants: eco-src
	@test -n "$(ECO_MUTANTS)" || { echo "ECO MUTANT FAIL: no patch in eco/mutants"; exit 1; }
	@for patch in $(ECO_MUTANTS); do \
	  name=$$(basename $$patch .patch); copy=$(ECO_MUTANT_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $$copy/ || exit 1; \
	  patch -d $$copy -p1 -F0 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch > $$copy/patch.log 2>&1 \
	    || { cat $$copy/patch.log; echo "ECO MUTANT FAIL: $$patch does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory sim BENCH_DIR=$$copy/bench BENCH_RUNS=$(ECO_MUTANT_RUN) \
	    BENCH_RTL="$$(echo $$copy/rtl/*.v)" BENCH_SOURCES=$$copy/tb/roller_fqm_tb.sv BENCH_HEADERS= \
	    BENCH_INCLUDES="-I$$copy/tb -I$$copy/tests/cases" \
	    BENCH_MODELS="$(filter-out %/$(notdir $(ECO_TABLE_MODEL)),$(BENCH_MODELS)) $$copy/$(ECO_TABLE_MODEL)"; \
	  log=$$copy/bench/$$(echo $(ECO_MUTANT_RUN) | tr '=,' '__').log; \
	  test -x $$copy/bench/$(BENCH_TOP) && test -s $$log || { echo "ECO MUTANT FAIL: $$name built or ran no bench"; exit 1; }; \
	  if ! grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL'; then \
	    echo "ECO MUTANT FAIL: $$name survives run $(ECO_MUTANT_RUN) ($$log)"; exit 1; fi; \
	  grep -E -q "^ERROR.*($(ECO_MUTANT_CAUSE))" $$log || { grep -m 5 '^ERROR' $$log; \
	    echo "ECO MUTANT FAIL: $$name fails run $(ECO_MUTANT_RUN) outside the window trials"; exit 1; }; \
	  echo "ECO MUTANT $$name: run $(ECO_MUTANT_RUN) fails, $$(grep -c '^ERROR' $$log) errors printed, first in the trials:"; \
	  grep -E -m 3 "^ERROR.*($(ECO_MUTANT_CAUSE))" $$log | cut -c 1-220; \
	  grep '^COVERAGE' $$log; \
	done
	@echo "ECO MUTANT PASS: run $(ECO_MUTANT_RUN) fails on every mutant of the scrub's still-held test"

# SYNTHESIS
# ECO_NETLIST and its rule stand with the synthesis commands in tools/.
eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_NETLIST)

# PATCHED SYNTHESIZED NETLIST
# The base's synthesized netlist with the change applied from its own edit list, written on that
# netlist's nets. It is the sign-off's reference for the ECO's final netlist, so that both sides
# share the frozen cones, and equiv-eco-synth proves it equal to the patched RTL.
ECO_SYNTH_EDITS ?= eco/synth_edits.txt
ECO_PATCHED_DIR = $(ECO_DIR)/synth_patched
ECO_PATCHED_NETLIST = $(ECO_PATCHED_DIR)/roller_fqm.v
ECO_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-synth-patched eco-netlist-bad

$(ECO_PATCHED_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO_SYNTH_EDITS) scripts/eco_netlist.py $(SYNTH_DIR)/roller_fqm.v)

$(ECO_PATCHED_NETLIST): $(ECO_PATCHED_DIR)/inputs.sha
	set -o pipefail; $(PYTHON) scripts/eco_netlist.py $(SYNTH_DIR)/roller_fqm.v $(ECO_SYNTH_EDITS) \
	  --liberty $(ECO_CELL_LIBERTY) --out $@.new | tee $(ECO_PATCHED_DIR)/eco_netlist.log
	mv $@.new $@

eco-synth-patched:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(ECO_PATCHED_NETLIST)

# Each edit list under tests/cases/eco_netlist names a missing net, pin or cell, and the script
# must refuse it with that reason.
ECO_BAD_EDITS = $(sort $(wildcard tests/cases/eco_netlist/*.txt))

eco-netlist-bad: eco-synth-patched
	@test -n "$(ECO_BAD_EDITS)" || { echo "ECO NETLIST CHECK FAIL: no bad edit lists"; exit 1; }
	rm -f $(ECO_PATCHED_DIR)/bad.v
	@for edits in $(ECO_BAD_EDITS); do \
	  expect=$$(sed -n 's/^# expect: //p' $$edits); \
	  test -n "$$expect" || { echo "ECO NETLIST CHECK FAIL: $$edits has no expect line"; exit 1; }; \
	  if $(PYTHON) scripts/eco_netlist.py $(SYNTH_DIR)/roller_fqm.v $$edits --liberty $(ECO_CELL_LIBERTY) \
	      --out $(ECO_PATCHED_DIR)/bad.v > $(ECO_PATCHED_DIR)/bad.log 2>&1; then \
	    echo "ECO NETLIST CHECK FAIL: $$edits was accepted"; exit 1; fi; \
	  grep -q -F "$$expect" $(ECO_PATCHED_DIR)/bad.log || { \
	    echo "ECO NETLIST CHECK FAIL: $$edits refused for another reason"; cat $(ECO_PATCHED_DIR)/bad.log; exit 1; }; \
	  echo "refused as expected: $$edits: $$(grep -m1 -F "$$expect" $(ECO_PATCHED_DIR)/bad.log)"; \
	done
	@test ! -e $(ECO_PATCHED_DIR)/bad.v || { echo "ECO NETLIST CHECK FAIL: a refused list wrote a netlist"; exit 1; }
	@echo "ECO NETLIST CHECK PASS: $(words $(ECO_BAD_EDITS)) bad edit lists refused"

# LAYOUT
# The ECO variant starts from the routed database of the base variant, which is built first
# when it is missing. Its own stage takes the edit list, and finishing is the base flow's.
eco-layout:
	@test -s $(ECO_EDIT_LIST) || { echo "ECO FAIL: no edit list $(ECO_EDIT_LIST)"; exit 1; }
	if [ ! -s $(ECO_BASE_RESULTS)/5_route.odb ]; then \
	  $(MAKE) --no-print-directory synth && \
	  $(MAKE) --no-print-directory place FLOW_VARIANT=$(ECO_BASE_VARIANT) && \
	  $(MAKE) --no-print-directory finish FLOW_VARIANT=$(ECO_BASE_VARIANT); \
	fi
	$(MAKE) --no-print-directory finish picture FLOW_VARIANT=$(ECO_VARIANT)

# SIGN-OFF
eco-signoff-run:
	@test -s signoff/roller_fqm_eco.toml || { echo "ECO FAIL: no configuration signoff/roller_fqm_eco.toml"; exit 1; }
	signoff run signoff/roller_fqm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The base checks, pointed at the ECO's layout, its sign-off run, its patched RTL and its copy of
# the gate-level benches, in a netlist folder of their own.
ECO_NETSIM_VARS = FLOW_VARIANT=$(ECO_VARIANT) NETSIM_DIR=$(BUILD)/netsim_eco \
	NETSIM_RTL_DIR=$(ECO_SRC)/rtl NETSIM_TESTS=$(ECO_SRC)/tests/netlist

# The scrub's window trials must fail both mutants of its still-held test, both ECO netlists are
# proved equal to the patched RTL, and the edit script must refuse bad lists.
eco-checks:
	$(MAKE) --no-print-directory checks ROUTED_DEF=$(ECO_RESULTS)/6_final.def SIGNOFF_IR=$(ECO_SIGNOFF)/ir
	$(MAKE) --no-print-directory scan-sim mbist-sim x-check $(ECO_NETSIM_VARS)
	$(MAKE) --no-print-directory eco-scan-spare
	$(MAKE) --no-print-directory eco-mutants
	$(MAKE) --no-print-directory eco-netlist-bad
	$(MAKE) --no-print-directory equiv-eco-synth
	$(MAKE) --no-print-directory equiv-eco

# The spare flop that the edits took must still be in a chain of the netlist that the scan
# shift simulation ran; a name in no chain (its tie cell) must fail.
ECO_SPARE_FLOPS = spare_26_flop
ECO_SCAN_NETLIST = $(BUILD)/netsim_eco/netlist.v

.PHONY: eco-scan-spare

eco-scan-spare:
	set -o pipefail; python3 $(ECO_SRC)/tests/netlist/scan_chains.py $(ECO_SCAN_NETLIST) --chains 8 \
	  --header $(BUILD)/netsim_eco/chains_spare.svh --show $(ECO_SPARE_FLOPS) | tee $(BUILD)/netsim_eco/chains_spare.log
	@if python3 $(ECO_SRC)/tests/netlist/scan_chains.py $(ECO_SCAN_NETLIST) --chains 8 \
	    --header $(BUILD)/netsim_eco/chains_spare.svh --show spare_26_flop_tielo > /dev/null 2>&1; then \
	  echo "ECO SCAN FAIL: a tie cell was reported in a chain"; exit 1; fi
	@echo "ECO SCAN PASS: $(ECO_SPARE_FLOPS) in a chain of the simulated netlist"


# HAND-OFF
# The ECO's views, checks and netlist runs, made as the base's are from its own layout and
# sign-off run.
handoff-eco:
	$(MAKE) --no-print-directory handoff-variant $(ECO_NETSIM_VARS) HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
	  HANDOFF_START_DEF=$(ECO_BASE_RESULTS)/6_final.def

# PATHS THROUGH THE EDITS
# Worst setup and hold path through each net that the edit list made or rewired, in the func
# mode at each corner, with the ECO sign-off run's parasitics. For the run record.
ECO_PATH_NETS = eco_scrub_bad eco_scrub_item_n eco_scrub_select eco_scrub_next spare_26_flop_scan \
	eco_table_write_n eco_table_write eco_status_bit24_n eco_status_bit24 _12643_ _02370_

.PHONY: eco-paths

eco-paths:
	mkdir -p $(ECO_DIR)/paths
	$(foreach corner,$(HANDOFF_CORNERS),\
	  PATHS_LEFS="$(HANDOFF_LEFS)" PATHS_LIBS="$(call handoff_libs,$(corner))" PATHS_DEF=$(ECO_RESULTS)/6_final.def \
	  PATHS_SPEF=$(ECO_SIGNOFF)/parasitics/$(corner).spef PATHS_SDC=constraints/func.sdc PATHS_NETS="$(ECO_PATH_NETS)" \
	  $(HANDOFF_TIMER) scripts/eco_paths.tcl > $(ECO_DIR)/paths/func_$(corner).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/paths/func_$(corner).log; exit 1; }$(handoff_newline))
	grep -H '^ECO PATH' $(ECO_DIR)/paths/func_*.log | sed 's|^.*/func_||; s|\.log:| |'
