# Project checks on the routed layout and on the currents of the sign-off run

PYTHON ?= python3
ROUTED_DEF ?= $(BUILD)/flow/results/ihp-sg13g2/roller_fqm/route/6_final.def
SIGNOFF_IR ?= $(BUILD)/signoff/roller_fqm/ir
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,1P_256x64 2P_512x32 2P_512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

.PHONY: checks check-clock-trunk check-em check-tests port-distance

checks: check-clock-trunk check-em

check-clock-trunk:
	$(PYTHON) scripts/check_clock_trunk.py $(ROUTED_DEF) $(TECH_LEF)

# Both supply nets must be there: a missing current file fails the check.
check-em:
	$(PYTHON) scripts/check_em.py --def $(ROUTED_DEF) --lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
		$(SIGNOFF_IR)/VDD.current.csv $(SIGNOFF_IR)/VSS.current.csv

check-tests:
	$(PYTHON) tests/layout/test_routed_checks.py $(ROUTED_DEF)

# A reading for the run records, not a check: the distance from each signal port to the register
# that it reaches through buffers only, on the routed DEF
port-distance:
	mkdir -p $(BUILD)/records
	LAYOUT_DEF=$(ROUTED_DEF) OUT=$(BUILD)/records/port_distance.tsv \
		openroad -no_init -threads 2 -exit scripts/port_distance.tcl
