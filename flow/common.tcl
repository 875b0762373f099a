set level $::env(LEVEL)
set build $::env(BUILD_ROOT)/$level

# Port names of a pin group, where name[low:high] stands for the bits of a bus from low to high
proc expand_ports {ports} {
    set names {}
    foreach port $ports {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $port -> bus low high]} {
            for {set i $low} {$i <= $high} {incr i} {
                lappend names "$bus\[$i\]"
            }
        } else {
            lappend names $port
        }
    }
    return $names
}

source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Cells and macros at the slow and fast corners. A macro with a typical view alone gives it for both.
proc read_views {} {
    global tech_lef cell_lef macro_lefs cell_libs macro_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        read_liberty -corner $corner [dict get $cell_libs $name]
        foreach lib [dict get $macro_libs $name] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_checkpoint {name} {
    global build level rc_script dont_use_cells signal_layers clock_layers
    read_views
    read_db $build/$name.odb
    read_sdc constraints/${level}_flow.sdc
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use_cells
}

# Runs a repair with the ports that the constraints hold constant in every mode set free. The nets behind such a port
# carry no slew under case analysis, so the repairs would leave long ones over the limits that sign-off holds them
# to, and buffer_ports would leave out the outputs that they gate.
proc with_static_ports_free {script} {
    global static_ports
    foreach {port value} $static_ports {
        unset_case_analysis [get_ports $port]
    }
    uplevel 1 $script
    foreach {port value} $static_ports {
        set_case_analysis $value [get_ports $port]
    }
}

proc write_checkpoint {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Slack at each corner, clock spread, limits and utilization of a stage, into reports/ and the log
proc report_stage {name} {
    global build
    set block [ord::get_db_block]
    set reports $build/reports
    file mkdir $reports
    foreach corner {slow fast} {
        report_checks -path_delay max -sort_by_slack -group_path_count 30 -fields {slew capacitance fanout} -digits 3 -corner $corner > $reports/${name}_setup_$corner.rpt
        report_checks -path_delay min -sort_by_slack -group_path_count 30 -fields {slew capacitance fanout} -digits 3 -corner $corner > $reports/${name}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
    report_clock_skew -digits 3 > $reports/${name}_clock_skew.rpt
    report_clock_latency -digits 3 > $reports/${name}_clock_latency.rpt
    report_cell_usage -file $reports/${name}_cells.rpt

    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $name $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $name \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

    # Fill and decap cells do not count towards utilization
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        incr count
    }
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%s: utilization %.2f%% (%d instances, %.0f um2 of cells, taps and macros in %.0f um2 of core)" $name \
        [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] $count [expr {$area / $dbu / $dbu}] \
        [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
}
