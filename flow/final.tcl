source flow/common.tcl

set ::clock_tree_built 1
# An ECO hands its own routed database to this stage
open_checkpoint [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "8_trim"}] {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
}
set_propagated_clock [all_clocks]

# FILL
filler_placement $filler_cells
global_connect
check_placement

# CHECKS
drt::check_drc -output_file $build/reports/9_final_drc.rpt
check_antennas -report_file $build/reports/9_final_antennas.rpt
check_wiring

# TIMING ON EXTRACTED WIRES
report_stage 9_final

# UNCONSTRAINED ENDPOINTS
# The flow gate reads the counts of this report, so each is written even when it is 0
set constraint_report [open $build/reports/9_final_constraints.rpt w]
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count [expr {[string trim $text] eq "" ? 0 : "unknown"}]
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count
puts $constraint_report "unconstrained endpoints: $count"
puts -nonewline $constraint_report $text

write_checkpoint 9_final
write_def $build/final.def
write_gds -tech $klayout_tech -cells [concat $cell_gds $macro_gds] $build/final.gds

# NAMES THAT MATCH NOTHING
# Each mode's constraints are read once more in a mode of their own, once the level is written
foreach mode {flow func shift} {
    set file constraints/${level}_$mode.sdc
    with_output_to_variable text { read_sdc -mode $mode $file }
    set misses [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $text]
    puts $constraint_report "unmatched names in $file: [llength $misses]"
    foreach miss $misses {
        puts $constraint_report "  $miss"
    }
}
close $constraint_report
