source flow/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set groups {u_group0 u_group1 u_group2 u_group3}
set_thread_count $::env(THREADS)

# DESIGN
# The top's netlist with the partition's netlist under each instance, timed flat with each level's own parasitics.
# Every top is the module marina_trg, with the delay line's macro of its own level.
read_liberty [dict get $cell_libs $corner]
read_liberty $::env(SRAM_LIB)
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design marina_trg
# SPEF_LATE and SPEF_EARLY, where given, are folders of parasitics for the late and the early side, one file for the
# top (LEVEL.spef) and one for each instance (u_group0.spef and so on)
if {[info exists ::env(SPEF_LATE)]} {
    read_spef -max $::env(SPEF_LATE)/$level.spef
    read_spef -min $::env(SPEF_EARLY)/$level.spef
    foreach group $groups {
        read_spef -max -path $group $::env(SPEF_LATE)/$group.spef
        read_spef -min -path $group $::env(SPEF_EARLY)/$group.spef
    }
} else {
    read_spef $::env(TOP_SPEF)
    foreach group $groups {
        read_spef -path $group $::env(GROUP_SPEF)
    }
}

# The top's constraints name its ports, and their port budgets count from the mean arrival over the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/${level}_$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(DATA) w]
proc record {args} {
    global out
    puts $out [join $args \t]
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
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr missing
        if {$missing <= 5} {
            record unannotated $name
        }
    }
}
record unannotated_count $missing

# SLACK
record summary setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]
foreach delay {max min} {
    set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$end ne ""} {
        record worst $delay [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
}

# CLOCK PINS OF FLIP-FLOPS AND SRAMS
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] [get_property $cell ref_name]
}
foreach pin [all_registers -clock_pins] {
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    record clock_pin [get_full_name $pin] $master [join $clocks ,] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_fall]
}

