# SPARE CELLS
# Spare flops are chained like every other flop, so they are added before the stitch.
if {[env_var_exists_and_non_empty SPARE_CELLS_TCL]} { source $::env(SPARE_CELLS_TCL) }

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]
