# Hand-off views of the signed-off layout, their checks, and the supply report
PYTHON ?= python3
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF = $(BUILD)/signoff/roller_fqm
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_DEF = $(FLOW_RESULTS)/6_final.def

# The memories' fast view is characterized at -40 C like the cells' only in name: the kit
# ships it at -55 C, which is the view that sign-off reads.
handoff_macro_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
HANDOFF_CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_libs = $(HANDOFF_CELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
	  $(HANDOFF_SRAM_LIB_DIR)/$(macro)_$(call handoff_macro_corner,$(1)).lib)

define handoff_newline


endef

.PHONY: handoff handoff-variant handoff-views handoff-sdc handoff-sdc-guard handoff-sdc-check handoff-lef-check \
	handoff-pin-check handoff-pin-check-bad handoff-model-check handoff-supply

handoff:
	$(MAKE) --no-print-directory handoff-variant

handoff-variant: $(FLOW_GDS)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-supply handoff-lef-check handoff-pin-check handoff-pin-check-bad \
	  handoff-sdc-check handoff-model-check
	$(MAKE) --no-print-directory scan-sim mbist-sim
	ls -l $(HANDOFF_DIR)

# VIEWS
# Each corner's model is written in a session of its own with that corner's libraries and
# parasitics alone, because a session with several corners gives every model the slow
# clock-to-output. The constraints are the layout's, which leave the test controls free so that
# every port has its arcs, in a copy without set_driving_cell.
handoff-views:
	@test -s $(HANDOFF_SIGNOFF)/report.json || { echo "HANDOFF FAIL: no sign-off run in $(HANDOFF_SIGNOFF)"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)/sdc $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef
	for file in constraints/*.sdc; do grep -v '^ *set_driving_cell' $$file > $(HANDOFF_WORK)/sdc/$$(basename $$file); done
	test $$(grep -c set_driving_cell constraints/*.sdc | awk -F: '{sum += $$2} END {print sum}') -gt 0
	! grep -q set_driving_cell $(HANDOFF_WORK)/sdc/*.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	  ABSTRACT_LIBS="$(call handoff_libs,$(corner))" ABSTRACT_DB=$(FLOW_RESULTS)/6_final.odb \
	  ABSTRACT_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef ABSTRACT_SDC=$(HANDOFF_WORK)/sdc/layout.sdc \
	  ABSTRACT_CORNER=$(corner) ABSTRACT_LIB_OUT=$(HANDOFF_DIR)/roller_fqm_$(corner).lib \
	  $(if $(filter slow%,$(corner)),ABSTRACT_LEF_OUT=$(HANDOFF_WORK)/roller_fqm_router.lef) \
	  $(HANDOFF_RUN) flow/abstract.tcl > $(HANDOFF_WORK)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract_$(corner).log; exit 1; }$(handoff_newline))
	$(PYTHON) scripts/abstract_obs.py $(HANDOFF_WORK)/roller_fqm_router.lef --out $(HANDOFF_DIR)/roller_fqm.lef
	cp $(FLOW_GDS) $(HANDOFF_DIR)/roller_fqm.gds
	cp $(HANDOFF_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/roller_fqm.v
	cp $(HANDOFF_SIGNOFF)/layout/final.pg.v $(HANDOFF_DIR)/roller_fqm.pg.v
	cp $(HANDOFF_SIGNOFF)/parasitics/*.spef $(HANDOFF_DIR)/spef/
	$(MAKE) --no-print-directory handoff-sdc

# SDC
# Each mode's constraints are read on the routed layout as the sign-off run reads them, with the
# tree built, and written back by the timer. A port budget counts from the register nearest the
# mean clock arrival, and that register differs between corners, so each corner gets its own file.
# The router picks another register, from the rising-edge registers alone, and times a reference
# pin at its early arrival, so OpenROAD writes and checks these files. A write session that logs
# a warning fails.
HANDOFF_SDC_MODES = func shift capture mbist
HANDOFF_TIMER ?= openroad -no_init -threads $(THREADS) -exit
HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEFS)

handoff-sdc:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/sdc
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  SDC_LEFS="$(HANDOFF_LEFS)" SDC_LIBS="$(call handoff_libs,$(corner))" SDC_DEF=$(HANDOFF_DEF) \
	  SDC_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef SDC_MODE_FILE=constraints/$(mode).sdc \
	  SDC_OUT=$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_write_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_write_$(mode)_$(corner).log; exit 1; }$(handoff_newline)))
	! grep -i -m1 -H 'warning\|error' $(HANDOFF_WORK)/sdc_write_*.log
	$(MAKE) --no-print-directory handoff-sdc-guard
	@for old in constraints/func.sdc constraints/ports.sdc; do \
	  if $(MAKE) --no-print-directory -s handoff-sdc-guard HANDOFF_SDC_GUARD_FILES=$$old > $(HANDOFF_WORK)/sdc_guard_old.log 2>&1; then \
	    echo "SDC GUARD FAIL: $$old was not caught"; exit 1; fi; \
	  grep -m1 '^SDC GUARD FAIL' $(HANDOFF_WORK)/sdc_guard_old.log; \
	done

# SDC GUARD
# A delivered file holds SDC commands alone: no source, proc or Tcl variable, and no command or
# object query outside the lists below. Names in braces may hold a dollar sign, which Tcl reads
# as it stands, so braced words are dropped before the search for variables.
HANDOFF_SDC_GUARD_FILES = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc))
HANDOFF_SDC_COMMANDS = current_design create_clock create_generated_clock set_propagated_clock set_clock_groups \
	set_clock_latency set_clock_uncertainty set_clock_transition set_input_delay set_output_delay set_load \
	set_driving_cell set_input_transition set_case_analysis set_false_path set_max_delay set_min_delay \
	set_multicycle_path set_disable_timing set_timing_derate set_max_fanout set_max_transition set_max_capacitance \
	set_units
HANDOFF_SDC_QUERIES = current_design get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins \
	all_inputs all_outputs all_clocks all_registers list

handoff-sdc-guard:
	@test -n "$(strip $(HANDOFF_SDC_GUARD_FILES))" || { echo "SDC GUARD FAIL: no SDC to check"; exit 1; }
	@for file in $(HANDOFF_SDC_GUARD_FILES); do \
	  test -s $$file || { echo "SDC GUARD FAIL: $$file is missing or empty"; exit 1; }; \
	  sed -e '/^[[:space:]]*#/d' -e ':join' -e '/\\$$/{N; s/\\\n/ /; b join' -e '}' -e 's/{[^{}]*}/{}/g' $$file \
	    > $(HANDOFF_WORK)/sdc_guard.txt; \
	  found=$$(grep -m1 -nwE 'source|proc' $$file) && { echo "SDC GUARD FAIL: $$file: $$found"; exit 1; }; \
	  found=$$(grep -m1 -F '$$' $(HANDOFF_WORK)/sdc_guard.txt) && { echo "SDC GUARD FAIL: $$file: variable in $$found"; exit 1; }; \
	  found=$$(awk 'NF {print $$1}' $(HANDOFF_WORK)/sdc_guard.txt | sort -u | grep -vxF $(addprefix -e ,$(HANDOFF_SDC_COMMANDS))) \
	    && { echo "SDC GUARD FAIL: $$file: unknown commands" $$found; exit 1; }; \
	  found=$$(grep -o '\[[^][:space:]]*' $(HANDOFF_WORK)/sdc_guard.txt | tr -d '[' | sort -u | grep -vxF $(addprefix -e ,$(HANDOFF_SDC_QUERIES))) \
	    && { echo "SDC GUARD FAIL: $$file: unknown queries" $$found; exit 1; }; \
	done; \
	echo "SDC GUARD PASS: $(words $(HANDOFF_SDC_GUARD_FILES)) files hold SDC commands alone"

# SDC CHECK
# Each written file is read in a fresh session on the final netlist with its corner's libraries and
# parasitics, and must give every port the sign-off run's worst setup and hold slack. A copy of the
# first file with one input delay 0.1 ns longer must fail.
HANDOFF_SDC_SPOILED = $(HANDOFF_WORK)/sdc_spoiled_$(firstword $(HANDOFF_SDC_MODES))_$(firstword $(HANDOFF_CORNERS))
sdc_check_session = CHECK_LEFS="$(HANDOFF_LEFS)" CHECK_LIBS="$(call handoff_libs,$(2))" \
	CHECK_NETLIST=$(HANDOFF_SIGNOFF)/layout/final.v CHECK_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(2).spef \
	CHECK_SDC=$(1) CHECK_SLACKS=$(3).tsv $(HANDOFF_TIMER) scripts/sdc_check.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }

handoff-sdc-check:
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call sdc_check_session,$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc,$(corner),$(HANDOFF_WORK)/sdc_check_$(mode)_$(corner))$(handoff_newline)))
	$(PYTHON) scripts/sdc_check.py --timing $(HANDOFF_SIGNOFF)/timing --work $(HANDOFF_WORK) \
	  --modes $(HANDOFF_SDC_MODES) --corners $(HANDOFF_CORNERS) --out $(HANDOFF_WORK)/sdc_vs_signoff.rst
	cp $(HANDOFF_WORK)/sdc_vs_signoff.rst $(HANDOFF_DIR)/
	sed -e '/-max .*{cls_key\[0\]}/s/^set_input_delay 3.300000 /set_input_delay 3.400000 /' \
	  $(HANDOFF_DIR)/sdc/$(firstword $(HANDOFF_SDC_MODES))_$(firstword $(HANDOFF_CORNERS)).sdc > $(HANDOFF_SDC_SPOILED).sdc
	! cmp -s $(HANDOFF_SDC_SPOILED).sdc $(HANDOFF_DIR)/sdc/$(firstword $(HANDOFF_SDC_MODES))_$(firstword $(HANDOFF_CORNERS)).sdc
	$(call sdc_check_session,$(HANDOFF_SDC_SPOILED).sdc,$(firstword $(HANDOFF_CORNERS)),$(HANDOFF_SDC_SPOILED))
	@if $(PYTHON) scripts/sdc_check.py --timing $(HANDOFF_SIGNOFF)/timing --work $(HANDOFF_WORK) --stem sdc_spoiled \
	    --modes $(firstword $(HANDOFF_SDC_MODES)) --corners $(firstword $(HANDOFF_CORNERS)) \
	    --out $(HANDOFF_WORK)/sdc_spoiled.rst > $(HANDOFF_WORK)/sdc_spoiled.txt; then \
	  echo "SDC CHECK FAIL: the copy with a longer cls_key[0] input delay was not caught"; exit 1; fi
	@grep '^FAIL sdc' $(HANDOFF_WORK)/sdc_spoiled.txt | cut -c1-300
	@echo "SDC CHECK PASS: written SDCs match the sign-off run; the copy with a longer cls_key[0] input delay fails"

# LEF CHECK
# The abstract must pass. The router's own abstract, which closes every layer over the pins,
# and a copy without one VDD tap must both fail.
handoff-lef-check:
	$(PYTHON) scripts/check_lef.py $(HANDOFF_DIR)/roller_fqm.lef --def $(HANDOFF_DEF) | tee $(HANDOFF_WORK)/lef_check.log
	awk '/^  PIN VDD$$/ {pin = 1} pin && /PORT/ && !cut {skip = 4; cut = 1} skip {skip--; next} {print}' \
	  $(HANDOFF_DIR)/roller_fqm.lef > $(HANDOFF_WORK)/roller_fqm_no_tap.lef
	@for spoiled in roller_fqm_router roller_fqm_no_tap; do \
	  if $(PYTHON) scripts/check_lef.py $(HANDOFF_WORK)/$$spoiled.lef --def $(HANDOFF_DEF) > $(HANDOFF_WORK)/lef_check_$$spoiled.log; then \
	    echo "LEF CHECK FAIL: $$spoiled.lef was not caught"; exit 1; fi; \
	  echo "$$spoiled.lef: $$(tail -1 $(HANDOFF_WORK)/lef_check_$$spoiled.log | sed 's/.*: //'), first$$(grep -m1 '^  - ' $(HANDOFF_WORK)/lef_check_$$spoiled.log)"; \
	done
	@grep -q 'VDD has taps' $(HANDOFF_WORK)/lef_check_roller_fqm_no_tap.log
	@echo "LEF CHECK PASS: pins, taps and obstructions; the router's abstract and a copy without a tap fail"

# PIN CHECK
# Release 1.2 replaces release 1.1.1 in place, so the outline and every pin's name, direction,
# use, layer and rectangle must stay as in the table of the 1.1.1 abstract. Obstructions follow
# the layout and are not compared. Copies with cls_key[0] one Metal3 track (0.42 um) higher and
# with reg_req on Metal4 must each fail on that pin alone, and copies that cannot be read must
# fail as well.
HANDOFF_PIN_TABLE = tests/cases/lef_pins_1_1_1.txt
HANDOFF_PIN_COPY = $(HANDOFF_WORK)/roller_fqm_pins

handoff-pin-check:
	mkdir -p $(HANDOFF_WORK)
	set -o pipefail; $(PYTHON) scripts/lef_pins.py --ref $(HANDOFF_PIN_TABLE) $(HANDOFF_DIR)/roller_fqm.lef \
	  | tee $(HANDOFF_WORK)/pin_check.log

handoff-pin-check-bad: handoff-pin-check
	awk -v pin='cls_key[0]' '$$1 == "PIN" {inside = $$2 == pin} $$1 == "END" && $$2 == pin {inside = 0} \
	  inside && $$1 == "RECT" {printf "        RECT  %s %.3f %s %.3f ;\n", $$2, $$3 + 0.42, $$4, $$5 + 0.42; next} {print}' \
	  $(HANDOFF_DIR)/roller_fqm.lef > $(HANDOFF_PIN_COPY)_moved.lef
	awk -v pin='reg_req' '$$1 == "PIN" {inside = $$2 == pin} $$1 == "END" && $$2 == pin {inside = 0} \
	  inside && $$1 == "LAYER" {print "      LAYER Metal4 ;"; next} {print}' \
	  $(HANDOFF_DIR)/roller_fqm.lef > $(HANDOFF_PIN_COPY)_layer.lef
	sed '/^  SIZE /d' $(HANDOFF_DIR)/roller_fqm.lef > $(HANDOFF_PIN_COPY)_no_size.lef
	sed '/^  PIN bw_valid$$/,/^  END bw_valid$$/ s/^ *RECT /        POLYGON /' $(HANDOFF_DIR)/roller_fqm.lef \
	  > $(HANDOFF_PIN_COPY)_polygon.lef
	@set -f; for copy in 'moved cls_key[0]' 'layer reg_req' 'no_size SIZE' 'polygon bw_valid'; do \
	  set -- $$copy; lef=$(HANDOFF_PIN_COPY)_$$1.lef; log=$(HANDOFF_PIN_COPY)_$$1.log; \
	  if cmp -s $$lef $(HANDOFF_DIR)/roller_fqm.lef; then echo "PIN CHECK FAIL: the $$1 copy is not changed"; exit 1; fi; \
	  if $(PYTHON) scripts/lef_pins.py --ref $(HANDOFF_PIN_TABLE) $$lef > $$log; then \
	    echo "PIN CHECK FAIL: the $$1 copy was not caught"; exit 1; fi; \
	  tail -1 $$log | grep -q '^FAIL lef pins' || { echo "PIN CHECK FAIL: the $$1 copy stopped the script"; tail -3 $$log; exit 1; }; \
	  grep -qF "$$2" $$log || { echo "PIN CHECK FAIL: the $$1 copy failed without naming $$2"; exit 1; }; \
	  grep '^  - ' $$log | grep -vqF "pin $$2:" && { echo "PIN CHECK FAIL: the $$1 copy gave other differences"; exit 1; }; \
	  line=$$(grep -m1 '^  - ' $$log) || line=$$(tail -1 $$log); echo "$$1 copy: $${line#  - }"; \
	done
	@echo "PIN CHECK PASS: outline and pins as in release 1.1.1; a moved pin, a pin on another layer and two unreadable copies fail"

# MODEL CHECK
# The models are timed at their ports under the sign-off run's budgets, functional ports in the
# func mode and scan ports in the shift mode, and compared with that run's port slacks.
HANDOFF_MODES = func shift

handoff-model-check:
	$(PYTHON) scripts/model_check.py prepare --def $(HANDOFF_DEF) --timing $(HANDOFF_SIGNOFF)/timing \
	  --out $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  MODEL_LIBS="$(HANDOFF_CELL_LIB_DIR)/sg13g2_stdcell_$(corner).lib $(HANDOFF_DIR)/roller_fqm_$(corner).lib" \
	  MODEL_WRAPPER=$(HANDOFF_WORK)/model_wrapper.v MODEL_PORTS=$(HANDOFF_WORK)/model_ports_$(mode)_$(corner).sdc \
	  MODEL_SLACKS=$(HANDOFF_WORK)/model_slack_$(mode)_$(corner).tsv \
	  $(HANDOFF_RUN) scripts/model_ports.tcl > $(HANDOFF_WORK)/model_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(mode)_$(corner).log; exit 1; }$(handoff_newline)))
	$(PYTHON) scripts/model_check.py compare --timing $(HANDOFF_SIGNOFF)/timing --out $(HANDOFF_WORK) \
	  --corners $(HANDOFF_CORNERS)
	cp $(HANDOFF_WORK)/model_vs_signoff.rst $(HANDOFF_DIR)/

# SUPPLY
handoff-supply:
	$(PYTHON) scripts/check_em.py --def $(HANDOFF_DEF) --lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
	  --report $(HANDOFF_WORK)/em_worst.tsv $(HANDOFF_SIGNOFF)/ir/VDD.current.csv $(HANDOFF_SIGNOFF)/ir/VSS.current.csv
	$(PYTHON) scripts/supply_report.py --def $(HANDOFF_DEF) --ir $(HANDOFF_SIGNOFF)/ir --em $(HANDOFF_WORK)/em_worst.tsv \
	  --out $(HANDOFF_DIR)/roller_fqm_supply.rst --figures $(HANDOFF_WORK)/supply.tsv \
	  $(if $(HANDOFF_START_DEF),--start-def $(HANDOFF_START_DEF))

# INTEGRATION FIGURES
# The figure tables of the integration notes, rebuilt from the last hand-off and committed.
HANDOFF_RUN_NAME ?= the last sign-off run in $(HANDOFF_SIGNOFF)

.PHONY: integration-figures

integration-figures:
	$(PYTHON) scripts/integration_figures.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF) \
	  --run "$(HANDOFF_RUN_NAME)" --out doc/integration_figures.rst
