# SPARE CELLS
# Clusters of spare cells for later changes in metal, each the cells of spare_cells with a tie cell of its own.
# Every input is tied, reset and set inputs high and the rest low, and every output is left open, except that the
# flip-flops' clock pins join the sample clock: sign-off takes a register with a tied clock for an unclocked one,
# and a change that takes a spare flip-flop then needs no new clock wire. Each cell of a cluster goes to the free
# place nearest the cluster's site, and is fixed there before the logic is placed. Cells, tie cells and tie nets
# are named spare_K_*.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Occupied stretches of each row: macros with their halo, fixed and firm cells, and placement blockages
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_masters [lmap name $spare_cells { $db findMaster $name }]
set tie_master [$db findMaster $tie_cell]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]


# Free stretches of a row, between the boxes that overlap it
proc free_stretches {span boxes} {
    set free [list [list [$span xMin] [$span xMax]]]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y2 <= [$span yMin] || $y1 >= [$span yMax]} {
            continue
        }
        set left {}
        foreach stretch $free {
            lassign $stretch a b
            if {$x2 <= $a || $x1 >= $b} {
                lappend left $stretch
                continue
            }
            if {$x1 > $a} { lappend left [list $a $x1] }
            if {$x2 < $b} { lappend left [list $x2 $b] }
        }
        set free $left
    }
    return $free
}

set clock [[$block findBTerm clk] getNet]
set rows [$block getRows]
set spares {}
set tie_nets {}
set index 0
foreach {site_x site_y} $spare_sites {
    set target_x [expr {round($site_x * $dbu)}]
    set target_y [expr {round($site_y * $dbu)}]
    set prefix "spare_$index"
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets $high $low

    # The rows within 20 um of the site, and what stands in them
    set near [lmap row $rows { expr {abs([[$row getBBox] yMin] - $target_y) <= 20 * $dbu ? $row : [continue]} }]
    set band [lmap box $taken { expr {abs([lindex $box 1] - $target_y) <= 30 * $dbu ? $box : [continue]} }]

    # Each cell, the tie cell first, goes to the free place nearest the site. The tie cell keeps a free site on
    # each side.
    set number 0
    foreach master [concat [list $tie_master] $spare_masters] {
        set is_tie [expr {$master eq $tie_master}]
        set width [expr {[$master getWidth] + ($is_tie ? 2 * $site_width : 0)}]
        set best ""
        foreach row $near {
            set span [$row getBBox]
            set origin [$span xMin]
            foreach stretch [free_stretches $span $band] {
                lassign $stretch a b
                set start [expr {$origin + (max($a, min($target_x, $b - $width)) - $origin + $site_width - 1) / $site_width * $site_width}]
                if {$start + $width > $b} {
                    continue
                }
                set distance [expr {abs($start - $target_x) + abs([$span yMin] - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $start]
                }
            }
        }
        if {$best eq ""} {
            error "no free place for [$master getName] of spare cluster $index near $site_x $site_y"
        }
        lassign $best distance row start
        set span [$row getBBox]
        if {$is_tie} {
            set inst [odb::dbInst_create $block $master ${prefix}_tie]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$start + $site_width}] [$span yMin]
            [$inst findITerm HI] connect $high
            [$inst findITerm LO] connect $low
        } else {
            set inst [odb::dbInst_create $block $master ${prefix}_[string map {sky130_fd_sc_hd__ {}} [$master getName]]_$number]
            $inst setOrient [$row getOrient]
            $inst setLocation $start [$span yMin]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {[string match {*_B} [$mterm getName]] ? $high : $low}]
                }
            }
            incr number
        }
        $inst setPlacementStatus FIRM
        lappend spares $inst
        set box [list $start [$span yMin] [expr {$start + $width}] [$span yMax]]
        lappend taken $box
        lappend band $box
    }
    incr index
}

# The repairs leave the spares and their tie nets as they are. The flip-flops are left free, since the tree builder
# stops at a held cell on its clock.
set_dont_touch [lmap inst $spares { expr {[$inst findITerm CLK] eq "NULL" ? [get_cells [$inst getName]] : [continue]} }]
set_dont_touch [lmap net $tie_nets { get_nets [$net getName] }]

set spare_area 0.0
foreach inst $spares {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
}
puts [format "spare cells: %d clusters, %d cells, %.0f um2" $index [llength $spares] $spare_area]
