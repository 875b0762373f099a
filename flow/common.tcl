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
# A level builds the module of its own name unless its settings name another, read with the settings' defines
if {![info exists design_top]} {
    set design_top $level
}
if {![info exists synth_defines]} {
    set synth_defines {}
}
# Options of the layout tool's own commands come from its hook
set hold_repair_options {}
set detailed_route_options {}
set reroute_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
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

# Port budgets count from the register nearest the mean clock arrival, which the constraints choose when they are
# read. A stage that times its wires gives them here, ahead of the constraints: chosen on bare wires in the first
# 2.0 builds, the reference was a spare flip-flop 0.3 ns after the mean at ff once the routes were estimated, and
# 431 output ports took hold cells that sign-off does not ask for.
proc open_checkpoint {name {parasitics {}}} {
    global build level rc_script dont_use_cells signal_layers clock_layers
    read_views
    read_db $build/$name.odb
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    hold_net_layers
    set_dont_use $dont_use_cells
    uplevel 1 $parasitics
    read_sdc constraints/${level}_flow.sdc
}

# Tracks of a layer across the core, in microns, on which a wire keeps its spacing to every strap of the power grid
proc strap_free_tracks {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $name]
    set half [expr {[$layer getWidth] / 2.0 / $dbu}]
    set spacing [expr {[$layer getSpacing] / double($dbu)}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDX] > [$box getDY]} {
                    lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
    }
    set core [$block getCoreArea]
    set tracks {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y <= [$core yMin] || $y >= [$core yMax]} {
            continue
        }
        set y [expr {$y / double($dbu)}]
        set free 1
        foreach strap $straps {
            lassign $strap low high
            if {$y + $half + $spacing > $low && $y - $half - $spacing < $high} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $y
        }
    }
    return $tracks
}

# Global-route capacity kept back per layer, and along each held net's run the share of the held layer's free tracks
# in that row of cells that the held nets take, since their own guides put them there (held_corridors), or with
# whole set the whole row. Whole rows kept back for every net left those that cross the bank no room on met5 but the
# router's last resort between the tracks, which put them on the bus's tracks (run 24).
proc set_route_adjustments {{whole 0}} {
    global route_adjustments global_route_cell
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set rows {}
    dict for {name corridor} [held_corridors] {
        lassign $corridor layer row first last
        dict lappend rows "$layer $row" [list $first $last]
    }
    set free {}
    dict for {key runs} $rows {
        lassign $key layer row
        if {![dict exists $free $layer]} {
            dict set free $layer [strap_free_tracks $layer]
        }
        set tracks [llength [lmap y [dict get $free $layer] { expr {int(floor($y / $global_route_cell)) == $row ? $y : [continue]} }]]
        set share [expr {$tracks && !$whole ? min(1.0, double([llength $runs]) / $tracks) : 1.0}]
        set first [tcl::mathfunc::min {*}[lmap run $runs { lindex $run 0 }]]
        set last [tcl::mathfunc::max {*}[lmap run $runs { lindex $run 1 }]]
        set region [list [expr {$first * $global_route_cell}] [expr {$row * $global_route_cell}] \
            [expr {($last + 1) * $global_route_cell}] [expr {($row + 1) * $global_route_cell}]]
        set_global_routing_region_adjustment $region -layer $layer -adjustment $share
    }
    if {[dict size $rows]} {
        puts "global route: the held nets' share of [dict size $rows] rows of cells kept back"
    }
}

# The run of global-routing cells that each net held to a single layer takes: the layer, the driver's row of cells,
# the first and last column of its pins, and the pins' cells as column and row
proc held_corridors {} {
    global held_net_layers global_route_cell
    set block [ord::get_db_block]
    set cell [expr {round($global_route_cell * [$block getDbUnitsPerMicron])}]
    set corridors {}
    foreach {pattern pin layer} $held_net_layers {
        if {[string match *-* $layer]} {
            continue
        }
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            set places {}
            set row ""
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                set place [list [expr {([$box xMin] + [$box xMax]) / 2 / $cell}] [expr {([$box yMin] + [$box yMax]) / 2 / $cell}]]
                if {[$iterm isOutputSignal]} {
                    set row [lindex $place 1]
                }
                lappend places $place
            }
            set columns [lsort -integer [lmap place $places { lindex $place 0 }]]
            dict set corridors [$net getName] [list $layer $row [lindex $columns 0] [lindex $columns end] $places]
        }
    }
    return $corridors
}

