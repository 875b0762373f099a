# Each clock gets its own tree. The skew bound keeps the port registers near the mean arrival, since the
# builder would otherwise spend skew on the data paths.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build/reports/6_cts_tree.rpt

# LOCKUP LATCHES
# The tree builder gives the lockup latches leaves of their own, with a light load, and these come well ahead of the
# registers. The latches at the chain ends are port registers, so each latch moves onto a leaf of its clock that
# clocks flip-flops, and the buffers that it leaves without a load are taken out. Of the leaves within
# lockup_leaf_reach of the latch it takes the one whose arrival at the slow corner lies nearest the mean arrival of
# the flip-flops, since the nearest leaf alone came up to 0.26 ns late. A latch opens on the falling edge, which
# the tree passes about 0.13 ns sooner than the rising one at the slow corner, so a small clock buffer between the
# leaf and the latch brings that edge to the registers' mean arrival.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The port that clocks a net and how often an inverter lies between them
proc clock_source {net} {
    set inversions 0
    while {![llength [$net getBTerms]]} {
        set inst [clock_driver $net]
        if {$inst eq "NULL" || ![regexp {__(clk)?(buf|inv|dlybuf4s\d+)_} [[$inst getMaster] getName] -> clock kind]} {
            return {}
        }
        incr inversions [expr {$kind eq "inv"}]
        set net [[$inst findITerm A] getNet]
    }
    list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]
}

# Leaves are the nets of the tree that clock flip-flops and nothing else, no clock gates among them
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set flops [lmap iterm $loads {
        set flop [expr {[[$iterm getMTerm] getName] in {CLK CLK_N} && [[$iterm getInst] findITerm GCLK] eq "NULL"}]
        expr {$flop ? $iterm : [continue]}
    }]
    if {![llength $loads] || [llength $flops] != [llength $loads]} {
        continue
    }
    set source [clock_source $net]
    if {[llength $source]} {
        dict lappend leaves $source [list $net {*}[$driver getLocation] [$driver getName] [llength $flops]]
    }
}

