set block [ord::get_db_block]

# SPARE CELLS
# Spare flops are chained like every other flop, so they are added before the stitch.
if {[env_var_exists_and_non_empty SPARE_CELLS_TCL]} { source $::env(SPARE_CELLS_TCL) }

# CAPTURE FLOPS
# Held at the memory pins through global placement, and legalized from here on.
if {![info exists ::capture_flops] || ![llength $::capture_flops]} {
    utl::error FLW 959 "No memory capture flops were set before global placement"
}
foreach name $::capture_flops { [$block findInst $name] setPlacementStatus PLACED }

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]
