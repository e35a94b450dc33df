# DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set result_db $::env(RESULTS_DIR)/5_route.odb

# EDIT LIST
# One edit a line: "net NAME" makes a net, "connect INSTANCE PIN NET" and
# "disconnect INSTANCE PIN" change one pin. Every line is checked before anything changes, so
# a list that names a missing object leaves the database as it was.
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
            if {[llength $line] != 2} { utl::error FLW 972 "$where: net takes one name" }
            if {[$block findNet [lindex $line 1]] ne "NULL" || [lindex $line 1] in $new_nets} {
                utl::error FLW 973 "$where: net [lindex $line 1] exists already"
            }
            lappend new_nets [lindex $line 1]
        }
        connect - disconnect {
            set words [expr {[lindex $line 0] eq "connect" ? 4 : 3}]
            if {[llength $line] != $words} { utl::error FLW 974 "$where: [lindex $line 0] takes [expr {$words - 1}] names" }
            set inst [$block findInst [lindex $line 1]]
            if {$inst eq "NULL"} { utl::error FLW 975 "$where: no instance [lindex $line 1]" }
            if {[$inst findITerm [lindex $line 2]] eq "NULL"} { utl::error FLW 976 "$where: [lindex $line 1] has no pin [lindex $line 2]" }
            if {$words == 4 && [$block findNet [lindex $line 3]] eq "NULL" && [lindex $line 3] ni $new_nets} {
                utl::error FLW 977 "$where: no net [lindex $line 3]"
            }
        }
        default { utl::error FLW 978 "$where: unknown edit [lindex $line 0]" }
    }
    lappend edits $line
}
close $stream
utl::info FLW 971 "ECO: [llength $edits] edits in $::env(ECO_EDITS)"

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
# The layers come from the routing settings, as in the flow's own detailed routing. Limiting
# the router to Metal5 here would route the TopMetal1 clock spine anew.
proc detailed_route_eco {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    set markers 0
    if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
        set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    if {$markers} { utl::error FLW 979 "ECO: $markers routing violations, see 5_4_eco_drc.rpt" }
}

# METAL EDITS
# The cells stay where they are. Spares are dont_touch until they are taken, so the mark is
# cleared on every instance that an edit names. Each net that gains or loses a pin loses its
# wires and is routed again.
if {[llength $edits]} {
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
                    lappend touched [$iterm getNet]
                    $iterm disconnect
                }
                if {[lindex $edit 0] eq "connect"} {
                    set net [$block findNet [lindex $edit 3]]
                    $iterm connect $net
                    lappend touched $net
                }
            }
        }
    }
    set touched [lsort -unique $touched]
    destroy_wires $touched
    global_route -end_incremental
    detailed_route_eco
    utl::info FLW 944 "ECO: [llength $touched] nets routed again"
}

# ANTENNA PINS
# Each pin that OpenROAD's check finds breaking an antenna rule gets a diode of its own beside
# it, placed in the nearest free sites, and its net is routed again. The list is empty when the
# routed database has none.
set antenna_pins {}
if {[info exists ::env(ANTENNA_PINS)] && [file exists $::env(ANTENNA_PINS)]} {
    set stream [open $::env(ANTENNA_PINS)]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3} continue
        lappend antenna_pins $line
    }
    close $stream
}
if {[llength $antenna_pins]} {
    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set protected {}
    set index 0
    foreach item $antenna_pins {
        lassign $item inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 948 "ECO: no instance $inst_name for an antenna diode" }
        set iterm [$inst findITerm $pin_name]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
            utl::error FLW 949 "ECO: $inst_name/$pin_name is not on net $net_name"
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend protected $net
        incr index
    }
    detailed_placement
    global_connect
    set protected [lsort -unique $protected]
    destroy_wires $protected
    global_route -end_incremental
    detailed_route_eco
    filler_placement $::env(FILL_CELLS)
    utl::info FLW 943 "ECO: $index antenna diodes on [llength $protected] nets"
}

