source flow/common.tcl

# Each view is written in a session of its own with one corner loaded, since a session with several gives every
# view the slow clock-to-output
set view $::env(VIEW)
set source_stage $::env(ABSTRACT_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {$view eq "lef"} {
    read_db $build/$source_stage.odb
    write_abstract_lef -bloat_occupied_layers $build/$level.abstract.lef
    exit
}

read_liberty [dict get $cell_libs $view]
foreach lib [dict get $macro_libs $view] {
    read_liberty $lib
}
read_db $build/$source_stage.odb

# The model must not count the port drivers into its arcs, and keeps the scan enable free so that the top sees
# its checks in both modes
set in [open constraints/${level}_func.sdc]
set out [open $build/$level.abstract.sdc w]
foreach line [split [read $in] \n] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
        puts $out $line
    }
}
close $in
close $out

# The routed partition is timed on its extracted wires, and behind the tree its port budgets count from the
# mean arrival
source $rc_script
if {$source_stage eq "9_final"} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc $build/$level.abstract.sdc

write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib
