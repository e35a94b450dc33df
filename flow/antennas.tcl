# ANTENNAS
# Repaired with a 30% margin on the global routes, because detailed routing lengthens some
# wires past what the guides show.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
