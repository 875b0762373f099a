source flow/common.tcl
source flow/clock_groups.tcl

# The taps were balanced on the placement's wire estimate, and routing moved the groups' arrivals apart by up to
# 0.25 ns in either direction, more than the skew and port-register margins. This stage measures each group on the
# routed wires, extracted as sign-off extracts them, and moves the groups that lie more than clock_trim_tolerance
# off their aim: a late group loses the delay cell ahead of its tap that brings it nearest the aim, an early one
# gets one, each only where that lands nearer the aim than the group is and keeps the group's clock pins within the
# bounds below. Slew and hold are then repaired on the extracted wires, and the changed nets are routed again.
set ::clock_tree_built 1
open_checkpoint 8_route {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ARRIVALS ON THE ROUTED WIRES
# Late arrivals at the slow corner with sign-off's 5% derates, as the skew and port-register checks take them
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

# The earliest and latest clock pin of each group, its registers and the SRAM clock pins that its leaves feed. A
# move may not take a group's pins beyond the earliest or latest pin of all groups, nor earlier than
# clock_trim_spread before their mean or later than clock_trim_late_spread after it, since the skew and
# port-register checks judge the extremes, not the groups' means. The extremes follow each move.
proc group_clock_pins {pin} {
    set pins [register_clock_pins $pin]
    foreach end [get_fanout -from $pin -endpoints_only] {
        if {[get_name $end] in {clk0 clk1}} {
            lappend pins $end
        }
    }
    return $pins
}

set extremes {}
set all {}
foreach name [dict keys $taps] {
    set arrivals [lmap pin [group_clock_pins [get_pins $name/X]] { get_property $pin arrival_max_rise }]
    if {[llength $arrivals]} {
        dict set extremes $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        lappend all {*}$arrivals
    }
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock trim: group pins from %.3f to %.3f ns, mean %.3f ns" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]

# The earliest that a group's pins may lie: a region named in clock_trim_early_spreads has a bound of its own
proc early_bound {name} {
    global taps mean clock_trim_spread clock_trim_early_spreads
    set region [dict get $taps $name]
    set spread [expr {[dict exists $clock_trim_early_spreads $region] ? [dict get $clock_trim_early_spreads $region] : $clock_trim_spread}]
    expr {$mean - $spread}
}

# The latest that any group's pins may lie
proc late_bound {} {
    global mean clock_trim_late_spread
    expr {$mean + $clock_trim_late_spread}
}
puts [format "clock trim: pins held from %.3f to %.3f ns" [expr {$mean - $clock_trim_spread}] [late_bound]]
dict for {region spread} $clock_trim_early_spreads {
    puts [format "clock trim: %s pins held from %.3f ns" $region [expr {$mean - $spread}]]
}

# A group that already lies beyond the bound may move towards it.
proc move_allowed {name shift} {
    global extremes mean
    set lows [lmap {group range} $extremes { lindex $range 0 }]
    set highs [lmap {group range} $extremes { lindex $range 1 }]
    lassign [dict get $extremes $name] low high
    set earliest [expr {min([early_bound $name], $low)}]
    set latest [expr {max([late_bound], $high)}]
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    expr {$low >= [tcl::mathfunc::min {*}$lows] && $high <= [tcl::mathfunc::max {*}$highs] &&
        $low >= $earliest && $high <= $latest}
}

# For a group beyond the bound, whether a shift is better than the best so far: the smallest that brings the group
# within, or failing that the largest
proc better_within {name shift best} {
    global extremes
    lassign [dict get $extremes $name] low high
    set within [expr {$low + $shift >= [early_bound $name] && $high + $shift <= [late_bound]}]
    if {$best eq ""} {
        return 1
    }
    set other [expr {$shift < 0 ? -[lindex $best 1] : [lindex $best 1]}]
    set best_within [expr {$low + $other >= [early_bound $name] && $high + $other <= [late_bound]}]
    if {$within != $best_within} {
        return $within
    }
    if {$within} {
        return [expr {abs($shift) < abs($other)}]
    }
    return [expr {abs($shift) > abs($other)}]
}

# Whether a group's pins lie beyond the bound, early or late
proc beyond {name side} {
    global extremes
    lassign [dict get $extremes $name] low high
    if {$side eq "early"} {
        return [expr {$low < [early_bound $name]}]
    }
    return [expr {$high > [late_bound]}]
}

# SWAPPED DELAY CELLS
# A whole delay cell moves a group by 0.17 to 0.9 ns at ss, and a group beyond a bound can lie nearer to it than
# the smallest of its cells. Such a group may instead have one of its delay cells swapped for another of its
# region's cells, or the same cell at the other drive strength, which gives steps of about 0.01 to 0.3 ns. Each
# swap is timed in place at the tap's output and then undone, and the swaps that move the group the way it must
# go compete with the whole cells.
proc swap_masters {region} {
    set masters {}
    foreach {cell delay} [region_pad_cells $region] {
        foreach strength {1 2} {
            set master [[ord::get_db] findMaster [regsub {_\d+$} $cell _$strength]]
            if {$master ne "NULL" && $master ni $masters} {
                lappend masters $master
            }
        }
    }
    return $masters
}

proc swap_shift {name pad master} {
    set before [get_property [get_pins $name/X] arrival_max_rise]
    set old [$pad getMaster]
    $pad setDoNotTouch 0
    $pad swapMaster $master
    set after [get_property [get_pins $name/X] arrival_max_rise]
    $pad swapMaster $old
    $pad setDoNotTouch 1
    expr {$after - $before}
}

# The swaps of a group's delay cells whose shift has the given sign and which move_allowed passes, as
# {{pad master} shift}
proc swap_moves {name sign} {
    global taps
    set moves {}
    foreach pad [tap_pads $name] {
        foreach master [swap_masters [dict get $taps $name]] {
            if {$master eq [$pad getMaster]} {
                continue
            }
            set shift [swap_shift $name $pad $master]
            if {$shift * $sign > 0 && [move_allowed $name $shift]} {
                lappend moves [list [list $pad $master] $shift]
            }
        }
    }
    return $moves
}

# The tree's cells are held against changes by the repairs, so the hold is lifted for the swap. The cell is
# placed again with the repairs' cells, since the other master can be of another width.
proc swap_pad {name choice shift} {
    global added touched
    lassign $choice pad master
    set old [[$pad getMaster] getName]
    $pad setDoNotTouch 0
    $pad swapMaster $master
    $pad setDoNotTouch 1
    $pad setPlacementStatus PLACED
    lappend added $pad
    foreach iterm [$pad getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    moved $name $shift
    format "swapped %s of %s for %s (%+.3f ns)" [$pad getName] $old [$master getName] $shift
}

proc moved {name shift} {
    global extremes
    lassign [dict get $extremes $name] low high
    dict set extremes $name [list [expr {$low + $shift}] [expr {$high + $shift}]]
}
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
    set late [beyond $name late]
    set early [beyond $name early]
    if {$off > $clock_trim_tolerance || $late} {
        # The delay cell whose removal lands nearest the aim, if that is nearer than now, or for a group beyond the
        # bound, the one that brings it within
        set best ""
        foreach pad [tap_pads $name] {
            set delay [pad_delay $pad]
            if {![move_allowed $name -$delay]} {
                continue
            }
            if {$late} {
                if {[better_within $name -$delay $best]} {
                    set best [list $pad $delay]
                }
            } elseif {abs($off - $delay) < abs($off) && ($best eq "" || abs($off - $delay) < abs($off - [lindex $best 1]))} {
                set best [list $pad $delay]
            }
        }
        if {$late} {
            foreach move [swap_moves $name -1] {
                lassign $move choice shift
                if {[better_within $name $shift $best]} {
                    set best [list $choice [expr {-$shift}]]
                }
            }
        }
        if {$best ne "" && [llength [lindex $best 0]] == 2} {
            set action [swap_pad $name [lindex $best 0] -[lindex $best 1]]
        } elseif {$best ne ""} {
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
            moved $name -$delay
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            dict set touched [$input getName] $input
            incr removed
        }
    } elseif {($off < -$clock_trim_tolerance && $region ni $clock_trim_no_gain) || $early} {
        # The delay cell, by its delay at ss, that lands nearest the aim, if that is nearer than now, or for a group
        # beyond the bound, the one that brings it within. The strip gains a cell only then.
        set best ""
        foreach {cell delay} [region_pad_cells $region] {
            if {![move_allowed $name $delay]} {
                continue
            }
            if {$early} {
                if {[better_within $name $delay $best]} {
                    set best [list $cell $delay]
                }
            } elseif {abs($off + $delay) < abs($off) && ($best eq "" || abs($off + $delay) < abs($off + [lindex $best 1]))} {
                set best [list $cell $delay]
            }
        }
        if {$early} {
            foreach move [swap_moves $name 1] {
                lassign $move choice shift
                if {[better_within $name $shift $best]} {
                    set best [list $choice $shift]
                }
            }
        }
        if {$best ne "" && [llength [lindex $best 0]] == 2} {
            set action [swap_pad $name [lindex $best 0] [lindex $best 1]]
        } elseif {$best ne ""} {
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
            moved $name $delay
        }
    }
    lassign [dict get $extremes $name] low high
    puts [format "clock trim: %-24s %6.3f ns, %+.3f from its aim, %s, pins from %.3f to %.3f ns" $name $arrival $off \
        $action $low $high]
}

# REPAIR ON THE ROUTED WIRES
# Slew and hold are repaired once more on the extracted wires, with the constraints' 5% derates. The placement and
# global-route estimates read a few long nets light, which left slews up to 0.79 ns against the 0.75 ns limit at
# sign-off, and the trim moves arrivals. The trim also moves the mean arrival from which the input budgets count,
# so the input bits are repaired again here. Cells that the repairs add or resize find legal places with every
# other cell locked, and only their nets and the trim's are routed again.
set_route_adjustments

# The constraints place each port's budget at the mean arrival as they found it when read, before the moves. A move
# of the logic column's largest tap, a third of the top's clock pins, took that mean 0.03 ns later at ff than it
# now lay, and the port repair left input bits at 0.015 ns of hold at sign-off against its 0.05 ns (run 34). They
# are read again on the moved taps.
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]

# Cells added or resized since the snapshot of masters, with the signal nets on their pins
proc changed_cells {masters_before} {
    global block touched
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return $changed
}

proc masters {} {
    global block
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legal places for the given cells with every other cell locked, and the touched nets routed again
proc route_changes {cells} {
    global block touched padded_masters build
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The trim's delay cells join the tree, whose cells stay where they are
    foreach inst $cells {
        if {[$inst isDoNotTouch] && [buffer_stage $inst]} {
            $inst setPlacementStatus FIRM
        }
    }
    global_connect
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    hold_tree_guides $build/8_trim.guide [dict keys $touched]
    route_in_detail $build/reports/8_trim_drc.rpt
    check_antennas -report_file $build/reports/8_trim_antennas.rpt
    check_wiring
}

global_route -start_incremental
set masters_before [masters]
strengthen_reset_drivers
with_static_ports_free repair_design
with_port_trees_held {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options}
repair_port_hold {} $port_hold_margin
set repaired [changed_cells $masters_before]
puts "clock trim: [llength $repaired] cells added or resized by the repairs"
lappend added {*}$repaired

if {[llength $added] || [dict size $touched]} {
    route_changes $added
} else {
    global_route -end_incremental
}
puts "clock trim: $removed delay cells removed, [llength $added] cells added, [dict size $touched] nets routed again"

# ANTENNAS AS OPENROAD READS THEM
# The layout tool's antenna check passed a net into two SRAM address pins that sign-off's OpenROAD check failed at
# 2,600 against 400 on met4, at a gate that the router had added as its own cure (run 24, build q). The routed
# stage is checked in OpenROAD, and each pin that it finds over its ratio gets a diode beside it, placed and routed
# as the repairs' cells are. This runs ahead of the slew rounds, since the mended net of build q came back with
# 0.93 ns of slew at its SRAM pins, and once more after them. It returns the diodes that it added.
proc antenna_rounds {name} {
    global build block diode_cell touched tech_lef cell_lef macro_lefs
    set ::env(LEFS) [concat $tech_lef $cell_lef $macro_lefs]
    set diodes {}
    for {set round 0} {$round < 2} {incr round} {
        write_def $build/8_trim_round.def
        set ::env(DEF) $build/8_trim_round.def
        set ::env(REPORT) $build/reports/8_trim_antennas_${name}_$round.rpt
        exec $::env(OPENROAD) -no_splash -exit flow/antenna_check.tcl > $build/logs/8_trim_antennas_${name}_$round.log 2>@1
        set pins {}
        set in [open $::env(REPORT)]
        foreach line [split [read $in] \n] {
            if {[regexp {^Net:\s+(\S+)} $line -> net]} {
                continue
            }
            if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
                continue
            }
            if {[string match *VIOLATED* $line]} {
                dict set pins $pin $net
            }
        }
        close $in
        puts "clock trim: [dict size $pins] pins over their antenna ratio in OpenROAD's check, $name round $round"
        if {![dict size $pins]} {
            break
        }
        set touched {}
        set added {}
        global_route -start_incremental
        dict for {pin net_name} $pins {
            set iterm [$block findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "antenna repair: no pin $pin on net $net_name"
            }
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] antenna_${name}_${round}_[llength $added]]
            $diode setLocation {*}[[$iterm getInst] getLocation]
            $diode setPlacementStatus PLACED
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$diode findITerm DIODE] connect $net
            $net setDoNotTouch $held
            lappend added $diode
            dict set touched $net_name $net
        }
        route_changes $added
        lappend diodes {*}$added
    }
    return $diodes
}
lappend added {*}[antenna_rounds routed]

