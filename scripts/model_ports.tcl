# MODEL AND DRIVER
foreach library $::env(MODEL_LIBS) { read_liberty $library }
read_verilog $::env(MODEL_WRAPPER)
link_design model_wrapper

# CONSTRAINTS
# Clocks enter at the block's pins, whose insertion delay the model holds. Ports get the
# sign-off run's clocks, driver and load, and its budgets shifted to the clock pins.
source $::env(MODEL_PORTS)
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT SLACKS
set out [open $::env(MODEL_SLACKS) w]
foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    if {$setup eq "" || $setup > 1e10 || $hold eq "" || $hold > 1e10} continue
    puts $out "$port [get_property $object direction] $setup $hold"
}
close $out
