set block [ord::get_db_block]
set db [ord::get_db]
set twin [dict create {*}$::env(SCAN_FLOP_MAP)]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# SWAP
# The scan twin has the same pins plus SCD and SCE, so each flop is rebuilt under its own
# name with the same connections. SCE joins scan_en here and SCD waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $twin [$old_master getName]]} continue
    set master [$db findMaster [dict get $twin [$old_master getName]]]
    if {$master eq "NULL"} { utl::error FLW 921 "Scan twin [dict get $twin [$old_master getName]] not in the libraries" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
}

# Any other register left would break a chain, so it stops the flow.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_*gcp* [$master getName]]} {
        utl::error FLW 922 "Register [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "Scan swap: $swapped flops replaced by their scan twins"