# PARTITION CLOCK TAPS
foreach group $groups {
    foreach port {clk ring_clk} {
        set pin [get_pins $group/$port]
        record tap $port $group [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
}

# REGISTERS ON PORT PATHS
# Clocks, resets and the static test controls are left out. The scan enable reaches every flip-flop in shift
# mode, but changes only between shift and capture.
set clock_and_reset {clk ring_clk rst_n ring_rst_n cfg_rst_n scan_en test_mode}
proc port_registers {level inputs outputs} {
    global registers
    foreach port $inputs {
        foreach pin [get_fanout -from $port -endpoints_only] {
            set cell [get_full_name [get_property $pin instance]]
            if {[dict exists $registers $cell]} {
                record port_register $level $cell in [get_full_name $port]
            }
        }
    }
    foreach port $outputs {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_property $pin instance]]
            if {[dict exists $registers $cell]} {
                record port_register $level $cell out [get_full_name $port]
            }
        }
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_and_reset} {
        lappend inputs $port
    }
}
port_registers $level $inputs [all_outputs]
foreach group $groups {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $group/*] {
        set base [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
        if {$base in $clock_and_reset} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    port_registers $group $inputs $outputs
}

# PATHS BETWEEN INSTANCES
# The worst early and late path through each partition pin, with where it starts and ends
proc worst {pin delay} {
    set found {}
    foreach end [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}
foreach group $groups {
    foreach pin [get_pins $group/*] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] end] in {clk ring_clk}} {
            continue
        }
        set hold [worst $pin min]
        set setup [worst $pin max]
        if {$hold eq "" && $setup eq ""} {
            record crossing $name [get_property $pin direction] none
            continue
        }
        record crossing $name [get_property $pin direction] hold {*}[expr {$hold eq "" ? {- - -} : $hold}] setup {*}[expr {$setup eq "" ? {- - -} : $setup}]
    }
}

# CLOCK TREE SLEW
# Every pin that the clock network passes: buffers, gates and the clock pins themselves
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    if {![get_property $pin is_hierarchical]} {
        record clock_slew [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
}
record done
close $out

# PATH CLASSES
# Every timed endpoint in each class of path, by where the path starts and ends and which partition pins it passes.
# A class keeps its number of endpoints and its ten worst endpoints for setup and for hold. The pin groups then
# give the worst path through each group of partition pins, whatever its ends, for the partition budgets.
set classes [open $::env(CLASS_DATA) w]
set pin_groups {
    sample_in {sample_in* sample_valid_in}
    rst_n rst_n
    scan_en scan_en
    term_out term_out*
    sample_out {sample_out* sample_valid_out}
    scan_in scan_in*
    scan_out scan_out*
    scan_ring_in scan_ring_in
    scan_ring_out scan_ring_out
    ring_in {ring_in* ring_in_valid}
    ring_out {ring_out* ring_out_valid}
    ring_resets {cfg_rst_n ring_rst_n}
    clocks {clk ring_clk}
}

# A partition pin outside every group would leave its paths unreported
foreach pin [get_pins [lindex $groups 0]/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set base [regsub {\[\d+\]$} $port {}]
    set matches 0
    foreach patterns [dict values $pin_groups] {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                incr matches
                break
            }
        }
    }
    if {$matches != 1} {
        error "partition pin $port is in $matches pin groups"
    }
}

set top_cells {}
set group_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set name [get_full_name $cell]
    set head [lindex [split $name /] 0]
    if {$head in $groups && $head ne $name} {
        dict lappend group_cells $head $cell
    } else {
        lappend top_cells $cell
    }
}
set partition_cells [concat {*}[dict values $group_cells]]
set all_cells [concat $top_cells $partition_cells]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}

proc group_pins {name} {
    global groups pin_groups
    set pins {}
    foreach group $groups {
        foreach pattern [dict get $pin_groups $name] {
            lappend pins {*}[get_pins -quiet $group/$pattern]
        }
    }
    return $pins
}

# An endpoint can sit in several path groups, so the worst path of each endpoint is kept
proc collect {class args} {
    global found
    foreach delay {max min} {
        dict set found $class $delay {}
        foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $found $class $delay $pin] || $slack < [lindex [dict get $found $class $delay $pin] 0]} {
                dict set found $class $delay $pin [list $slack [get_full_name [get_property $end startpoint]]]
            }
        }
    }
}

set found {}
collect top -from $top_cells -to $top_cells
foreach group $groups {
    collect partition.$group -from [dict get $group_cells $group] -to [dict get $group_cells $group]
}
foreach {class pins} {sample_in sample_in ring ring_in scan {scan_in scan_ring_in} controls {clocks rst_n ring_resets scan_en}} {
    collect top_partition.$class -from $top_cells -through [concat {*}[lmap name $pins { group_pins $name }]] -to $partition_cells
}
foreach {class pins} {term_out term_out sample_out sample_out ring ring_out scan {scan_out scan_ring_out}} {
    collect partition_top.$class -from $partition_cells -through [concat {*}[lmap name $pins { group_pins $name }]] -to $top_cells
}
foreach {class pins} {ring ring_out scan {scan_out scan_ring_out}} {
    collect partition_partition.$class -from $partition_cells -through [concat {*}[lmap name $pins { group_pins $name }]] -to $partition_cells
}
collect input_register -from $data_inputs -to $all_cells
collect register_output -from $all_cells -to [all_outputs]
collect all
foreach name [dict keys $pin_groups] {
    if {$name ne "clocks"} {
        collect pins.$name -through [group_pins $name]
    }
}

# The four partitions form one class
foreach delay {max min} {
    set merged {}
    foreach group $groups {
        set merged [dict merge $merged [dict get $found partition.$group $delay]]
    }
    dict set found partition $delay $merged
}
foreach group $groups {
    dict unset found partition.$group
}

# Endpoints that no class holds
set unclassified {}
foreach delay {max min} {
    set rest [dict get $found all $delay]
    dict for {class delays} $found {
        if {$class ne "all" && ![string match pins.* $class]} {
            foreach pin [dict keys [dict get $delays $delay]] {
                dict unset rest $pin
            }
        }
    }
    dict set unclassified $delay $rest
}
dict set found unclassified $unclassified
dict unset found all

dict for {class delays} $found {
    set union [dict merge [dict get $delays max] [dict get $delays min]]
    puts $classes [join [list class $class [dict size $union]] \t]
    foreach delay {max min} {
        set ends [dict get $delays $delay]
        set ranked [lsort -real -index 1 [lmap {pin worst} $ends { list $pin {*}$worst }]]
        puts $classes [join [list ends $class $delay [dict size $ends]] \t]
        foreach entry [lrange $ranked 0 9] {
            lassign $entry pin slack start
            puts $classes [join [list path $class $delay $slack $start $pin] \t]
        }
    }
}
puts $classes done
close $classes

# CROSSTALK RECORDS
if {[info exists ::env(CROSSTALK_DATA)]} {
    set crosstalk_groups $groups
    source scripts/crosstalk_records.tcl
}
