read_slang --top roller_fqm -DFUNCTIONAL --ignore-assertions @FILES@
hierarchy -top roller_fqm
proc
flatten
memory
opt_dff -nodffe -nosdff
opt_clean
setundef -zero -undriven
techmap
opt_clean
setundef -zero -undriven
write_verilog -noattr -noexpr @OUT@
