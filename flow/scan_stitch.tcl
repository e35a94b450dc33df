set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set register_chains $::env(SCAN_CHAINS_REG)
set band [expr {round(60.0 * $dbu)}]

# FLOPS BY CLOCK
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}
proc first_stage {inst} {
    regexp {(^|[./])stage1([^0-9]|$)} [$inst getName]
}

set core_flops [scan_flops clk_core]
set register_flops [scan_flops clk_reg]
set clocked [dict create]
foreach inst [concat $core_flops $register_flops] {
    if {[dict exists $clocked [$inst getName]]} { utl::error FLW 931 "Scan: [$inst getName] is clocked by both clocks" }
    dict set clocked [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $clocked [$inst getName]]} {
        utl::error FLW 932 "Scan: [$inst getName] is clocked by neither clk_core nor clk_reg"
    }
}

# ORDER BY LOCATION
# Flops are walked in 60 um bands, alternately east and west, and the walk is cut into
# chains of equal length, so each chain covers one horizontal slab of the core.
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
# A synchronizer's first stage may sit in a chain but must not end one, or its possibly
# metastable output would reach a scan output with no second stage behind it.
proc split_chains {flops count} {
    set chains {}
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set chain [lrange $flops $first $last]
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [first_stage [lindex $chain $end]]} { incr end -1 }
        if {$end < 0 || [first_stage [lindex $chain $end]]} { utl::error FLW 933 "Scan: chain $index has only first stages" }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
        lappend chains $chain
    }
    return $chains
}
set core_chain_count [expr {$chain_count - $register_chains}]
set chains [concat [split_chains [serpentine $core_flops $band] $core_chain_count] \
    [split_chains [serpentine $register_flops $band] $register_chains]]

# STITCH
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { utl::error FLW 934 "Scan: port $name is missing" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# A driver that only held the net constant is removed, with the buffers and ties behind it
# that then drive nothing.
proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^sg13g2_(tie|buf|inv)} [[$driver getMaster] getName]]} {
            utl::error FLW 935 "Scan: [$net getName] is driven by [$driver getName], not by a constant"
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            set loads [llength [lmap term [$input getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
            if {$loads == 0 && ![llength [$input getBTerms]]} {
                remove_constant_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
    }

    # The scan output was tied low in the netlist: its tie cell and any buffer behind it go,
    # and a buffer from the last flop drives the port's net.
    set out_net [port_net "scan_out\[$index\]"]
    remove_constant_driver $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set last [lindex $chain end]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} { [$buffer findITerm $supply] connect [$block findNet $supply] }

    puts $report "chain $index [expr {$index < $core_chain_count ? "clk_core" : "clk_reg"}] [llength $chain] flops: first [[lindex $chain 0] getName] last [$last getName]"
    incr index
}
close $report
puts "Scan stitch: [llength $chains] chains, [llength $core_flops] flops on clk_core and [llength $register_flops] on clk_reg"
