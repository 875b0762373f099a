set crosstalk [open $::env(CROSSTALK_DATA) w]
proc crosstalk_record {args} {
    global crosstalk
    puts $crosstalk [join $args \t]
}
proc clock_names {clocks} {
    return [join [lmap clock $clocks { get_full_name $clock }] ,]
}

if {[info exists ::env(SPEF_LATE)]} {
    puts "crosstalk: late side from $::env(SPEF_LATE), early side from $::env(SPEF_EARLY), each coupling grounded at its victim with its factor"
} else {
    puts "crosstalk: parasitics as sign-off reads them, each coupling counted once"
}

# CLOCKS AND LIBRARIES
foreach clock [all_clocks] {
    crosstalk_record clock [get_full_name $clock] [get_property $clock period]
}
foreach library [get_libs *] {
    crosstalk_record library [get_full_name $library] [get_property $library filename]
}

# PARASITICS
# A driver without parasitics counts only where its net has loads
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    # An unconnected output, such as a spare cell's, has no net
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr missing
        if {$missing <= 5} {
            crosstalk_record unannotated $name
        }
    }
}
crosstalk_record unannotated_count $missing

# ENDPOINTS
# Each endpoint's worst path with its startpoint and the clock pin that captures it
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    crosstalk_record count $delay [llength $ends]
    if {$delay eq "max"} {
        set setup_ends $ends
    }
    foreach end $ends {
        set pin [get_property $end endpoint]
        # An output port's delay counts from a register's clock pin, which then captures it
        if {[get_property $pin is_port]} {
            set cell port
        } else {
            set cell [get_property [get_property $pin instance] ref_name]
        }
        set clock_pin [get_property $end endpoint_clock_pin]
        set clock_pin [expr {$clock_pin eq "" ? "-" : [get_full_name $clock_pin]}]
        crosstalk_record end $delay [get_property $end slack] $cell [get_full_name $pin] [get_full_name [get_property $end startpoint]] $clock_pin
    }
}

# Every endpoint of each class of a flat run, with the startpoint of its worst path in the class
if {[info exists found]} {
    dict for {class delays} $found {
        if {[string match pins.* $class]} {
            continue
        }
        dict for {pin worst} [dict get $delays max] {
            crosstalk_record class_end $class [lindex $worst 0] $pin [lindex $worst 1]
        }
    }
}

# OTHER PATHS OF SETUP ENDPOINTS
# A setup path's common-path credit can hold up to the smaller growth of (late - early arrival) at its launching and
# its capturing clock pin, from the nominal session to this one. Only each endpoint's worst path is listed above, so
# an endpoint that passes only by the launching side of that path gets its worst paths listed, each from its own
# startpoint, and the slack of the last one bounds the rest.
proc clock_growth {pin} {
    global nominal_arrivals growths
    set name [get_full_name $pin]
    if {![info exists growths($name)]} {
        set growths($name) ""
        if {[info exists nominal_arrivals($name)]} {
            lassign $nominal_arrivals($name) early_rise early_fall late_rise late_fall
            foreach late [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] \
                    early [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] \
                    late_before [list $late_rise $late_fall] early_before [list $early_rise $early_fall] {
                if {"INF" in [list $late $early $late_before $early_before] || "-INF" in [list $late $early $late_before $early_before]} {
                    continue
                }
                set growth [expr {($late - $early) - ($late_before - $early_before)}]
                if {$growths($name) eq "" || $growth > $growths($name)} {
                    set growths($name) $growth
                }
            }
        }
    }
    return $growths($name)
}
proc launch_growth {start} {
    if {[get_property $start is_port]} {
        return 0.0
    }
    set found ""
    foreach pin [get_pins -of_objects [get_property $start instance] -filter "is_clock == 1 && direction == input"] {
        set growth [clock_growth $pin]
        if {$growth ne "" && ($found eq "" || $growth > $found)} {
            set found $growth
        }
    }
    return $found
}

if {[info exists ::env(NOMINAL_RECORDS)]} {
    set records [open $::env(NOMINAL_RECORDS)]
    while {[gets $records line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "pin" && [lindex $fields 9]} {
            set nominal_arrivals([lindex $fields 1]) [lrange $fields 2 5]
        }
    }
    close $records
    set path_limit 64
    foreach end $setup_ends {
        set pin [get_property $end endpoint]
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq "" || (![get_property $pin is_port] && [string match *__dl* [get_property [get_property $pin instance] ref_name]])} {
            continue
        }
        set capture [clock_growth $clock_pin]
        set launch [launch_growth [get_property $end startpoint]]
        set slack [get_property $end slack]
        if {$capture eq "" || $launch eq "" || $slack - max(0.0, $capture) >= 0 || $slack - max(0.0, min($launch, $capture)) < 0} {
            continue
        }
        set name [get_full_name $pin]
        if {[info exists examined($name)]} {
            continue
        }
        set examined($name) 1
        set paths [find_timing_paths -path_delay max -to $pin -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]
        set slacks {}
        foreach path $paths {
            crosstalk_record start_path $name [get_full_name [get_property $path startpoint]] [get_property $path slack]
            lappend slacks [get_property $path slack]
        }
        # Each path group lists its own worst paths, so a group that stopped at the limit has its rest above the
        # limit's place in the joint list
        set tail [expr {[llength $paths] < $path_limit ? "-" : [lindex [lsort -real $slacks] [expr {$path_limit - 1}]]}]
        crosstalk_record examined $name [llength $paths] $tail
    }
}

