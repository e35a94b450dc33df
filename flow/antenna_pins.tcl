# ANTENNA PINS OF THE ROUTED DESIGN
# The router's own antenna check counts a diode on a net for every pin of it, even a pin whose
# lower layers reach the diode only through a higher one. OpenROAD's check judges each pin by
# the metal that joins it below each layer, so it is run here on the routed DEF, and each pin
# that breaks a rule is written out for the ECO stage to protect.
foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] { read_lef $lef }
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)

set report [open $::env(ANTENNA_REPORT)]
set net {}
set pin {}
set found {}
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} [string trim $line] -> name]} {
        set net $name
    } elseif {[regexp {^Pin: +(\S+) } [string trim $line] -> name]} {
        set pin $name
    } elseif {[string match *VIOLATED* $line]} {
        if {$net eq {} || $pin eq {}} { error "antenna report: a violation before its net and pin" }
        lappend found [list $net $pin]
    }
}
close $report
set found [lsort -unique $found]

set out [open $::env(ANTENNA_PINS) w]
foreach item $found {
    lassign $item net pin
    set slash [string last / $pin]
    puts $out "[string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] $net"
}
close $out
puts "ANTENNA PINS: [llength $found] pins break a rule, written to $::env(ANTENNA_PINS)"
