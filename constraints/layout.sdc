set constraints [file dirname [file normalize [info script]]]
set core_period 7.143
set reg_period 33.333
source [file join $constraints clocks.sdc]

# MODE
# The layout is built at the functional clocks with scan_en, mbist_en and test_mode free, so
# that the shift and memory BIST paths are timed and hold-repaired too. Sign-off reads each
# mode apart.

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints memories.sdc]

# TEST MODE
# With test_mode free, the reset bypass of the scan modes (rst_core_n and rst_reg_n through the
# synchronizers' bypass muxes into every reset pin) is held to the 8 ns bound of the
# asynchronous inputs, as the scan modes time it. test_mode itself is a static control that
# every sign-off mode sets by case analysis, so its own paths into the reset pins are not timed
# here. Its paths into the clock gates' test enables keep the functional bound.
set_false_path -from [get_ports test_mode] -to [get_pins -hierarchical */RESET_B]

# MEMORY INPUTS
# The memories take 0.25 to 0.5 ns of early clock, and the enables of the link memories come
# over long nets from the lookup band. At sign-off such a path came out 0.5 ns slower than the
# global route's estimate (run record Speed 02), so the layout times every path into a memory
# pin with 0.4 ns more setup uncertainty, and repair keeps that in hand. Paths out of the
# memories and every sign-off mode keep the 0.25 ns of the specification.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_register_clock == 1"]
set_clock_uncertainty -setup 0.65 $memory_clock_pins
