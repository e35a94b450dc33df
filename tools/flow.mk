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
	OPENROAD_EXE=$(FLOW_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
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
	$(FLOW_EXE) -no_init -threads $(THREADS) -exit $(FLOW_WORK)/$(FLOW_VARIANT)/write_def.tcl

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

# Clock tree, global and detailed route, filler cells, ECO and finishing, each stage from the
# saved database of the one before. A stage reruns when that database is newer or when the
# content of its own hook scripts changed (stamps in the variant's folder), so a change to a
# later stage never redoes an earlier one.
FLOW_STAMPS := $(FLOW_WORK)/$(FLOW_VARIANT)/stamps
FLOW_FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FLOW_GDS := $(FLOW_RESULTS)/6_final.gds
FLOW_PICTURE := $(FLOW_WORK)/$(FLOW_VARIANT)/layout.png

.PHONY: cts grt route eco finish final-def picture

$(FLOW_RESULTS)/3_place.odb:
	@echo "No placed database in $(FLOW_RESULTS): run make place FLOW_VARIANT=$(FLOW_VARIANT) first"; exit 1

$(FLOW_STAMPS)/cts.sha: FORCE
	$(call content_stamp,$@,flow/clock_spine.tcl flow/post_cts.tcl)
$(FLOW_STAMPS)/grt.sha: FORCE
	$(call content_stamp,$@,flow/fastroute.tcl flow/clock_fence.tcl flow/antennas.tcl)
$(FLOW_STAMPS)/route.sha: FORCE
	$(call content_stamp,$@,flow/clock_preroute.tcl flow/clock_postroute.tcl flow/pad_blockages.tcl)
$(FLOW_STAMPS)/eco.sha: FORCE
	$(call content_stamp,$@,flow/eco.tcl flow/antenna_pins.tcl flow/pad_blockages.tcl scripts/check_clock_trunk.py $(ECO_EDITS))
$(FLOW_STAMPS)/finish.sha: FORCE
	$(call content_stamp,$@,flow/fill.json)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS_MAKE) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb

# The ECO script reads the routed database with its filler cells and writes the one that
# finishing starts from. It takes the metal edits of ECO_EDITS, and the sign-off run's
# parasitics when they are newer than the database.
ECO_EDITS ?= $(abspath eco/edits.txt)
ECO_SPEF_DIR ?= $(abspath $(BUILD))/signoff/roller_fqm/parasitics

# A metal-only ECO of a later release is a variant of its own (ECO_VARIANT). It has no stages
# before routing: its ECO stage starts from the routed database of ECO_BASE_VARIANT with its
# filler cells, takes the edits of ECO_EDIT_LIST in metal alone (flow/eco_metal.tcl) and stops
# rather than repair, so its cells stay those of the base.
ECO_VARIANT = eco
ECO_BASE_VARIANT = route
ECO_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/roller_fqm/$(ECO_BASE_VARIANT)
ECO_EDIT_LIST ?= eco/metal_edits.txt

# The antenna pins that the ECO stage protects come from OpenROAD's check on the routed DEF,
# since the router's own check passes a pin that reaches its net's diode only through a higher
# layer (seen on a link memory's address pin).
ANTENNA_DEF = $(FLOW_WORK)/$(FLOW_VARIANT)/5_3_fillcell.def
ANTENNA_PINS = $(FLOW_WORK)/$(FLOW_VARIANT)/antenna_pins.txt

# The clock trunk nets that the trunk check finds at fault on the same DEF are routed again
# by the ECO stage. A check that cannot read its inputs stops the stage.
TRUNK_NETS = $(FLOW_WORK)/$(FLOW_VARIANT)/trunk_nets.txt

ifneq ($(FLOW_VARIANT),$(ECO_VARIANT))
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(ANTENNA_PINS)
	echo "read_db $(FLOW_RESULTS)/5_3_fillcell.odb" > $(FLOW_WORK)/$(FLOW_VARIANT)/write_routed_def.tcl
	echo "write_def $(ANTENNA_DEF)" >> $(FLOW_WORK)/$(FLOW_VARIANT)/write_routed_def.tcl
	$(FLOW_EXE) -no_init -threads $(THREADS) -exit $(FLOW_WORK)/$(FLOW_VARIANT)/write_routed_def.tcl \
		> $(FLOW_WORK)/$(FLOW_VARIANT)/write_routed_def.log 2>&1
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" ANTENNA_DEF=$(ANTENNA_DEF) ANTENNA_PINS=$(ANTENNA_PINS) \
		ANTENNA_REPORT=$(FLOW_WORK)/$(FLOW_VARIANT)/antenna_check.rpt \
		openroad -no_init -threads $(THREADS) -exit flow/antenna_pins.tcl > $(FLOW_WORK)/$(FLOW_VARIANT)/antenna_check.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/$(FLOW_VARIANT)/antenna_check.log; exit 1; }
	grep '^ANTENNA PINS' $(FLOW_WORK)/$(FLOW_VARIANT)/antenna_check.log
	rm -f $(TRUNK_NETS)
	$(PYTHON) scripts/check_clock_trunk.py $(ANTENNA_DEF) $(TECH_LEF) --faulty-nets $(TRUNK_NETS) \
		> $(FLOW_WORK)/$(FLOW_VARIANT)/trunk_check.log || true
	grep -E '^(PASS|FAIL) clock_trunk' $(FLOW_WORK)/$(FLOW_VARIANT)/trunk_check.log || { cat $(FLOW_WORK)/$(FLOW_VARIANT)/trunk_check.log; exit 1; }
	test -f $(TRUNK_NETS)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		LAYOUT_SDC=$(abspath constraints/layout.sdc) ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		ANTENNA_PINS=$(ANTENNA_PINS) TRUNK_NETS=$(TRUNK_NETS)
	test -s $@ && test $@ -nt $<
