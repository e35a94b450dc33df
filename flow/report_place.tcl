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

# WORST PATH FAMILIES
# Paths are grouped by start and end register with the bit indices dropped; for each family
# the worst path gives slack, logic depth in cells and the share of the data delay in wires.
proc family {name} { regsub -all {\[[0-9]+\]} $name {[*]} }
set worst [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set key [list [family $start] [family $finish]]
    if {[dict exists $worst $key]} {
        dict set worst $key count [expr {[dict get $worst $key count] + 1}]
        continue
    }
    set points [get_property $end points]
    set depth 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port]} {
            if {[get_property $pin direction] eq "input"} { set wire [expr {$wire + $arrival - $previous}] }
            if {[get_property $pin direction] eq "output"} { incr depth }
        }
        set previous $arrival
    }
    set span [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    dict set worst $key [dict create slack [get_property $end slack] depth $depth \
        share [expr {$span > 0 ? 100.0 * $wire / $span : 0.0}] start $start finish $finish count 1]
}
puts $report [format "\n%-8s %-6s %-6s %-9s %s" slack depth wire endpoints "startpoint -> endpoint (worst of the family)"]
foreach key [lrange [dict keys $worst] 0 29] {
    set path [dict get $worst $key]
    puts $report [format "%-8.3f %-6d %-6s %-9d %s -> %s" [dict get $path slack] [dict get $path depth] \
        "[format %.0f [dict get $path share]]%" [dict get $path count] [dict get $path start] [dict get $path finish]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/place_paths.rpt]
