# The kit's extra DRC rules on the release GDS, run once outside the sign-off run
# because they take over an hour on this die
DRC_EXTRA_DIR = $(BUILD)/drc_extra
DRC_EXTRA_JOBS ?= 4
DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: drc-extra

drc-extra:
	test -s $(FLOW_GDS)
	rm -rf $(DRC_EXTRA_DIR) && mkdir -p $(DRC_EXTRA_DIR)
	sha256sum $(FLOW_GDS) > $(DRC_EXTRA_DIR)/gds.sha256
	$(PYTHON_EXE) $(DRC_DECK) --path=$(abspath $(FLOW_GDS)) --topcell=roller_fqm --mp=$(DRC_EXTRA_JOBS) \
		--run_dir=$(abspath $(DRC_EXTRA_DIR)) > $(DRC_EXTRA_DIR)/run.log 2>&1
	$(PYTHON) scripts/drc_count.py $(DRC_EXTRA_DIR)
