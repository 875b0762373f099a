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

proc write_checkpoint {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
