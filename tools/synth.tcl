set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, hold buffers and clock
# gates come from layout, and latches and three-state cells have no use here.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SETTINGS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

# DESIGN
# STASH_DEPTH in the environment overrides the RTL's value, for trial builds only
if {[info exists ::env(STASH_DEPTH)]} {
  read_rtl -top roller_fqm -parameter STASH_DEPTH=$::env(STASH_DEPTH) {*}$rtl_files
} else {
  read_rtl -top roller_fqm {*}$rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/roller_fqm.v
report_cell_usage > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
