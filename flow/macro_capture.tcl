set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]

# CAPTURE FLOPS AT THE MEMORY PINS
# A two-port read takes up to 7.2 ns of the 7.143 ns period at the slow corner, so the flops
# that a memory output drives, the functional read register and the BIST capture flop, are
# set at the edge of the memory's halo, in front of their pin, one row for each flop, and held
# there through global placement, so that the logic that they feed is placed around them.
# Detailed placement then legalizes them, and the output net stays a stub of about the
# halo's length. The single-port table banks read in
# 5.5 ns, and their read registers stay where placement puts them beside the hit decision's
# compare: moved to the pins with their BIST capture flops, they overflowed the routing at
# the table rows' pin edges (run record speed-02).
proc memory_output_sinks {iterm} {
    set sinks {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[$master isBlock]} continue
        lappend sinks $sink
    }
    return $sinks
}

set ::capture_flops {}
set moved 0
set other 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set row 0
        foreach sink [memory_output_sinks $iterm] {
            set flop [$sink getInst]
            if {![string match sg13g2_*df* [[$flop getMaster] getName]] || [[$sink getMTerm] getName] ne "D"} {
                incr other
                continue
            }
            set width [[$flop getMaster] getWidth]
            set x [expr {$pin_x - $width / 2}]
            if {$pin_y < $middle_y} {
                set y [expr {[$box yMin] - [$halo yMin] - ($row + 1) * $row_height}]
            } else {
                set y [expr {[$box yMax] + [$halo yMax] + $row * $row_height}]
            }
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend ::capture_flops [$flop getName]
            incr row
            incr moved
        }
    }
}
utl::info FLW 958 "Memory outputs: $moved capture flops moved to their pins, $other other loads left"
