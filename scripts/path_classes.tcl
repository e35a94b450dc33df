# Groups the failing setup endpoints of one mode and corner by cause, for the speed run records.
# Reads the sign-off's own layout database and SPEF, so that its slack equals the sign-off's, or a
# globally routed database of the flow with SPEF empty, whose parasitics are then estimated.
#   env: ODB SPEF SDC LIBS (space-separated, empty when the database has them) OUT (TSV of
#   failing endpoints) PERIOD, and RC_SCRIPT (the platform's wire values) when SPEF is empty;
#   LIMIT (optional, default 0) sorts every endpoint under that slack instead of the failing ones
# The summary by class and the slack histogram of all endpoints go to stdout.

foreach name {ODB SPEF SDC LIBS OUT PERIOD} {
    if {![info exists ::env($name)]} { error "path_classes: $name is not set" }
}
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(RC_SCRIPT)
    estimate_parasitics -global_routing
}
# Recovery checks count like setup, as in the sign-off. The router's own timer has them on.
if {[info commands sta::set_recovery_removal_checks_enabled] ne ""} { sta::set_recovery_removal_checks_enabled 1 }

# CLASSIFIER
# A stage is a cell arc (input pin to output pin of one instance) or a net arc.
# Buffers and inverters count as wire, since repair puts them there for distance.
proc master_of {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq ""} { return "" }
    return [get_property $instance ref_name]
}
proc is_port {pin} { $pin is_top_level_port }
proc is_macro {pin} { expr {![is_port $pin] && [string match RM_IHPSG13_* [master_of $pin]]} }
proc is_wire_cell {master} { regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master }

set period $::env(PERIOD)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit]
set out [open $::env(OUT) w]
puts $out [join {endpoint startpoint slack class logic_ns wire_ns launch_latency capture_latency stages} \t]
set classes [dict create]
foreach end $ends {
    set slack [get_property $end slack]
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set logic 0.0
    set wire 0.0
    set stages 0
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delta [expr {$arrival - $previous_arrival}]
            set same [expr {![is_port $pin] && ![is_port $previous] && [$pin instance] eq [$previous instance]}]
            if {$same && ![is_wire_cell [master_of $pin]] && ![is_macro $pin]} {
                set logic [expr {$logic + $delta}]
                incr stages
            } else {
                set wire [expr {$wire + $delta}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set launch [$end source_clk_latency]
    set capture [$end target_clk_delay]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]

    # Order matters: the first class that fits is taken.
    if {[is_port $start_pin] || [is_port $end_pin]} {
        set class port
    } elseif {[string match *reset_sync* $start_name]} {
        set class reset
    } elseif {[is_macro $start_pin]} {
        set class macro_output
    } elseif {[is_macro $end_pin]} {
        set class macro_input
    } elseif {$launch - $capture > 0.1 && $slack < 0 && $slack + ($launch - $capture) >= 0} {
        set class clock_skew
    } elseif {$logic > 5.5} {
        set class logic_depth
    } else {
        set class wire_placement
    }
    puts $out [join [list $end_name $start_name [format %.3f $slack] $class [format %.3f $logic] \
        [format %.3f $wire] [format %.3f $launch] [format %.3f $capture] $stages] \t]
    if {![dict exists $classes $class]} { dict set classes $class [list 0 1e9 0.0] }
    lassign [dict get $classes $class] count worst total
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
close $out

puts "class\tendpoints\tworst_ns\ttotal_ns"
foreach class {macro_output macro_input logic_depth wire_placement reset clock_skew port} {
    if {![dict exists $classes $class]} { puts "$class\t0\t-\t-"; continue }
    lassign [dict get $classes $class] count worst total
    puts [format "%s\t%d\t%.3f\t%.1f" $class $count $worst $total]
}

# HISTOGRAM
# Worst setup slack of every endpoint, in bins of 0.25 ns.
set bins [dict create]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 2.0] {
    set bin [expr {int(floor([get_property $end slack] / 0.25))}]
    dict incr bins $bin
    incr count
}
puts "slack_from_ns\tslack_to_ns\tendpoints"
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "%.2f\t%.2f\t%d" [expr {$bin * 0.25}] [expr {($bin + 1) * 0.25}] [dict get $bins $bin]]
}
puts "endpoints_under_2ns\t$count"
