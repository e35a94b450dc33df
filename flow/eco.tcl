# DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# EDITS
# The routed design takes no metal change yet. An edit goes here as netlist commands between
# global_route -start_incremental and -end_incremental, with odb::dbWire_destroy on every net
# whose pins changed, followed by detailed_route and filler_placement.
set edits 0

# RESULT
# The extracted parasitics are read back for each corner, since one extraction annotates
# only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef }
utl::info FLW 971 "ECO: $edits edits"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