# Nets held to their layers: the net at the named pin of every instance that matches a pattern. The database does not
# keep a net's layers, so every stage that estimates or routes holds them again.
proc hold_net_layers {} {
    global held_net_layers
    set block [ord::get_db_block]
    foreach {pattern pin layers} $held_net_layers {
        set nets {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        if {[llength $nets]} {
            keep_net_layers [get_nets $nets] $layers
            puts "nets held to $layers: [llength $nets] at $pattern/$pin"
        }
    }
    global clock_tree_layers
    if {[info exists clock_tree_layers]} {
        set nets [lmap net [clock_tree_nets] { $net getName }]
        if {[llength $nets]} {
            keep_net_layers [get_nets $nets] $clock_tree_layers
            puts "nets held to $clock_tree_layers: [llength $nets] of the scripted clock tree"
        }
    }
}

# SCRIPTED CLOCK TREE
# The tree script's cells are buffers and inverters that stay where it put them. Its nets lead from an input port
# through such cells to the taps and to the partitions' clock pins. Neither the nets nor their layers are kept in
# the database, so every stage finds them again.
proc tree_cell {inst} {
    expr {[$inst isFixed] && [buffer_stage $inst]}
}

# A buffer, inverter or delay cell: one signal input and one output
proc buffer_stage {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# A cell that drives nothing, a diode or a load that the antenna repair adds, only loads the net
proc tree_loads {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [tree_cell $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

proc clock_tree_nets {} {
    set queue {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $nets && [tree_loads $next]} {
                    lappend nets $next
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

# The tree's layer of a direction among clock_tree_layers, the upper one where both run that way
proc tree_layer {direction} {
    global clock_tree_layers
    set tech [[ord::get_db] getTech]
    lassign [split $clock_tree_layers -] low high
    set bottom [[$tech findLayer $low] getRoutingLevel]
    set top [[$tech findLayer [expr {$high eq "" ? $low : $high}]] getRoutingLevel]
    set found ""
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top &&
                [$layer getDirection] eq $direction} {
            set found [$layer getName]
        }
    }
    if {$found eq ""} {
        error "no [string tolower $direction] layer in $clock_tree_layers"
    }
    return $found
}

# TREE ROWS
# Heights at which the H-tree runs east-west: the partitions' clk and ring_clk pins, the die's middle (the root),
# the middle of the clk pins (the hubs), the middle of the ring_clk pins (the ring root), the ring clock's trunk
# and the level's trunk rows. Each takes the strap-free track of the tree's horizontal layer nearest it, and its
# global-route row is the one that the tree's guides give its runs, and that the capture bus keeps clear of. The
# bus plan calls this at placement, before the tree exists, so every height comes from the floorplan and the
# partitions' pins. Returns {name height track route_row} for each row.
proc tree_rows {} {
    global die_height clock_trunk_rows ring_trunk_y global_route_cell
    if {[info exists ::tree_row_list]} {
        return $::tree_row_list
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [expr {round($global_route_cell * $dbu)}]
    set rows {}
    set heights {clk {} ring_clk {}}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {clk ring_clk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
            lappend rows [list [$inst getName]/$pin $y]
            dict lappend heights $pin $y
        }
    }
    foreach pin {clk ring_clk} {
        if {![llength [dict get $heights $pin]]} {
            error "tree rows: no partition $pin pin"
        }
    }
    lappend rows [list die_middle [expr {$die_height / 2.0}]]
    lappend rows [list clk_middle [middle_of [dict get $heights clk]]]
    lappend rows [list ring_clk_middle [middle_of [dict get $heights ring_clk]]]
    lappend rows [list ring_trunk $ring_trunk_y]
    set index 0
    foreach y $clock_trunk_rows {
        lappend rows [list trunk_$index $y]
        incr index
    }

    set tracks [strap_free_tracks [tree_layer HORIZONTAL]]
    set result {}
    foreach row $rows {
        lassign $row name y
        set best ""
        foreach track $tracks {
            if {$best eq "" || abs($track - $y) < abs($best - $y)} {
                set best $track
            }
        }
        if {$best eq ""} {
            error "tree rows: no [tree_layer HORIZONTAL] track free of straps"
        }
        lappend result [list $name $y $best [expr {round($best * $dbu) / $cell}]]
    }
    set ::tree_row_list $result
    return $result
}

proc middle_of {values} {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

# Guides of a tree net from the router's: its boxes on the tree's layers, and in the cell of each pin every layer up
# to the tree's for the via stack. A box below the tree's layers elsewhere is lifted to the tree's layer of its
# direction, or to all of them where it is a single cell, and each lifted run's end cells get all of them for the
# turns. The global router does not keep a net's layers (run 27).
proc tree_guides {name lines} {
    global clock_tree_layers global_route_cell
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set cell [expr {round($global_route_cell * [$block getDbUnitsPerMicron])}]
    lassign [split $clock_tree_layers -] low high
    if {$high eq ""} {
        set high $low
    }
    set bottom [[$tech findLayer $low] getRoutingLevel]
    set top [[$tech findLayer $high] getRoutingLevel]
    set own {}
    set stack {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
            continue
        }
        lappend stack [$layer getName]
        if {[$layer getRoutingLevel] >= $bottom} {
            dict set own [$layer getName] [$layer getDirection]
        }
    }

    set held {}
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach box $pins {
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $cell * $cell}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $cell * $cell}]
        foreach layer $stack {
            lappend held [list $x $y [expr {$x + $cell}] [expr {$y + $cell}] $layer]
        }
    }
    foreach line $lines {
        lassign $line x1 y1 x2 y2 layer
        if {[dict exists $own $layer]} {
            lappend held $line
            continue
        }
        set direction [expr {$x2 - $x1 > $y2 - $y1 ? "HORIZONTAL" : ($y2 - $y1 > $x2 - $x1 ? "VERTICAL" : "")}]
        dict for {name way} $own {
            if {$direction eq "" || $way eq $direction} {
                lappend held [list $x1 $y1 $x2 $y2 $name]
            }
            foreach {x y} [list $x1 $y1 [expr {$x2 - $cell}] [expr {$y2 - $cell}]] {
                lappend held [list $x $y [expr {$x + $cell}] [expr {$y + $cell}] $name]
            }
        }
    }
    lsort -unique $held
}

# A global route that precedes a detailed one, as in the trim's rounds, gives the tree's nets the router's guides.
# They are given the tree's guides again through a guide file.
proc hold_tree_guides {file nets} {
    set tree [lmap net [clock_tree_nets] { $net getName }]
    if {![llength [lmap name $nets { expr {$name in $tree ? $name : [continue]} }]]} {
        return
    }
    write_guides $file
    set in [open $file]
    set text [read $in]
    close $in
    set out [open $file w]
    set name ""
    set lines {}
    foreach line [split $text \n] {
        if {$line eq "" || $line eq "("} {
            continue
        }
        if {$line eq ")"} {
            if {$name in $tree} {
                set lines [tree_guides $name $lines]
            }
            puts $out $name
            puts $out "("
            puts $out [join $lines \n]
            puts $out ")"
            set name ""
            set lines {}
        } elseif {$name eq ""} {
            set name $line
        } else {
            lappend lines $line
        }
    }
    close $out
    read_guides $file
    puts "guides of the clock tree's nets held to their layers"
}

# A stage that does not run the port repair leaves the hold of the ports that it alone serves out of its checks,
# since the setup repair also sizes cells for hold: at global route it turned 210 port buffers into delay cells
# (run 24)
set port_hold_left 0
proc leave_port_hold {stage} {
    global port_repair_only port_hold_stages
    if {[llength $port_repair_only] && $stage ni $port_hold_stages} {
        set_false_path -hold -from [get_ports $port_repair_only]
        set ::port_hold_left 1
    }
}

# Nets that a violation of the router's report joins to a held net
proc crossing_held {report held} {
    set nets {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            continue
        }
        set names [lmap source $sources { regsub {^net:} $source {} }]
        if {[llength [lmap name $names { expr {$name in $held ? $name : [continue]} }]]} {
            foreach name $names {
                if {$name ni $held && [string match net:* [lsearch -inline $sources *$name]]} {
                    lappend nets $name
                }
            }
        }
    }
    close $in
    return [lsort -unique $nets]
}

