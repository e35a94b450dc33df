set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule clock_trunk]
set grid [$tech getManufacturingGrid]
set top_layer [$tech findLayer TopMetal1]
set branch_layer [$tech findLayer Metal5]
set tracks [[$block findTrackGrid $top_layer] getGridX]
set dbu [$block getDbUnitsPerMicron]
set level_gap [expr {3 * $dbu}]
set patch [expr {$dbu * 2 / 5}]
set half [expr {$dbu / 10}]

# Point on a pin's Metal1 shape, in database units. An input takes the middle of its shape.
# An output takes the upper end of the finger nearest x, so that its via stack stays clear
# of the drawn Metal5 wire that runs through the input pins of the same row.
proc pin_point {iterm x} {
    upvar grid grid dbu dbu
    set inst [$iterm getInst]
    lassign [$inst getLocation] left bottom
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$iterm isOutputSignal]} {
                if {[$box getDY] < $dbu} continue
                set y [expr {[$box yMax] - 3 * $dbu / 10}]
            } else {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[$inst getOrient] eq "MX"} { set y [expr {$height - $y}] }
            set point [list [expr {$left + $middle}] [expr {$bottom + $y}]]
            if {$best eq {} || abs([lindex $point 0] - $x) < abs([lindex $best 0] - $x)} { set best $point }
        }
    }
    if {$best eq {}} { utl::error FLW 991 "No Metal1 shape to reach on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lmap value $best { expr {$value / $grid * $grid} }
}

# TOPMETAL1 FENCE
# The fence that kept global routing off TopMetal1 goes here, before the trunk runs are
# drawn on it.
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_layer} { odb::dbObstruction_destroy $obstruction }
}

# TRUNK WIRES
# The root, column, spine and gated nets are drawn here: one TopMetal1 run on the track of
# the driver's output, a Metal5 spur at each pin over to it, and a via stack down into the
# pin. The detailed router keeps wires that it finds sound and routes everything else around
# them; left to itself it takes vertical clock wire down to Metal4 whatever the guides say.
set drawn 0
set spurs {}
foreach net [$block getNets] {
    if {![regexp {^clk_core_(trunk|column_[0-9]+|spine_[0-9]+_[0-9]+|gate_[0-9]+|gated_[0-9]+_[0-9]+)$} [$net getName]]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }

    # Antenna diodes that global routing gave these nets go with the route they were for.
    # The antenna repair after detailed routing adds those that the drawn wire needs.
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }

    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set driver_box [$driver getBBox]
    set middle [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set track [lindex $tracks 0]
    foreach candidate $tracks {
        if {abs($candidate - $middle) < abs($track - $middle)} { set track $candidate }
    }

    # Pins are joined into levels: every pin within a few microns of a level's first pin
    # shares its one TopVia1, so that no two cuts of the net crowd each other.
    set points [lsort -integer -index 1 [lmap iterm [$net getITerms] { pin_point $iterm $track }]]
    set levels {}
    foreach point $points {
        if {[llength $levels] && [lindex $point 1] - [lindex $levels end 0] < $level_gap} {
            lset levels end 1 [linsert [lindex $levels end 1] end $point]
        } else {
            lappend levels [list [lindex $point 1] [list $point]]
        }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach level $levels {
        lassign $level level_y members
        set rows [dict create]
        foreach point $members {
            lassign $point x y
            $encoder newPath [$tech findLayer Metal1] ROUTED
            $encoder addPoint $x $y
            # Each via pad alone is under the minimum area of Metal2 to Metal4, so every one
            # gets a patch along its layer.
            foreach {via dx dy} {Via1_YY 0 1 Via2_YX 1 0 Via3_XY 0 1} {
                $encoder addTechVia [$tech findVia $via]
                $encoder addRect [expr {-$dx * $patch - $dy * $half}] [expr {-$dy * $patch - $dx * $half}] \
                    [expr {$dx * $patch + $dy * $half}] [expr {$dy * $patch + $dx * $half}]
            }
            $encoder addTechVia [$tech findVia Via4_YX]
            dict lappend rows $y $x
        }
        # One Metal5 run per pin height through its pins and the track, then along the track
        # to the level's cut.
        set heights [lsort -integer [dict keys $rows]]
        dict for {y xs} $rows {
            set xs [lsort -integer -unique [concat $xs [list $track]]]
            if {[llength $xs] < 2} continue
            $encoder newPath $branch_layer ROUTED [$rule getLayerRule $branch_layer]
            foreach x $xs { $encoder addPoint $x $y }
            lappend spurs [list [$net getName] $y [lindex $xs 0] [lindex $xs end]]
        }
        if {[llength $heights] > 1} {
            $encoder newPath $branch_layer ROUTED [$rule getLayerRule $branch_layer]
            foreach y $heights { $encoder addPoint $track $y }
        }
        $encoder newPath $branch_layer ROUTED [$rule getLayerRule $branch_layer]
        $encoder addPoint $track $level_y
        $encoder addTechVia [$tech findVia TopVia1EWNS]
    }
    if {[llength $levels] > 1} {
        $encoder newPath $top_layer ROUTED [$rule getLayerRule $top_layer]
        foreach level $levels { $encoder addPoint $track [lindex $level 0] }
    }
    $encoder end

    incr drawn
}
# Drawn Metal5 of two nets must not come within a via pad and the rule's spacing of each
# other; the trunk hook keeps them in rows of their own, and this holds it.
set reach [expr {round((0.31 + 0.42 + 0.2) * $dbu)}]
foreach first $spurs {
    foreach second $spurs {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        if {abs([lindex $first 1] - [lindex $second 1]) >= $reach} continue
        if {[lindex $first 3] + $reach <= [lindex $second 2] || [lindex $second 3] + $reach <= [lindex $first 2]} continue
        utl::warn FLW 992 "Drawn Metal5 of [lindex $first 0] and [lindex $second 0] meet at y = [expr {double([lindex $first 1]) / $dbu}] um"
    }
}
utl::info FLW 990 "Clock trunk nets drawn on TopMetal1 and Metal5: $drawn"

# SUPPLY PAD ENDS
source [file join [file dirname [file normalize [info script]]] pad_blockages.tcl]
set ::clock_pad_blockages [supply_pad_blockages]
utl::info FLW 994 "Via4 blockages at supply shape ends: [llength $::clock_pad_blockages]"
