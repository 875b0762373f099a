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
# Options of the layout tool's own commands come from its hook
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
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

# Port budgets count from the register nearest the mean clock arrival, which the constraints choose when they are
# read. A stage that times its wires gives them here, ahead of the constraints: chosen on bare wires in the first
# 2.0 builds, the reference was a spare flip-flop 0.3 ns after the mean at ff once the routes were estimated, and
# 431 output ports took hold cells that sign-off does not ask for.
proc open_checkpoint {name {parasitics {}}} {
    global build level rc_script dont_use_cells signal_layers clock_layers
    read_views
    read_db $build/$name.odb
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use_cells
    uplevel 1 $parasitics
    read_sdc constraints/${level}_flow.sdc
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

# PORT TREES
# Runs the general hold repair with each input's buffer tree held, from the port to the first cell that is not a
# buffer, so that the port repair alone gives the input bits their delay, to their own margin. Left free, the general
# repair turned port buffers and port cells into delay cells of up to 0.9 ns at ss. Clock ports are left out.
proc with_port_trees_held {script} {
    set block [ord::get_db_block]
    set held {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [$net isDoNotTouch]} {
                continue
            }
            $net setDoNotTouch 1
            lappend held $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$inst isDoNotTouch] || ![string match *buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                $inst setDoNotTouch 1
                lappend held $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# REFERENCE OF THE PORT BUDGETS
# With both corners loaded the constraints count each port's budget from the one register nearest the mean arrival
# at both, while sign-off, with one corner loaded, takes the register nearest that corner's mean. For each clock and
# corner this gives how much later the session's reference arrives than sign-off's, which is how much better the
# session reads a port's hold. In the first 2.0 builds it moved the input bits' hold cells between 180 and 907 from
# build to build, and left sign-off 0.025 ns against the 0.05 ns margin.
proc reference_offsets {} {
    set offsets {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
        dict for {corner pins} [::clock_arrival::sinks $name] {
            set mean [::clock_arrival::mean $pins]
            set nearest inf
            dict for {pin time} $pins {
                if {abs($time - $mean) < abs($nearest - $mean)} {
                    set nearest $time
                }
            }
            set offset 0.0
            if {[lsearch $words -reference_pin] >= 0 && [dict exists $pins $reference]} {
                set offset [expr {[dict get $pins $reference] - $nearest}]
            }
            dict set offsets $name $corner $offset
        }
        foreach corner {slow fast} {
            if {![dict exists $offsets $name $corner]} {
                dict set offsets $name $corner 0.0
            }
        }
        puts [format "port budgets: %s reference %+.3f ns at slow and %+.3f ns at fast from sign-off's" $name \
            [dict get $offsets $name slow] [dict get $offsets $name fast]]
    }
    return $offsets
}

# PORT HOLD
# Each input bit below the hold margin gets one small cell at a time after its port buffer, and is timed again
# before the next, so that it gets no more delay than it needs. The general repair would turn the port buffer into
# a delay cell of several times that delay and area whatever the bit's need. A chain stops at the setting's length.
# The port buffer may have been resized to a clock buffer by an earlier repair.
proc repair_port_hold {estimate margin} {
    global port_hold_cell port_hold_length
    if {$port_hold_cell eq ""} {
        return
    }
    set block [ord::get_db_block]
    set count 0
    for {set round 0} {$round < $port_hold_length} {incr round} {
        set added 0
        set offsets [reference_offsets]
        foreach port [get_ports -filter "direction == input"] {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
            if {![llength $loads]} {
                continue
            }
            # A port that a setup repair has split over several buffers is repaired ahead of all of them: in the
            # first 2.0 partition rst_n fed three, and its removal at ss was left at -0.291 ns.
            set buffer [get_cells -of_objects [lindex $loads 0]]
            if {[llength $loads] == 1} {
                if {![string match *__buf_* [get_property $buffer ref_name]] && ![string match *__clkbuf_* [get_property $buffer ref_name]]} {
                    continue
                }
                set through [get_pins -of_objects $buffer -filter "direction == output"]
            } else {
                set through $loads
            }
            set slack inf
            foreach corner {slow fast} {
                foreach path [find_timing_paths -path_delay min -through $through -corner $corner -group_path_count 1] {
                    set offset [dict get $offsets [get_name [get_property $path startpoint_clock]] $corner]
                    set slack [expr {min($slack, [get_property $path slack] - $offset)}]
                }
            }
            if {$slack >= $margin} {
                continue
            }
            # A buffer that drives a tree, as the reset's does, keeps its load, and the cell goes ahead of it
            set ends $loads
            if {[llength $loads] == 1} {
                set output [get_pins -of_objects $buffer -filter "direction == output"]
                set ends [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                if {[llength $ends] > 1} {
                    set ends $loads
                }
            }
            lassign [[$block findInst [get_full_name $buffer]] getLocation] x y
            while {[$block findInst hold_port_$count] ne "NULL"} {
                incr count
            }
            insert_buffer -buffer_cell $port_hold_cell -load_pins $ends \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name hold_port_$count -net_name hold_port_${count}_out
            incr added
        }
        puts "port hold round $round: $added cells"
        if {!$added} {
            break
        }
        {*}$estimate
    }
}
