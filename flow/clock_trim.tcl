source flow/common.tcl
source flow/clock_groups.tcl

# The taps were balanced on the placement's wire estimate, and routing moved the groups' arrivals apart by up to
# 0.25 ns in either direction, more than the skew and port-register margins. This stage measures each group on the
# routed wires, extracted as sign-off extracts them, and moves the groups that lie more than clock_trim_tolerance
# off their aim: a late group loses the delay cell ahead of its tap that brings it nearest the aim, an early one
# gets one, each only where that lands nearer the aim than the group is and keeps the group's registers within the
# earliest and latest of all groups. Slew and hold are then repaired on the extracted wires, and the changed nets are
# routed again.
set ::clock_tree_built 1
open_checkpoint 8_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ARRIVALS ON THE ROUTED WIRES
# Late arrivals at the slow corner with sign-off's 5% derates, as the skew and port-register checks take them
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc late_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# The mean time from the clk pin to the level's registers, which the top takes for its partitions. It counts from
# the cells on the pin's net, since the port's arrival here holds the delay of the driver that the constraints give
# it, and at the top the tap's delay comes before the pin.
set roots [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set registers [register_clock_pins [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]]
set latency [open $build/clock_latency.txt w]
puts $latency [format "%.4f" [expr {[late_arrival $registers] - [late_arrival $roots]}]]
close $latency

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(.+)_\d+$} [$inst getName] -> region] && $region ne "partition"} {
        dict set taps [$inst getName] $region
    }
}
if {![dict size $taps]} {
    puts "clock trim: no taps of an H-tree, nothing to do"
    write_checkpoint 8_trim
    exit
}

# A partition's registers are clocked at its pin's arrival plus the mean latency that its own trim measured
set in [open $::env(BUILD_ROOT)/trg_group/clock_latency.txt]
set partition_latency [string trim [read $in]]
close $in

proc partition_arrival {} {
    global block partition_latency
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "trg_group"} {
            lappend arrivals [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $partition_latency}]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc group_offset {region} {
    global clock_tap_skews
    expr {[dict exists $clock_tap_skews $region] ? [dict get $clock_tap_skews $region] : 0.0}
}

# Delay cells ahead of a tap, nearest the tap first
proc tap_pads {tap} {
    global block
    set pads {}
    set pin [[$block findInst $tap] findITerm A]
    while {1} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
            return $pads
        }
        lappend pads $driver
        set pin [$driver findITerm A]
    }
}

proc pad_delay {pad} {
    expr {[get_property [get_pins [$pad getName]/X] arrival_max_rise] - [get_property [get_pins [$pad getName]/A] arrival_max_rise]}
}

set partition [partition_arrival]
puts [format "clock trim: partitions at %.3f ns" $partition]

# The earliest and latest register of all groups. A move may not take a group's registers beyond them, since the
# skew and port-register checks judge the extremes, not the groups' means.
set extremes {}
foreach name [dict keys $taps] {
    set arrivals [lmap pin [register_clock_pins [get_pins $name/X]] { get_property $pin arrival_max_rise }]
    if {[llength $arrivals]} {
        dict set extremes $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
set earliest [tcl::mathfunc::min {*}[lmap {name range} $extremes { lindex $range 0 }]]
set latest [tcl::mathfunc::max {*}[lmap {name range} $extremes { lindex $range 1 }]]
puts [format "clock trim: registers of the groups from %.3f to %.3f ns" $earliest $latest]
set touched {}
set added {}
set removed 0
foreach name [lsort [dict keys $taps]] {
    set region [dict get $taps $name]
    set pins [register_clock_pins [get_pins $name/X]]
    if {![llength $pins]} {
        continue
    }
    set arrival [late_arrival $pins]
    set off [expr {$arrival - $partition - [group_offset $region]}]
    set action "kept"
    if {$off > $clock_trim_tolerance} {
        # The delay cell whose removal lands nearest the aim, if that is nearer than now
        set best ""
        foreach pad [tap_pads $name] {
            set delay [pad_delay $pad]
            if {[lindex [dict get $extremes $name] 0] - $delay < $earliest} {
                continue
            }
            if {abs($off - $delay) < abs($off) && ($best eq "" || abs($off - $delay) < abs($off - [lindex $best 1]))} {
                set best [list $pad $delay]
            }
        }
        if {$best ne ""} {
            lassign $best pad delay
            set input [[$pad findITerm A] getNet]
            set output [[$pad findITerm X] getNet]
            # The tree's cells are held against changes by the repairs, so the hold is lifted for the move
            foreach iterm [concat [$output getITerms] [$input getITerms]] {
                [$iterm getInst] setDoNotTouch 0
            }
            foreach iterm [$output getITerms] {
                set load [$iterm getInst]
                if {$load ne $pad} {
                    $iterm disconnect
                    $iterm connect $input
                    $load setDoNotTouch 1
                }
            }
            set action [format "lost %s (%.3f ns)" [[$pad getMaster] getName] $delay]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            dict set touched [$input getName] $input
            incr removed
        }
    } elseif {$off < -$clock_trim_tolerance && $region ni $clock_trim_no_gain} {
        # The delay cell, by its delay at ss, that lands nearest the aim, if that is nearer than now
        set best ""
        foreach {cell delay} [region_pad_cells $region] {
            if {[lindex [dict get $extremes $name] 1] + $delay > $latest} {
                continue
            }
            if {abs($off + $delay) < abs($off) && ($best eq "" || abs($off + $delay) < abs($off + [lindex $best 1]))} {
                set best [list $cell $delay]
            }
        }
        if {$best ne ""} {
            lassign $best cell delay
            set tap [$block findInst $name]
            $tap setDoNotTouch 0
            lassign [$tap getLocation] x y
            set count 0
            while {[$block findInst clock_trim_${name}_$count] ne "NULL"} {
                incr count
            }
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clock_trim_${name}_$count -net_name clock_trim_${name}_${count}_out]
            set inst [$block findInst [get_full_name $pad]]
            $tap setDoNotTouch 1
            $inst setDoNotTouch 1
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    dict set touched [[$iterm getNet] getName] [$iterm getNet]
                }
            }
            set action "gained $cell ($delay ns at ss)"
        }
    }
    puts [format "clock trim: %-24s %6.3f ns, %+.3f from its aim, %s" $name $arrival $off $action]
}

# REPAIR ON THE ROUTED WIRES
# Slew and hold are repaired once more on the extracted wires, with the constraints' 5% derates. The placement and
# global-route estimates read a few long nets light, which left slews up to 0.79 ns against the 0.75 ns limit at
# sign-off, and the trim moves arrivals. The trim also moves the mean arrival from which the input budgets count,
# so the input bits are repaired again here. Cells that the repairs add or resize find legal places with every
# other cell locked, and only their nets and the trim's are routed again.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
with_static_ports_free repair_design
with_port_trees_held {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options}
repair_port_hold {} $port_hold_margin
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr repaired
    lappend added $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
puts "clock trim: $repaired cells added or resized by the repairs"

if {[llength $added] || [dict size $touched]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_trim_drc.rpt -verbose 1
    check_antennas -report_file $build/reports/8_trim_antennas.rpt
    check_wiring
} else {
    global_route -end_incremental
}
puts "clock trim: $removed delay cells removed, [llength $added] cells added, [dict size $touched] nets routed again"
write_checkpoint 8_trim
