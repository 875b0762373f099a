source flow/kit.tcl
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set out $::env(PARASITICS)

read_liberty [dict get $cell_libs $slow_corner]
read_liberty $sram_lib
read_db $::env(DATABASE)

# A routed level is extracted with the kit's maximum and minimum rules, for the slow and the fast corner. A placed
# one has only the placement estimate, written once for both.
if {$::env(ROUTED)} {
    foreach bound {max min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$bound.calibre
        write_spef ${out}_$bound.spef
    }
} else {
    source $rc_script
    estimate_parasitics -placement -spef_file ${out}_max.spef
    file copy -force ${out}_max.spef ${out}_min.spef
}
