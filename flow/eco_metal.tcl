# DATABASE
# The routed database of the release with its filler cells, as the variant's rule copied it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EDIT LIST
# One edit a line: "net NAME" makes a net, "connect INSTANCE PIN NET" and "disconnect INSTANCE
# PIN" change one pin. Every line is checked before anything changes.
set edits {}
set new_nets {}
set stream [open $::env(ECO_EDITS)]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set where "$::env(ECO_EDITS):$number"
    switch -- [lindex $line 0] {
        net {
            if {[llength $line] != 2} { utl::error FLW 801 "$where: net takes one name" }
            if {[$block findNet [lindex $line 1]] ne "NULL" || [lindex $line 1] in $new_nets} {
                utl::error FLW 802 "$where: net [lindex $line 1] exists already"
            }
            lappend new_nets [lindex $line 1]
        }
        connect - disconnect {
            set words [expr {[lindex $line 0] eq "connect" ? 4 : 3}]
            if {[llength $line] != $words} { utl::error FLW 803 "$where: [lindex $line 0] takes [expr {$words - 1}] names" }
            set inst [$block findInst [lindex $line 1]]
            if {$inst eq "NULL"} { utl::error FLW 804 "$where: no instance [lindex $line 1]" }
            set iterm [$inst findITerm [lindex $line 2]]
            if {$iterm eq "NULL"} { utl::error FLW 805 "$where: [lindex $line 1] has no pin [lindex $line 2]" }
            if {[$iterm getSigType] in {POWER GROUND}} { utl::error FLW 806 "$where: [lindex $line 2] is a supply pin" }
            if {$words == 4} {
                set net [$block findNet [lindex $line 3]]
                if {$net eq "NULL" && [lindex $line 3] ni $new_nets} { utl::error FLW 807 "$where: no net [lindex $line 3]" }
                if {$net ne "NULL" && [$net isSpecial]} { utl::error FLW 808 "$where: [lindex $line 3] is a special net" }
            }
        }
        default { utl::error FLW 809 "$where: unknown edit [lindex $line 0]" }
    }
    lappend edits $line
}
close $stream
if {![llength $edits]} { utl::error FLW 810 "ECO: no edits in $::env(ECO_EDITS)" }
utl::info FLW 811 "ECO: [llength $edits] edits in $::env(ECO_EDITS)"

# STATE BEFORE
# Every cell's master, place, orientation and status, and every net's wire as the router
# encoded it, to find afterwards what the edits and the router changed.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
proc wire_states {block} {
    set states [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set code {}
        for {set index 0} {$index < [$wire count]} {incr index} {
            lappend code [$wire getOpcode $index] [$wire getData $index]
        }
        dict set states [$net getName] $code
    }
    return $states
}
set cells_before [cell_states $block]
set wires_before [wire_states $block]

# METAL EDITS
# Spares are dont_touch until they are taken, so the mark is cleared on every instance that an
# edit names. Each net that gains or loses a pin loses its wires and is routed again. The layers
# come from the routing settings, as in the flow's own routing, because limiting the router to
# Metal5 would route the TopMetal1 clock spine anew.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach edit $edits {
    switch -- [lindex $edit 0] {
        net { odb::dbNet_create $block [lindex $edit 1] }
        connect - disconnect {
            set inst [$block findInst [lindex $edit 1]]
            $inst setDoNotTouch 0
            set iterm [$inst findITerm [lindex $edit 2]]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
                $iterm disconnect
            }
            if {[lindex $edit 0] eq "connect"} {
                $iterm connect [$block findNet [lindex $edit 3]]
                lappend touched [lindex $edit 3]
            }
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# CHECKS
# The ECO may not add, move, resize or remove a cell, so a routing violation or an antenna on
# the edited database stops the stage for the edit list to change, where the base flow would
# repair with new cells.
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
if {$markers} { utl::error FLW 812 "ECO: $markers routing violations, see 5_4_eco_drc.rpt" }
if {![design_is_routed]} { utl::error FLW 813 "ECO: nets are left unrouted" }
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
if {$antennas} { utl::error FLW 814 "ECO: $antennas antenna violations, see 5_4_eco_antennas.log" }

set cells_after [cell_states $block]
set changed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} { lappend changed $name }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} { lappend changed $name }
}
if {[llength $changed]} {
    utl::error FLW 815 "ECO: [llength $changed] cells added, moved, resized or removed, first [lrange $changed 0 4]"
}

# NETS ROUTED AGAIN
# The router may also take up wires of nets that no edit named. Both lists go to the report.
set wires_after [wire_states $block]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set after [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    if {$before ne $after} { lappend rerouted $name }
}
set neighbours {}
foreach name $rerouted {
    if {$name ni $touched} { lappend neighbours $name }
}
set report [open $::env(REPORTS_DIR)/5_4_eco_nets.txt w]
foreach name $touched { puts $report "edited $name" }
foreach name $neighbours { puts $report "moved $name" }
close $report
utl::info FLW 816 "ECO: [llength $touched] edited nets routed again, [llength $neighbours] other nets with changed wires, see 5_4_eco_nets.txt"

# The edited database is kept whatever its timing, for the edit list's owner to judge.
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# TIMING
# The flow's extraction rules judge the edited database at both corners. A violation stops the
# stage, because its repair would add or move cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef }

set report [open $::env(REPORTS_DIR)/5_4_eco_timing.txt w]
foreach name $touched {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[get_property $pin direction] ne "output"} continue
        puts $report [format "%-48s %-40s setup %s hold %s" $name [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
set violated 0
foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $report [format "corner %s worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
    utl::info FLW 817 [format "ECO: %s corner, worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} { set violated 1 }
}
close $report
if {$violated} { utl::error FLW 818 "ECO: timing violated on the edited database (5_4_eco.odb, 5_4_eco_timing.txt)" }

# RESULT
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
