# LIBRARIES AND LAYOUT
foreach library $::env(ABSTRACT_LIBS) { read_liberty $library }
read_db $::env(ABSTRACT_DB)

# Extracted parasitics of this corner, as the sign-off timing reads them
read_spef $::env(ABSTRACT_SPEF)

# CONSTRAINTS
# The copy of the layout constraints has no set_driving_cell lines, which would count a driver
# at every input, clocks included, into the model's arcs.
set ::clock_tree_built 1
source $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# The model carries the insertion delay from the clock pins, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name roller_fqm_$::env(ABSTRACT_CORNER) -cell_name roller_fqm $::env(ABSTRACT_LIB_OUT)
if {[info exists ::env(ABSTRACT_LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF_OUT)
}
