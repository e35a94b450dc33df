# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the SDC is read
# again with the tree marked as built before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
