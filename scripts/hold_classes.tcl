source flow/common.tcl

# Hold need and hold cells of a level by path class at one corner, in each mode. A database before hold repair
# gives the need, with placement parasitics; the routed one gives the cells that the repairs left, with its wires
# extracted by the corner's rules.
set stage $::env(STAGE)
set corner $::env(CORNER)
set out [open $::env(DATA) w]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [dict get $cell_libs $corner]
foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
}
read_db $build/$stage.odb
source $rc_script
if {$stage eq "9_final"} {
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1

# CLASSES
# A path belongs to the first class that its ends give
proc path_class {start end} {
    set start_pin [get_pins -quiet $start]
    set end_pin [get_pins -quiet $end]
    if {$start_pin eq ""} {
        return input_port
    }
    if {$end_pin eq ""} {
        return output_port
    }
    foreach pin [list $start_pin $end_pin] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_macro] && [string match u_group* [get_full_name $cell]]} {
            return partition_crossing
        }
    }
    if {[get_name $end_pin] in {SCD} || [string match *lockup* [get_full_name $end_pin]]} {
        return scan_hop
    }
    return flop_to_flop
}

proc end_class {end} {
    set path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    list [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \
        [get_property $path slack]
}

foreach mode {func shift} {
    read_sdc constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]

    # HOLD NEED
    # Every endpoint below zero hold slack, by class, with its worst path's ends
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [join [list need $mode [path_class $start $end] [format %.4f [get_property $path slack]] $start $end] \t]
    }

    # HOLD CELLS
    # A hold buffer takes the class of the endpoints that it delays, and a port buffer that repair turned into a delay
    # cell counts as one too
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^hold(\d+|_port_\d+)$} $name] && !([regexp {^(input|output)\d+$} $name] && [regexp {__(dlygate|clkdlybuf|dlymetal)} $master])} {
            continue
        }
        set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
        set classes {}
        set worst inf
        foreach end [get_fanout -from [get_pins $name/X] -endpoints_only] {
            set found [end_class [get_full_name $end]]
            if {$found ne ""} {
                lassign $found class slack
                dict incr classes $class
                set worst [expr {min($worst, $slack)}]
            }
        }
        set class [expr {[dict size $classes] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $classes] 0] : "none"}]
        puts $out [join [list cell $mode $class $name [regsub {^sky130_fd_sc_hd__} $master {}] [format %.3f $area] $worst] \t]
    }
}
close $out
