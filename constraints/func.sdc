set constraints [file dirname [file normalize [info script]]]
set core_period 7.143
set reg_period 33.333
source [file join $constraints clocks.sdc]

# MODE
# Functional mode holds scan and memory test off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds memory BIST off.
set_case_analysis 0 [get_ports mbist_en]

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints memories.sdc]
