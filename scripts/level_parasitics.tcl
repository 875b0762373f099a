source flow/kit.tcl
set out $::env(PARASITICS)

read_liberty [dict get $cell_libs $slow_corner]
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : $sram_lib}] {
    read_liberty $lib
}
read_db $::env(DATABASE)

# A placed level has only the placement estimate, written once for both corners
source $rc_script
estimate_parasitics -placement -spef_file ${out}_max.spef
file copy -force ${out}_max.spef ${out}_min.spef
