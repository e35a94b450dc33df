set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set cut_layer [$tech findLayer TopVia2]

# EDGE SEGMENTS
# Each edge carries five TopMetal2 segments of alternating nets in the die margin, one tap
# at the centre of each, so that every rail is fed at five points: VDD VSS VDD VSS VDD on
# the north edge and VSS VDD VSS VDD VSS on the south edge.
set segment_width [expr {round(16.0 * $dbu)}]
set segment_gap [expr {round(6.0 * $dbu)}]
set edges [list \
    north [expr {([$core yMax] + [$die yMax]) / 2}] {VDD VSS VDD VSS VDD} \
    south [expr {([$die yMin] + [$core yMin]) / 2}] {VSS VDD VSS VDD VSS}]
# Segment lengths are held to twice the manufacturing grid, so that both ends and the tap at
# the centre lie on it.
set grid [expr {2 * [$tech getManufacturingGrid]}]
set span [expr {([$core dx] - 4 * $segment_gap) / 5 / $grid * $grid}]

# TopVia2 arrays are built as block vias, one for each size of crossing.
set cut [expr {round(0.9 * $dbu)}]
set cut_space [expr {round(1.06 * $dbu)}]
set enclosure [expr {round(0.5 * $dbu)}]
proc crossing_via {width height} {
    upvar block block strap_layer strap_layer top_layer top_layer cut_layer cut_layer
    upvar cut cut cut_space cut_space enclosure enclosure
    set name "edge_tap_via_${width}_${height}"
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set via [odb::dbVia_create $block $name]
    set half_x [expr {$width / 2}]
    set half_y [expr {$height / 2}]
    odb::dbBox_create $via $strap_layer [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
    odb::dbBox_create $via $top_layer [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
    set columns [expr {($width - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
    set rows [expr {($height - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
    set start_x [expr {-($columns * $cut + ($columns - 1) * $cut_space) / 2}]
    set start_y [expr {-($rows * $cut + ($rows - 1) * $cut_space) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$start_x + $column * ($cut + $cut_space)}]
            set y [expr {$start_y + $row * ($cut + $cut_space)}]
            odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
        }
    }
    return $via
}

# The grid builder leaves pins where the straps meet the die edge; the supply enters only
# at the taps, so those pins are removed.
foreach net_name {VDD VSS} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} continue
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
}

set taps {VDD {} VSS {}}
foreach {edge center nets} $edges {
    set y_low [expr {$center - $segment_width / 2}]
    set y_high [expr {$y_low + $segment_width}]
    set index 0
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set x_low [expr {[$core xMin] + $index * ($span + $segment_gap)}]
        set x_high [expr {$x_low + $span}]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $top_layer $x_low $y_low $x_high $y_high STRIPE

        # Vias wherever a TopMetal1 strap of the same net runs under the segment.
        set joined 0
        foreach strap_wire [$net getSWires] {
            foreach box [$strap_wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
                if {[$box xMin] < $x_low || [$box xMax] > $x_high} continue
                if {[$box yMin] > $y_low || [$box yMax] < $y_high} continue
                set via [crossing_via [$box dx] $segment_width]
                odb::dbSBox_create $wire $via [expr {([$box xMin] + [$box xMax]) / 2}] $center STRIPE
                incr joined
            }
        }
        if {$joined == 0} { utl::error FLW 941 "Supply tap: the $edge segment $index of $net_name crosses no strap of its net" }

        # Each tap is also a block pin, so the abstract shows where the supply enters.
        set term [$block findBTerm $net_name]
        if {$term eq "NULL"} {
            set term [odb::dbBTerm_create $net $net_name]
            $term setSigType [$net getSigType]
            $term setIoType INOUT
            $term setSpecial
        }
        set tap_x [expr {($x_low + $x_high) / 2}]
        set pin [odb::dbBPin_create $term]
        set half [expr {$segment_width / 2}]
        odb::dbBox_create $pin $top_layer [expr {$tap_x - $half}] $y_low [expr {$tap_x + $half}] $y_high
        $pin setPlacementStatus FIRM
        dict lappend taps $net_name [list TopMetal2 [expr {double($tap_x) / $dbu}] [expr {double($center) / $dbu}]]
        incr index
    }
}

# TAP FILE
# The supply sources for the sign-off configuration, one line per rail.
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set points [lmap tap [dict get $taps $net_name] { format {["%s", %.3f, %.3f]} {*}$tap }]
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
puts "Supply taps: [llength [dict get $taps VDD]] on VDD, [llength [dict get $taps VSS]] on VSS"

# TRUNK DROPS AT THE MEMORY PIN EDGES
# Between a memory's edge strap and its pin edge lies a Metal5 gap of about 1.3 um. A clock
# trunk that drops through TopVia1 into that gap cannot keep its doubled spacing to the strap,
# so the gap is closed to routing on Metal5.
set metal5 [$tech findLayer Metal5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set edge {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach strap [$wire getWires] {
                if {[$strap isVia] || [$strap getTechLayer] ne $metal5} continue
                if {[$strap xMax] < [$box xMin] || [$strap xMin] > [$box xMax]} continue
                if {[$strap yMin] < [$box yMin] || [$strap yMax] > [$box yMax]} continue
                set gap [expr {$pins_up ? [$box yMax] - [$strap yMax] : [$strap yMin] - [$box yMin]}]
                if {$edge eq {} || $gap < [lindex $edge 0]} { set edge [list $gap [$strap xMin] [$strap xMax] [$strap yMin] [$strap yMax]] }
            }
        }
    }
    if {$edge eq {} || [lindex $edge 0] <= 0} continue
    lassign $edge gap x_low x_high strap_low strap_high
    if {$pins_up} {
        odb::dbObstruction_create $block $metal5 [$box xMin] $strap_high [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] $strap_low
    }
}
