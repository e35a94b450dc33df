FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = roller_fqm
export DESIGN_NICKNAME = roller_fqm
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/layout.sdc
export LAYOUT_SDC = $(SDC_FILE)

# LIBRARIES
PLATFORM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export PLACE_SITE = CoreSite
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export CORE_UTILIZATION_TARGET = 0.56
# Frozen outline: 56% of the frozen netlist's cells (scan flops counted) and memories at 1.6:1
export FROZEN_CORE_SIZE = 2409.12 1504.44
export CORE_ASPECT_TARGET = 1.6
export DIE_MARGIN_Y = 22.68
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export LOWER_STREET_DENSITY ?= 0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_taps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TIE_SEPARATION = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/macro_capture.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SPARE_CELLS_TCL = $(FLOW_DIR)/spare_cells.tcl
export SCAN_CHAINS = 8
export SCAN_CHAINS_REG = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/buffer_trees.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_spine.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_fence.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_preroute.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_postroute.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The router's density fill covers TopMetal1 and TopMetal2 only, which the straps leave at 9%
# against the 25% minimum density. Activ and Metal1 to Metal5 are filled in the merged GDS
# alone (scripts/fill_density.py), keeping off the cells, the memories and the clock trunk, so
# the DEF that extraction reads has none of that fill.
export USE_FILL = 1
override export FILL_CONFIG = $(FLOW_DIR)/fill.json
