source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint 8_route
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
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 9_final

write_checkpoint 9_final
write_def $build/final.def
write_gds -tech $klayout_tech -cells [concat $cell_gds $macro_gds] $build/final.gds