else
$(FLOW_STAMPS)/eco_metal.sha: FORCE
	$(call content_stamp,$@,flow/eco_metal.tcl flow/fastroute.tcl $(ECO_EDIT_LIST))

$(FLOW_RESULTS)/5_route.odb: $(ECO_BASE_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco_metal.sha
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects/ihp-sg13g2/roller_fqm/$(FLOW_VARIANT)
	mkdir -p $(FLOW_RESULTS)
	cp $(ECO_BASE_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_1_grt.sdc
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		LAYOUT_SDC=$(abspath constraints/layout.sdc) ECO_EDITS=$(abspath $(ECO_EDIT_LIST))
	test -s $@
endif

eco: $(FLOW_RESULTS)/5_route.odb

$(FLOW_FINAL_DEF): $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sha
	$(ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	echo "read_db $(FLOW_RESULTS)/6_final.odb" > $(FLOW_WORK)/$(FLOW_VARIANT)/write_final_def.tcl
	echo "write_def $@" >> $(FLOW_WORK)/$(FLOW_VARIANT)/write_final_def.tcl
	$(FLOW_EXE) -no_init -threads $(THREADS) -exit $(FLOW_WORK)/$(FLOW_VARIANT)/write_final_def.tcl

$(FLOW_STAMPS)/gds.sha: FORCE
	$(call content_stamp,$@,scripts/fill_density.py)

# The merged GDS gets the project's Activ and signal metal fill (mk/fill.mk) on its way to
# 6_final.gds, which is written after the merge, so the stock copy rule never redoes it.
$(FLOW_GDS): $(FLOW_FINAL_DEF) $(FLOW_STAMPS)/gds.sha
	$(ORFS_MAKE) do-gds
	$(MAKE) --no-print-directory density-fill

final-def: $(FLOW_FINAL_DEF)
finish: $(FLOW_GDS)

PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,1P_256x64 2P_512x32 2P_512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

# Layout picture from the final DEF, drawn by OpenROAD's own viewer without a display.
$(FLOW_PICTURE): $(FLOW_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PICTURE=$@ \
		PICTURE_LEFS="$(PICTURE_LEFS)" \
		openroad -no_init -no_splash -exit flow/picture.tcl

picture: $(FLOW_PICTURE)

# Slack of the final layout with the Metal1 to Metal5 fill of its GDS brought in as grounded
# metal, beside the same layout without it, in every mode.
FILL_TIMING_DIR = $(FLOW_WORK)/$(FLOW_VARIANT)/fill_timing
FILL_TIMING_GDS ?= $(FLOW_GDS)
FILL_TIMING_MODES = func shift capture mbist

.PHONY: fill-timing

fill-timing:
	test -s $(FILL_TIMING_GDS) && test -s $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(FILL_TIMING_DIR)
	rm -f $(FILL_TIMING_DIR)/slack.txt
	$(PYTHON) scripts/fill_shapes.py $(FILL_TIMING_GDS) --out $(FILL_TIMING_DIR)/fill.txt
	for mode in $(FILL_TIMING_MODES); do for name in nofill fill; do \
	  shapes=$$(test $$name = fill && echo $(FILL_TIMING_DIR)/fill.txt); \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/fill_timing.tcl) RUN_LOG_NAME_STEM=fill_timing_$${name}_$$mode \
	    FILL_TIMING_DB=$(FLOW_RESULTS)/6_final.odb FILL_TIMING_NAME=$$name FILL_TIMING_MODE=$$mode \
	    FILL_TIMING_SHAPES=$$shapes FILL_TIMING_SDC=$(abspath constraints/$$mode.sdc) \
	    FILL_TIMING_DIR=$(FILL_TIMING_DIR) > /dev/null; \
	  grep -h "^FILL TIMING $$name $$mode " $(FLOW_LOGS)/fill_timing_$${name}_$$mode.log >> $(FILL_TIMING_DIR)/slack.txt; \
	done; done
	cat $(FILL_TIMING_DIR)/slack.txt
	test $$(grep -c "^FILL TIMING" $(FILL_TIMING_DIR)/slack.txt) -eq $$((4 * $(words $(FILL_TIMING_MODES))))
