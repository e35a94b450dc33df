set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Sinks are {x y iterm}. Splits them into count slices of near equal size along one axis.
proc slices {sinks axis count} {
    set sorted [lsort -real -index $axis $sinks]
    set total [llength $sorted]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    }
    return $result
}

# Splits sinks into count compact groups of near equal size, halving across the longer side.
proc bisect {sinks count} {
    if {$count <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set low [expr {$count / 2}]
    set split [expr {[llength $sorted] * $low / $count}]
    concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $low] [bisect [lrange $sorted $split end] [expr {$count - $low}]]
}

# SINKS
# Every load of the clock port before the tree, each at its own pin. Memory clock pins are
# kept apart, one group per memory, and so are the clock gates.
proc sink_of {iterm} {
    set box [$iterm getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
set memories [dict create]
set gates {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        dict lappend memories [[$iterm getInst] getName] [sink_of $iterm]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend sinks [sink_of $iterm]
    }
}
utl::info FLW 980 "clk_core: [llength $sinks] register sinks, [llength $gates] clock gates, [dict size $memories] memories"

# BANDS
# The macro rows split the core into bands of standard cells. A band reaches from the middle
# of the macro row below it to the middle of the row above, so the streets between macros
# fall to the nearer band.
set row_middles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend row_middles [expr {round([micron [expr {([$box yMin] + [$box yMax]) / 2}]])}]
}
set row_middles [lsort -integer -unique $row_middles]
set edges [list [micron [$core yMin]]]
foreach middle $row_middles {
    if {$middle == [lindex $row_middles 0] || $middle == [lindex $row_middles end]} continue
    if {$middle - [lindex $edges end] > 100} { lappend edges $middle }
}
lappend edges [micron [$core yMax]]

