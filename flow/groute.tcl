source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint 6_cts {estimate_parasitics -placement}
set_propagated_clock [all_clocks]
leave_port_hold groute
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL ROUTE
# The adjustments are set here only, so that the placer never saw them. The router writes the congestion report
# only where gcells overflow, so an old one is removed first.
set congestion_report $build/reports/7_groute_congestion.rpt
file delete -force $congestion_report
set_route_adjustments

# Held nets take no part: their runs are kept for them, and their guides are written at the end of the stage. Routed
# by the global router, the capture bus overflowed met5 in 37,000 places at first and drove the other nets onto met5
# off its tracks over the macros, where they met the bus (run 24).
set held [held_corridors]
foreach name [dict keys $held] {
    [[ord::get_db_block] findNet $name] setSpecial
}
global_route -congestion_report_file $congestion_report -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
with_static_ports_free repair_design
repair_timing -setup -setup_margin $setup_margin
if {"groute" in $port_hold_stages} {
    repair_port_hold {estimate_parasitics -global_routing} $port_hold_margin
}
with_port_trees_held {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options}
with_static_ports_free repair_design
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
check_antennas -report_file $build/reports/7_groute_antennas.rpt
if {[file exists $congestion_report]} {
    set in [open $congestion_report]
    puts "7_groute: [regexp -all {violation type} [read $in]] gcell edges over their capacity"
    close $in
} else {
    puts "7_groute: no gcell edge over its capacity"
}

estimate_parasitics -global_routing
report_stage 7_groute
write_guides $build/7_groute.guide

# The congestion map reads the routes and the adjustments that they were made with
write_global_route_segments $build/7_groute.segments
set out [open $build/7_groute.adjustments w]
puts $out $route_adjustments
close $out

# GUIDES OF THE HELD NETS
# A net held to one layer gets guides of its own along the run of cells that the router kept free for it: the cell
# of each pin on every layer up to the held one, for its via stack, the run on the held layer along the driver's row,
# and the layer below from a pin off that row to it. Every other net keeps the router's guides, and where one of
# them runs on the held layer in a held net's row, also the rows above and below it on that layer with the layer
# below at both ends, so that detailed routing can take it off the held net's track. Without them ten nets that cross
# a macro stayed on the bus's tracks through every round (run 24).
write_guides $build/7_groute_router.guide
set tech [[ord::get_db] getTech]
set cell [expr {round($global_route_cell * [[ord::get_db_block] getDbUnitsPerMicron])}]
set held_guides {}
dict for {name corridor} $held {
    [[ord::get_db_block] findNet $name] clearSpecial
    lassign $corridor layer row first last places
    set top [$tech findLayer $layer]
    set riser [[[$top getLowerLayer] getLowerLayer] getName]
    set stack {}
    foreach level [$tech getLayers] {
        if {[$level getType] eq "ROUTING" && [$level getRoutingLevel] <= [$top getRoutingLevel]} {
            lappend stack [$level getName]
        }
    }
    set lines {}
    foreach place $places {
        lassign $place x y
        foreach level $stack {
            lappend lines "[expr {$x * $cell}] [expr {$y * $cell}] [expr {($x + 1) * $cell}] [expr {($y + 1) * $cell}] $level"
        }
        if {$y != $row} {
            lappend lines "[expr {$x * $cell}] [expr {min($y, $row) * $cell}] [expr {($x + 1) * $cell}] [expr {(max($y, $row) + 1) * $cell}] $riser"
        }
    }
    lappend lines "[expr {$first * $cell}] [expr {$row * $cell}] [expr {($last + 1) * $cell}] [expr {($row + 1) * $cell}] $layer"
    dict set held_guides $name $lines
}
set held_rows {}
dict for {name corridor} $held {
    lassign $corridor layer row
    dict set held_rows "$layer $row" 1
}

# The scripted clock tree's nets take the guides of the tree's own layout (tree_guides in flow/common.tcl). The
# router still routes them for the repairs' estimates, round their rows, which it keeps back.
set tree [lmap net [clock_tree_nets] { $net getName }]
if {[dict size $held_guides] || [llength $tree]} {
    set in [open $build/7_groute_router.guide]
    set text [read $in]
    close $in
    set out [open $build/7_groute.guide w]
    set name ""
    set lines {}
    set widened 0
    foreach line [split $text \n] {
        if {$line eq "" || $line eq "("} {
            continue
        }
        if {$line ne ")"} {
            if {$name eq ""} {
                set name $line
            } else {
                lappend lines $line
            }
            continue
        }
        if {[dict exists $held_guides $name]} {
            set name ""
            set lines {}
            continue
        }
        if {$name in $tree} {
            set name ""
            set lines {}
            continue
        }
        puts $out $name
        puts $out "("
        foreach line $lines {
            lassign $line x1 y1 x2 y2 layer
            set row [expr {$y1 / $cell}]
            if {$y2 - $y1 == $cell && [dict exists $held_rows "$layer $row"]} {
                set riser [[[[$tech findLayer $layer] getLowerLayer] getLowerLayer] getName]
                puts $out "$x1 [expr {$y1 - $cell}] $x2 [expr {$y2 + $cell}] $layer"
                puts $out "$x1 [expr {$y1 - $cell}] [expr {$x1 + $cell}] [expr {$y2 + $cell}] $riser"
                puts $out "[expr {$x2 - $cell}] [expr {$y1 - $cell}] $x2 [expr {$y2 + $cell}] $riser"
                incr widened
                continue
            }
            puts $out $line
        }
        puts $out ")"
        set name ""
        set lines {}
    }
    puts "7_groute: $widened guides of other nets on held rows widened"
    dict for {name lines} $held_guides {
        puts $out $name
        puts $out "("
        puts $out [join $lines \n]
        puts $out ")"
    }
    foreach name $tree {
        puts $out $name
        puts $out "("
        puts $out [join [tree_guides $name] \n]
        puts $out ")"
    }
    close $out
    read_guides $build/7_groute.guide
    puts "7_groute: guides of [dict size $held_guides] held nets and [llength $tree] of the clock tree's nets written anew"
}
write_checkpoint 7_groute
