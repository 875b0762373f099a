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

    # The tree's east-west runs keep their rows whole along their stretch. A net that crossed a partition on the
    # other track of a tree row pushed the tree's run a row off, towards the capture bus (run 29).
    global clock_tree_layers
    if {![info exists clock_tree_layers]} {
        return
    }
    set layer [tree_layer HORIZONTAL]
    set spans {}
    foreach net [clock_tree_nets] {
        set run [tree_run [$net getName]]
        if {[llength $run]} {
            set columns [lmap pin [tree_pins [$net getName]] { lindex $pin 0 }]
            dict lappend spans [lindex $run 0] [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::max {*}$columns]
        }
    }
    # The rows kept back reach as far as the blockages beside the runs (block_tree_runs), which the detailed router
    # must obey, so that the global router leaves no route there
    global clock_row_margin capture_clock_clearance
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$clock_row_margin + int(ceil(($capture_clock_clearance - ([$tech_layer getWidth] / 2.0 +
        [$tech_layer getSpacing]) / $dbu) / $global_route_cell))}]
    set die [[ord::get_db_block] getDieArea]
    set top_edge [expr {[$die yMax] / double($dbu)}]
    dict for {row columns} $spans {
        set region [list [expr {[tcl::mathfunc::min {*}$columns] * $global_route_cell}] \
            [expr {max(0.0, ($row - $reach) * $global_route_cell)}] \
            [expr {([tcl::mathfunc::max {*}$columns] + 1) * $global_route_cell}] \
            [expr {min($top_edge, ($row + $reach + 1) * $global_route_cell)}]]
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    if {[dict size $spans]} {
        puts "global route: [dict size $spans] rows of cells of the clock tree's runs kept back on $layer"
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

# The tree row nearest a height as {route_row track}, or "" where none lies within clock_row_reach
proc tree_row_near {y} {
    global clock_row_reach
    set best ""
    foreach row [tree_rows] {
        lassign $row name height track route_row
        if {abs($height - $y) <= $clock_row_reach && ($best eq "" || abs($height - $y) < [lindex $best 0])} {
            set best [list [expr {abs($height - $y)}] $route_row $track]
        }
    }
    lrange $best 1 end
}

# GUIDES OF THE TREE
# Each tree net is routed as the tree script lays it out, not where the global router put it. A net whose loads all
# lie within clock_column_reach of its driver's global-route column runs straight up or down that column on the
# vertical layer. Any other net whose driver lies on a tree row runs east-west on the horizontal layer in that row, and from
# there on the vertical layer in each load's column. The global router does not keep a net's layers (run 27), and
# left to itself it ran tree nets up to 94 um off their rows, beside the capture bus (run 29).

# A tree net's pins as {column row height x}, the driver first, in global-route cells and database units
proc tree_pins {name} {
    global global_route_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [expr {round($global_route_cell * $dbu)}]
    set driver ""
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pin [list [expr {$x / $cell}] [expr {$y / $cell}] [expr {$y / double($dbu)}] $x]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        error "tree net $name has no driver or no load"
    }
    concat [list $driver] $loads
}

# A tree net's east-west run as {route_row track}, or "" for a net that runs north or south from its driver
proc tree_run {name} {
    global clock_column_reach
    set loads [lassign [tree_pins $name] driver]
    lassign $driver driver_column driver_row driver_y
    foreach pin $loads {
        if {abs([lindex $pin 0] - $driver_column) > $clock_column_reach} {
            return [tree_row_near $driver_y]
        }
    }
    return ""
}

# Every pin's cell gets every layer up to the tree's for the via stack, and so do the cells where a north-south run
# turns into the column of a load beside it. A net whose driver lies on no tree row (a branch feeding its branch
# ends, the trunk's top inverter feeding the root) runs north or south in the driver's column, and turns east or west
# to a load farther than a column off in the load's own tree row.
proc tree_guides {name} {
    global global_route_cell clock_row_margin clock_column_reach
    set tech [[ord::get_db] getTech]
    set cell [expr {round($global_route_cell * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set vertical [tree_layer VERTICAL]
    set horizontal [tree_layer HORIZONTAL]
    set top [expr {max([[$tech findLayer $vertical] getRoutingLevel], [[$tech findLayer $horizontal] getRoutingLevel])}]
    set stack {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
            lappend stack [$layer getName]
        }
    }

    set pins [tree_pins $name]
    set guides {}
    foreach pin $pins {
        lassign $pin column row
        foreach layer $stack {
            lappend guides [list $column $row $column $row $layer]
        }
    }
    set loads [lassign $pins driver]
    lassign $driver driver_column driver_row
    set run [tree_run $name]
    if {[llength $run]} {
        set low [expr {[lindex $run 0] - $clock_row_margin}]
        set high [expr {[lindex $run 0] + $clock_row_margin}]
        foreach pin $pins {
            lassign $pin column row
            lappend guides [list $column [expr {min($row, $low)}] $column [expr {max($row, $high)}] $vertical] \
                [list $column $low $column $high $horizontal]
        }
        set columns [lmap pin $pins { lindex $pin 0 }]
        lappend guides [list [tcl::mathfunc::min {*}$columns] $low [tcl::mathfunc::max {*}$columns] $high $horizontal]
    } else {
        foreach pin $loads {
            lassign $pin column row y
            if {abs($column - $driver_column) <= $clock_column_reach} {
                lappend guides [list $driver_column [expr {min($row, $driver_row)}] $driver_column \
                    [expr {max($row, $driver_row)}] $vertical]
                foreach layer $stack {
                    lappend guides [list [expr {min($column, $driver_column)}] $row [expr {max($column, $driver_column)}] \
                        $row $layer]
                }
                continue
            }
            set turn [tree_row_near $y]
            if {![llength $turn]} {
                error "tree net $name: neither its driver nor its load at [format %.1f $y] um lies on a tree row"
            }
            set low [expr {[lindex $turn 0] - $clock_row_margin}]
            set high [expr {[lindex $turn 0] + $clock_row_margin}]
            lappend guides [list $driver_column [expr {min($driver_row, $low)}] $driver_column \
                [expr {max($driver_row, $high)}] $vertical]
            lappend guides [list [expr {min($column, $driver_column)}] $low [expr {max($column, $driver_column)}] $high \
                $horizontal]
            lappend guides [list $column [expr {min($row, $low)}] $column [expr {max($row, $high)}] $vertical]
        }
    }
    lsort -unique [lmap guide $guides {
        lassign $guide first_column first_row last_column last_row layer
        list [expr {$first_column * $cell}] [expr {$first_row * $cell}] [expr {($last_column + 1) * $cell}] \
            [expr {($last_row + 1) * $cell}] $layer
    }]
}

proc nearest_of {values target} {
    set best ""
    foreach value $values {
        if {$best eq "" || abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# The detailed router keeps the guides' layers but not their rows: given only guides, it ran the tree's east-west
# runs up to 3 rows off them, and it took up runs laid as routed wire and put them 17 um off their row (run 29).
# Each run is therefore laid as fixed wire before detailed routing, from a cell inside its westmost pin to a cell
# inside its eastmost one, and the router joins the pins to it. Laid to the pins, the runs kept ends beyond the
# router's vias (19 dead ends in check_wiring), and a run shorter than one cell is left to the router (two until run 34, which left a ring tap of 13.5 um in the
# feeds' blockages). Longer runs first, each takes the strap-free track nearest its row's own,
# within its guides' rows, that leaves a free track to every run beside it (or failing that, none), since most tree
# nets have double spacing. A net that already has wire keeps it.
proc lay_tree_runs {} {
    global global_route_cell clock_row_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [expr {round($global_route_cell * $dbu)}]
    set layer [[[ord::get_db] getTech] findLayer [tree_layer HORIZONTAL]]
    set pitch [$layer getPitch]
    set tracks [lmap y [strap_free_tracks [$layer getName]] { expr {round($y * $dbu)} }]
    # A run ends on a track of the vertical layer, where its via stands. Ends at the pins' middles were off the
    # manufacturing grid, and the router took such a run up as a new route anywhere (run 29).
    set columns [[$block findTrackGrid [[[ord::get_db] getTech] findLayer [tree_layer VERTICAL]]] getGridX]

    set runs {}
    foreach net [clock_tree_nets] {
        set run [tree_run [$net getName]]
        if {![llength $run] || [$net getWire] ne "NULL"} {
            continue
        }
        set xs [lmap pin [tree_pins [$net getName]] { lindex $pin 3 }]
        set low [nearest_of $columns [expr {[tcl::mathfunc::min {*}$xs] + $cell}]]
        set high [nearest_of $columns [expr {[tcl::mathfunc::max {*}$xs] - $cell}]]
        if {$high - $low < $cell} {
            continue
        }
        lappend runs [list [expr {$high - $low}] $net $low $high {*}$run]
    }

    set laid {}
    foreach run [lsort -integer -decreasing -index 0 $runs] {
        lassign $run length net low high route_row track
        set own [expr {round($track * $dbu)}]
        set candidates [lmap y $tracks {
            expr {abs($y / $cell - $route_row) <= $clock_row_margin ? [list [expr {abs($y - $own)}] $y] : [continue]}
        }]
        set chosen ""
        foreach gap [list [expr {2 * $pitch}] $pitch] {
            foreach candidate [lsort -integer -index 0 $candidates] {
                set y [lindex $candidate 1]
                set free 1
                foreach other $laid {
                    lassign $other other_y other_low other_high
                    if {abs($other_y - $y) < $gap && $other_low <= $high && $low <= $other_high} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set chosen $y
                    break
                }
            }
            if {$chosen ne ""} {
                break
            }
        }
        if {$chosen eq ""} {
            error "clock tree: no free [$layer getName] track for [$net getName] in route rows\
                [expr {$route_row - $clock_row_margin}] to [expr {$route_row + $clock_row_margin}]"
        }
        lappend laid [list $chosen $low $high]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer FIXED
        $encoder addPoint $low $chosen
        $encoder addPoint $high $chosen
        $encoder end
        puts [format "clock tree: %-36s laid on %s at %8.2f um from %7.1f to %7.1f um" [$net getName] [$layer getName] \
            [expr {$chosen / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
    puts "clock tree: [llength $laid] east-west runs laid on their rows"
}

# After detailed routing each laid run is cut back to the outermost points where the router joined it, since the
# router's vias lie off the vertical layer's tracks and a run that reaches past them ends in a stub (6 to 8 dead
# ends in check_wiring per top, run 29). A run that the router did not join at all is taken out. The nets so changed
# are routed again on their cut runs. Returns the number of nets changed.
proc trim_tree_runs {} {
    set block [ord::get_db_block]
    set horizontal [tree_layer HORIZONTAL]
    set layer [[[ord::get_db] getTech] findLayer $horizontal]
    set changed 0
    foreach net [clock_tree_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set run {}
        set joins {}
        set path_layer ""
        set path_type ""
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set path_layer [[$decoder getLayer] getName]
                set path_type [$decoder getWireType]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set last [lrange [$decoder getPoint] 0 1]
                if {$path_layer eq $horizontal && $path_type eq "FIXED"} {
                    lappend run $last
                } elseif {$path_layer eq $horizontal} {
                    lappend joins $last
                }
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                if {$horizontal in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
                    lappend joins $last
                }
            }
        }
        if {[llength $run] != 2} {
            continue
        }
        lassign $run first second
        set y [lindex $first 1]
        set low [expr {min([lindex $first 0], [lindex $second 0])}]
        set high [expr {max([lindex $first 0], [lindex $second 0])}]
        set xs [lmap point $joins {
            lassign $point x point_y
            expr {$point_y == $y && $x >= $low && $x <= $high ? $x : [continue]}
        }]
        if {[llength $xs] && [tcl::mathfunc::min {*}$xs] == $low && [tcl::mathfunc::max {*}$xs] == $high} {
            continue
        }
        odb::dbWire_destroy $wire
        incr changed
        if {[llength $xs] < 2 || [tcl::mathfunc::min {*}$xs] == [tcl::mathfunc::max {*}$xs]} {
            puts "clock tree: [$net getName]'s run at [expr {$y / 1000.0}] um not joined, taken out"
            continue
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer FIXED
        $encoder addPoint [tcl::mathfunc::min {*}$xs] $y
        $encoder addPoint [tcl::mathfunc::max {*}$xs] $y
        $encoder end
    }
    puts "clock tree: $changed laid runs cut back to the router's joins"
    return $changed
}

# TREE BLOCKAGES
# The detailed router keeps a route's layer but may leave its row, and it ran capture-bus bits one to three tracks
# off their rows to within 3.4 um of a tree run (run 33). Every laid run therefore gets routing blockages on its
# layer along its whole length, out to capture_clock_clearance less half a wire's width on either side, so that no
# signal wire that keeps off them has its middle nearer the run's than the clearance. The tree's own laid runs and
# the straps are cut out of them with their spacing. Tracks lie 3.4 um apart, so every bus track, 12 um or more
# from the run's guide rows, lies 13.6 um or more from the run and keeps its spacing to the blockage. The blockages
# are made again from the runs as they stand before each detailed route, and every routing blockage on that layer is
# the tree's.

# The laid runs of the tree's nets as {net y low high half spacing west east} in database units, where west and
# east bound the cells of the net's pins
proc laid_tree_runs {} {
    global global_route_cell
    set layer [[[ord::get_db] getTech] findLayer [tree_layer HORIZONTAL]]
    set cell [expr {round($global_route_cell * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set runs {}
    foreach net [clock_tree_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set spacing [$layer getSpacing]
        set half [expr {[$layer getWidth] / 2}]
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
            set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
            set half [expr {max($half, [$layer_rule getWidth] / 2)}]
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points {}
        set path_layer ""
        set path_type ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set path_layer [[$decoder getLayer] getName]
                set path_type [$decoder getWireType]
            } elseif {($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT) &&
                      $path_layer eq [$layer getName] && $path_type eq "FIXED"} {
                lappend points [lrange [$decoder getPoint] 0 1]
            }
        }
        if {[llength $points] == 2} {
            lassign $points first second
            set xs [lmap pin [tree_pins [$net getName]] { lindex $pin 3 }]
            lappend runs [list [$net getName] [lindex $first 1] [expr {min([lindex $first 0], [lindex $second 0])}] \
                [expr {max([lindex $first 0], [lindex $second 0])}] $half $spacing \
                [expr {([tcl::mathfunc::min {*}$xs] / $cell) * $cell}] [expr {([tcl::mathfunc::max {*}$xs] / $cell + 1) * $cell}]]
        }
    }
    return $runs
}

# The shapes of the tree's routed wires on a layer as {x1 y1 x2 y2}: wires widened to their rule's width and
# reaching half of it past their ends, and via pads
proc tree_wire_boxes {layer} {
    return [net_wire_boxes [clock_tree_nets] $layer]
}

proc net_wire_boxes {nets layer} {
    set boxes {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set path_layer ""
        set width [$layer getWidth]
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set path_layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                set last {}
            } elseif {$op == $odb::dbWireDecoder_RULE} {
                set width [[$decoder getRule] getWidth]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$path_layer eq [$layer getName] && [llength $last]} {
                    set half [expr {$width / 2}]
                    lappend boxes [list [expr {min([lindex $last 0], [lindex $point 0]) - $half}] \
                        [expr {min([lindex $last 1], [lindex $point 1]) - $half}] \
                        [expr {max([lindex $last 0], [lindex $point 0]) + $half}] \
                        [expr {max([lindex $last 1], [lindex $point 1]) + $half}]]
                }
                set last $point
            } elseif {($op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA) && [llength $last]} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [expr {[lindex $last 0] + [$box xMin]}] [expr {[lindex $last 1] + [$box yMin]}] \
                            [expr {[lindex $last 0] + [$box xMax]}] [expr {[lindex $last 1] + [$box yMax]}]]
                    }
                }
            }
        }
    }
    return $boxes
}

# Rectangles of a box that lie outside another, both as {x1 y1 x2 y2}
proc box_minus {box cut} {
    lassign $box x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$cy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $cy1]
    }
    if {$cy2 < $y2} {
        lappend pieces [list $x1 $cy2 $x2 $y2]
    }
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} {
        lappend pieces [list $x1 $low $cx1 $high]
    }
    if {$cx2 < $x2} {
        lappend pieces [list $cx2 $low $x2 $high]
    }
    return $pieces
}

