# Reads the distance from each signal port to its register in a layout database, for the speed run
# records: the issue of release 1.3 asks that port flops stand beside their pins.
#   env: LAYOUT_DEF (placed or routed DEF), FLOW_HOME, PDK_ROOT (for the LEFs), OUT (TSV, one
#   row per port and register or logic cell reached)
# From an input port the script follows the net forward, and from an output port backward,
# through buffers, inverters, delay and antenna cells, to the first register. A port whose net
# reaches other logic first is listed as "logic" with the first such cell; clock and reset ports
# are left out by name (their nets are trees). The distance is the Manhattan distance from the
# port pin's centre to the register pin's centre, in um. The summary goes to stdout.
# Exits with an error when a port is not placed or a cell on its path has no master.

foreach name {LAYOUT_DEF FLOW_HOME PDK_ROOT OUT} {
    if {![info exists ::env($name)]} { error "port_distance: $name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_wire_cell {master} { regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master }
proc is_register {master} { regexp {^sg13g2_(s?df|dl[lh])} $master }
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance_um {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}
proc signal_iterms {net io} {
    set found {}
    foreach it [$net getITerms] {
        set mt [$it getMTerm]
        if {[$mt getSigType] ne "SIGNAL"} { continue }
        if {[$mt getIoType] eq $io} { lappend found $it }
    }
    return $found
}
# Walks from a net in one direction. Returns a list of {kind instance master iterm hops}.
proc walk {net dir hops seen} {
    set io [expr {$dir eq "in" ? "INPUT" : "OUTPUT"}]
    set out {}
    foreach it [signal_iterms $net $io] {
        set inst [$it getInst]
        set master [[$inst getMaster] getName]
        if {$master eq ""} { error "port_distance: [$inst getName] has no master" }
        if {[is_register $master]} {
            lappend out [list register [$inst getName] $master $it $hops]
        } elseif {[is_wire_cell $master]} {
            if {[string match sg13g2_antenna* $master]} { continue }
            if {[dict exists $seen [$inst getName]]} { continue }
            dict set seen [$inst getName] 1
            # through the cell: its output net going forward, its input net going backward
            set next_io [expr {$dir eq "in" ? "OUTPUT" : "INPUT"}]
            foreach other [$inst getITerms] {
                set mt [$other getMTerm]
                if {[$mt getSigType] ne "SIGNAL" || [$mt getIoType] ne $next_io} { continue }
                set n [$other getNet]
                if {$n eq "NULL"} { continue }
                lappend out {*}[walk $n $dir [expr {$hops + 1}] $seen]
            }
        } else {
            lappend out [list logic [$inst getName] $master $it $hops]
        }
    }
    return $out
}

set skip {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en}
set fh [open $::env(OUT) w]
puts $fh "port\tdirection\tkind\tcell\tmaster\thops\tdistance_um"
set worst_reg 0.0; set worst_port ""; set n_reg 0; set n_logic 0; set n_none 0
set dist_list {}
foreach bt [$block getBTerms] {
    set name [$bt getName]
    if {[$bt getSigType] ne "SIGNAL"} { continue }
    if {[lsearch -exact $skip $name] >= 0} { continue }
    set net [$bt getNet]
    if {$net eq "NULL"} { continue }
    set pins [$bt getBPins]
    if {[llength $pins] == 0} { error "port_distance: port $name has no pin" }
    set pbox [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[lindex $pins 0] getPlacementStatus] eq "NONE"} { error "port_distance: port $name is not placed" }
    set pc [centre $pbox]
    set dir [expr {[$bt getIoType] eq "INPUT" ? "in" : "out"}]
    set reached [walk $net $dir 0 [dict create]]
    if {[llength $reached] == 0} {
        incr n_none
        puts $fh "$name\t$dir\tnone\t-\t-\t-\t-"
        continue
    }
    set port_worst 0.0
    foreach r $reached {
        lassign $r kind inst master it hops
        set d [distance_um $pc [centre [$it getBBox]]]
        puts $fh [format "%s\t%s\t%s\t%s\t%s\t%d\t%.1f" $name $dir $kind $inst $master $hops $d]
        if {$kind eq "register"} {
            incr n_reg
            lappend dist_list $d
            if {$d > $worst_reg} { set worst_reg $d; set worst_port "$name -> $inst" }
        } else {
            incr n_logic
        }
    }
}
close $fh
set dist_list [lsort -real $dist_list]
set count [llength $dist_list]
if {$count == 0} { error "port_distance: no port reached a register" }
set median [lindex $dist_list [expr {$count / 2}]]
set over50 0
foreach d $dist_list { if {$d > 50.0} { incr over50 } }
puts [format "port_distance: %d port-register pairs through wire cells only; median %.1f um, worst %.1f um (%s); %d over 50 um" \
          $count $median $worst_reg $worst_port $over50]
puts "port_distance: $n_logic port-to-logic pairs (combinational port paths), $n_none ports reach nothing"
