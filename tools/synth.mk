# Synthesis
RTL_FILES = $(sort $(wildcard rtl/*.v))
SYNTH_DIR = $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.tcl) tools/synth.tcl

.PHONY: synth
synth: $(SYNTH_DIR)/roller_fqm.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))

$(SYNTH_DIR)/roller_fqm.v: $(SYNTH_DIR)/inputs.sha
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# The ECO's patched copy of the RTL (mk/eco.mk), with the same script and settings. Its files are
# listed by the shell when the rule runs, because an earlier step of the same build makes them.
ECO_SYNTH_DIR = $(BUILD)/eco/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/roller_fqm.v
ECO_SYNTH_INPUTS = $(ECO_SRC)/rtl/*.v $(SYNTH_SDC) $(wildcard constraints/*.tcl) tools/synth.tcl

$(ECO_SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO_SYNTH_INPUTS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(ECO_SYNTH_DIR)/synth.log || true
