# CAPTURE BUS
# Each bit of the capture bus runs straight east on a met5 track of its own, from the west station to the east
# station, through the repeaters that capture_repeaters places along it. The
# tracks are those that the power grid leaves free, away from the H-tree's rows, from the rows where a repeater
# can't stand and from the channels between the partitions. Stations and repeaters stand on their bit's track, so that each stage is one straight wire with a
# via stack at each end. Sourced by the placement after the spare cells, whose free_stretches it uses.

set tech [$db getTech]
set track_layer [$tech findLayer $capture_layer]
set tracks [strap_free_tracks $capture_layer]
if {![llength $tracks]} {
    error "no $capture_layer tracks free of straps: the bus plan needs the power grid"
}

# Rows of the tree: the global-route rows that the tree's horizontal runs may take round each of its tracks
# (tree_rows in flow/common.tcl), so that a tree wire on any track of its guides keeps the clearance to every bus wire
set cell [expr {round($global_route_cell * $dbu)}]
set clock_bands {}
set out [open $build/clock_rows.txt w]
foreach row [tree_rows] {
    lassign $row name height track route_row
    lappend clock_bands [list [expr {($route_row - $clock_row_margin) * $cell / double($dbu)}] \
        [expr {($route_row + $clock_row_margin + 1) * $cell / double($dbu)}]]
    puts $out [format "%-20s %9.3f %9.3f %5d" $name $height $track $route_row]
    puts [format "capture bus: tree row %-20s at %8.2f um on track %8.2f um, route row %d" $name $height $track $route_row]
}
close $out

