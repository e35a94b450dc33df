set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc macro_box {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error FLW 911 "Pin plan: expected one macro named $pattern, found [llength $found]" }
    [lindex $found 0] getBBox
}

proc ports {block pattern} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    lsort -dictionary $names
}

# Pins are spread evenly over a span of one edge, centred on tracks of their layer.
proc place_edge {names side low high layer pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    if {$count == 0} { utl::error FLW 912 "Pin plan: no ports for the $side edge" }
    set step [expr {($high - $low) / $count}]
    if {$step < 2 * $pitch} { utl::error FLW 913 "Pin plan: $count pins do not fit $low..$high um on the $side edge" }
    set index 0
    foreach name $names {
        set along [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $side {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size {1.0 0.4} }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size {1.0 0.4} }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size {0.4 1.0} }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size {0.4 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# LOOKUP BAND
# Classifier pins face the hash and intake on the west, writer and scheduler pins face the
# queue control on the east, both between the two flow-table rows.
set upper [macro_box $block u_ft_w0b0*]
set lower [macro_box $block u_ft_w1b0*]
set band_low [expr {[$lower yMax] / double($dbu) + 40.0}]
set band_high [expr {[$upper yMin] / double($dbu) - 40.0}]
set classifier [concat [ports $block cls_valid] [ports $block cls_ready] [ports $block cls_sop] \
    [ports $block cls_eop] [ports $block cls_key*]]
place_edge $classifier west $band_low $band_high Metal3 0.42
place_edge [concat [ports $block bw_*] [ports $block sch_*]] east $band_low $band_high Metal3 0.42

# REGISTER STREET
set left [macro_box $block u_link1*]
set right [macro_box $block u_link2*]
set street_low [expr {[$left xMax] / double($dbu) + 20.0}]
set street_high [expr {[$right xMin] / double($dbu) - 20.0}]
place_edge [ports $block reg_*] north $street_low $street_high Metal2 0.48

# CLOCKS, RESETS AND TEST
# These enter through the southern street under the register street, with the clocks in
# the middle of the group.
set left [macro_box $block u_link4*]
set right [macro_box $block u_link5*]
set street_low [expr {[$left xMax] / double($dbu) + 20.0}]
set street_high [expr {[$right xMin] / double($dbu) - 20.0}]
set test_ports [concat [ports $block scan_in*] [ports $block test_mode] [ports $block scan_en] \
    [ports $block rst_core_n] [ports $block clk_core] [ports $block clk_reg] [ports $block rst_reg_n] \
    [ports $block mbist_en] [ports $block mbist_done] [ports $block mbist_fail] [ports $block scan_out*]]
place_edge $test_ports south $street_low $street_high Metal2 0.48

# Every port must have a place; the pins are fixed so that later pin placement leaves them.
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] { $pin setPlacementStatus FIRM }
    if {![llength [$term getBPins]]} { utl::error FLW 914 "Pin plan: port [$term getName] was not placed" }
}
