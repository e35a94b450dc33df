set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE QUERIES
proc pin_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} { lappend sinks $iterm }
    }
    return $sinks
}

# Nets of a clock from its port down, each with the tree cells it drives: buffers, inverters
# and clock gates pass the clock on, anything else is a sink.
proc tree_cell {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 0 }
    regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]
}
proc clock_nets {block port} {
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![tree_cell $iterm]} { set trunk 0; continue }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        lappend nets $net $trunk
    }
    return $nets
}

# CLOCK PORTS WITHOUT A TREE
# The tree builder may leave a small clock unbuffered, with its registers on the port net.
foreach clock {clk_core clk_reg} {
    set net [[$block findBTerm $clock] getNet]
    if {[llength [clock_sinks $net]] == 0} continue
    insert_buffer -net $clock -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root -net_name ${clock}_root
    utl::info FLW 961 "Clock $clock had registers on its port net; a root buffer was inserted"
}

# PORT BUFFERS
# The scan chains are stitched onto the scan inputs after the ports were buffered, so those
# inputs reach their first flop directly. Every input that drives a cell other than a buffer
# gets one. The buffers that placement put on the other inputs are kept too, since repair at
# 7.143 ns otherwise takes some of them out (19 classifier inputs in run record Speed 02).
set port_buffers {}
set kept {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} $master]} {
            set direct 1
        } elseif {[string match sg13g2_buf* $master] && [[$iterm getInst] getName] ni $kept} {
            lappend kept [[$iterm getInst] getName]
        }
    }
    if {!$direct} continue
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ stem
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name port_${stem} -net_name port_${stem}]
}
if {[llength $port_buffers]} { set_dont_touch $port_buffers }
if {[llength $kept]} { set_dont_touch [get_cells $kept] }
utl::info FLW 965 "Port buffers: [llength $port_buffers] added, [llength $kept] from placement kept through repair"

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# CLOCK WIRE ESTIMATE
# The clock trunk runs on Metal5 and TopMetal1 at twice the minimum width, far below the
# platform's clock wire values, which would put every memory behind its aim. Clock wire is
# estimated with Metal5's values instead.
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# USEFUL SKEW AT THE MEMORIES
# Each memory's clock is aimed ahead of the earliest flop that captures its outputs by the
# memory's own read budget: its clock-to-output at the placed load (slow corner, late
# derate, as the timer gives it), the capture flop's setup, the stub to that flop and the
# setup uncertainty, less the period, and 0.25 ns more, because a padded memory's clock read
# 0.2 ns later at sign-off than in this estimate (run record Speed 02). Each memory has its own buffer, two
# levels above the taps or, for the head and tail memories, on the root net. Buffers
# inserted beside it, before the memory's pins, pad an arrival that is too early up to the
# aim, because a tree level is coarser than the aim.
# A memory whose read fits the period keeps a floor of early clock, so that its address and
# data meet the fast corner's hold (up to 0.64 ns in the kit's Liberty) through the launch
# registers' own delay rather than through delay cells at its pin edge.
set period [get_property [get_clocks clk_core] period]
set ::capture_setup 0.35
set ::stub_wire 0.05
set ::setup_uncertainty 0.25
set early_floor 0.3
set estimate_margin 0.25

