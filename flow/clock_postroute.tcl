# The Via4 blockages that flow/clock_preroute.tcl put at the ends of the grid's supply shapes
# served the detailed router only: they come down before the routed database is written.
if {![info exists ::clock_pad_blockages]} { utl::error FLW 996 "No list of supply pad blockages from the routing hook" }
foreach blockage $::clock_pad_blockages { odb::dbObstruction_destroy $blockage }
utl::info FLW 993 "Via4 blockages at supply shape ends taken down: [llength $::clock_pad_blockages]"
set ::clock_pad_blockages {}