# CONSTANT PINS
# Only pins that no arrival reaches can hold a constant, so only those are asked
set leaf_pins [get_ports *]
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical]} {
        lappend leaf_pins $pin
    }
}
foreach pin $leaf_pins {
    if {[get_property $pin arrival_min_rise] ne "INF"} {
        continue
    }
    sta::with_output_to_variable text { report_constant $pin }
    set value [lindex $text 1]
    if {$value in {0 1}} {
        crosstalk_record constant [get_full_name $pin] $value
    }
}

# PIN ARRIVALS
# Every pin for the switching windows, or the clock network's pins alone for the common path's difference
set every_pin [expr {[info exists ::env(CROSSTALK_PINS)] && $::env(CROSSTALK_PINS) eq "all"}]
foreach pin $leaf_pins {
    set is_clock [get_property $pin is_clock]
    if {!$every_pin && !$is_clock} {
        continue
    }
    crosstalk_record pin [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
        [clock_names [get_property $pin clock_domains]] $is_clock [clock_names [get_property $pin clocks]]
}

# STAGES OF THE WORST PATHS
# The worst setup path, lockup latches aside, and the worst hold path are timed again on the nominal parasitics
# through the same pins, so that each stage's delay can be compared. The crosstalk parasitics are then read again.
proc read_parasitics {side} {
    global crosstalk_groups level
    if {$side eq "nominal" && [llength $crosstalk_groups]} {
        read_spef $::env(TOP_SPEF)
        foreach group $crosstalk_groups {
            read_spef -path $group $::env(GROUP_SPEF)
        }
    } elseif {$side eq "nominal"} {
        read_spef $::env(SPEF)
    } elseif {[llength $crosstalk_groups]} {
        read_spef -max $::env(SPEF_LATE)/$level.spef
        read_spef -min $::env(SPEF_EARLY)/$level.spef
        foreach group $crosstalk_groups {
            read_spef -max -path $group $::env(SPEF_LATE)/$group.spef
            read_spef -min -path $group $::env(SPEF_EARLY)/$group.spef
        }
    } else {
        read_spef -max $::env(SPEF_LATE)
        read_spef -min $::env(SPEF_EARLY)
    }
}
proc path_points {end} {
    set points {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            set side [expr {[get_property $pin direction] eq "input" ? "driver" : "load"}]
        } elseif {[get_property $pin is_hierarchical]} {
            continue
        } else {
            set side [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
        }
        lappend points [list $pin $side [get_property $point arrival]]
    }
    return $points
}

if {[info exists ::env(CROSSTALK_STAGES)] && $::env(CROSSTALK_STAGES)} {
    set before [list [worst_slack -max] [worst_slack -min]]
    set chosen {}
    foreach delay {max min} {
        set worst {}
        foreach end [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {$delay eq "max" && ![get_property $pin is_port] && [string match *__dl* [get_property [get_property $pin instance] ref_name]]} {
                continue
            }
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst ne ""} {
            dict set chosen $delay [list [get_property $worst slack] [path_points $worst]]
        }
    }

    read_parasitics nominal
    dict for {delay entry} $chosen {
        lassign $entry slack points
        set throughs {}
        foreach point [lrange $points 1 end-1] {
            lappend throughs -through [lindex $point 0]
        }
        set again [lindex [find_timing_paths -path_delay $delay -from [lindex $points 0 0] {*}$throughs -to [lindex $points end 0]] 0]
        set nominal_points [expr {$again eq "" ? {} : [path_points $again]}]
        crosstalk_record path $delay $slack [expr {$again eq "" ? "-" : [get_property $again slack]}] \
            [get_full_name [lindex $points 0 0]] [get_full_name [lindex $points end 0]] [llength $points] [llength $nominal_points]
        foreach point $points nominal $nominal_points {
            lassign $point pin side arrival
            set net [get_nets -quiet -of_objects $pin]
            crosstalk_record stage $delay [get_full_name $pin] $side $arrival \
                [expr {$nominal eq "" || [lindex $nominal 0] ne $pin ? "-" : [lindex $nominal 2]}] \
                [expr {$net eq "" ? "-" : [get_full_name $net]}]
        }
    }
    read_parasitics crosstalk
    set after [list [worst_slack -max] [worst_slack -min]]
    crosstalk_record restored {*}$before {*}$after
}

# CLOCK ARRIVALS AT ONE DERATE
# The early side takes the constraints' late derates, so that late and early arrivals differ by the parasitics alone
if {[info exists ::env(CROSSTALK_CLOCKS)] && $::env(CROSSTALK_CLOCKS)} {
    set_timing_derate -early 1.05
    set macros [get_lib_cells -quiet */sky130_sram_*]
    if {[llength $macros]} {
        set_timing_derate -early 1.10 -cell_delay $macros
    }
    foreach pin [all_registers -clock_pins] {
        set cell [get_property $pin instance]
        crosstalk_record clock_pin [get_full_name $pin] [get_property $cell ref_name] [clock_names [get_property $pin clocks]] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name [get_nets -of_objects $pin]]
    }
    foreach group $crosstalk_groups {
        foreach port {clk ring_clk} {
            set pin [get_pins $group/$port]
            crosstalk_record tap $port $group [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
        }
    }

    # The root is the driver of the first net on the port's path with more than one load, antenna diodes aside
    foreach port {clk ring_clk} {
        set pin [get_ports $port]
        while {1} {
            set loads {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                if {![get_property $load is_hierarchical] && ![string match *__diode_* [get_property [get_property $load instance] ref_name]]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set outputs [get_pins -of_objects [get_property [lindex $loads 0] instance] -filter "direction == output"]
            if {[llength $outputs] != 1} {
                break
            }
            set pin [lindex $outputs 0]
        }
        crosstalk_record root $port [get_full_name $pin] [llength $loads] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_fall] [get_property $pin arrival_min_fall]
    }
}
crosstalk_record done
close $crosstalk