# Capture flops of one output pin. Placement repair can put a buffer between the pin and its
# flops, so buffers and inverters are followed for a few levels.
proc capture_clock_pins {pin} {
    set found {}
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    for {set level 0} {$level < 4 && [llength $loads]} {incr level} {
        set next {}
        foreach load $loads {
            set instance [get_property $load instance]
            set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
            if {[llength $clock_pin]} {
                lappend found $clock_pin
            } elseif {[regexp {^sg13g2_(buf|inv)_} [get_property $instance ref_name]]} {
                foreach output [get_pins -quiet [get_full_name $instance]/* -filter "direction == output"] {
                    lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                }
            }
        }
        set loads $next
    }
    return $found
}

proc memory_read_budget {memory period} {
    global capture_setup stub_wire setup_uncertainty
    set clock_arrival [pin_arrival $memory/[lindex [dict get $::memory_pins $memory] 0]]
    set output_arrival 0.0
    set capture_arrival {}
    foreach pin [get_pins $memory/*_DOUT*] {
        set output_arrival [expr {max($output_arrival, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        foreach clock_pin [capture_clock_pins $pin] {
            lappend capture_arrival [get_property $clock_pin arrival_max_rise]
        }
    }
    if {![llength $capture_arrival]} { utl::error FLW 969 "$memory: no capture flop found behind its outputs" }
    set clock_to_output [expr {$output_arrival - $clock_arrival}]
    set early [expr {$clock_to_output + $capture_setup + $stub_wire + $setup_uncertainty - $period}]
    list $clock_to_output $early [tcl::mathfunc::min {*}$capture_arrival]
}

set ::memory_pins {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set instance [get_property $pin instance]
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
        dict lappend ::memory_pins [get_full_name $instance] [get_property $pin name]
    }
}
set memory_pins $::memory_pins
set memory_aims {}
dict for {memory pins} $memory_pins {
    lassign [memory_read_budget $memory $period] clock_to_output early capture
    set aim [expr {$capture - max($early + $estimate_margin, $early_floor)}]
    dict set memory_aims $memory $aim
    utl::info FLW 962 [format "%s: clock to output %.3f ns, read budget needs %.3f ns early, earliest capture %.3f ns, aim %.3f ns" \
        $memory $clock_to_output $early $capture $aim]
}

set skew_buffer sg13g2_buf_4
dict for {memory pins} $memory_pins {
    set instance [$block findInst $memory]
    set load_pins [lmap pin $pins { get_pins $memory/$pin }]
    set feeder [[net_driver [[$instance findITerm [lindex $pins 0]] getNet]] getInst]
    set box [$feeder getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set stem [regsub -all {[^A-Za-z0-9_]} $memory _]
    set aim [dict get $memory_aims $memory]
    set buffers {}
    set arrival [pin_arrival $memory/[lindex $pins 0]]
    while {$arrival < $aim - 0.1 && [llength $buffers] < 6} {
        lappend buffers [insert_buffer -buffer_cell $skew_buffer -load_pins $load_pins -location $location \
            -buffer_name skew_${stem} -net_name skew_${stem}]
        estimate_parasitics -placement
        set arrival [pin_arrival $memory/[lindex $pins 0]]
    }
    if {[llength $buffers]} { set_dont_touch $buffers }
    if {$arrival > $aim + 0.1} {
        utl::warn FLW 967 [format "%s: clock at %.3f ns, later than the aim, from %s" $memory $arrival [$feeder getName]]
    }
    utl::info FLW 963 [format "%s: clock at %.3f ns through %d buffers after %s" $memory $arrival [llength $buffers] [$feeder getName]]
}

# TRUNK RULE
# Every net of both clocks from the root to the last buffer level gets twice the minimum width
# and spacing on the layers it may use, clk_reg's upper tree levels too, in place of the tree
# builder's own rule, which doubles only the spacing. Nets that reach a register or memory pin
# keep the normal rules.
create_ndr -name clock_trunk -width {Metal1:TopMetal1 *2} -spacing {Metal1:TopMetal1 *2}
foreach clock {clk_core clk_reg} {
    set trunk_nets 0
    foreach {net trunk} [clock_nets $block $clock] {
        if {!$trunk} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
    utl::info FLW 964 "Clock trunk rule on $trunk_nets nets of $clock"
}

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the SDC was read
# again above with the tree marked as built before setup and hold are repaired.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# MEMORY INPUT SIDE
# The early clock comes out of the time of every path into the memory's own pins.
dict for {memory pins} $memory_pins {
    set worst {}
    foreach pin [get_pins $memory/*] {
        if {[get_property $pin direction] ne "input" || [string match *CLK [get_property $pin name]]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} { lappend worst $slack }
    }
    if {[llength $worst]} {
        utl::info FLW 968 [format "%s: worst setup slack at its inputs %.3f ns" $memory [tcl::mathfunc::min {*}$worst]]
    }
}
