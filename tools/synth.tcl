set netlist [lindex $argv 0]
source flow/common.tcl

# LIBRARIES
read_liberty [dict get $cell_libs $slow_corner]
foreach lib $synth_macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
set_dont_use [concat $dont_use_cells $synthesis_dont_use]

# REGISTERS
# Registers keep their names, also where they are constant or equal to another, so that sign-off can pair them
# with the RTL. A register never holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $synth_reset_inputs

# DESIGN
set read_options {}
foreach box $synth_black_boxes {
    lappend read_options -blackbox $box
}
foreach define $synth_defines {
    lappend read_options -define $define
}
read_rtl -top $design_top {*}$read_options {*}$::env(RTL)
link_design
# Kit cells that the RTL instantiates (clock gates, reset bypasses) stay as they are
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
read_sdc -read_dir /opt/signoff constraints/${level}_flow.sdc
if {[llength $synth_unstitched_pins]} {
    set_false_path -through [get_pins $synth_unstitched_pins]
}

synthesize -stages [file rootname $netlist].stages
report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 20 > [file rootname $netlist].timing.rpt
write_netlist $netlist