# With closed set, once the tree's nets are routed, the cuts hug their wires as routed, so that no stretch that a
# cut run or a join left free stays open; a run cut back by the trim otherwise left 21 um of its cut open (run 34).
proc block_tree_runs {{closed 0}} {
    global capture_clock_clearance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer [tree_layer HORIZONTAL]]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set runs [laid_tree_runs]
    set reach [expr {round($capture_clock_clearance * $dbu) - [$layer getWidth] / 2}]

    # A run's cut reaches the cells of its net's pins, where the router joins the pins to it along its track
    set cuts {}
    set straps {}
    set strips {}
    set run_cuts {}
    if {$closed} {
        # A signal wire that the router laid in a cut while it was open keeps a cut of its own, or the closed
        # blockage would lie over it: a 1.6 um met5 jog of a partition's output beside its pins' cells (run 36)
        set tree [clock_tree_nets]
        set signal [lmap net [$block getNets] { expr {[$net isSpecial] || $net in $tree ? [continue] : $net} }]
        set spacing [$layer getSpacing]
        foreach box [concat [tree_wire_boxes $layer] [net_wire_boxes $signal $layer]] {
            lassign $box x1 y1 x2 y2
            lappend cuts [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        }
    } else {
        foreach run $runs {
            lassign $run name y low high half spacing west east
            set cut [list [expr {min($low, $west)}] [expr {$y - $half - $spacing}] [expr {max($high, $east)}] \
                [expr {$y + $half + $spacing}]]
            lappend cuts $cut
            lappend run_cuts $name $cut
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && ![$box isVia]} {
                    set strap [list [$box xMin] [expr {[$box yMin] - [$layer getSpacing]}] [$box xMax] \
                        [expr {[$box yMax] + [$layer getSpacing]}]]
                    lappend cuts $strap
                    lappend straps $strap
                }
            }
        }
    }

    # Two runs whose cuts meet can leave a free track between them, and the router keeps only the layer's spacing
    # to a fixed wire, whatever its net's rule. Such a gap keeps a strip of blockage the layer's spacing from both,
    # less the cuts of any other run and the straps.
    set boxes {}
    foreach run $runs {
        lassign $run name y low high
        lappend boxes [list $low [expr {$y - $reach}] $high [expr {$y + $reach}]]
    }
    foreach run [expr {$closed ? {} : $runs}] {
        lassign $run name y low high half spacing west east
        set low [expr {min($low, $west)}]
        set high [expr {max($high, $east)}]
        foreach other $runs {
            lassign $other other_name other_y other_low other_high other_half other_spacing other_west other_east
            set other_low [expr {min($other_low, $other_west)}]
            set other_high [expr {max($other_high, $other_east)}]
            set from [expr {$y + $half + [$layer getSpacing]}]
            set to [expr {$other_y - $other_half - [$layer getSpacing]}]
            if {$other_y > $y && $other_y - $y <= 2 * $reach && $to - $from >= [$layer getWidth] &&
                    min($high, $other_high) > max($low, $other_low)} {
                lappend strips [list [list [expr {max($low, $other_low)}] $from [expr {min($high, $other_high)}] $to] \
                    [list $name $other_name]]
            }
        }
    }

    set count 0
    foreach box $boxes {
        set pieces [list $box]
        foreach cut $cuts {
            set kept {}
            foreach piece $pieces {
                lappend kept {*}[box_minus $piece $cut]
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
            incr count
        }
    }
    foreach strip $strips {
        lassign $strip box pair
        set pieces [list $box]
        set strip_cuts $straps
        foreach {name cut} $run_cuts {
            if {$name ni $pair} {
                lappend strip_cuts $cut
            }
        }
        foreach cut $strip_cuts {
            set kept {}
            foreach piece $pieces {
                lappend kept {*}[box_minus $piece $cut]
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
            incr count
        }
    }
    puts "clock tree: [llength $strips] strips between runs, $count routing blockages on [$layer getName] beside [llength $runs] laid runs, out to\
        [format %.1f [expr {$reach / double($dbu)}]] um from each[expr {$closed ? ", closed on the routed wires" : ""}]"
}

# A global route that precedes a detailed one, as in the trim's rounds, gives the tree's nets the router's guides.
# They are given the tree's own guides again through a guide file.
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
                set lines [tree_guides $name]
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
    puts "guides of the clock tree's nets laid out again on the tree's rows"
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
# tracks of met5 beside the capture bus over the macros, and routed again on met5 came back there (run 24). The
# scripted tree's runs are laid on their rows first (lay_tree_runs).
# WIDE PIN WIRES
# The strongest drivers' nets keep double width on met1 and met2, where the whole charge of a long load passes
# through the piece at the driver's pin. At minimum width that piece carried up to 1.16 times its RMS current limit
# at ff (capture-bus repeaters, the repairs' largest buffers, two tree inverters; plan, Release 3.2). A net that
# has a rule of its own keeps it.
proc widen_strong_nets {} {
    global strong_driver_masters
    if {![info exists strong_driver_masters]} {
        return
    }
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule strong_driver] eq "NULL"} {
        create_ndr -name strong_driver -width {met1:met2 *2}
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp $strong_driver_masters [[[$iterm getInst] getMaster] getName]]} {
                assign_ndr -ndr strong_driver -net [$net getName]
                incr count
                break
            }
        }
    }
    puts "wide pin wires: $count nets of strong drivers"
}

