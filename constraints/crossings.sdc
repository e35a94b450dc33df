# RESETS AND BIST ENABLE
# The resets and mbist_en are asynchronous to both clocks and enter through synchronizers
# in each domain. Bound their spread across the die and drop the meaningless hold check.
set asynchronous_in [get_ports {rst_core_n rst_reg_n mbist_en}]
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n mbist_en}]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_in
set_false_path -hold -from $asynchronous_in

# REGISTER PORT CROSSINGS
# The request and acknowledge levels cross through two-flop synchronizers, and the address,
# write data and read data are held stable until the synchronized level arrives. The bound
# keeps each bus path well inside the two-cycle synchronizer delay, and hold has no meaning
# between the asynchronous clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge level, the read data and the reset of the register side cross back to clk_reg
# in the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
