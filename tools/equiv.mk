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
