set constraints [file dirname [file normalize [info script]]]
set core_period 8.333
set reg_period 33.333
source [file join $constraints clocks.sdc]

# MODE
# The layout is built with no case analysis, so that functional, memory BIST and scan shift
# paths are all timed and repaired at the functional clock. Sign-off reads each mode apart.

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