# Detailed routing, the held nets first so that the others make way for them on their layer. A net that the global
# router put on the held layer in a held net's row, as its last resort where the die was full, is then routed again
# from the global route up below the held layer, with the held nets' rows kept back whole. Such nets ran off the
# tracks of met5 beside the capture bus over the macros, and routed again on met5 came back there (run 24).
proc route_in_detail {report} {
    global detailed_route_options reroute_options signal_layers
    set corridors [held_corridors]
    set held [dict keys $corridors]
    set first [concat $held [lmap net [clock_tree_nets] { $net getName }]]
    detailed_route -output_drc $report -verbose 1 {*}$detailed_route_options {*}[routed_first $first]
    if {![llength $held]} {
        return
    }
    set_route_adjustments 1
    set layer [lindex [dict get $corridors [lindex $held 0]] 0]
    set below [[[[[[ord::get_db] getTech] findLayer $layer] getLowerLayer] getLowerLayer] getName]
    set lowest [lindex [split $signal_layers -] 0]
    for {set round 0} {$round < 3} {incr round} {
        set nets [lmap name [crossing_held $report $held] { expr {$name in $first ? [continue] : $name} }]
        if {![llength $nets]} {
            break
        }
        puts "detailed route: [llength $nets] nets that cross held nets routed again below $layer, round $round"
        global_route -start_incremental
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        keep_net_layers [get_nets $nets] $lowest-$below
        global_route -end_incremental {*}$reroute_options
        detailed_route -output_drc $report -verbose 1 {*}$detailed_route_options {*}[routed_first $first]
    }
}