set pad_master [[ord::get_db] findMaster $lockup_clock_pad]
set far_pad_master [[ord::get_db] findMaster $lockup_far_pad]
set pads {}
foreach latch [lmap inst [$block getInsts] { expr {[$inst findITerm GATE_N] ne "NULL" ? $inst : [continue]} }] {
    set gate [$latch findITerm GATE_N]
    set net [$gate getNet]
    set source [clock_source $net]
    if {![dict exists $leaves $source]} {
        error "lockup latch [$latch getName] has no leaf of its clock $source to move to"
    }
    lassign [$latch getLocation] x y
    set candidates {}
    foreach leaf [dict get $leaves $source] {
        lassign $leaf candidate leaf_x leaf_y
        lappend candidates [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $candidate]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set name [$latch getName]
    set pad [odb::dbInst_create $block $pad_master ${name}_clock]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect [lindex $candidates 0 1]
    set padded [odb::dbNet_create $block ${name}_clock_out]
    $padded setSigType CLOCK
    [$pad findITerm X] connect $padded
    $gate disconnect
    $gate connect $padded
    lappend pads [list $latch $pad $source $candidates]

    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [clock_driver $net]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Of the leaves within lockup_leaf_reach, each latch keeps the one that brings its opening edge nearest the mean
# arrival of the flip-flops of its clock at the slow corner, among those that keep every clock pin on the leaf
# within lockup_max_slew. Three latches taken straight onto one leaf of seven flip-flops left its pins at 175 ps
# at the typical corner, over sign-off's 150 ps (run 21).
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean_arrival {}
dict for {source members} $leaves {
    set total 0.0
    set count 0
    foreach leaf $members {
        lassign $leaf net leaf_x leaf_y driver flops
        set total [expr {$total + [get_property [get_pins $driver/X] arrival_max_rise] * $flops}]
        incr count $flops
    }
    dict set mean_arrival $source [expr {$total / $count}]
}
set reach [expr {round($lockup_leaf_reach * [$block getDbUnitsPerMicron])}]
foreach entry $pads {
    lassign $entry latch pad source candidates
    set mean [dict get $mean_arrival $source]
    # The constraints give each clock the default waveform, which falls at half the period
    set fall_edge [expr {[get_property [get_clocks [lindex $source 0]] period] / 2.0}]
    set gate [$latch findITerm GATE_N]
    set padded [[$pad findITerm X] getNet]
    set input [$pad findITerm A]
    set best ""
    set fallback ""
    foreach candidate $candidates {
        lassign $candidate distance leaf
        if {$distance > $reach && $best ne ""} {
            break
        }
        # Through the buffer, and straight from the leaf where that comes nearer
        foreach through {1 0} {
            $input disconnect
            $gate disconnect
            if {$through} {
                $input connect $leaf
                $gate connect $padded
            } else {
                $gate connect $leaf
            }
            estimate_parasitics -placement
            set arrival [expr {[get_property [get_pins [$latch getName]/GATE_N] arrival_max_fall] - $fall_edge}]
            set slew [leaf_slew $leaf]
            if {$through} {
                set slew [expr {max($slew, [leaf_slew $padded])}]
            }
            if {$slew <= $lockup_max_slew && ($best eq "" || abs($arrival - $mean) < abs([lindex $best 2] - $mean))} {
                set best [list $leaf $through $arrival]
            }
            if {$fallback eq "" || $slew < [lindex $fallback 3]} {
                set fallback [list $leaf $through $arrival $slew]
            }
        }
    }
    # A latch with no leaf of its clock within reach gets a leaf buffer of its own beside the driver of the nearest
    # leaf that keeps the slew, on that driver's net, which carries the clock to it. The ring chain's latches sit at
    # the partition's north edge, while the ring node's hop flops stand beside the scan enable's pin on the east
    # edge, where its timing in shift puts them. A latch taken onto a leaf over 200 um away read 151 ps at tt after
    # routing, against 0.226 ns estimated, and one whose buffer stood by the leaf 470 um away that opened it nearest
    # the mean arrival read 161 ps.
    if {$best eq "" || [lindex $candidates 0 0] > $reach} {
        set near [$pad getMaster]
        set far_best ""
        $pad swapMaster $far_pad_master
        foreach candidate $candidates {
            lassign $candidate distance leaf
            set driver [clock_driver $leaf]
            set parent [[$driver findITerm A] getNet]
            $pad setLocation {*}[$driver getLocation]
            $input disconnect
            $gate disconnect
            $input connect $parent
            $gate connect $padded
            estimate_parasitics -placement
            set arrival [expr {[get_property [get_pins [$latch getName]/GATE_N] arrival_max_fall] - $fall_edge}]
            set slew [expr {max([leaf_slew $parent], [leaf_slew $padded])}]
            if {$slew <= $lockup_max_slew} {
                set far_best [list $parent 1 $arrival [$pad getLocation]]
                break
            }
        }
        if {$far_best ne ""} {
            set best $far_best
            $pad setLocation {*}[lindex $best 3]
        } else {
            $pad swapMaster $near
            $pad setLocation {*}[$latch getLocation]
        }
    }
    if {$best eq ""} {
        set best $fallback
        puts [format "lockup latch %s: no leaf within reach keeps the clock slew at %.3f ns, the least is %.3f ns" \
            [$latch getName] $lockup_max_slew [lindex $fallback 3]]
    }
    lassign $best leaf through arrival
    $input disconnect
    $gate disconnect
    if {$through} {
        $input connect $leaf
        $gate connect $padded
    } else {
        $gate connect $leaf
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $padded
    }
    puts [format "lockup latch %s: on %s%s, opens at %.3f ns against a mean arrival of %.3f ns" [$latch getName] \
        [$leaf getName] [expr {$through ? " through [[$pad getMaster] getName]" : ""}] $arrival $mean]
}
estimate_parasitics -placement
