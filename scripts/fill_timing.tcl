# LIBRARIES AND DATABASE
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $file }
}
read_db $::env(FILL_TIMING_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set name $::env(FILL_TIMING_NAME)
set mode $::env(FILL_TIMING_MODE)

# FILL AS GROUNDED METAL
# Each fill rectangle becomes a special wire of VSS. Grounded fill is the pessimistic case,
# because floating fill couples a wire to its neighbours only in series.
set shapes 0
if {[info exists ::env(FILL_TIMING_SHAPES)] && $::env(FILL_TIMING_SHAPES) ne ""} {
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set stream [open $::env(FILL_TIMING_SHAPES)]
    while {[gets $stream line] >= 0} {
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { utl::error FLW 955 "Fill shape on unknown layer $layer_name" }
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
        incr shapes
    }
    close $stream
    if {!$shapes} { utl::error FLW 956 "No fill shapes in $::env(FILL_TIMING_SHAPES)" }
}
utl::info FLW 957 "$name: $shapes fill rectangles as VSS wires"

# EXTRACTION
# One extraction with the flow's rules serves both corners, as in the flow's own stages.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(FILL_TIMING_DIR)/${name}_$mode.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }

# TIMING
set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "FILL TIMING %s %s %s setup %.3f hold %.3f" $name $mode $corner $setup $hold]
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -fields {cap slew} -digits 3
