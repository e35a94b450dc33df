set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.48
set row_height 3.78
set halo 40.0

# MACROS BY NAME
# Each plan position takes one instance of the expected memory; a missing, extra or
# mismatched macro stops the flow.
set expected {
    ft_w0b0 RM_IHPSG13_1P_256x64_c2_bm_bist  ft_w0b1 RM_IHPSG13_1P_256x64_c2_bm_bist
    ft_w1b0 RM_IHPSG13_1P_256x64_c2_bm_bist  ft_w1b1 RM_IHPSG13_1P_256x64_c2_bm_bist
    ctx_head RM_IHPSG13_2P_512x32_c2_bm_bist ctx_tail RM_IHPSG13_2P_512x32_c2_bm_bist
    link0 RM_IHPSG13_2P_512x16_c2_bm_bist    link1 RM_IHPSG13_2P_512x16_c2_bm_bist
    link2 RM_IHPSG13_2P_512x16_c2_bm_bist    link3 RM_IHPSG13_2P_512x16_c2_bm_bist
    link4 RM_IHPSG13_2P_512x16_c2_bm_bist    link5 RM_IHPSG13_2P_512x16_c2_bm_bist
    link6 RM_IHPSG13_2P_512x16_c2_bm_bist    link7 RM_IHPSG13_2P_512x16_c2_bm_bist
}
set macro [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_([a-z0-9_]+)[./]} [$inst getName] -> key] || ![dict exists $expected $key]} {
        utl::error FLW 901 "Macro [$inst getName] has no place in the floorplan"
    }
    if {[[$inst getMaster] getName] ne [dict get $expected $key]} {
        utl::error FLW 902 "Macro [$inst getName] is a [[$inst getMaster] getName], not a [dict get $expected $key]"
    }
    if {[dict exists $macro $key]} {
        utl::error FLW 903 "Two macros claim the place of u_$key"
    }
    dict set macro $key $inst
}
foreach key [dict keys $expected] {
    if {![dict exists $macro $key]} { utl::error FLW 904 "No macro found for u_$key" }
}

proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}
}
proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

# BANDS, NORTH TO SOUTH
# The link channels are set here; the lookup band takes the rest of the height.
set link_channel 200.0
set tall [macro_height [dict get $macro link0]]
set short [macro_height [dict get $macro ft_w0b0]]
set north_y [expr {floor(($core_height - $tall) / $row_height) * $row_height}]
set upper_ft_y [expr {floor(($north_y - $link_channel - $short) / $row_height) * $row_height}]
set lower_ft_y [expr {ceil(($tall + $link_channel) / $row_height) * $row_height}]
set south_y 0.0

# COLUMNS
# In the link rows the street between the second and third macro holds the register port
# and its pins; the other gaps are even, and the outer macros sit flush with the core edge.
set street 240.0
set link_width [macro_width [dict get $macro link0]]
set ctx_width [macro_width [dict get $macro ctx_head]]
set ft_width [macro_width [dict get $macro ft_w0b0]]
set link_gap [expr {($core_width - 3 * $link_width - $ctx_width - $street) / 2}]
set ft_gap [expr {($core_width - 2 * $ft_width - $link_width) / 2}]
if {$link_gap < 2 * $halo || $ft_gap < 2 * $halo} {
    utl::error FLW 905 "Core width $core_width um leaves gaps of $link_gap and $ft_gap um between macros"
}
set link_columns [list 0.0 [expr {$link_width + $link_gap}] \
    [expr {2 * $link_width + $link_gap + $street}] [expr {$core_width - $ctx_width}]]
set ft_columns [list 0.0 [expr {$ft_width + $ft_gap}] [expr {$core_width - $link_width}]]

# PLACEMENT
# Memories have their pins on the bottom edge: R0 faces them down and MX faces them up,
# always towards the channel that holds their logic.
set rows [list \
    $north_y    R0 {link0 link1 link2 ctx_head} $link_columns \
    $upper_ft_y R0 {ft_w0b0 ft_w0b1 link6}      $ft_columns \
    $lower_ft_y MX {ft_w1b0 ft_w1b1 link7}      $ft_columns \
    $south_y    MX {link3 link4 link5 ctx_tail} $link_columns]
foreach {y orient keys columns} $rows {
    foreach key $keys x $columns {
        set inst [dict get $macro $key]
        set x [expr {$core_x + round($x / $site_width) * $site_width}]
        set x [expr {min($x, $core_x + floor(($core_width - [macro_width $inst]) / $site_width) * $site_width)}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y + $y}]] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUTS
# The halo is kept on each macro and enforced by a placement blockage of the same size.
set margin [expr {round($halo * $dbu)}]
foreach key [dict keys $macro] {
    set inst [dict get $macro $key]
    $inst setHalo $margin $margin $margin $margin 0
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# STREET DENSITY
# Between the macros of the lower table row every wire from the south channel to the lookup
# band runs vertically on Metal2 or Metal4, and the insert queue spills into the same streets.
# A cap on the cell density there, from a halo below the row to a halo above it, leaves Metal2
# tracks for the through wires.
set street_density $::env(LOWER_STREET_DENSITY)
if {$street_density > 0} {
    foreach {west_key east_key} {ft_w1b0 ft_w1b1 ft_w1b1 link7} {
        set west [[dict get $macro $west_key] getBBox]
        set east [[dict get $macro $east_key] getBBox]
        set street_box [list [expr {double([$west xMax]) / $dbu + $halo}] \
            [expr {double([$west yMin]) / $dbu - $halo}] \
            [expr {double([$east xMin]) / $dbu - $halo}] \
            [expr {double([$west yMax]) / $dbu + $halo}]]
        create_blockage -region $street_box -max_density $street_density
        utl::info FLW 906 "Cell density between u_$west_key and u_$east_key, $street_box, held to $street_density%"
    }
}
