source flow/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DESIGN
# One level alone with its own parasitics, each top with the partition's timing view and its own delay-line macro.
# Coupling is grounded twice, so that each slew is timed at the load whose charge the wires carry.
read_liberty [dict get $cell_libs $corner]
if {$level ne "trg_group"} {
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(GROUP_LIB)
}
read_verilog $::env(NETLIST)
link_design [expr {$level eq "trg_group" ? $level : "marina_trg"}]
read_spef -coupling_reduction_factor 2 $::env(SPEF)
# Nets on the partition's input pins again, each with the partition's own coupling at the pin
if {[info exists ::env(BOUNDARY_SPEF)]} {
    read_spef -coupling_reduction_factor 2 $::env(BOUNDARY_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/${level}_$mode.sdc
set_propagated_clock [all_clocks]
# The shift constraints hold the scan enable high, but it switches between shift and capture, so here it and the
# nets behind it are timed free
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# BOUNDARY LOADS
# Each output port also drives the largest top net that it meets, in pF
set capacitance_scale [sta::unit_scale capacitance]
if {[info exists ::env(PORT_LOADS)]} {
    set loads [open $::env(PORT_LOADS)]
    foreach line [split [string trim [read $loads]] \n] {
        lassign [split $line \t] name extra
        set port [get_ports $name]
        set present [expr {[sta::port_ext_pin_cap $port max] / $capacitance_scale}]
        set_load -pin_load [expr {$present + $extra * 1e-12 / $capacitance_scale}] $port
    }
    close $loads
}

# One full update, so that every slew read below is current
report_worst_slack -max

proc clock_names {object property} {
    set names {}
    foreach clock [get_property $object $property] {
        lappend names [get_full_name $clock]
    }
    return [join [lsort -unique $names] ,]
}

proc cell_name {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_property $pin instance] ref_name]
}

# NETS
# Each net's driver, the fastest transition there, its logic value and the clocks that reach it, then each load
# with its pin capacitance, in the units that the first line gives
set out [open $::env(DATA) w]
puts $out [join [list level $level mode $mode corner $corner time_scale [sta::unit_scale time] \
    capacitance_scale $capacitance_scale] \t]
foreach library [get_libs *] {
    puts $out [join [list library [get_full_name $library] [get_property $library filename]] \t]
}
foreach clock [all_clocks] {
    puts $out [join [list clock [get_full_name $clock] [get_property $clock period]] \t]
}
foreach net [get_nets *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        } else {
            lappend drivers $pin
        }
    }
    foreach port [get_ports -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        } else {
            lappend loads $port
        }
    }
    if {[llength $drivers] != 1} {
        puts $out [join [list drivers [get_full_name $net] [llength $drivers] [llength $loads]] \t]
        continue
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_port]} {
        set logic [sta::pin_sim_logic_value [sta::get_port_pin $driver]]
    } else {
        set logic [sta::pin_sim_logic_value $driver]
    }
    set slews {}
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
        lappend slews [get_property $driver $property]
    }
    set clock_load 0
    foreach load $loads {
        if {![get_property $load is_port] && [get_property $load is_clock]} {
            set clock_load 1
        }
    }
    puts $out [join [list net [get_full_name $net] [get_full_name $driver] [cell_name $driver] \
        [tcl::mathfunc::min {*}$slews] $logic $clock_load [clock_names $driver clocks] \
        [clock_names $driver clock_domains] [llength $loads]] \t]
    foreach load $loads {
        if {[get_property $load is_port]} {
            set capacitance [expr {[sta::port_ext_pin_cap $load max] / $capacitance_scale}]
        } else {
            set capacitance [get_property [get_property $load liberty_port] capacitance]
        }
        puts $out [join [list load [get_full_name $load] $capacitance [cell_name $load]] \t]
    }
}
puts $out done
close $out
