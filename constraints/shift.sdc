set constraints [file dirname [file normalize [info script]]]
set core_period 40.0
set reg_period 40.0
source [file join $constraints clocks.sdc]

# MODE
# Scan shift selects test mode, which bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
# Scan shift selects the scan data input of every flop.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
