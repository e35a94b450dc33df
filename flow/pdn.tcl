# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Widths and pitches are derived from the insert-storm current in the layout notes. The
# supply enters only at the edge taps, so the grid has no pins of its own.
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 160.0 -spacing 74.0 -offset 40.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 160.0 -spacing 74.0 -offset 40.0
# A full-width stack at every rail crossing would take all Metal2 and Metal4 tracks of its
# 6 um column, which left the last global-route overflow at the mouths of the streets between
# the flow-table banks. Four cuts carry far more than a rail draws between two straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MEMORY GRIDS
# Metal5 straps cross the upright Metal4 supply pins of each memory. The pitch puts a strap
# of each net into the periphery band at either end of the macro, so R0 and MX both connect,
# and the count per net is set by the memory's current.
define_pdn_grid -name single_port -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid single_port -layer Metal5 -width 3.0 -pitch 28.0 -spacing 11.0 -offset 4.0
add_pdn_connect -grid single_port -layers {Metal4 Metal5}
add_pdn_connect -grid single_port -layers {Metal5 TopMetal1}

define_pdn_grid -name context -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid context -layer Metal5 -width 3.0 -pitch 44.0 -spacing 19.0 -offset 4.0
add_pdn_connect -grid context -layers {Metal4 Metal5}
add_pdn_connect -grid context -layers {Metal5 TopMetal1}

define_pdn_grid -name link -macro -cells RM_IHPSG13_2P_512x16_c2_bm_bist -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid link -layer Metal5 -width 2.0 -pitch 44.0 -spacing 20.0 -offset 4.0
add_pdn_connect -grid link -layers {Metal4 Metal5}
add_pdn_connect -grid link -layers {Metal5 TopMetal1}
