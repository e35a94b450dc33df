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

# Splits sinks into at most most groups: the widest group is halved while it is wider than
# span or larger than size, so that a group spans one memory's registers rather than two.
proc compact_groups {sinks span size most} {
    set groups [list $sinks]
    while {[llength $groups] < $most} {
        set widest -1
        set width 0
        set index 0
        foreach group $groups {
            set xs [lmap sink $group { lindex $sink 0 }]
            set ys [lmap sink $group { lindex $sink 1 }]
            set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            if {[llength $group] > 1 && ($extent > $span || [llength $group] > $size) && $extent >= $width} {
                set widest $index
                set width $extent
            }
            incr index
        }
        if {$widest < 0} break
        set groups [concat [lreplace $groups $widest $widest] [bisect [lindex $groups $widest] 2]]
    }
    return $groups
}

# SINKS
# Every load of the clock port before the tree, each at its own pin. Memory clock pins are
# kept apart, one group per memory, and so are the clock gates: the two BIST gates, whose
# registers lie all over the core, and the unit gates, each beside its own register group.
proc sink_of {iterm} {
    set box [$iterm getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
set memories [dict create]
set gates {}
set unit_gates {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        dict lappend memories [[$iterm getInst] getName] [sink_of $iterm]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]] && [string match u_mbist.* [[$iterm getInst] getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} {
        lappend unit_gates [sink_of $iterm]
    } else {
        lappend sinks [sink_of $iterm]
    }
}
utl::info FLW 980 "clk_core: [llength $sinks] register sinks, [llength $unit_gates] unit clock gates, [llength $gates] BIST clock gates, [dict size $memories] memories"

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
# The trunk nets above the branch rows are drawn before detailed routing. Their TopMetal1
# tracks keep twice the rule's spacing from the supply straps, and the trunk cells are placed
# with their pins on their track.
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
# Nearest free track to x, within the given bounds. A track that is taken keeps the next
# two on either side free as well, so that two drawn runs stay a rule's width and spacing apart.
set taken_tracks {}
proc spine_track {x {least {}} {most {}}} {
    upvar spine_tracks spine_tracks taken_tracks taken_tracks
    set best {}
    foreach track $spine_tracks {
        if {$least ne {} && $track < $least} continue
        if {$most ne {} && $track > $most} continue
        set free 1
        foreach taken $taken_tracks {
            if {abs($track - $taken) < 13.0} { set free 0 }
        }
        if {!$free} continue
        if {$best eq {} || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    if {$best eq {}} { utl::error FLW 981 [format "No free TopMetal1 track for the clock trunk near x = %.2f um" $x] }
    lappend taken_tracks $best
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

# Each unit gate joins the branch row nearest to it.
foreach gate $unit_gates {
    set nearest 0
    set index 0
    foreach row $rows {
        if {abs([lindex $row 0] - [lindex $gate 1]) < abs([lindex $rows $nearest 0] - [lindex $gate 1])} { set nearest $index }
        incr index
    }
    lset rows $nearest 1 [linsert [lindex $rows $nearest 1] end $gate]
}
set half [expr {([llength $rows] + 1) / 2}]
set middle_y [expr {([lindex $rows [expr {$half - 1}] 0] + [lindex $rows $half 0]) / 2}]

# TRUNK CELLS
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set site_width [micron [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_cells {}
set used_rows [dict create]

# Places a new buffer with the given pin centred on x, in the row nearest y, and returns it.
# A buffer that carries drawn trunk wire is placed firm in the row's own orientation, so that
# legalizing moves the other cells instead; that row must then exist under it.
# The cell takes a suffix, since a Verilog netlist cannot give a net and an instance one name.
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
        place_inst -name ${name}_buf -cell $cell -location [list $left $bottom]
    } else {
        set orient {}
        foreach row [$block getRows] {
            set extent [$row getBBox]
            if {[$extent yMin] != round($bottom * $dbu)} continue
            if {[$extent xMin] > round($left * $dbu) || [$extent xMax] < round($left * $dbu) + [$master getWidth]} continue
            set orient [$row getOrient]
        }
        if {$orient eq {}} { utl::error FLW 987 [format "No row holds clock trunk cell %s at (%.2f, %.2f) um" $name $left $bottom] }
        place_inst -name ${name}_buf -cell $cell -location [list $left $bottom] -orientation $orient -status FIRM
    }
    set inst [$block findInst ${name}_buf]
    lappend trunk_cells $inst
    return $inst
}
proc new_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}
# Rows that hold drawn Metal5 wire are shared out by stretches, so that no two drawn wires
# meet: a use takes the stretch between the given x bounds, or the whole row. A row whose
# stretch is taken, or that does not reach a given distance to both sides of every given x,
# moves the use to the next row in the given direction, and then to the other side.
proc free_row {y direction xs {reach 15} {stretch {}}} {
    upvar used_rows used_rows row_height row_height core core
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set origin_y [micron [$core yMin]]
    if {$stretch eq {}} { set stretch {-1e9 1e9} }
    lassign $stretch low high
    set start [expr {round(($y - $origin_y) / $row_height)}]
    set steps {}
    for {set k 0} {$k <= 40} {incr k} { lappend steps [expr {$k * $direction}] }
    for {set k 1} {$k <= 40} {incr k} { lappend steps [expr {-$k * $direction}] }
    foreach step $steps {
        set row [expr {$start + $step}]
        set free 1
        if {[dict exists $used_rows $row]} {
            foreach {taken_low taken_high} [dict get $used_rows $row] {
                if {$low < $taken_high + 2 && $high > $taken_low - 2} { set free 0 }
            }
        }
        if {!$free} continue
        set bottom [expr {round(($origin_y + $row * $row_height) * $dbu)}]
        set covered 1
        foreach x $xs {
            set found 0
            foreach site_row [$block getRows] {
                set extent [$site_row getBBox]
                if {[$extent yMin] == $bottom && [$extent xMin] <= round(($x - $reach) * $dbu) && [$extent xMax] >= round(($x + $reach) * $dbu)} { set found 1 }
            }
            if {!$found} { set covered 0 }
        }
        if {!$covered} continue
        dict lappend used_rows $row $low $high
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
set unit_gate_insts {}
set unit_gate_index 0
set gate_taps {}
set leaf_cell sg13g2_buf_8
set gated_leaf_span 100.0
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

        set registers {}
        set unit_group {}
        foreach sink $group {
            if {[regexp {^sg13g2_(slgcp|lgcp)_} [[[[lindex $sink 2] getMTerm] getMaster] getName]]} {
                lappend unit_group $sink
            } else {
                lappend registers $sink
            }
        }
        set group $registers
        set count [expr {[llength $group] ? min($taps_per_branch, max(1, int(round(double([llength $group]) / $sinks_per_tap)))) : 0}]

        # UNIT GATES
        # A unit gate hangs on the branch in place of a tap, where global placement put it. Its
        # registers are split into compact groups of up to eight within 100 um, each driven by a
        # leaf buffer, and up to eight leaves hang on a tap buffer beside the gate, so that the
        # gate's small cell drives only the short wire to its taps. The tree builder would put
        # two more levels under a gate whose registers are spread over its unit, so the gated
        # registers get the same tap and leaf levels as the others, one gate delay later. Gates
        # beyond the branch's eight loads go on a second branch buffer of the same row and spine.
        set gate_nets [list $branch_net]
        set room [expr {8 - $count}]
        set extra 0
        foreach sink $unit_group {
            if {!$room} {
                incr extra
                set extra_name ${name}_$extra
                set track [lindex $columns $spine $part]
                set extra_branch [new_buffer $extra_name $trunk_cell A $track [free_row $y [expr {$part ? 1 : -1}] \
                    [list $track] 15 [list [expr {$track - 15}] [expr {$track + 15}]]]]
                [$extra_branch findITerm A] connect [lindex $spine_nets $spine $part]
                lappend gate_nets [new_net $extra_name $extra_branch]
                set room 8
            }
            set gate [[lindex $sink 2] getInst]
            [lindex $sink 2] connect [lindex $gate_nets end]
            incr room -1
            set gated_net [[$gate findITerm GCLK] getNet]
            set gated_sinks {}
            foreach load [$gated_net getITerms] {
                if {![$load isInputSignal]} continue
                lappend gated_sinks [sink_of $load]
                $load disconnect
            }
            set leaves [compact_groups $gated_sinks $gated_leaf_span 8 [llength $gated_sinks]]
            set tap_count [expr {int(ceil([llength $leaves] / 8.0))}]
            set leaf 0
            foreach gated_cluster [bisect [lmap leaf_group $leaves { list [median [lmap member $leaf_group { lindex $member 0 }]] \
                    [median [lmap member $leaf_group { lindex $member 1 }]] $leaf_group }] $tap_count] {
                set tap_name clk_core_unit_gate_${unit_gate_index}_[llength $gate_taps]
                set tap_inst [new_buffer $tap_name $tap_cell A [lindex $sink 0] [lindex $sink 1] 0]
                [$tap_inst findITerm A] connect $gated_net
                set tap_net [new_net $tap_name $tap_inst]
                lappend gate_taps $tap_net
                foreach leaf_group $gated_cluster {
                    lassign $leaf_group leaf_x leaf_y leaf_members
                    set leaf_name clk_core_unit_leaf_${unit_gate_index}_$leaf
                    set leaf_inst [new_buffer $leaf_name $leaf_cell A $leaf_x $leaf_y 0]
                    [$leaf_inst findITerm A] connect $tap_net
                    set leaf_net [new_net $leaf_name $leaf_inst]
                    foreach member $leaf_members { [lindex $member 2] connect $leaf_net }
                    incr leaf
                }
            }
            lappend unit_gate_insts $gate
            incr unit_gate_index
        }
        if {!$count} {
            utl::info FLW 990 [format "Branch %s at y = %.1f um: %d unit gates on %d branch buffers" $name $y \
                [llength $unit_group] [llength $gate_nets]]
            continue
        }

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
        utl::info FLW 983 [format "Branch %s at y = %.1f um: %d sinks on %d taps, %d unit gates on %d branch buffers" \
            $name $y [llength $group] $count [llength $unit_group] [llength $gate_nets]]
    }
    incr index
}

# MEMORY FEEDS
# The memories hang two levels above the taps, on their column's feed run, through a buffer
# of their own in front of their clock pins; the tree hook later pads each to its aim. The
# buffer stands clear of the macro's halo and takes a row of its own for its Metal5 spur.
# The head and tail memories read in up to 7.2 ns and need about 0.5 ns more early clock
# than the capture flops' earliest arrival, more than the column level gives them, so their
# buffers hang one level higher, on the root net. A trial that hung every two-port memory on
# two memory roots beside the root made the northern ones later, through Metal5 spurs across
# the core's width (run record Speed 02).
dict for {memory pins} $memories {
    set instance [$block findInst $memory]
    set x [median [lmap pin $pins { lindex $pin 0 }]]
    set y [median [lmap pin $pins { lindex $pin 1 }]]
    set box [$instance getBBox]
    set halo_box [$instance getHalo]
    set halo [micron [tcl::mathfunc::max [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]]]
    set track [lindex $columns [spine_of $x] 2]
    set stretch [list [expr {min($x, $track) - 15}] [expr {max($x, $track) + 15}]]
    if {$y > [micron [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        set feed_y [free_row [expr {[micron [$box yMax]] + $halo + $row_height}] 1 [list $x] 15 $stretch]
    } else {
        set feed_y [free_row [expr {[micron [$box yMin]] - $halo - 2 * $row_height}] -1 [list $x] 15 $stretch]
    }
    set stem [regsub -all {[^A-Za-z0-9_]} [lindex [split $memory .] 0] _]
    set buffer [new_buffer clk_core_memory_$stem $tap_cell A $x $feed_y]
    if {[string match RM_IHPSG13_2P_512x32_* [[$instance getMaster] getName]]} {
        [$buffer findITerm A] connect $root_net
    } else {
        [$buffer findITerm A] connect [lindex $column_nets [spine_of $x]]
    }
    set memory_net [new_net clk_core_memory_$stem $buffer]
    foreach pin $pins { [lindex $pin 2] connect $memory_net }
}

# CLOCK GATES
# A gate's registers lie all over the core, near the memories they capture, so a tree built
# from the gate alone runs deep and late. Each gate hangs straight on the root net instead,
# moved onto the root's track in a row of its own, and its clock is carried like the main
# one. A buffer beside the gate drives two gated drivers per spine column, one for the
# registers of each half of the core, and each of those a TopMetal1 run of its own in the
# column with up to eight gated taps on Metal5 spurs. A tap takes up to eight registers
# within 100 um and drives them itself; only a larger group gets a tree below it. The gate,
# its buffer and the gated driver stand in for the column, spine and branch levels, so gated
# and other registers see about the same clock. The BIST capture flops of the two-port
# memories stand in lines in front of the output pins, 21 to 24 um apart, and each tap's spur
# takes a row stretch of its own, so a gated run gets at most four taps, which the rows of a
# link channel can hold. A tap of more than eight registers gets a tree from the builder.
set gated_span 200.0
set gated_taps_per_run 4
set gate_index 0
set gated_nets {}
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    lassign [sink_of $clock_pin] x y
    set direction [expr {$y > $middle_y ? 1 : -1}]
    # Global placement may leave the gate in a street between memories, where the root's track
    # crosses no row, so the search starts from the nearest branch row.
    set start [lindex $rows 0 0]
    foreach row $rows {
        if {abs([lindex $row 0] - $y) < abs($start - $y)} { set start [lindex $row 0] }
    }
    set gate_y [free_row $start $direction [list $root_track] 15 [list [expr {$root_track - 15}] [expr {$root_track + 15}]]]
    set pin_box [[$clock_pin getMTerm] getBBox]
    set left [expr {$root_track - [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    set left [expr {[micron [$core xMin]] + round(($left - [micron [$core xMin]]) / $site_width) * $site_width}]
    place_inst -name [$gate getName] -location [list $left $gate_y] \
        -orientation [expr {round(($gate_y - [micron [$core yMin]]) / $row_height) % 2 ? "MX" : "R0"}] -status FIRM
    $clock_pin connect $root_net

    set gated_net [[$gate findITerm GCLK] getNet]
    set gated [lrepeat [expr {2 * $spine_count}] {}]
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [sink_of $iterm]
        set part [expr {2 * [spine_of [lindex $sink 0]] + ([lindex $sink 1] > $middle_y)}]
        lset gated $part [linsert [lindex $gated $part] end $sink]
        $iterm disconnect
    }

    # Gate 0 runs east of each column's lower spine, gate 1 west of its feed run.
    set gated_tracks {}
    foreach column $columns {
        if {$gate_index % 2} {
            set first [spine_track [expr {[lindex $column 0] - 26.0}] {} [expr {[lindex $column 0] - 25.5}]]
            set second [spine_track [expr {$first - 13.0}] {} [expr {$first - 12.5}]]
        } else {
            set first [spine_track [expr {[lindex $column 0] + 26.0}] [expr {[lindex $column 0] + 25.5}]]
            set second [spine_track [expr {$first + 13.0}] [expr {$first + 12.5}]]
        }
        lappend gated_tracks $first $second
    }

    set name clk_core_gate_$gate_index
    set driver_track [spine_track $root_track]
    set driver [new_buffer $name $trunk_cell X $driver_track [free_row $gate_y $direction [list $driver_track] 15 \
        [list [expr {$driver_track - 15}] [expr {$driver_track + 15}]]]]
    [$driver findITerm A] connect $gated_net
    set driver_net [new_net $name $driver]
    lappend gated_nets $driver_net
    set gated_y [free_row $gate_y $direction $gated_tracks]

    set total 0
    foreach members $gated track $gated_tracks part [lsearch -all $gated *] {
        if {![llength $members]} continue
        set name clk_core_gated_${gate_index}_$part
        set run_driver [new_buffer $name $trunk_cell X $track $gated_y]
        [$run_driver findITerm A] connect $driver_net
        set run_net [new_net $name $run_driver]
        lappend gated_nets $run_net

        # Each tap stands at the register nearest the middle of its group, so that it lies
        # in a row of cells, and takes a stretch of a row of its own for its spur.
        set groups [compact_groups $members $gated_span 8 $gated_taps_per_run]
        set tap 0
        foreach cluster $groups {
            set group_x [median [lmap sink $cluster { lindex $sink 0 }]]
            set group_y [median [lmap sink $cluster { lindex $sink 1 }]]
            set nearest [lindex $cluster 0]
            foreach sink $cluster {
                if {abs([lindex $sink 0] - $group_x) + abs([lindex $sink 1] - $group_y) <
                    abs([lindex $nearest 0] - $group_x) + abs([lindex $nearest 1] - $group_y)} { set nearest $sink }
            }
            lassign $nearest tap_x tap_y
            set tap_name ${name}_tap_$tap
            set stretch [list [expr {min($tap_x, $track) - 10}] [expr {max($tap_x, $track) + 10}]]
            set tap_inst [new_buffer $tap_name $tap_cell A $tap_x [free_row $tap_y 1 [list $tap_x] 8 $stretch]]
            [$tap_inst findITerm A] connect $run_net
            set tap_net [new_net $tap_name $tap_inst]
            lappend gate_taps $tap_net
            if {[llength $cluster] <= 8} {
                foreach sink $cluster { [lindex $sink 2] connect $tap_net }
            } else {
                # A larger tap takes leaf buffers over compact groups of up to eight, as a unit
                # gate's tap does. Left to the tree builder, such a tap along a memory's pin edge
                # got a chain of nine buffer levels, and its registers came 0.61 ns after the mean
                # arrival (run record Release 04).
                set leaf 0
                foreach leaf_group [compact_groups $cluster $gated_leaf_span 8 8] {
                    set leaf_name ${tap_name}_leaf_$leaf
                    set leaf_inst [new_buffer $leaf_name $leaf_cell A [median [lmap member $leaf_group { lindex $member 0 }]] \
                        [median [lmap member $leaf_group { lindex $member 1 }]] 0]
                    [$leaf_inst findITerm A] connect $tap_net
                    set leaf_net [new_net $leaf_name $leaf_inst]
                    foreach member $leaf_group { [lindex $member 2] connect $leaf_net }
                    lappend gate_taps $leaf_net
                    incr leaf
                }
            }
            incr tap
        }
        incr total [llength $groups]
    }
    utl::info FLW 986 [format "Clock gate %s: %d registers on %d gated taps" [$gate getName] \
        [llength [concat {*}$gated]] $total]
    incr gate_index
}

foreach net [concat [list $root_net] $column_nets {*}$spine_nets $gated_nets $gate_taps] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} { utl::error FLW 985 "Clock net [$net getName] drives $loads loads, over the fanout limit" }
}
global_connect
detailed_placement
set_dont_touch [concat $trunk_cells $gates $unit_gate_insts]

# LEAF TREES
# The tree builder builds only below the taps. The register clock is listed too, because a
# clock left out of the list gets no tree.
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets clk_reg
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $tree_nets]
utl::info FLW 984 "Clock trunk: $spine_count spine columns, [llength $rows] branch rows, [llength $tap_nets] taps, $unit_gate_index unit gates, [dict size $memories] memory buffers"
