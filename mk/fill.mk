# Activ and Metal1 to Metal5 fill of the merged GDS, written as the final GDS that sign-off reads

PYTHON ?= python3

.PHONY: density-fill

# The script exits 1 when a layer ends outside the global density limits, so the pipe keeps
# its status.
density-fill:
	test -s $(FLOW_RESULTS)/6_1_merged.gds
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(PYTHON) scripts/fill_density.py $(FLOW_RESULTS)/6_1_merged.gds \
		--def $(FLOW_FINAL_DEF) --out $(FLOW_GDS) --threads $(THREADS) \
		| tee $(FLOW_LOGS)/6_2_density_fill.log
