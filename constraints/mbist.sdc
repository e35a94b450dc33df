set constraints [file dirname [file normalize [info script]]]
set core_period 7.143
set reg_period 33.333
source [file join $constraints clocks.sdc]

# MODE
# Memory BIST runs at the functional clock with the datapath held in reset.
set_case_analysis 1 [get_ports mbist_en]
# BIST runs outside test mode. Left free, test_mode would be timed through the reset
# synchronizers' bypass into every reset pin at the core period, a path that only scan uses.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints memories.sdc]
