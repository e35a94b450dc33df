# LIBRARIES, DATABASE AND CONSTRAINTS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $file }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set report [open $::env(REPORTS_DIR)/place_paths.rpt w]
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
}
puts $report [string trim $summary]

# WORST PATHS
# For each path: slack, logic depth in cells, and the share of the data delay spent on wires.
puts $report [format "\n%-8s %-6s %-6s %-50s %s" slack depth wire startpoint endpoint]
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
foreach end $ends {
    set points [get_property $end points]
    set depth 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                set wire [expr {$wire + $arrival - $previous}]
            }
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
        }
        set previous $arrival
    }
    set start_arrival [get_property [lindex $points 0] arrival]
    set span [expr {[get_property [lindex $points end] arrival] - $start_arrival}]
    set share [expr {$span > 0 ? 100.0 * $wire / $span : 0.0}]
    puts $report [format "%-8.3f %-6d %-6s %-50s %s" [get_property $end slack] $depth "[format %.0f $share]%" \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/place_paths.rpt]
