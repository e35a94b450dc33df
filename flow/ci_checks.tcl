set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $file }
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the SDC must find something, so the queries are wrapped, in the
# global and the timer's namespace, to fail on an empty result while the SDC is read.
set wrapped {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    foreach space {:: ::sta::} {
        if {[info commands $space$command] eq ""} continue
        rename $space$command ${space}ci_plain_$command
        proc $space$command {args} [string map [list PLAIN ${space}ci_plain_$command COMMAND $command] {
            set flags {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend flags $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $flags} {
                foreach pattern $patterns {
                    if {![llength [PLAIN -quiet {*}$flags $pattern]]} { ::fail "SDC query matches nothing: COMMAND $pattern" }
                }
            }
            return [PLAIN {*}$args]
        }]
        lappend wrapped $space $command
    }
}
if {[catch {read_sdc $::env(LAYOUT_SDC)} message]} { fail "SDC does not read: $message" }
foreach {space command} $wrapped {
    rename $space$command {}
    rename ${space}ci_plain_$command $space$command
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp -nocase {warning|error} $setup_report]} { fail "check_setup is not clean" }

# MACROS
# Each macro must be fixed, inside the core, on the manufacturing grid, in R0 or MX, and clear
# of every other macro by twice the halo.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 14} { fail "expected 14 macros, found [llength $macros]" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ([$inst getPlacementStatus])" }
    if {[$inst getOrient] ni {R0 MX}} { fail "macro $name is in [$inst getOrient]" }
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set clear [expr {80 * $dbu}]
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $clear && [$near xMin] < [$box xMax] + $clear &&
            [$box yMin] < [$near yMax] + $clear && [$near yMin] < [$box yMax] + $clear} {
            fail "macro $name is within two halos of [$other getName]"
        }
    }
}

# SUPPLY
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# The cells are not legalized yet, so the grid is checked as built, with every supply pin
# checked for a connection above.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} { fail "supply net $net_name: $message" }
}

if {[llength $failures]} {
    puts "CI LAYOUT CHECKS: [llength $failures] failed"
    exit 1
}
puts "CI LAYOUT CHECKS: passed"
