source flow/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DESIGN
# One level alone with its own parasitics, read as the level's timing is read
read_liberty [dict get $cell_libs $corner]
if {$level ne "trg_group"} {
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(GROUP_LIB)
}
read_verilog $::env(NETLIST)
link_design [expr {$level eq "trg_group" ? $level : "marina_trg"}]
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# The port drivers come back from the constraints as the session holds them
write_sdc $::env(DATA).sdc

set out [open $::env(DATA) w]
proc record {args} {
    global out
    puts $out [join $args \t]
}
proc clock_names {object} {
    set names [lmap clock [get_property $object clocks] { get_full_name $clock }]
    return [expr {$names eq "" ? "-" : [join [lsort -unique $names] ,]}]
}
proc value {text} {
    return [expr {$text eq "" ? "-" : $text}]
}
record session $level $mode $corner

# EVERY NET
# Its pins with their cells, input capacitance, fastest slew at the corner, logic value and clocks
set cased {}
set constant {}
foreach net [get_nets *] {
    set name [get_full_name $net]
    record net $name
    foreach port [get_ports -quiet -of_objects $net] {
        set pin [sta::get_port_pin $port]
        set logic [sta::pin_sim_logic_value $pin]
        if {[sta::pin_case_logic_value $pin] ne "X"} {
            lappend cased $port
            record case [get_full_name $port] [sta::pin_case_logic_value $pin]
        }
        set direction [get_property $port direction]
        if {$direction eq "input" && $logic ne "X"} {
            lappend constant $name $pin
        }
        record port $name [get_full_name $port] $direction [value [get_property $port slew_min_rise]] \
            [value [get_property $port slew_min_fall]] $logic [clock_names $port]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set direction [get_property $pin direction]
        set logic [sta::pin_sim_logic_value $pin]
        if {[sta::pin_case_logic_value $pin] ne "X"} {
            lappend cased $pin
            record case [get_full_name $pin] [sta::pin_case_logic_value $pin]
        }
        if {$direction ne "input" && $logic ne "X"} {
            lappend constant $name $pin
        }
        set instance [get_property $pin instance]
        set port [get_property $pin liberty_port]
        record pin $name [get_full_name $pin] [get_full_name $instance] [get_property $instance ref_name] \
            [get_property $port name] $direction [value [get_property $port capacitance]] \
            [value [get_property $pin slew_min_rise]] [value [get_property $pin slew_min_fall]] $logic \
            [clock_names $pin]
    }
}

# CONSTANTS WITHOUT CASE ANALYSIS
# A net that stays constant once the case values are gone is tied in the netlist, not held by the mode
foreach object $cased {
    unset_case_analysis $object
}
foreach {name pin} $constant {
    set logic [sta::pin_sim_logic_value $pin]
    if {$logic ne "X"} {
        record tied $name $logic
    }
}
record done
close $out
