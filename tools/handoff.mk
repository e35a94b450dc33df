# Hand-off views of the final layout
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_TYP_LIBS = $(HANDOFF_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
	  $(HANDOFF_LIB_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: handoff

# Each corner's timing model is written in a session of its own: with several
# corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the next level up.
# The views are written from a copy of the final stage whose SDC has no
# set_driving_cell lines: those name the slow library, which the fast and
# typical sessions do not load, and a driver at the clock port would be
# counted into every arc of the model.
handoff: $(FLOW_GDS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_abstract.odb
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_abstract.spef
	grep -v '^ *set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_abstract.sdc
	$(ORFS_MAKE) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_abstract
	cp $(FLOW_RESULTS)/roller_fqm_slow.lib $(HANDOFF_DIR)/roller_fqm_slow_1p08V_125C.lib
	$(ORFS_MAKE) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=6_abstract
	cp $(FLOW_RESULTS)/roller_fqm_fast.lib $(HANDOFF_DIR)/roller_fqm_fast_1p32V_m40C.lib
	$(ORFS_MAKE) do-generate_abstract CORNERS=typ TYP_LIB_FILES="$(HANDOFF_TYP_LIBS)" ABSTRACT_SOURCE=6_abstract
	cp $(FLOW_RESULTS)/roller_fqm_typ.lib $(HANDOFF_DIR)/roller_fqm_typ_1p20V_25C.lib
	cp $(FLOW_RESULTS)/roller_fqm.lef $(HANDOFF_DIR)/roller_fqm.lef
	cp $(FLOW_GDS) $(HANDOFF_DIR)/roller_fqm.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/roller_fqm.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/roller_fqm.spef
	cp $(FLOW_RESULTS)/6_final.sdc $(HANDOFF_DIR)/roller_fqm_layout.sdc
	cp constraints/*.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
