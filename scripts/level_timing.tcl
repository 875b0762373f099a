source flow/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DESIGN
# One level alone with its own parasitics. A top sees each partition as the timing view that it was built with and
# its own delay-line macro, and every top is the module marina_trg.
read_liberty [dict get $cell_libs $corner]
if {$level ne "trg_group"} {
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(GROUP_LIB)
}
read_verilog $::env(NETLIST)
link_design [expr {$level eq "trg_group" ? $level : "marina_trg"}]
# SPEF_LATE and SPEF_EARLY, where given, are the parasitics of the late and the early side
if {[info exists ::env(SPEF_LATE)]} {
    read_spef -max $::env(SPEF_LATE)
    read_spef -min $::env(SPEF_EARLY)
} else {
    read_spef $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst path to every timed endpoint, with the cell that the endpoint belongs to
set out [open $::env(DATA) w]
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    puts $out [join [list count $delay [llength $ends]] \t]
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} {
            set cell port
        } else {
            set cell [get_property [get_property $pin instance] ref_name]
        }
        puts $out [join [list end $delay [get_property $end slack] $cell [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
    }
}

# PARTITION PORTS
# The worst path from each input and to each output, which is what the partition leaves of its budget share
if {$level eq "trg_group"} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk}} {
            continue
        }
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set end [lindex [find_timing_paths -path_delay $delay $side $port -sort_by_slack] 0]
            puts $out [join [list port $name $delay [expr {$end eq "" ? "-" : [get_property $end slack]}]] \t]
        }
    }
}
puts $out done
close $out

# CROSSTALK RECORDS
if {[info exists ::env(CROSSTALK_DATA)]} {
    set crosstalk_groups {}
    source scripts/crosstalk_records.tcl
}