# SPINE TRACKS
# The trunk nets above the branch rows are drawn before detailed routing, because the
# router otherwise takes vertical trunk wire down to Metal4. Their TopMetal1 tracks keep the
# rule's spacing from the keep-outs that ring the supply straps, and the trunk cells are
# placed with their pins on their track.
set top_layer [$tech findLayer TopMetal1]
set rule_width [expr {2 * [micron [$top_layer getWidth]]}]
set rule_spacing [expr {2 * [micron [$top_layer getSpacing]]}]
set straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDY] < [$box getDX]} continue
            lappend straps [micron [$box xMin]] [micron [$box xMax]]
        }
    }
}
set spine_tracks {}
foreach track [[$block findTrackGrid $top_layer] getGridX] {
    set track [micron $track]
    set clear 1
    foreach {low high} $straps {
        if {$track + $rule_width / 2 + 2 * $rule_spacing > $low && $track - $rule_width / 2 - 2 * $rule_spacing < $high} { set clear 0 }
    }
    if {$clear} { lappend spine_tracks $track }
}
proc spine_track {x {least {}} {most {}}} {
    upvar spine_tracks spine_tracks
    set best {}
    foreach track $spine_tracks {
        if {$least ne {} && $track < $least} continue
        if {$most ne {} && $track > $most} continue
        if {$best eq {} || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

# SPINES
# Four spine columns at the middles of four slices of equal sink count across the core.
# Each column holds two spines, the lower one for the branch rows of the southern half and
# the upper one, 13 um to the east, for those of the northern half. A third run, 13 um to the
# west, feeds both spine drivers and the memories of the column.
set spine_count 4
set columns {}
foreach slice [slices [concat $sinks {*}[dict values $memories]] 0 $spine_count] {
    set low [spine_track [median [lmap sink $slice { lindex $sink 0 }]]]
    lappend columns [list $low [spine_track [expr {$low + 13.0}] [expr {$low + 12.5}]] \
        [spine_track [expr {$low - 13.0}] {} [expr {$low - 12.5}]]]
}
set spine_bounds {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend spine_bounds [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
}
proc spine_of {x} {
    upvar spine_bounds spine_bounds
    set spine 0
    foreach bound $spine_bounds {
        if {$x >= $bound} { incr spine }
    }
    return $spine
}
utl::info FLW 982 "Clock spine columns on TopMetal1 at x = [join [lmap column $columns { format %.2f/%.2f/%.2f {*}$column }] {, }] um"

# BRANCH ROWS
# Each band gets as many Metal5 branch rows as its busiest column needs, at the middles of
# slices of equal sink count by height. A branch drives at most six taps of about 48 sinks.
set sinks_per_tap 48
set taps_per_branch 6
set rows {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set members {}
    foreach sink $sinks {
        if {[lindex $sink 1] >= $low && [lindex $sink 1] < $high} { lappend members $sink }
    }
    if {![llength $members]} continue
    set per_spine [lrepeat $spine_count 0]
    foreach sink $members {
        set spine [spine_of [lindex $sink 0]]
        lset per_spine $spine [expr {[lindex $per_spine $spine] + 1}]
    }
    set count [expr {int(ceil(double([tcl::mathfunc::max {*}$per_spine]) / ($taps_per_branch * $sinks_per_tap)))}]
    foreach slice [slices $members 1 $count] {
        lappend rows [list [median [lmap sink $slice { lindex $sink 1 }]] $slice]
    }
}
set rows [lsort -real -index 0 $rows]
set half [expr {([llength $rows] + 1) / 2}]
set middle_y [expr {([lindex $rows [expr {$half - 1}] 0] + [lindex $rows $half 0]) / 2}]

# TRUNK CELLS
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set site_width [micron [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_cells {}
set used_rows {}

# Places a new buffer with the given pin centred on x, in the row nearest y, and returns it.
# A buffer that carries drawn trunk wire is placed firm in the row's own orientation, so that
# legalizing moves the other cells instead; that row must then exist under it.
proc new_buffer {name cell pin x y {firm 1}} {
    upvar trunk_cells trunk_cells core core site_width site_width row_height row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set box [[$master findMTerm $pin] getBBox]
    set offset [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set origin_x [micron [$core xMin]]
    set origin_y [micron [$core yMin]]
    set left [expr {$origin_x + round(($x - $offset - $origin_x) / $site_width) * $site_width}]
    set bottom [expr {$origin_y + round(($y - $origin_y) / $row_height) * $row_height}]
    if {!$firm} {
        place_inst -name $name -cell $cell -location [list $left $bottom]
    } else {
        set orient {}
        foreach row [$block getRows] {
            set extent [$row getBBox]
            if {[$extent yMin] != round($bottom * $dbu)} continue
            if {[$extent xMin] > round($left * $dbu) || [$extent xMax] < round($left * $dbu) + [$master getWidth]} continue
            set orient [$row getOrient]
        }
        if {$orient eq {}} { utl::error FLW 987 [format "No row holds clock trunk cell %s at (%.2f, %.2f) um" $name $left $bottom] }
        place_inst -name $name -cell $cell -location [list $left $bottom] -orientation $orient -status FIRM
    }
    set inst [$block findInst $name]
    lappend trunk_cells $inst
    return $inst
}
proc new_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}
# Rows that hold drawn Metal5 wire are kept apart, one use per row, so that no two drawn
# wires meet. A row already taken, or one that does not reach under every given x, moves the
# use to the next row in the given direction, and then to the other side.
proc free_row {y direction xs} {
    upvar used_rows used_rows row_height row_height core core
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set origin_y [micron [$core yMin]]
    set start [expr {round(($y - $origin_y) / $row_height)}]
    foreach step [concat [lmap k {0 1 2 3 4 5 6 7 8 9 10} { expr {$k * $direction} }] \
            [lmap k {1 2 3 4 5 6 7 8 9 10} { expr {-$k * $direction} }]] {
        set row [expr {$start + $step}]
        if {[lsearch -exact $used_rows $row] >= 0} continue
        set bottom [expr {round(($origin_y + $row * $row_height) * $dbu)}]
        set covered 1
        foreach x $xs {
            set found 0
            foreach site_row [$block getRows] {
                set extent [$site_row getBBox]
                if {[$extent yMin] == $bottom && [$extent xMin] <= round(($x - 15) * $dbu) && [$extent xMax] >= round(($x + 15) * $dbu)} { set found 1 }
            }
            if {!$found} { set covered 0 }
        }
        if {!$covered} continue
        lappend used_rows $row
        return [expr {$origin_y + $row * $row_height}]
    }
    utl::error FLW 988 [format "No free row for the clock trunk near y = %.2f um" $y]
}

# ROOT AND SPINES
# The root sits at the clock pin on the south edge and climbs its own track to the root row,
# under the lowest branch row. There one driver per column feeds, two rows further up, the
# two drivers that start the column's spines to the north. That level leaves room on the root
# net for the clock gates.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_track [spine_track [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]]
set root [new_buffer clk_core_root $trunk_cell X $root_track [free_row [expr {[micron [$core yMin]] + $row_height}] 1 [list $root_track]]]
foreach iterm [$port_net getITerms] { $iterm disconnect }
[$root findITerm A] connect $port_net
set root_net [new_net clk_core_trunk $root]

set all_tracks [concat {*}$columns]
set foot_y [free_row [expr {[lindex $rows 0 0] - 2 * $row_height}] -1 $all_tracks]
set root_y [free_row [expr {$foot_y - 2 * $row_height}] -1 $all_tracks]
set spine_nets {}
set column_nets {}
for {set spine 0} {$spine < $spine_count} {incr spine} {
    set column [new_buffer clk_core_column_$spine $trunk_cell X [lindex $columns $spine 2] $root_y]
    [$column findITerm A] connect $root_net
    set column_net [new_net clk_core_column_$spine $column]
    lappend column_nets $column_net
    set pair {}
    foreach part {0 1} {
        set name clk_core_spine_${spine}_$part
        set driver [new_buffer $name $trunk_cell X [lindex $columns $spine $part] $foot_y]
        [$driver findITerm A] connect $column_net
        lappend pair [new_net $name $driver]
    }
    lappend spine_nets $pair
}

# BRANCHES AND TAPS
# Each branch buffer sits on its spine and each tap at the middle of a compact group of the
# branch's sinks.
set tap_nets {}
set index 0
foreach row $rows {
    lassign $row y members
    set part [expr {$index >= $half}]
    set y [free_row $y [expr {$part ? 1 : -1}] [lmap column $columns { lindex $column $part }]]
    set groups [lrepeat $spine_count {}]
    foreach sink $members {
        set spine [spine_of [lindex $sink 0]]
        lset groups $spine [linsert [lindex $groups $spine] end $sink]
    }
    for {set spine 0} {$spine < $spine_count} {incr spine} {
        set group [lindex $groups $spine]
        if {![llength $group]} continue
        set name clk_core_branch_${index}_$spine
        set branch [new_buffer $name $trunk_cell A [lindex $columns $spine $part] $y]
        [$branch findITerm A] connect [lindex $spine_nets $spine $part]
        set branch_net [new_net $name $branch]

        set count [expr {min($taps_per_branch, max(1, int(round(double([llength $group]) / $sinks_per_tap))))}]
        set tap 0
        foreach cluster [bisect $group $count] {
            set tap_name clk_core_tap_${index}_${spine}_$tap
            set tap_inst [new_buffer $tap_name $tap_cell X [median [lmap sink $cluster { lindex $sink 0 }]] \
                [median [lmap sink $cluster { lindex $sink 1 }]] 0]
            [$tap_inst findITerm A] connect $branch_net
            set tap_net [new_net $tap_name $tap_inst]
            foreach sink $cluster { [lindex $sink 2] connect $tap_net }
            lappend tap_nets $tap_net
            incr tap
        }
        utl::info FLW 983 [format "Branch %s at y = %.1f um: %d sinks on %d taps" $name $y [llength $group] $count]
    }
    incr index
}

# MEMORY FEEDS
# The memories hang two levels above the taps, on their column's feed run, through a buffer
# of their own in front of their clock pins; the tree hook later pads each to its aim. The
# buffer stands clear of the macro's halo and takes a row of its own for its Metal5 spur.
dict for {memory pins} $memories {
    set instance [$block findInst $memory]
    set x [median [lmap pin $pins { lindex $pin 0 }]]
    set y [median [lmap pin $pins { lindex $pin 1 }]]
    set box [$instance getBBox]
    set halo_box [$instance getHalo]
    set halo [micron [tcl::mathfunc::max [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]]]
    if {$y > [micron [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        set feed_y [free_row [expr {[micron [$box yMax]] + $halo + $row_height}] 1 [list $x]]
    } else {
        set feed_y [free_row [expr {[micron [$box yMin]] - $halo - 2 * $row_height}] -1 [list $x]]
    }
    set stem [regsub -all {[^A-Za-z0-9_]} [lindex [split $memory .] 0] _]
    set buffer [new_buffer clk_core_memory_$stem $tap_cell A $x $feed_y]
    [$buffer findITerm A] connect [lindex $column_nets [spine_of $x]]
    set memory_net [new_net clk_core_memory_$stem $buffer]
    foreach pin $pins { [lindex $pin 2] connect $memory_net }
}

# Hangs sinks on a net through taps of about the given size, at compact groups of them, with
# a level of buffers between where one level of eight taps is not enough. Returns the tap count.
proc distribute {stem net sinks size} {
    upvar tap_nets tap_nets trunk_cells trunk_cells core core site_width site_width row_height row_height
    upvar trunk_cell trunk_cell tap_cell tap_cell
    set count [expr {max(1, int(round(double([llength $sinks]) / $size)))}]
    if {$count <= 8} {
        set index 0
        foreach cluster [bisect $sinks $count] {
            set tap [new_buffer ${stem}_tap_$index $tap_cell X [median [lmap sink $cluster { lindex $sink 0 }]] \
                [median [lmap sink $cluster { lindex $sink 1 }]] 0]
            [$tap findITerm A] connect $net
            set tap_net [new_net ${stem}_tap_$index $tap]
            foreach sink $cluster { [lindex $sink 2] connect $tap_net }
            lappend tap_nets $tap_net
            incr index
        }
        return $count
    }
    set total 0
    set index 0
    foreach cluster [bisect $sinks [expr {min(8, int(ceil($count / 8.0)))}]] {
        set buffer [new_buffer ${stem}_$index $trunk_cell X [median [lmap sink $cluster { lindex $sink 0 }]] \
            [median [lmap sink $cluster { lindex $sink 1 }]] 0]
        [$buffer findITerm A] connect $net
        incr total [distribute ${stem}_$index [new_net ${stem}_$index $buffer] $cluster $size]
        incr index
    }
    return $total
}

# CLOCK GATES
# A gate's registers lie all over the core, near the memories they capture, so a tree built
# from the gate alone runs deep and late. Each gate hangs straight on the root net instead,
# moved to a row of its own for its spur, and drives one buffer beside it. That buffer feeds
# gated taps at compact groups of about twenty of the gate's registers, through a level of
# buffers where eight taps are not enough, and the tree builder builds below those taps as
# below the others. The gate and its buffer stand in for the column and spine levels, so
# gated and other registers see about the same clock.
set gated_sinks_per_tap 20
set gate_index 0
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    lassign [sink_of $clock_pin] x y
    set part [expr {$y > $middle_y}]
    set gate_y [free_row $y [expr {$part ? 1 : -1}] [list $x]]
    lassign [$gate getLocation] left
    place_inst -name [$gate getName] -location [list [micron $left] $gate_y] \
        -orientation [expr {round(($gate_y - [micron [$core yMin]]) / $row_height) % 2 ? "MX" : "R0"}] -status FIRM
    $clock_pin connect $root_net

    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend gated [sink_of $iterm] }
    }
    foreach sink $gated { [lindex $sink 2] disconnect }
    set name clk_core_gate_$gate_index
    set driver [new_buffer $name $trunk_cell A $x [expr {$gate_y + ($part ? 1 : -1) * $row_height}] 0]
    [$driver findITerm A] connect $gated_net
    set driver_net [new_net $name $driver]
    set count [distribute clk_core_gated_$gate_index $driver_net $gated $gated_sinks_per_tap]
    utl::info FLW 986 [format "Clock gate %s: %d registers on %d gated taps" [$gate getName] [llength $gated] $count]
    incr gate_index
}

foreach net [concat [list $root_net] $column_nets {*}$spine_nets] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} { utl::error FLW 985 "Clock net [$net getName] drives $loads loads, over the fanout limit" }
}
global_connect
detailed_placement
set_dont_touch [concat $trunk_cells $gates]

# LEAF TREES
# The tree builder builds only below the taps. The register clock is listed too, because a
# clock left out of the list gets no tree.
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets clk_reg
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $tree_nets]
utl::info FLW 984 "Clock trunk: $spine_count spine columns, [llength $rows] branch rows, [llength $tap_nets] taps, [dict size $memories] memory buffers"
