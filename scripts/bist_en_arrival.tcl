# Reads the latest arrival at each memory's BIST_EN pin, for the run records. The memories'
# Liberty gives BIST_EN no timing arc, so no check times it (design review F57); the figure is
# read against the next clock edge by hand.
#   env: ODB SPEF SDC LIBS (space-separated), as for scripts/path_classes.tcl
# One line a pin (name and arrival in ns, clock latency included), latest last.
# Stops with an error when a pin has no path or no memory is found.

foreach name {ODB SPEF SDC LIBS} {
    if {![info exists ::env($name)]} { error "bist_en_arrival: $name is not set" }
}
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match *BIST_EN $pin_name]} continue
        set pin [get_pins "[$inst getName]/$pin_name"]
        set paths [find_timing_paths -unconstrained -to $pin -path_delay max]
        if {[llength $paths] == 0} { error "bist_en_arrival: no path to [$inst getName]/$pin_name" }
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        lappend rows [list [get_full_name $pin] $arrival]
    }
}
if {[llength $rows] == 0} { error "bist_en_arrival: no memory BIST_EN pin found" }
foreach row [lsort -real -index 1 $rows] { puts [format "%s %.3f" {*}$row] }
