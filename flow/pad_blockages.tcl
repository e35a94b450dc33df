# SUPPLY PAD ENDS
# The grid's Metal5 pads (the via stacks from TopMetal1 down to the Metal4 straps) and its
# Metal5 straps end on routing tracks. Where a trunk net jogs from Metal4 onto such a track
# just past a pad's end, the router sets the Via4 at the layer's own spacing to the pad and
# tapers the Metal5 beside it to the default width, since the trunk rule's doubled spacing
# does not fit (12 pieces of 0.2 to 0.24 um on 11 trunk nets in release 1.3's first layout,
# run record Speed 02). A Metal5 blockage there only moves the jog by its length and leaves the
# taper. A Via4 blockage of 0.9 um beyond each end of a supply shape, on its track, keeps the
# jog's via far enough out that the rule's 0.42 um spacing holds with the via's Metal5 pad.
# The blockages are taken down again once detailed routing is done (flow/clock_postroute.tcl),
# and the ECO stage puts them back while it routes a trunk net again.
proc supply_pad_blockages {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set branch_layer [$tech findLayer Metal5]
    set cut_layer [$tech findLayer Via4]
    set pad_reach [expr {round(0.9 * $dbu)}]
    set pad_ends [dict create]
    foreach net_name {VDD VSS} {
        set supply [$block findNet $net_name]
        if {$supply eq "NULL"} { utl::error FLW 995 "Supply net $net_name is missing" }
        foreach swire [$supply getSWires] {
            foreach sbox [$swire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    if {[$box getTechLayer] ne $branch_layer} continue
                    # One entry a track: the widest shape centred there stands for the stack.
                    set key [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
                    set span [list [$box yMin] [$box yMax]]
                    if {[dict exists $pad_ends $key]} {
                        lassign [dict get $pad_ends $key] low high
                        set span [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
                    }
                    dict set pad_ends $key $span
                }
            }
        }
    }
    # Shapes that overlap on one track count as one, so that no blockage falls inside a pad.
    set by_track [dict create]
    dict for {key span} $pad_ends {
        lassign $key centre x_low x_high
        dict lappend by_track $centre [list $x_low $x_high {*}$span]
    }
    set die [$block getDieArea]
    set blockages {}
    dict for {centre shapes} $by_track {
        set shapes [lsort -integer -index 0 $shapes]
        set merged {}
        foreach shape $shapes {
            lassign $shape x_low x_high y_low y_high
            if {[llength $merged] && $x_low <= [lindex $merged end 1]} {
                lassign [lindex $merged end] m_low m_high m_ylow m_yhigh
                lset merged end [list $m_low [expr {max($m_high, $x_high)}] [expr {min($m_ylow, $y_low)}] [expr {max($m_yhigh, $y_high)}]]
            } else {
                lappend merged $shape
            }
        }
        foreach shape $merged {
            lassign $shape x_low x_high y_low y_high
            foreach {left right} [list [expr {$x_low - $pad_reach}] $x_low $x_high [expr {$x_high + $pad_reach}]] {
                set left [expr {max($left, [$die xMin])}]
                set right [expr {min($right, [$die xMax])}]
                if {$right <= $left} continue
                lappend blockages [odb::dbObstruction_create $block $cut_layer $left $y_low $right $y_high]
            }
        }
    }
    return $blockages
}
