# Equivalence of the placed netlist with the RTL (eqcheck)
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
               $(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_WALL_S ?= 1800

.PHONY: equiv-place

# The placed netlist holds the scan chains: scan_en is held low, and the scan
# outputs come off the reference and off a copy of the netlist.
equiv-place:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	echo "read_db $(FLOW_RESULTS)/3_place.odb" > $(EQUIV_DIR)/write_netlist.tcl
	echo "write_verilog $(EQUIV_DIR)/placed.v" >> $(EQUIV_DIR)/write_netlist.tcl
	laypnr -no_init -threads 4 -exit $(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
	  $(EQUIV_DIR)/placed.v > $(EQUIV_DIR)/in/net.v
	! grep -q "output.*scan_out" $(EQUIV_DIR)/in/net.v
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  tools/equiv_place.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status

# RELEASE 1.1
# The sign-off's equiv check leaves two CRC seed-term registers undecided on the ECO's netlist
# (signoff/pending), so eqcheck proves the ECO's final netlist equal to the patched RTL, as
# equiv-place does for the placed base.
EQUIV_ECO_DIR = $(realpath $(BUILD))/equiv_eco
EQUIV_ECO_DB = $(FLOW_WORK)/results/ihp-sg13g2/roller_fqm/$(ECO_VARIANT)/6_final.odb

.PHONY: equiv-eco

equiv-eco: eco-src
	test -s $(EQUIV_ECO_DB)
	rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	echo "read_db $(EQUIV_ECO_DB)" > $(EQUIV_ECO_DIR)/write_netlist.tcl
	echo "write_verilog $(EQUIV_ECO_DIR)/final.v" >> $(EQUIV_ECO_DIR)/write_netlist.tcl
	laypnr -no_init -threads 4 -exit $(EQUIV_ECO_DIR)/write_netlist.tcl > $(EQUIV_ECO_DIR)/write_netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
	  $(EQUIV_ECO_DIR)/final.v > $(EQUIV_ECO_DIR)/in/net.v
	! grep -q "output.*scan_out" $(EQUIV_ECO_DIR)/in/net.v
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_ECO_DIR)/in/findings.txt -o $(EQUIV_ECO_DIR)/in/ref.v \
	  $(abspath $(sort $(wildcard $(ECO_SRC)/rtl/*.v))) > $(EQUIV_ECO_DIR)/ref.log 2>&1
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  tools/equiv_place.yaml > $(EQUIV_ECO_DIR)/job.yaml
	cd $(EQUIV_ECO_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status
	mkdir -p $(EQUIV_ECO_DIR)/base/in
	cp $(EQUIV_ECO_DIR)/in/net.v $(EQUIV_ECO_DIR)/base/in/
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_ECO_DIR)/base/in/findings.txt -o $(EQUIV_ECO_DIR)/base/in/ref.v \
	  $(abspath $(RTL_FILES)) > $(EQUIV_ECO_DIR)/base/ref.log 2>&1
	cp $(EQUIV_ECO_DIR)/job.yaml $(EQUIV_ECO_DIR)/base/
	@cd $(EQUIV_ECO_DIR)/base && if eqcheck --config job.yaml > eqcheck.log 2>&1; then \
	  echo "EQUIV ECO FAIL: the ECO's netlist was also proved equal to the 1.0.1 RTL"; exit 1; fi; \
	  grep -m1 'Verdict' eqcheck.log | cut -c1-200
	@echo "EQUIV ECO PASS: the ECO's netlist equals the patched RTL and differs from the 1.0.1 RTL"

# SURVIVING MUTANTS
# A mutant is applied by sed to a copy of the RTL, and both copies are read
# into gates by one Yosys script, so that an x of either is read alike. Both
# copies take each table bank's A_DIN through an AND with its A_MEN and A_WEN,
# which the macro ignores outside a write; otherwise the carried entry's idle
# value shows at the bank pins. The pair is compared from reset with free
# registers. Only exit 0 is a proof.
# carry_load: the carried entry's load enable stuck at 1 (fqm_reloc.v:401)
# cand_valid: the sweep candidate's flag held at 1 outside its prefilter edge (fqm_sweep.v:158)
MUTANT ?= carry_load
MUTANT_FILE_carry_load = fqm_reloc.v
MUTANT_SED_carry_load = 401s/if (do_start || do_evict || do_probe) begin/if (1'b1) begin/
MUTANT_LINES_carry_load = 1
MUTANT_FILE_cand_valid = fqm_sweep.v
MUTANT_SED_cand_valid = 159s/end else if (check) begin/end else begin/; 160s/cand_valid <= 1'b0;/cand_valid <= 1'b1;/
MUTANT_LINES_cand_valid = 2
EQUIV_MUTANT_DIR = $(realpath $(BUILD))/equiv_mutant/$(MUTANT)
EQUIV_MUTANT_WALL_S ?= 3000
EQUIV_MUTANT_SEARCH_S ?= 2700
BANK_DIN_SED = s/^    \.A_DIN       (din),/    .A_DIN       (din \& {64{men \& wen}}),/

.PHONY: equiv-mutant
equiv-mutant:
	test -n "$(MUTANT_SED_$(MUTANT))"
	rm -rf $(EQUIV_MUTANT_DIR) && mkdir -p $(EQUIV_MUTANT_DIR)/in $(EQUIV_MUTANT_DIR)/golden $(EQUIV_MUTANT_DIR)/mutant
	cp $(RTL_FILES) $(EQUIV_MUTANT_DIR)/golden/
	cp $(RTL_FILES) $(EQUIV_MUTANT_DIR)/mutant/
	sed -i "$(MUTANT_SED_$(MUTANT))" $(EQUIV_MUTANT_DIR)/mutant/$(MUTANT_FILE_$(MUTANT))
	test $$(diff rtl/$(MUTANT_FILE_$(MUTANT)) $(EQUIV_MUTANT_DIR)/mutant/$(MUTANT_FILE_$(MUTANT)) | grep -c '^>') -eq $(MUTANT_LINES_$(MUTANT))
	for copy in golden mutant; do \
	  sed -i '$(BANK_DIN_SED)' $(EQUIV_MUTANT_DIR)/$$copy/fqm_sram_1p256x64.v; \
	  grep -q 'din & {64{men & wen}}' $(EQUIV_MUTANT_DIR)/$$copy/fqm_sram_1p256x64.v || exit 1; \
	  { $(foreach lib,$(EQUIV_LIBS),echo "read_liberty -lib $(lib)";) \
	    sed -e "s|@FILES@|$(addprefix $(EQUIV_MUTANT_DIR)/$$copy/,$(notdir $(RTL_FILES)))|" \
	        -e "s|@OUT@|$(EQUIV_MUTANT_DIR)/in/$$copy.v|" tools/equiv_mutant.ys; } > $(EQUIV_MUTANT_DIR)/$$copy.ys; \
	  yosys -q $(EQUIV_MUTANT_DIR)/$$copy.ys > $(EQUIV_MUTANT_DIR)/$$copy.log 2>&1 || exit 1; \
	done
	echo "/* no boxes: the macros are cells of the libraries */" > $(EQUIV_MUTANT_DIR)/in/boxes.v
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@WALL@|$(EQUIV_MUTANT_WALL_S)|' \
	  tools/equiv_mutant.yaml > $(EQUIV_MUTANT_DIR)/job.yaml
	cd $(EQUIV_MUTANT_DIR) && EQCHECK_SEARCH_S=$(EQUIV_MUTANT_SEARCH_S) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -v 'search is at work' eqcheck.log | tail -6; exit $$status