# RESET NET DRIVERS
# A glitch on a net that ends at an asynchronous reset pin, or at a partition's reset pin, clears registers, and its
# peak falls with the holding resistance of the net's driver. Every buffer and inverter on such a net, back to the
# first cell of another kind, is brought to at least reset_driver_strength. Returns the cells that it changed.
proc strengthen_reset_drivers {} {
    global reset_driver_strength
    if {![info exists reset_driver_strength]} {
        return {}
    }
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set macro [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {($pin in {RESET_B SET_B} || ($macro && [string match *rst_n $pin])) && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    set queue [dict values $nets]
    set changed {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(.*__(buf|clkbuf|inv|clkinv))_(\d+)$} [[$driver getMaster] getName] -> family kind strength]} {
            continue
        }
        if {$strength < $reset_driver_strength && ![$driver isDoNotTouch]} {
            set master [[ord::get_db] findMaster ${family}_$reset_driver_strength]
            if {$master ne "NULL" && [$driver swapMaster $master]} {
                lappend changed $driver
            }
        }
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL" && ![dict exists $nets [$input getName]]} {
            dict set nets [$input getName] $input
            lappend queue $input
        }
    }
    puts "reset net drivers: [llength $changed] of the buffers and inverters on [dict size $nets] reset nets strengthened"
    return $changed
}

proc route_in_detail {report} {
    global detailed_route_options reroute_options signal_layers clock_tree_layers
    widen_strong_nets
    set corridors [held_corridors]
    set held [dict keys $corridors]
    set first [concat $held [lmap net [clock_tree_nets] { $net getName }]]
    if {[info exists clock_tree_layers]} {
        lay_tree_runs
        block_tree_runs
    }
    detailed_route -output_drc $report -verbose 1 {*}$detailed_route_options {*}[routed_first $first]
    if {![llength $held]} {
        if {[info exists clock_tree_layers] && [trim_tree_runs]} {
            block_tree_runs
            detailed_route -output_drc $report -verbose 1 {*}$detailed_route_options {*}[routed_first $first]
        }
        if {[info exists clock_tree_layers]} {
            block_tree_runs 1
        }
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
    if {[info exists clock_tree_layers] && [trim_tree_runs]} {
        block_tree_runs
        detailed_route -output_drc $report -verbose 1 {*}$detailed_route_options {*}[routed_first $first]
    }
    if {[info exists clock_tree_layers]} {
        block_tree_runs 1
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
