# SETUP REPAIR ON IDEAL CLOCKS
# The placed timing should show what the RTL leaves, so setup is repaired here; hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 951 "Placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
