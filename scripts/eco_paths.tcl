# LAYOUT, LIBRARIES AND PARASITICS
foreach lef $::env(PATHS_LEFS) { read_lef $lef }
foreach library $::env(PATHS_LIBS) { read_liberty $library }
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(PATHS_SDC)

# PATHS THROUGH THE EDITED NETS
# One line for the worst setup and hold path through each net, then the worst setup path in full.
set worst_net {}
set worst_slack 1e9
foreach name $::env(PATHS_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "no net $name in $::env(PATHS_DEF)" }
    set line "ECO PATH $name"
    foreach {kind delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            append line " $kind none"
            continue
        }
        set slack [get_property $path slack]
        append line [format " %s %.3f %s -> %s" $kind $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$kind eq "setup" && $slack < $worst_slack} {
            set worst_slack $slack
            set worst_net $net
        }
    }
    puts $line
}
if {$worst_net ne ""} { report_checks -through $worst_net -path_delay max -fields {fanout cap slew} -digits 3 }
