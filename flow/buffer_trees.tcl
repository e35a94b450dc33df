# The flow sources this file inside a procedure, so the settings that the procedures share
# are global.
set block [ord::get_db_block]
set ::tree_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::tree_fanout 8
set tree_threshold 32

# HIGH-FANOUT NETS
# scan_en, the resets and other wide enables are given balanced buffer trees from their
# placed loads, because slew repair alone strings their buffers into long chains.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc load_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

# Loads are split by repeated cuts across the wider side, in shares that follow the number
# of groups on each side of the cut.
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex [load_point $load] 0 }]
    set ys [lmap load $loads { lindex [load_point $load] 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap load $loads { list [lindex [load_point $load] [expr {$wide ? 0 : 1}]] $load }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set left [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $left / $parts}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [split_loads [lrange $sorted $cut end] [expr {$parts - $left}]]
}

proc build_tree {net loads name} {
    global tree_buffer tree_fanout
    set block [$net getBlock]
    if {[llength $loads] <= $tree_fanout} {
        foreach load $loads { $load connect $net }
        return 0
    }
    # Each branch takes up to a full subtree of the levels below it.
    set below $tree_fanout
    while {$below * $tree_fanout < [llength $loads]} { set below [expr {$below * $tree_fanout}] }
    set parts [expr {([llength $loads] + $below - 1) / $below}]
    set added 0
    set index 0
    foreach group [split_loads $loads $parts] {
        if {[llength $group] == 1} {
            [lindex $group 0] connect $net
            continue
        }
        set buffer [odb::dbInst_create $block $tree_buffer "${name}_$index"]
        set branch [odb::dbNet_create $block "${name}_${index}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach supply {VDD VSS} { [$buffer findITerm $supply] connect [$block findNet $supply] }
        set xs [lmap load $group { lindex [load_point $load] 0 }]
        set ys [lmap load $group { lindex [load_point $load] 1 }]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        incr added [expr {1 + [build_tree $branch $group "${name}_$index"]}]
        incr index
    }
    return $added
}

set total 0
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [tree_loads $net]
    if {[llength $loads] <= $tree_threshold} continue
    if {[llength [lsearch -all -inline [lmap load $loads {[$load getMTerm] getName}] CLK]]} continue
    set driver [tree_driver $net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    foreach load $loads { $load disconnect }
    regsub -all {[^A-Za-z0-9_]} [$net getName] _ stem
    set added [build_tree $net $loads "tree_$stem"]
    puts "Buffer tree: [$net getName], [llength $loads] loads, $added buffers"
    incr total $added
    incr count
}
puts "Buffer trees: $count nets, $total buffers"
