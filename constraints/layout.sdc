set constraints [file dirname [file normalize [info script]]]
set core_period 8.333
set reg_period 33.333
source [file join $constraints clocks.sdc]

# MODE
# The layout is built at the functional clocks with scan_en and mbist_en free, so that the
# shift and memory BIST paths are timed and hold-repaired too. Sign-off reads each mode apart.
# test_mode is held off because its reset bypass and clock-gate enables are static test
# controls, timed in the scan modes at 40 ns.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
