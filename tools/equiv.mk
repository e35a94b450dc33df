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
# Two netlists of the ECO are proved equal to the patched RTL: the final netlist of its layout,
# and the 1.0.1 synthesized netlist with the change applied, which the sign-off's equiv check
# takes as its reference. Each must also fail against the 1.0.1 RTL, and only a verdict of
# NOT-EQUIVALENT counts as that failure, so a crash or a time-out there fails the target.
EQUIV_ECO_DIR = $(realpath $(BUILD))/equiv_eco
EQUIV_ECO_DB = $(FLOW_WORK)/results/ihp-sg13g2/roller_fqm/$(ECO_VARIANT)/6_final.odb
EQUIV_ECO_SYNTH_DIR = $(realpath $(BUILD))/equiv_eco_synth

# $(1) folder holding in/net.v, $(2) options of the reference, $(3) name of the netlist
define equiv_eco_proof
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) $(2) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v \
	  $(abspath $(sort $(wildcard $(ECO_SRC)/rtl/*.v))) > $(1)/ref.log 2>&1
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  tools/equiv_place.yaml > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status
	mkdir -p $(1)/base/in
	cp $(1)/in/net.v $(1)/base/in/
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) $(2) \
	  --findings $(1)/base/in/findings.txt -o $(1)/base/in/ref.v \
	  $(abspath $(RTL_FILES)) > $(1)/base/ref.log 2>&1
	cp $(1)/job.yaml $(1)/base/
	cd $(1)/base && { eqcheck --config job.yaml > eqcheck.log 2>&1 || true; }
	@grep -q 'Verdict: NOT-EQUIVALENT' $(1)/base/eqcheck.log || { \
	  echo "EQUIV ECO FAIL: $(3) against the 1.0.1 RTL did not end NOT-EQUIVALENT"; tail -3 $(1)/base/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(1)/base/eqcheck.log | cut -c1-200
	@echo "EQUIV ECO PASS: $(3) equals the patched RTL and differs from the 1.0.1 RTL"
endef

.PHONY: equiv-eco equiv-eco-synth

# The final netlist holds the scan chains: scan_en is held low, and the scan outputs come off the
# reference and off a copy of the netlist.
equiv-eco: eco-src
	test -s $(EQUIV_ECO_DB)
	rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	echo "read_db $(EQUIV_ECO_DB)" > $(EQUIV_ECO_DIR)/write_netlist.tcl
	echo "write_verilog $(EQUIV_ECO_DIR)/final.v" >> $(EQUIV_ECO_DIR)/write_netlist.tcl
	laypnr -no_init -threads 4 -exit $(EQUIV_ECO_DIR)/write_netlist.tcl > $(EQUIV_ECO_DIR)/write_netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
	  $(EQUIV_ECO_DIR)/final.v > $(EQUIV_ECO_DIR)/in/net.v
	! grep -q "output.*scan_out" $(EQUIV_ECO_DIR)/in/net.v
	$(call equiv_eco_proof,$(EQUIV_ECO_DIR),--remove-port scan_out,the ECO's final netlist)

# The patched synthesized netlist has no scan yet, and its scan outputs are tied low as in the RTL.
equiv-eco-synth: eco-src eco-synth-patched
	rm -rf $(EQUIV_ECO_SYNTH_DIR) && mkdir -p $(EQUIV_ECO_SYNTH_DIR)/in
	cp $(ECO_PATCHED_NETLIST) $(EQUIV_ECO_SYNTH_DIR)/in/net.v
	$(call equiv_eco_proof,$(EQUIV_ECO_SYNTH_DIR),,the patched synthesized netlist)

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

# RELEASE 1.4
# The final netlist of the signed-off layout against the RTL of this checkout, from any power-up
# of the netlist. It holds the scan chains: scan_en is held low, and the scan outputs come off the
# reference and off a copy of the netlist. Release 1.4 changes the flow table's function, so the
# release 1.3 RTL is no reference any more: the same netlist must end NOT-EQUIVALENT against it,
# which shows that the layout was built from the new RTL.
# Two copies of the RTL are synthesized the same way and must not pass against the RTL:
# - retire-map gates that miss the late dequeue write: its run must end NOT-EQUIVALENT or
#   INCONCLUSIVE (from any power-up no trace reaches that write in the search);
# - a head read that enables the bank beside the addressed one (bank bit 9 inverted): its run
#   must end NOT-EQUIVALENT.
# A crash in any of them fails the target.
RELEASE_BASE ?= v1.3
EQUIV_RELEASE_DIR = $(realpath $(BUILD))/equiv_release
EQUIV_RELEASE_DB = $(FLOW_WORK)/results/ihp-sg13g2/roller_fqm/$(SIGNOFF_VARIANT)/6_final.odb
RELEASE_BAD_SED = s/assign group_load\[q\] = (write_valid \&\&/assign group_load[q] = ((enqueue_valid | dequeue_valid) \&\&/
RELEASE_BANK_SED = s/link_b_read_bank = \(.*\) << dq_cell\[11:9\];/link_b_read_bank = \1 << {dq_cell[11:10], ~dq_cell[9]};/

# $(1) folder holding in/net.v and in/ref.v
define equiv_release_job
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  tools/equiv_place.yaml > $(1)/job.yaml
endef

# $(1) copy's folder, $(2) file, $(3) sed script: one changed line, synthesized as the release
define equiv_release_bad
	mkdir -p $(1)/in $(1)/rtl $(1)/synth
	cp $(RTL_FILES) $(1)/rtl/
	sed -i '$(3)' $(1)/rtl/$(2)
	test $$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^>') -eq 1
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(1)/synth $(SYNTH_SDC) \
	  $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) > $(1)/synth.log 2>&1
	cp $(1)/synth/roller_fqm.v $(1)/in/net.v
	cp $(EQUIV_RELEASE_DIR)/synth_ref/ref.v $(EQUIV_RELEASE_DIR)/synth_ref/ref.v.boxes $(1)/in/
	$(call equiv_release_job,$(1))
	cd $(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1 || true; }
endef

.PHONY: equiv-release
equiv-release:
	test -s $(EQUIV_RELEASE_DB)
	rm -rf $(EQUIV_RELEASE_DIR) && mkdir -p $(EQUIV_RELEASE_DIR)/in $(EQUIV_RELEASE_DIR)/synth_ref $(EQUIV_RELEASE_DIR)/base/in
	echo "read_db $(EQUIV_RELEASE_DB)" > $(EQUIV_RELEASE_DIR)/write_netlist.tcl
	echo "write_verilog $(EQUIV_RELEASE_DIR)/final.v" >> $(EQUIV_RELEASE_DIR)/write_netlist.tcl
	laypnr -no_init -threads 4 -exit $(EQUIV_RELEASE_DIR)/write_netlist.tcl > $(EQUIV_RELEASE_DIR)/write_netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
	  $(EQUIV_RELEASE_DIR)/final.v > $(EQUIV_RELEASE_DIR)/in/net.v
	! grep -q "output.*scan_out" $(EQUIV_RELEASE_DIR)/in/net.v
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_RELEASE_DIR)/in/findings.txt -o $(EQUIV_RELEASE_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_RELEASE_DIR)/ref.log 2>&1
	$(call equiv_release_job,$(EQUIV_RELEASE_DIR))
	cd $(EQUIV_RELEASE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; exit $$status
	git archive $(RELEASE_BASE) rtl | tar -x -C $(EQUIV_RELEASE_DIR)/base
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_RELEASE_DIR)/base/in/findings.txt -o $(EQUIV_RELEASE_DIR)/base/in/ref.v \
	  $(EQUIV_RELEASE_DIR)/base/rtl/*.v > $(EQUIV_RELEASE_DIR)/base/ref.log 2>&1
	cp $(EQUIV_RELEASE_DIR)/in/net.v $(EQUIV_RELEASE_DIR)/base/in/
	$(call equiv_release_job,$(EQUIV_RELEASE_DIR)/base)
	cd $(EQUIV_RELEASE_DIR)/base && { eqcheck --config job.yaml > eqcheck.log 2>&1 || true; }
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_RELEASE_DIR)/base/eqcheck.log || { \
	  echo "EQUIV RELEASE FAIL: the final netlist against the $(RELEASE_BASE) RTL did not end NOT-EQUIVALENT"; \
	  tail -3 $(EQUIV_RELEASE_DIR)/base/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(EQUIV_RELEASE_DIR)/base/eqcheck.log | cut -c1-200
	gatesyn ref --top roller_fqm $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(EQUIV_RELEASE_DIR)/synth_ref/findings.txt \
	  -o $(EQUIV_RELEASE_DIR)/synth_ref/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_RELEASE_DIR)/synth_ref/ref.log 2>&1
	$(call equiv_release_bad,$(EQUIV_RELEASE_DIR)/bad,fqm_retire_map.v,$(RELEASE_BAD_SED))
	@grep -q -E 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE)' $(EQUIV_RELEASE_DIR)/bad/eqcheck.log || { \
	  echo "EQUIV RELEASE FAIL: the copy without the late mark write did not end NOT-EQUIVALENT or INCONCLUSIVE"; \
	  tail -3 $(EQUIV_RELEASE_DIR)/bad/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(EQUIV_RELEASE_DIR)/bad/eqcheck.log | cut -c1-200
	$(call equiv_release_bad,$(EQUIV_RELEASE_DIR)/bad_bank,fqm_queue.v,$(RELEASE_BANK_SED))
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_RELEASE_DIR)/bad_bank/eqcheck.log || { \
	  echo "EQUIV RELEASE FAIL: the copy that reads the wrong link bank did not end NOT-EQUIVALENT"; \
	  tail -3 $(EQUIV_RELEASE_DIR)/bad_bank/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(EQUIV_RELEASE_DIR)/bad_bank/eqcheck.log | cut -c1-200
	@echo "EQUIV RELEASE PASS: the final netlist equals the RTL and differs from the $(RELEASE_BASE) RTL, the copy without the late mark write is not proved, and the copy that reads the wrong link bank is refused"
