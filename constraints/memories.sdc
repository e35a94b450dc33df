# BIST ENABLE
set bist_enable_pins [get_pins -hierarchical *u_macro/*_BIST_EN]

# The timer warns that these pins, which have no timing arc, are not endpoints, and then times
# them as internal path endpoints all the same. The warning is held back for the exception
# alone, because the hand-off SDC step fails on any warning.
suppress_message STA 1551

# The memories' Liberty gives BIST_EN no timing arc, and their datasheet allows no read or write
# in the cycle before and the cycle after a BIST_EN change. The BIST controller launches BIST_EN
# at an edge with every macro enable low at that edge, the one before and the one after, so the
# change must reach each macro before the next clk_core edge, a whole idle cycle ahead of the
# first access. The bound is that edge at the clock source, one period less the setup
# uncertainty, against an arrival that includes the launching clock's latency. The macros' own
# clock latency is left as margin. An early arrival still lands between two idle edges, so
# there is no minimum.
set_max_delay [expr {$core_period - 0.25}] -to $bist_enable_pins
unsuppress_message STA 1551
