source flow/common.tcl

# Each view is written in a session of its own with one corner loaded, since a session with several gives every
# view the slow clock-to-output
set view $::env(VIEW)
set source_stage $::env(ABSTRACT_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {$view eq "lef"} {
    read_db $build/$source_stage.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.abstract.lef
    exit
}

read_liberty [dict get $cell_libs $view]
foreach lib [dict get $macro_libs $view] {
    read_liberty $lib
}
read_db $build/$source_stage.odb

# The model must not count the port drivers into its arcs, and keeps the mode ports free so that the level above
# sees its checks in both modes. A file that the constraints source from beside them (the derivative's take
# marina_trg's) is copied in place, since the copy no longer lies beside it.
proc constraint_lines {path} {
    set in [open $path]
    set lines {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend lines {*}[constraint_lines [file join [file dirname $path] $name]]
        } else {
            lappend lines $line
        }
    }
    close $in
    return $lines
}

set out [open $view_dir/${level}_$view.sdc w]
foreach line [constraint_lines constraints/${level}_func.sdc] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
        puts $out $line
    }
}
close $out

# The routed level is timed on the parasitics of its corner, behind the tree, where its port budgets count from the
# mean arrival. They are OpenROAD's extraction of the final DEF, which flow/extract.tcl writes as sign-off extracts.
source $rc_script
if {$source_stage ne "9_final"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF_IN)
    set ::clock_tree_built 1
}
read_sdc $view_dir/${level}_$view.sdc

write_timing_model -library_name ${level}_$view -cell_name $design_top $view_dir/${level}_$view.lib
