set failed 0
set open_keys {}
proc rule {name ok detail} {
    global failed open_keys
    if {!$ok && $name in $open_keys} {
        puts [format "%-4s %-22s %s (listed in signoff/pending)" OPEN $name $detail]
        return
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set failed 1 }
}
proc setting {text name} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} { error "$name is not set in the flow settings" }
    string trim $value
}

# INPUTS
set project [file dirname [file dirname [file normalize [info script]]]]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project/flow/config.mk"}]

# A miss that signoff/pending lists under the rule's name, as the first word of a row without a
# colon, is printed as OPEN and does not fail the check.
set pending_file [expr {[info exists ::env(LAYOUT_PENDING)] ? $::env(LAYOUT_PENDING) : "$project/signoff/pending"}]
if {[catch {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {$key ne "" && [string first : $key] < 0} { lappend open_keys $key }
    }
    close $stream
} message]} {
    rule inputs 0 "pending list not read: $message"
    exit 1
}
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
    rule inputs 0 "no readable DEF in LAYOUT_DEF"
    exit 1
}
if {[catch {
    set config [read [open $config_file]]
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
        read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
    }
    read_def $::env(LAYOUT_DEF)
    set utilization_target [setting $config CORE_UTILIZATION_TARGET]
    set aspect_target [setting $config CORE_ASPECT_TARGET]
    set frozen_core [setting $config FROZEN_CORE_SIZE]
    set halo_um [lindex [setting $config MACRO_PLACE_HALO] 0]
    set chain_count [setting $config SCAN_CHAINS]
    set register_chains [setting $config SCAN_CHAINS_REG]
    set min_layer [setting $config MIN_ROUTING_LAYER]
    set max_layer [setting $config MAX_ROUTING_LAYER]
} message]} {
    rule inputs 0 $message
    exit 1
}
rule inputs 1 "[file tail $::env(LAYOUT_DEF)] and [file tail $config_file]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
    }
}
proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight]}
}

# UTILIZATION AND OUTLINE
# Placement adds ties, port buffers and repair buffers to the outline sized at the target,
# so up to six points above it are accepted, and none below one point under it.
set used 0.0
foreach inst [concat $macros $cells] { set used [expr {$used + [area $inst]}] }
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
rule utilization [expr {$utilization >= $utilization_target - 0.01 && $utilization <= $utilization_target + 0.06}] \
    [format "%.3f of the core (target %.2f, cells and macros)" $utilization $utilization_target]
lassign $frozen_core frozen_width frozen_height
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
rule frozen_outline [expr {abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005}] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um (frozen core %.2f x %.2f um)" $core_width $core_height \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $frozen_width $frozen_height]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
rule aspect_ratio [expr {abs($die_aspect / $aspect_target - 1) <= 0.01 && abs($core_aspect / $aspect_target - 1) <= 0.01}] \
    [format "die %.3f, core %.3f (target %.2f)" $die_aspect $core_aspect $aspect_target]

# KEEP-OUTS
set halo [expr {round($halo_um * $dbu)}]
set missing {}
set intruders 0
foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        lappend missing [$inst getName]
    }
}
foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
    set cell_box [$cell getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
            [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            incr intruders
            if {$intruders <= 3} { puts "     [$cell getName] lies in the keep-out of [$inst getName]" }
        }
    }
}
rule keep_outs [expr {[llength $macros] == 14 && ![llength $missing] && !$intruders}] \
    "[llength $macros] macros, [llength $missing] without a ${halo_um} um halo, $intruders cells inside a keep-out"

# MACRO ORIENTATION
# The pin edge is found from the master's signal pins. Macros in the upper half must face
# south and those in the lower half north, each with a channel of two halos at that edge.
set wrong {}
foreach inst $macros {
    set master [$inst getMaster]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box yMin] < [$master getHeight] / 2} { incr low } else { incr high }
    }
    set orient [$inst getOrient]
    set bottom_pins [expr {$low > $high}]
    set box [$inst getBBox]
    set upper [expr {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2}]
    set faces_south [expr {($orient eq "R0") == $bottom_pins}]
    set room [expr {$faces_south ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if {$orient ni {R0 MX} || $faces_south != $upper || $room < 2 * $halo} {
        lappend wrong "[$inst getName] $orient"
    }
}
rule macro_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "faults: [join $wrong {, }]" : "[llength $macros] macros in R0 or MX, pins towards their channel"}]

