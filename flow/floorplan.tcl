set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# MEASURED AREA
# Flops are counted at the area of their scan twin, since they are swapped before placement.
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE OUTLINE
# The core is fixed at the RTL freeze, so a later netlist moves the utilization
# and never the die, the pin sides or the supply taps.
set site_width 0.48
set row_height 3.78
set aspect $::env(CORE_ASPECT_TARGET)
lassign $::env(FROZEN_CORE_SIZE) core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The margins keep the die at the core's aspect ratio and the core origin on the track grid.
set margin_y $::env(DIE_MARGIN_Y)
set margin_x [expr {round($aspect * $margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_width $die_height]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2 (scan flops counted), macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.3f against %.2f, aspect %.3f" $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(CORE_UTILIZATION_TARGET) \
    [expr {$core_width / $core_height}]]
puts "Floorplan: die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
