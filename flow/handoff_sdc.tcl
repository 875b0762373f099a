source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set constraints constraints/${level}_$mode.sdc

# DESIGN AT ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [dict get $cell_libs $corner]
foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
}
read_db $build/9_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1

namespace eval ::handoff {
    variable helper_calls {}
    variable issued {}
    variable references {}
    variable derived {}
    variable lines {}
    variable sdc_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
        set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition
        set_max_transition set_max_capacitance set_max_fanout set_input_delay set_output_delay set_max_delay
        set_min_delay set_false_path set_multicycle_path set_disable_timing group_path
    }
}

# Commands of the constraints file, with the comments and blank lines between them
proc ::handoff::statements {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set items {}
    set pending ""
    foreach line [split [string trimright $text \n] \n] {
        if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend items [list text $line]
            continue
        }
        append pending [expr {$pending eq "" ? "" : "\n"}] $line
        if {[info complete $pending\n]} {
            lappend items [list command $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "$file ends inside a command"
    }
    return $items
}

# The helper's procs record what each statement asked of them
proc ::handoff::wrap_helper {} {
    foreach name {at_mean_arrival mean_clock_arrival} {
        rename ::$name ::handoff::helper_$name
        proc ::$name {args} [format {
            set result [::handoff::helper_%1$s {*}$args]
            lappend ::handoff::helper_calls [list %1$s $args $result]
            return $result
        } $name]
    }
}

# SDC commands that a statement issues itself, not those that run inside a proc
proc ::handoff::issue {call operation} {
    if {[info level] == 1} {
        lappend ::handoff::issued $call
    }
}
foreach command $::handoff::sdc_commands {
    if {[info commands $command] ne ""} {
        trace add execution $command enter ::handoff::issue
    }
}

proc ::handoff::number {value} {
    string trimright [string trimright [format %.3f $value] 0] .
}

# A word of an issued command, with objects named again by query
proc ::handoff::word {value} {
    set kinds {}
    foreach element $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> kind]} {
            set kinds {}
            break
        }
        dict lappend kinds $kind [get_full_name $element]
    }
    if {![dict size $kinds]} {
        if {[string is double -strict $value] && [regexp {\.\d{4,}} $value]} {
            return [number $value]
        }
        return [list $value]
    }
    if {[dict size $kinds] > 1} {
        error "cannot write a list of [join [dict keys $kinds] { and }] objects: $value"
    }
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
        LibertyCell get_lib_cells LibertyPort get_lib_pins} [dict keys $kinds]]
    return "\[$query [list [dict values $kinds]]\]"
}

# Arrival of a clock edge at a register's clock pin after that edge, late or early
proc ::handoff::arrival {clock pin edge side} {
    set time [get_property $pin arrival_[dict get {late max early min} $side]_$edge]
    expr {$time - [sta::time_sta_ui [[lindex [get_clocks $clock] 0] time $edge]]}
}