# Runs a repair with the ports that the constraints hold constant in every mode set free. The nets behind such a port
# carry no slew under case analysis, so the repairs would leave long ones over the limits that sign-off holds them
# to, and buffer_ports would leave out the outputs that they gate.
proc with_static_ports_free {script} {
    global static_ports
    foreach {port value} $static_ports {
        unset_case_analysis [get_ports $port]
    }
    uplevel 1 $script
    foreach {port value} $static_ports {
        set_case_analysis $value [get_ports $port]
    }
}

proc write_checkpoint {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Slack at each corner, clock spread, limits and utilization of a stage, into reports/ and the log
proc report_stage {name} {
    global build
    set block [ord::get_db_block]
    set reports $build/reports
    file mkdir $reports
    foreach corner {slow fast} {
        report_checks -path_delay max -sort_by_slack -group_path_count 30 -fields {slew capacitance fanout} -digits 3 -corner $corner > $reports/${name}_setup_$corner.rpt
        report_checks -path_delay min -sort_by_slack -group_path_count 30 -fields {slew capacitance fanout} -digits 3 -corner $corner > $reports/${name}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
    report_clock_skew -digits 3 > $reports/${name}_clock_skew.rpt
    report_clock_latency -digits 3 > $reports/${name}_clock_latency.rpt
    report_cell_usage -file $reports/${name}_cells.rpt

    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $name $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $name \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

    # Fill and decap cells do not count towards utilization
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        incr count
    }
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%s: utilization %.2f%% (%d instances, %.0f um2 of cells, taps and macros in %.0f um2 of core)" $name \
        [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] $count [expr {$area / $dbu / $dbu}] \
        [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
}

# PORT TREES
# Runs the general hold repair with each input's buffer tree held, from the port to the first cell that is not a
# buffer, so that the port repair alone gives the input bits their delay, to their own margin. Left free, the general
# repair turned port buffers and port cells into delay cells of up to 0.9 ns at ss. Clock ports are left out.
proc with_port_trees_held {script} {
    global port_repair_only
    set block [ord::get_db_block]
    set held {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [$net isDoNotTouch]} {
                continue
            }
            $net setDoNotTouch 1
            lappend held $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$inst isDoNotTouch] || ![string match *buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                $inst setDoNotTouch 1
                lappend held $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }

    # The general repair inserted and resized cells on those trees all the same (run 22: 134 cells, 926 um2), so it
    # does not time the hold of the ports that the port repair alone serves
    set masked [expr {[llength $port_repair_only] && !$::port_hold_left ? [get_ports $port_repair_only] : {}}]
    if {[llength $masked]} {
        set_false_path -hold -from $masked
    }
    uplevel 1 $script
    if {[llength $masked]} {
        unset_path_exceptions -hold -from $masked
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# REFERENCE OF THE PORT BUDGETS
# With both corners loaded the constraints count each port's budget from the one register nearest the mean arrival
# at both, while sign-off, with one corner loaded, takes the register nearest that corner's mean. For each clock and
# corner this gives how much later the session's reference arrives than sign-off's, which is how much better the
# session reads a port's hold. In the first 2.0 builds it moved the input bits' hold cells between 180 and 907 from
# build to build, and left sign-off 0.025 ns against the 0.05 ns margin.
proc reference_offsets {} {
    set offsets {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
        dict for {corner pins} [::clock_arrival::sinks $name] {
            set mean [::clock_arrival::mean $pins]
            set nearest inf
            dict for {pin time} $pins {
                if {abs($time - $mean) < abs($nearest - $mean)} {
                    set nearest $time
                }
            }
            set offset 0.0
            if {[lsearch $words -reference_pin] >= 0 && [dict exists $pins $reference]} {
                set offset [expr {[dict get $pins $reference] - $nearest}]
            }
            dict set offsets $name $corner $offset
        }
        foreach corner {slow fast} {
            if {![dict exists $offsets $name $corner]} {
                dict set offsets $name $corner 0.0
            }
        }
        puts [format "port budgets: %s reference %+.3f ns at slow and %+.3f ns at fast from sign-off's" $name \
            [dict get $offsets $name slow] [dict get $offsets $name fast]]
    }
    return $offsets
}

# PORT HOLD
# Each input bit below the hold margin gets one small cell at a time after its port buffer, and is timed again
# before the next, so that it gets no more delay than it needs. The general repair would turn the port buffer into
# a delay cell of several times that delay and area whatever the bit's need. A chain stops at the setting's length.
# The port buffer may have been resized to a clock buffer by an earlier repair.
proc repair_port_hold {estimate margin} {
    global port_hold_cell port_hold_length port_hold_margins
    if {$port_hold_cell eq ""} {
        return
    }
    set block [ord::get_db_block]
    set count 0
    # A new cell's output net has no wires until the next estimate or extraction, so the cell reads fast and a bit that
    # already meets its margin with it took a second one (run 22: 161 of the trim's 245 second cells). Without an
    # estimate one round runs, and the caller extracts before the next.
    set rounds [expr {$estimate eq "" ? 1 : $port_hold_length}]
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        set offsets [reference_offsets]
        foreach port [get_ports -filter "direction == input"] {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
            if {![llength $loads]} {
                continue
            }
            # A port that a setup repair has split over several buffers is repaired ahead of all of them: in the
            # first 2.0 partition rst_n fed three, and its removal at ss was left at -0.291 ns.
            set buffer [get_cells -of_objects [lindex $loads 0]]
            if {[llength $loads] == 1} {
                if {![string match *__buf_* [get_property $buffer ref_name]] && ![string match *__clkbuf_* [get_property $buffer ref_name]]} {
                    continue
                }
                set through [get_pins -of_objects $buffer -filter "direction == output"]
            } else {
                set through $loads
            }
            set slack inf
            foreach corner {slow fast} {
                foreach path [find_timing_paths -path_delay min -through $through -corner $corner -group_path_count 1] {
                    set offset [dict get $offsets [get_name [get_property $path startpoint_clock]] $corner]
                    set slack [expr {min($slack, [get_property $path slack] - $offset)}]
                }
            }
            set need $margin
            dict for {pattern own} $port_hold_margins {
                if {[string match $pattern [get_full_name $port]]} {
                    set need $own
                }
            }
            if {$slack >= $need} {
                continue
            }
            # A buffer that drives a tree, as the reset's does, keeps its load, and the cell goes ahead of it
            set ends $loads
            if {[llength $loads] == 1} {
                set output [get_pins -of_objects $buffer -filter "direction == output"]
                set ends [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                if {[llength $ends] > 1} {
                    set ends $loads
                }
            }
            lassign [[$block findInst [get_full_name $buffer]] getLocation] x y
            while {[$block findInst hold_port_$count] ne "NULL"} {
                incr count
            }
            insert_buffer -buffer_cell $port_hold_cell -load_pins $ends \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name hold_port_$count -net_name hold_port_${count}_out
            incr added
        }
        puts "port hold round $round: $added cells"
        if {!$added} {
            break
        }
        {*}$estimate
    }
}
