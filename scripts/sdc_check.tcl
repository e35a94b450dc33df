# NETLIST, LIBRARIES AND PARASITICS
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach library $::env(CHECK_LIBS) { read_liberty $library }
read_verilog $::env(CHECK_NETLIST)
link_design roller_fqm
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
read_sdc $::env(CHECK_SDC)

# PORT SLACKS
# The worst path of every endpoint, as the sign-off run lists them, where a port starts or ends it
set out [open $::env(CHECK_SLACKS) w]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] 1
    puts $out "port\t[get_full_name $port]"
}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        if {[dict exists $ports $start] || [dict exists $ports $finish]} {
            puts $out [join [list slack $side [format %.6f [expr {[$end slack] * 1e9}]] $finish $start] \t]
        }
    }
}
close $out
puts "SDC CHECK SESSION END"