# PIN SIDES
# Each prefix has its edge; classifier pins lie between the flow-table rows, register pins
# over the street between the second and third link memories of the north row.
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
    }
    error "no macro $pattern"
}
set misplaced {}
set count 0
if {[catch {
    set band_low [[macro_box u_ft_w1b0*] yMax]
    set band_high [[macro_box u_ft_w0b0*] yMin]
    set street_low [[macro_box u_link1*] xMax]
    set street_high [[macro_box u_link2*] xMin]
} message]} {
    rule pin_sides 0 $message
} else {
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set pins [$term getBPins]
        if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
            [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
        switch -glob $name {
            cls_* { set ok [expr {$side eq "west" && $y > $band_low && $y < $band_high}] }
            bw_* - sch_* { set ok [expr {$side eq "east"}] }
            reg_* { set ok [expr {$side eq "north" && $x > $street_low && $x < $street_high}] }
            clk_* - rst_* - test_mode - scan_* - mbist_* { set ok [expr {$side eq "south"}] }
            default { set ok 0 }
        }
        incr count
        if {!$ok} { lappend misplaced "$name on the $side edge" }
    }
    rule pin_sides [expr {![llength $misplaced]}] \
        [expr {[llength $misplaced] ? "[llength $misplaced] faults, such as [join [lrange $misplaced 0 2] {, }]" : "$count ports on their edges"}]
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and scan data pins to its scan
# output; every flop on it must share one clock, traced back to a clock port.
proc passes_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { return "" }
        if {[passes_through $driver]} {
            foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } elseif {[string match sg13g2_*gcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# The scan data pins and the scan output reached from a net through buffers alone.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getBTerms] { if {[string match scan_out* [$term getName]]} { lappend found $term } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[passes_through $inst]} {
                set output [signal_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

set on_chain [dict create]
set per_clock [dict create]
set chain_faults {}
set chains_found 0
for {set index 0} {$index < $chain_count} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { lappend chain_faults "scan_in\[$index\] missing or open"; continue }
    set net [$term getNet]
    set clocks {}
    set last ""
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { lappend chain_faults "chain $index forks or ends open after $length flops"; break }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at [$load getName]" }
            break
        }
        set flop [$load getInst]
        if {[dict exists $on_chain [$flop getName]]} { lappend chain_faults "chain $index loops at [$flop getName]"; break }
        dict set on_chain [$flop getName] $index
        lappend clocks [clock_source $flop]
        set last $flop
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $index ends open at [$flop getName]"; break }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_core clk_reg}} {
        lappend chain_faults "chain $index mixes or lacks clocks: $clocks"
    } else {
        dict incr per_clock [lindex $clocks 0]
    }
    if {$last ne "" && [regexp {(^|[./])stage1([^0-9]|$)} [$last getName]]} {
        lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    incr chains_found
}
set unchained 0
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr unchained }
}
if {$unchained} { lappend chain_faults "$unchained scan flops on no chain" }
set core_chains [expr {[dict exists $per_clock clk_core] ? [dict get $per_clock clk_core] : 0}]
set reg_chains [expr {[dict exists $per_clock clk_reg] ? [dict get $per_clock clk_reg] : 0}]
if {$core_chains != $chain_count - $register_chains || $reg_chains != $register_chains} {
    lappend chain_faults "$core_chains chains on clk_core and $reg_chains on clk_reg"
}
rule scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "$chains_found chains, $core_chains on clk_core and $reg_chains on clk_reg, [dict size $on_chain] flops"}]

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, in the settings and in any routing-layer command of the flow.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_faults {}
if {$min_layer ni $signal_layers || $max_layer ni $signal_layers} { lappend layer_faults "settings give $min_layer to $max_layer" }
foreach script [glob -nocomplain $project/flow/*.tcl] {
    foreach line [split [read [open $script]] \n] {
        if {![regexp {^\s*set_routing_layers\s} $line]} continue
        if {[regexp {\-signal\s+(\S+)} $line -> range] && $range ne {$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)}} {
            lassign [split $range -] low high
            if {$low ni $signal_layers || $high ni $signal_layers} { lappend layer_faults "[file tail $script] routes signals on $range" }
        }
    }
}
rule routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join $layer_faults {; }] : "signals on $min_layer to $max_layer"}]

exit $failed
