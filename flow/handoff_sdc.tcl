# LAYOUT, LIBRARIES AND PARASITICS
foreach lef $::env(SDC_LEFS) { read_lef $lef }
foreach library $::env(SDC_LIBS) { read_liberty $library }
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# With the tree built, each port budget counts from the register whose clock arrival lies
# nearest the mean at this corner.
set ::clock_tree_built 1
source $::env(SDC_MODE_FILE)

write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