# SLEW AND PORT HOLD ON THE NEW WIRES
# The nets of cells that the repairs added had no extracted wires above, and one left an SRAM address pin at
# 0.759 ns against the 0.75 ns limit at sign-off. The routed stage is written out and extracted with sign-off's
# rules for each corner in OpenROAD's extractor, as the SPEF files that this stage started from, and slew and the
# input bits' hold are repaired once more. The layout tool's own extraction read such a net 11% lighter, without
# coupling. Up to three rounds run, until one changes nothing.
for {set round 0} {$round < 3 && [llength $added]} {incr round} {
    write_def $build/8_trim_round.def
    set ::env(LEFS) [concat $tech_lef $cell_lef $macro_lefs]
    set ::env(DEF) $build/8_trim_round.def
    foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
        set ::env(RC_RULES) $rules
        set ::env(SPEF) $build/8_trim_round_$corner.spef
        exec $::env(OPENROAD) -no_splash -exit flow/extract.tcl > $build/logs/8_trim_extract_${round}_$corner.log 2>@1
        read_spef -corner $corner $::env(SPEF)
    }
    set touched {}
    global_route -start_incremental
    set masters_before [masters]
    with_static_ports_free {repair_design -slew_margin 2}
    repair_port_hold {} $port_hold_margin
    set added [changed_cells $masters_before]
    puts "clock trim: [llength $added] cells added or resized for slew and port hold on the routed wires, round $round"
    if {[llength $added]} {
        route_changes $added
    } else {
        global_route -end_incremental
    }
}

antenna_rounds final
write_checkpoint 8_trim
