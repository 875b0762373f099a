# Worst setup path of each class of register-to-register path, with its depth and wire share, on the layout and
# parasitics of a sign-off run (SIGNOFF_RUN), at one mode and corner
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
suppress_message STA 1212
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {[info exists ::env(SRAM_LIB)]} {
    read_liberty $::env(SRAM_LIB)
}
if {[info exists ::env(GROUP_LIB)]} {
    read_liberty $::env(GROUP_LIB)
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Sign-off's session settings
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set role [expr {[string match ss* $corner] ? "slow" : "fast"}]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source $::env(CONSTRAINTS)/${level}_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# CLASSES
# A class is the pair of register names without bit indices
proc class_name {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\$_[A-Z0-9_]+} $name {} name
    return $name
}

set limit $::env(SLACK_LIMIT)
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set worst [dict create]
set count [dict create]
foreach end $ends {
    set points [get_property $end points]
    set from [class_name [get_property [lindex $points 0] pin]]
    set to [class_name [get_property [lindex $points end] pin]]
    set key "$from -> $to"
    dict incr count $key
    if {![dict exists $worst $key]} {
        dict set worst $key $end
    }
}

set out [open $::env(DATA) w]
# Share of the load on the path's nets that is wire rather than pins
proc wire_share {pins} {
    set wire 0.0
    set total 0.0
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        sta::redirect_string_begin
        report_net -digits 5 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
            error "no capacitance in the report of [get_full_name $net]"
        }
        set wire [expr {$wire + $wire_cap}]
        set total [expr {$total + $wire_cap + $pin_cap}]
    }
    return [expr {$total > 0 ? $wire / $total : 0.0}]
}

puts $out "class|endpoints|slack|depth|cells_ns|wires_ns|wire_cap_share|cells"
dict for {key end} $worst {
    set points [get_property $end points]
    set cell_time 0.0
    set wire_time 0.0
    set depth 0
    set masters {}
    set previous {}
    set drivers {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {}} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $previous_pin is_port] || [get_property $previous_pin direction] eq "output"} {
                set wire_time [expr {$wire_time + $step}]
                if {![get_property $previous_pin is_port]} {
                    lappend drivers $previous_pin
                }
            } else {
                set cell_time [expr {$cell_time + $step}]
                incr depth
                lappend masters [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        set previous [list $pin $arrival]
    }
    set names [lsort -unique $masters]
    regsub -all {sky130_fd_sc_hd__} $names {} names
    puts $out [format "%s|%d|%.3f|%d|%.3f|%.3f|%.2f|%s" $key [dict get $count $key] [get_property $end slack] $depth \
        $cell_time $wire_time [wire_share $drivers] $names]
}
close $out
