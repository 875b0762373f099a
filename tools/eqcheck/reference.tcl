source flow/common.tcl
set folder $::env(EQUIV_DIR)

# LIBRARIES
set libraries [concat [list [dict get $cell_libs $slow_corner]] $synth_macro_libs]
foreach lib $libraries {
    read_liberty $lib
}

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

# CLOCKS
# Only clocks on ports count, since generated and virtual clocks add no input to the check
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
set clocks {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        set name [get_property $source name]
        if {[llength [get_ports -quiet $name]]} {
            lappend clocks $name
        }
    }
}
set clocks [lsort -unique $clocks]

# REFERENCE
set scan_outputs {}
foreach {clock input output} $scan_chains {
    lappend scan_outputs [regsub {\[\d+\]$} $output {}]
}
remove_ports [lsort -unique $scan_outputs]
write_reference -findings $folder/in/reference.findings $folder/in/reference.v

# JOB
# Registers are paired one to one from the first cycle, as synthesis keeps every register under its name and
# polarity. The scan enable is held low, so the scan multiplexers and the chains are not compared. With several
# clocks the checker cannot look for glitches on clocks and resets, so that rule is off.
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}
set job [open $folder/job.yaml w]
puts $job "input_paths: [quoted {in/reference.v in/netlist.v}]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "registers: paired"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: [quoted in/stages]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