# A port delay counted from the reference register, with its budget as a number. Flags may stand before the
# side or between the budget and the objects (-add_delay of a second clock).
proc ::handoff::port_delay {statement variable} {
    variable references
    if {![regexp {^(set_(input|output)_delay)\s+\{\*\}\$\w+\s+((?:-\w+\s+)*?)-(max|min)\s+(\S+)\s+((?:-\w+\s+)*)([^-].*)$} \
            $statement -> command direction flags side budget after objects]} {
        error "cannot rewrite the port delay: $statement"
    }
    list delay $command $direction $flags$after $side [uplevel #0 [list expr $budget]] $objects {*}[dict get $references $variable]
}

proc ::handoff::globals {} {
    set values {}
    foreach name [info globals] {
        if {[array exists ::$name]} {
            continue
        }
        dict set values $name [set ::$name]
    }
    return $values
}

# CONSTRAINTS, STATEMENT BY STATEMENT
# Each statement runs as read_sdc would run it. One that the helper's results do not reach is copied. A port
# delay from a reference register gets its number once every statement has run, and any other statement that
# the helper reaches is written as the commands that it issued.
proc ::handoff::read_constraints {file} {
    variable lines
    variable derived
    variable references
    foreach item [statements $file] {
        lassign $item kind statement
        if {$kind eq "text"} {
            lappend lines [list text $statement]
            continue
        }

        # A file that the constraints source from beside them (the derivative's take marina_trg's) is read in place
        if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $statement -> name]} {
            read_constraints [file join [file dirname $file] $name]
            continue
        }

        if {[regexp {^source\s+(\S*/signoff/sdc\.tcl)$} $statement -> helper]} {
            uplevel #0 [list source $helper]
            wrap_helper
            lappend lines {*}[lmap line {
                "# The port delays below hold the clock arrival of this layout at the register nearest the mean of"
                "# its clock, so the clocks are propagated"
                "set_propagated_clock [all_clocks]"
            } { list text $line }]
            continue
        }

        set ::handoff::helper_calls {}
        set ::handoff::issued {}
        set tainted 0
        foreach name [dict keys $derived] {
            if {[regexp [format {\$\{?%s\M} $name] $statement]} {
                set tainted 1
            }
        }
        set before [globals]
        uplevel #0 $statement
        if {![llength $::handoff::helper_calls] && !$tainted} {
            lappend lines [list text $statement]
            continue
        }

        dict for {name value} [globals] {
            if {![dict exists $before $name] || [dict get $before $name] ne $value} {
                dict set derived $name 1
            }
        }

        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $statement -> variable clock]} {
            lassign [lindex $::handoff::helper_calls end 2] option name option pin
            if {$pin eq ""} {
                error "$clock has no reference register: is the clock tree built?"
            }
            dict set references $variable [list $clock $pin]
            lappend lines [list reference $clock $pin]
            continue
        }

        if {[regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s} $statement -> direction variable] &&
                [dict exists $references $variable]} {
            lappend lines [port_delay $statement $variable]
            continue
        }

        foreach call $::handoff::issued {
            lappend lines [list text [join [concat [lindex $call 0] [lmap value [lrange $call 1 end] { word $value }]]]]
        }
    }
}
::handoff::read_constraints $constraints

# ARRIVALS
# As in sign-off, the wires are read once more after the constraints. The timer takes a reference register's
# arrival from the side of the path that a delay constrains, late for -max and early for -min, on inputs and
# outputs alike, and so do the numbers.
read_spef $::env(SPEF)
set text {}
foreach line $::handoff::lines {
    if {[lindex $line 0] eq "reference"} {
        lassign $line kind clock pin
        lassign [lmap {edge side} {rise late rise early fall late fall early} {
            ::handoff::number [::handoff::arrival $clock $pin $edge $side]
        }] rise_late rise_early fall_late fall_early
        set line [list text "# Arrival of $clock at [get_full_name $pin]: $rise_late ns late and $rise_early ns early\
            after\n# the rising edge, $fall_late ns and $fall_early ns after the falling edge"]
    } elseif {[lindex $line 0] eq "delay"} {
        lassign $line kind command direction flags side budget objects clock pin
        set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
        set arrival [::handoff::arrival $clock $pin $edge [dict get {max late min early} $side]]
        set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        set line [list text "$command -clock $clock $flags-$side [::handoff::number $delay] $objects"]
    }
    lappend text [lindex $line 1]
}

# HAND-OFF SDC
# Blank lines come singly, and none follows the single line that names the source
set output [open $::env(SDC) w]
puts $output "# Generated by flow/handoff_sdc.tcl from $constraints on $build/9_final.odb with [file tail $::env(SPEF)]"
set blank 1
foreach line $text {
    if {[string trim $line] eq ""} {
        if {!$blank} {
            puts $output ""
        }
        set blank 1
    } else {
        puts $output $line
        set blank 0
    }
}
close $output
puts "[file tail $::env(SDC)]: [dict size $::handoff::references] clock references, written from $constraints"