# CLOCK TRUNK NETS
# The router can leave a stretch of a trunk net's Metal5 at the default width where it jogs
# round a supply pad, with the Via4 blockages of the main routing in place (9.5 um on one
# branch net, run record Release 04). Each net that the trunk check lists on the routed
# database loses its wires and is routed again alone, with those blockages back for the time.
set trunk_nets {}
if {[info exists ::env(TRUNK_NETS)] && [file exists $::env(TRUNK_NETS)]} {
    set stream [open $::env(TRUNK_NETS)]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue
        set net [$block findNet $line]
        if {$net eq "NULL"} { utl::error FLW 939 "ECO: no trunk net $line" }
        lappend trunk_nets $net
    }
    close $stream
}
if {[llength $trunk_nets]} {
    source [file join [file dirname [file normalize [info script]]] pad_blockages.tcl]
    set blockages [supply_pad_blockages]
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    destroy_wires $trunk_nets
    global_route -end_incremental
    detailed_route_eco
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    utl::info FLW 938 "ECO: [llength $trunk_nets] clock trunk nets routed again"
}

# PARASITICS
# The sign-off run's own parasitics judge the database when they are newer than it and no edit
# has changed a net. Otherwise the flow's rules extract it, once for both corners.
set signoff_spef {}
if {![llength $edits] && ![llength $antenna_pins] && ![llength $trunk_nets] && [info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner $::env(CORNERS) {
        set matches [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
        if {[llength $matches] == 1 && [file mtime [lindex $matches 0]] > [file mtime $start_db]} {
            lappend signoff_spef $corner [lindex $matches 0]
        }
    }
    if {[llength $signoff_spef] != 2 * [llength $::env(CORNERS)]} { set signoff_spef {} }
}
proc read_parasitics {signoff_spef} {
    if {[llength $signoff_spef]} {
        foreach {corner file} $signoff_spef { read_spef -corner $corner $file }
        utl::info FLW 945 "ECO: sign-off parasitics [join [dict values $signoff_spef] {, }]"
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/5_4_eco.spef
        foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef }
    }
}
read_parasitics $signoff_spef
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 946 [format "ECO: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]

# TIMING REPAIR
# Only a violation, or hold under its margin, opens the placement. Repair moves and adds
# cells, so the fillers go first and every net on a new, moved or resized cell is routed
# again. The hold margin keeps 0.05 ns in hand on the scan paths between the two capture
# flops of a memory pin, which stand side by side on different clock branches and came out
# at +0.019 ns at the fast corner (run record Speed 02). Hold repair on the global route's
# estimate left them as they were, so each endpoint that the extracted parasitics show under
# the delay cell margin gets a delay cell of its own in front of its pin first. That margin
# is 0.03 ns above the repair's, since the sign-off read these paths up to 0.022 ns worse than
# this stage's extraction (+0.028 against +0.050 ns, trial b2 in run record Speed 02).
set hold_margin 0.05
set delay_cell_margin 0.08
set short_hold {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $delay_cell_margin] {
    lappend short_hold [get_full_name [get_property [lindex [get_property $end points] end] pin]]
}
set repaired 0
if {$setup < 0 || $hold < $delay_cell_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set index 0
    foreach pin $short_hold {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$index -net_name eco_hold_$index
        incr index
    }
    utl::info FLW 957 "ECO: $index delay cells in front of hold endpoints under $delay_cell_margin ns"
    estimate_parasitics -global_routing
    if {$setup < 0} { repair_timing -setup -setup_margin 0 }
    if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend changed [$iterm getNet] }
        }
    }
    set changed [lsort -unique $changed]
    destroy_wires $changed
    global_route -end_incremental
    detailed_route_eco
    filler_placement $::env(FILL_CELLS)
    set repaired [llength $changed]
    read_parasitics {}
    utl::info FLW 947 [format "ECO: %d nets routed again after repair, worst setup %.3f ns, worst hold %.3f ns" \
        $repaired [worst_slack -max] [worst_slack -min]]
}

# RESULT
# With nothing to do the routed database passes on as it is, byte for byte.
if {[llength $edits] || [llength $antenna_pins] || [llength $trunk_nets] || $repaired} {
    write_db $result_db
} else {
    file copy -force $start_db $result_db
    file mtime $result_db [clock seconds]
}
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