# Places of the repeaters in x, and the placement blockages that they can't stand in
set blocked_rows {}
foreach {x master} $capture_repeaters {
    set width [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
    foreach box $placement_blockages {
        lassign $box x1 y1 x2 y2
        if {$x + $width >= $x1 && $x <= $x2} {
            lappend blocked_rows [list $y1 $y2]
        }
    }
}

# Channels between the partitions. The top's nets between the logic column and the west strip (the scan enable to
# the west station, scan hops into it, the repairs' buffer chains) run along a channel on met1 and met3, under
# whichever bus track lies there. In run 33 such runs of 200 to 660 um under one track added 12 to 30 fF to its
# first stage and took bits 77 and 78 of marina_trg and 90 of the derivative past 0.6 ns of slew at ss, while the
# same stages over the partitions stayed below 0.57 ns. The bus therefore takes no track whose wire lies over a
# channel.
set partition_spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $sram_cell} {
        set box [$inst getBBox]
        lappend partition_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {[llength $partition_spans] < 2} {
    error "capture bus: [llength $partition_spans] partitions placed, no channels between them"
}
set partition_spans [lsort -real -index 0 $partition_spans]
set channels {}
foreach below [lrange $partition_spans 0 end-1] above [lrange $partition_spans 1 end] {
    lappend channels [list [lindex $below 1] [lindex $above 0]]
}
set half_width [expr {[$track_layer getWidth] / 2.0 / $dbu}]

# A track free of straps is taken where it keeps the tree's rows at their clearance, the repeaters' rows out of
# the blockages and its wire off the channels
set free_tracks {}
set channel_tracks 0
foreach y $tracks {
    set free 1
    foreach span $channels {
        lassign $span low high
        if {$y + $half_width > $low && $y - $half_width < $high} {
            set free 0
            incr channel_tracks
        }
    }
    foreach band $clock_bands {
        lassign $band low high
        if {$y > $low - $capture_clock_clearance && $y < $high + $capture_clock_clearance} {
            set free 0
        }
    }
    foreach span $blocked_rows {
        lassign $span low high
        if {$y > $low - 3.0 && $y < $high + 3.0} {
            set free 0
        }
    }
    if {$free} {
        lappend free_tracks $y
    }
}

# STATIONS
# Bits by their west pin's height, each with its two station flip-flops
set stations {}
foreach inst [$block getInsts] {
    if {[regexp {^u_capture_(west|east)\.bus_out\\?\[(\d+)\\?\]} [$inst getName] -> side bit]} {
        dict set stations $bit $side $inst
    }
}
set bits {}
dict for {bit pair} $stations {
    if {![dict exists $pair west] || ![dict exists $pair east]} {
        error "capture bit $bit lacks a station"
    }
    set port [$block findBTerm "capture_in\[$bit\]"]
    if {$port eq "NULL"} {
        error "no port capture_in\[$bit\]"
    }
    set box [$port getBBox]
    lappend bits [list $bit [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set bits [lsort -real -index 1 $bits]
set count [llength $bits]
set free_count [llength $free_tracks]
puts [format "capture bus: %d bits, %d %s tracks free of straps, %d of them over the channels, %d clear of the channels, the tree's rows and the blockages" \
    $count [llength $tracks] $capture_layer $channel_tracks $free_count]
if {$count > $free_count} {
    error "capture bus: $count bits for $free_count free tracks"
}

# Each bit takes a track in the order of the pins, the least total distance from its pin. Cost of bit i on track
# j, plus the best cost of the bits before it on tracks below j.
set best [lrepeat $free_count 0.0]
set choices {}
for {set i 0} {$i < $count} {incr i} {
    set pin_y [lindex $bits $i 1]
    set row [lrepeat $free_count Inf]
    set from [lrepeat $free_count -1]
    set lowest Inf
    set lowest_at -1
    for {set j $i} {$j <= $free_count - $count + $i} {incr j} {
        if {$i > 0 && [lindex $best $j-1] < $lowest} {
            set lowest [lindex $best $j-1]
            set lowest_at [expr {$j - 1}]
        }
        set before [expr {$i == 0 ? 0.0 : $lowest}]
        lset row $j [expr {$before + abs([lindex $free_tracks $j] - $pin_y)}]
        lset from $j $lowest_at
    }
    set best $row
    lappend choices $from
}
set j -1
set lowest Inf
for {set k 0} {$k < $free_count} {incr k} {
    if {[lindex $best $k] < $lowest} {
        set lowest [lindex $best $k]
        set j $k
    }
}
set assigned {}
for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set assigned [linsert $assigned 0 [list [lindex $bits $i 0] [lindex $free_tracks $j]]]
    set j [lindex $choices $i $j]
}
puts [format "capture bus: tracks %.1f um from their pins on average, %.1f um at most" \
    [expr {$lowest / $count}] [tcl::mathfunc::max {*}[lmap pair $assigned bit_pin $bits { expr {abs([lindex $pair 1] - [lindex $bit_pin 1])} }]]]

# PLACES
# The row that reaches x and whose cells have their middle nearest a track, among those whose middle lies in the
# track's row of global-routing cells: the global router takes a net along the row of cells that holds its pins, and
# a pin one row of cells off its track put the stage into a row with no free track (4,000 overflows a row). Macros
# cut the rows into pieces.
set rows [$block getRows]
proc row_at {x y} {
    global rows dbu global_route_cell
    set gcell [expr {int(floor($y / $global_route_cell))}]
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} {
            continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distance [expr {abs($middle - $y) + (int(floor($middle / $global_route_cell)) == $gcell ? 0 : 1000)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    return [lindex $best 1]
}

proc free_place {row x width} {
    global taken dbu site_width
    set span [$row getBBox]
    set origin [$span xMin]
    set target [expr {round($x * $dbu)}]
    set size [expr {round($width * $dbu)}]
    set band [lmap box $taken { expr {[lindex $box 3] > [$span yMin] && [lindex $box 1] < [$span yMax] ? $box : [continue]} }]
    set best ""
    foreach stretch [free_stretches $span $band] {
        lassign $stretch a b
        set start [expr {$origin + (max($a, min($target, $b - $size)) - $origin + $site_width - 1) / $site_width * $site_width}]
        if {$start + $size > $b} {
            continue
        }
        if {$best eq "" || abs($start - $target) < abs($best - $target)} {
            set best $start
        }
    }
    if {$best eq "" || abs($best - $target) > 40 * $dbu} {
        error "no free place within 40 um of $x in row [$row getName]"
    }
    lappend taken [list $best [$span yMin] [expr {$best + $size}] [$span yMax]]
    return $best
}

proc put {inst row x} {
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# Station flip-flops leave the places that the pins gave them and stand on their track
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [string match u_capture_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A long stage also ends on a diode beside its repeater's input. The router takes a stage past its straight length
# where it meets other wires, and five first stages of 1,431 um ran 1,525 to 1,551 um on met5, 3% over what a
# buf_12 input behind a buf_12 allows (run 24); the diode raises that by 4.7%.
set diode_master [$db findMaster $diode_cell]
set diode_width [expr {[$diode_master getWidth] / double($dbu)}]
set repeaters {}
set held_nets {}
foreach pair $assigned {
    lassign $pair bit y
    set west [dict get $stations $bit west]
    set east [dict get $stations $bit east]

    foreach station [list $west $east] {
        set width [expr {[[$station getMaster] getWidth] / double($dbu)}]
        set x [expr {[lindex [$station getLocation] 0] / double($dbu)}]
        set row [row_at $x $y]
        put $station $row [free_place $row $x $width]
    }

    # The bus net joins the two stations directly in the netlist
    set net [[$west findITerm Q] getNet]
    set load [$east findITerm D]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $load || [llength [$net getBTerms]]} {
        error "capture bit $bit: the west station's output does not drive the east station alone"
    }
    $load disconnect
    set index 0
    foreach {x master} $capture_repeaters {
        set repeater [odb::dbInst_create $block [$db findMaster $master] capture_repeater_${bit}_$index]
        set row [row_at $x $y]
        put $repeater $row [free_place $row $x [expr {[[$repeater getMaster] getWidth] / double($dbu)}]]
        [$repeater findITerm A] connect $net
        if {$net in $held_nets} {
            set diode [odb::dbInst_create $block $diode_master capture_diode_${bit}_$index]
            put $diode $row [free_place $row [expr {$x - $diode_width}] $diode_width]
            [$diode findITerm DIODE] connect $net
            lappend repeaters $diode
        }
        set net [odb::dbNet_create $block capture_bus_${bit}_$index]
        [$repeater findITerm X] connect $net
        lappend repeaters $repeater
        if {$index < [llength $capture_repeaters] / 2 - 1} {
            lappend held_nets $net
        }
        incr index
    }
    $load connect $net
}

# The repairs keep the repeaters and the long stages as they are, and the router keeps those stages on the track
# layer. The stations and their short nets stay free, since the tree joins the stations' clock pins to its taps and
# the stitching joins the scan chains at their outputs.
set capture_cells [lmap inst $repeaters { $inst getName }]
set capture_nets [lmap net $held_nets { $net getName }]
set_dont_touch [get_cells $capture_cells]
set_dont_touch [get_nets $capture_nets]
keep_net_layers [get_nets $capture_nets] $capture_layer
puts [format "capture bus: %d repeaters and diodes, %d held stages" [llength $repeaters] [llength $capture_nets]]

# FAR SCAN STAGES
# A west station drives its first repeater beside it and the next stage of its scan chain. Where that stage lies far
# off (a chain's end at its lockup latch beside the scan output pins, or a turn in the chain's order), the repair of
# the station's slew put a buffer ahead of both loads, so that the bus passed a fourth cell (three bits in run 25).
# Such a station takes a stronger scan flip-flop instead. Called once the chains are stitched.
proc size_far_stations {} {
    global block db capture_scan_reach capture_far_station
    set dbu [$block getDbUnitsPerMicron]
    set stronger [$db findMaster $capture_far_station]
    set sized 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_capture_west\.} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Q]
        lassign [center $output] x y
        set reach 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal] || [string match capture_repeater_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [center $iterm] load_x load_y
            set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
        }
        if {$reach > $capture_scan_reach} {
            $inst swapMaster $stronger
            incr sized
        }
    }
    puts "capture bus: $sized west stations with a scan stage beyond $capture_scan_reach um take $capture_far_station"
}
