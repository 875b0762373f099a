source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint 6_cts {estimate_parasitics -placement}
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

# GLOBAL ROUTE
# The adjustments are set here only, so that the placer never saw them. The router writes the congestion report
# only where gcells overflow, so an old one is removed first.
set congestion_report $build/reports/7_groute_congestion.rpt
file delete -force $congestion_report
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $congestion_report -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
with_static_ports_free repair_design
repair_timing -setup -setup_margin $setup_margin
if {"groute" in $port_hold_stages} {
    repair_port_hold {estimate_parasitics -global_routing} $port_hold_margin
}
with_port_trees_held {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options}
with_static_ports_free repair_design
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
check_antennas -report_file $build/reports/7_groute_antennas.rpt
if {[file exists $congestion_report]} {
    set in [open $congestion_report]
    puts "7_groute: [regexp -all {violation type} [read $in]] gcell edges over their capacity"
    close $in
} else {
    puts "7_groute: no gcell edge over its capacity"
}

estimate_parasitics -global_routing
report_stage 7_groute
write_guides $build/7_groute.guide

# The congestion map reads the routes and the adjustments that they were made with
write_global_route_segments $build/7_groute.segments
set out [open $build/7_groute.adjustments w]
puts $out $route_adjustments
close $out
write_checkpoint 7_groute
