set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE GROUPS
# Groups alternate between the two kinds below, so every second group has a buffer and an
# OAI where the other has an inverter and an AOI. Each group ends with one scan flop.
set group_kinds {
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_2 aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1}
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 buf sg13g2_buf_4 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 flop sg13g2_sdfrbpq_1}
}
set group_size 6
set spare_share 0.01
set tile_um 300.0
set tie_fanout 8

# LOGIC CELLS
# Buffers, ties, fillers and memories do not count, as in the synthesis cell count.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|tie|fill|decap|antenna)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend logic [list $x $y $inst]
}
set group_count [expr {max(1, round($spare_share * [llength $logic] / $group_size))}]

# GROUPS PER TILE
# Tiles of about 300 um take groups in proportion to their logic cells, by largest remainder,
# so the spares follow the logic through the channels, the streets and the lookup band.
set columns [expr {max(1, round([$core dx] / ($tile_um * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($tile_um * $dbu)))}]
set tiles [dict create]
foreach cell $logic {
    lassign $cell x y
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
    dict lappend tiles "$column $row" $cell
}
set shares {}
set given 0
dict for {tile cells} $tiles {
    set exact [expr {double($group_count) * [llength $cells] / [llength $logic]}]
    set whole [expr {int($exact)}]
    lappend shares [list $tile $whole [expr {$exact - $whole}]]
    incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $group_count} {incr index} {
    lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
    incr given
}

# ANCHORS
# A tile's cells are cut by x into as many parts as it has groups, and each group goes to the
# logic cell nearest the centroid of its part. Anchoring on a placed cell keeps a group out of
# the memory halos.
set anchors {}
foreach share $shares {
    lassign $share tile count
    if {!$count} continue
    set cells [lsort -integer -index 0 [dict get $tiles $tile]]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $cells [expr {$part * [llength $cells] / $count}] [expr {($part + 1) * [llength $cells] / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $members {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set mean_x [expr {$sum_x / [llength $members]}]
        set mean_y [expr {$sum_y / [llength $members]}]
        set best {}
        set best_distance {}
        foreach cell $members {
            set distance [expr {hypot([lindex $cell 0] - $mean_x, [lindex $cell 1] - $mean_y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $cell
                set best_distance $distance
            }
        }
        lappend anchors [lrange $best 0 1]
    }
}
set anchors [lsort -integer -index 0 [lsort -integer -index 1 $anchors]]

# CONNECTIONS
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} { utl::error FLW 941 "Spare cells: clk_core or scan_en has no net" }
proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 942 "Spare cells: $name is not in the libraries" }
    return $master
}
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# One placed cell of a group, to the east of the one before it.
proc add_cell {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach supply {VDD VSS} { [$inst findITerm $supply] connect [$block findNet $supply] }
    return $inst
}
# A net never takes its cell's name, because the written netlist would declare a wire and an
# instance of one name, which netlist readers refuse.
proc tie {block master name x y pin} {
    set inst [add_cell $block $master $name $x $y]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    return $net
}

# SPARES
# Gate inputs share tie-low cells of at most eight loads. The flop has its own tie-low on D and
# tie-high on RESET_B, takes scan_en and clk_core like every register, and is stitched into a
# chain by the scan step that follows. It stays free of dont_touch, which would stop the tree
# builder.
set tielo [master_of sg13g2_tielo]
set tiehi [master_of sg13g2_tiehi]
set counts [dict create]
set group 0
foreach anchor $anchors {
    lassign $anchor x y
    set gates {}
    set gate_pins {}
    foreach {kind name} [lindex $group_kinds [expr {$group % [llength $group_kinds]}]] {
        set master [master_of $name]
        set inst [add_cell $block $master spare_${group}_$kind $x $y]
        set x [expr {$x + [$master getWidth]}]
        dict incr counts $name
        if {$kind ne "flop"} {
            lappend gates $inst
            lappend gate_pins {*}[signal_inputs $inst]
            continue
        }
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm D] connect [tie $block $tielo spare_${group}_flop_tielo $x $y L_LO]
        set x [expr {$x + [$tielo getWidth]}]
        [$inst findITerm RESET_B] connect [tie $block $tiehi spare_${group}_flop_tiehi $x $y L_HI]
        set x [expr {$x + [$tiehi getWidth]}]
    }
    for {set first 0} {$first < [llength $gate_pins]} {incr first $tie_fanout} {
        set net [tie $block $tielo spare_${group}_tielo_[expr {$first / $tie_fanout}] $x $y L_LO]
        set x [expr {$x + [$tielo getWidth]}]
        foreach iterm [lrange $gate_pins $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
    }
    foreach inst $gates { $inst setDoNotTouch 1 }
    incr group
}

set mix [join [lmap {name count} $counts { format "%d %s" $count $name }] {, }]
utl::info FLW 943 "Spare cells: $group groups in $columns x $rows tiles for [llength $logic] logic cells: $mix"
