# Layout with OpenROAD-flow-scripts on laypnr, from the synthesized netlist

FLOW_EXE := /usr/local/bin/laypnr
FLOW_NETLIST ?= $(BUILD)/synth/roller_fqm.v
FLOW_VARIANT ?= base
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/roller_fqm/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/roller_fqm/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/roller_fqm/$(FLOW_VARIANT)
FLOW_DEF := $(FLOW_WORK)/$(FLOW_VARIANT)/roller_fqm_placed.def

# The netlist and the layout SDC stand in for synthesis; -o keeps make from redoing it.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(FLOW_EXE) NUM_CORES=8 SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place place-ci place-def place-report layout-rules

flow-inputs:
	test -s $(FLOW_NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects/ihp-sg13g2/roller_fqm/$(FLOW_VARIANT)
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/$(FLOW_VARIANT)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/layout.sdc)" > $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: flow-inputs
	$(ORFS_MAKE) floorplan

place: flow-inputs
	$(ORFS_MAKE) place
	$(MAKE) --no-print-directory place-def

place-def:
	echo "read_db $(FLOW_RESULTS)/3_place.odb" > $(FLOW_WORK)/$(FLOW_VARIANT)/write_def.tcl
	echo "write_def $(FLOW_DEF)" >> $(FLOW_WORK)/$(FLOW_VARIANT)/write_def.tcl
	$(FLOW_EXE) -no_init -threads 8 -exit $(FLOW_WORK)/$(FLOW_VARIANT)/write_def.tcl

# Through detailed placement, with the CI checks on the globally placed database and the
# layout rules on the DEF of the placed one.
place-ci: flow-inputs
	$(ORFS_MAKE) place
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=3_9_ci_checks \
		LAYOUT_SDC=$(abspath constraints/layout.sdc)
	$(MAKE) --no-print-directory place-def layout-rules

layout-rules:
	LAYOUT_DEF=$(FLOW_DEF) openroad -no_init -exit scripts/check_layout_rules.tcl

# Worst paths of the placed design, for the RTL owners.
place-report:
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_9_place_report \
		LAYOUT_SDC=$(abspath constraints/layout.sdc)
