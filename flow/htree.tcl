set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_cells {}
source flow/clock_groups.tcl

proc center {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Places a clock buffer or inverter centred on a point, driven by a net, and returns the net that it drives
proc clock_buffer {name master point input} {
    global block dbu clock_tree_cells
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu) - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
    lappend clock_tree_cells $inst
    puts [format "clock tree: %-28s %-26s at (%7.1f, %7.1f)" $name $master $x $y]
    return $output
}

# Takes every load off a clock port's net and sorts it: partition pins, SRAM clock pins and the rest
proc clock_loads {port} {
    global block sram_cell
    set net [[$block findBTerm $port] getNet]
    set loads {partition {} sram {} register {}}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] eq $sram_cell} {
            dict lappend loads sram $iterm
        } elseif {[$master isBlock]} {
            dict lappend loads partition $iterm
        } elseif {$pin in {CLK CLK_N GATE_N}} {
            dict lappend loads register $iterm
        } else {
            error "[[$iterm getInst] getName]/$pin is on clock $port but no clock pin"
        }
        $iterm disconnect
    }
    return [list $net $loads]
}

# Each load goes to the nearest of the taps, given as {net x y}
proc connect_to_taps {loads taps} {
    set counts {}
    foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        set best ""
        set best_distance inf
        foreach tap $taps {
            lassign $tap net tap_x tap_y
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        dict incr counts [$best getName]
    }
    return $counts
}

# Nets of a tree below a net, through its buffers and inverters but not through clock gates, that reach registers
proc register_nets {net} {
    set found {}
    set reaches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_nets [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
            set reaches 1
        }
    }
    if {$reaches} {
        lappend found $net
    }
    return $found
}

# GEOMETRY
# Centre lines of the regions that hold cells, from the floorplan settings
set logic_x [expr {($group_x + $group_width + $bank_x) / 2}]
set west_gap_x [expr {$bank_x + $sram_width + $sram_column_gap / 2}]
set east_gap_x [expr {$bank_x + 2 * $sram_width + 1.5 * $sram_column_gap}]
set strip_x [expr {$group_x / 2}]
set east_x [expr {($bank_right + $die_width) / 2}]
set root [list $west_gap_x [expr {$die_height / 2}]]

# SAMPLE CLOCK LOADS
lassign [clock_loads clk] clock_net loads
set partition_pins [lsort -real -index 1 [lmap iterm [dict get $loads partition] { list $iterm {*}[center $iterm] }]]
if {[llength $partition_pins] != 4} {
    error "[llength $partition_pins] partition clock pins, for an H-tree of four"
}

# The partition pins sit one partition pitch apart, so the H-tree's levels split at the midpoints of their heights
set heights [lmap pin $partition_pins { lindex $pin 2 }]
set pitches [lmap low [lrange $heights 0 end-1] high [lrange $heights 1 end] { expr {$high - $low} }]
if {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > 1.0} {
    error "partition clock pins at uneven heights $heights"
}
set pin_x [lindex $partition_pins 0 1]
set center_y [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]
set pair_ys [list [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}] [expr {([lindex $heights 2] + [lindex $heights 3]) / 2}]]

# TRUNK
# From the clock pin through the level's trunk inverters, the last of which drives the two root inverters at the
# die centre. An even number keeps the taps on the pin's rising edge.
if {[llength $clock_trunk_points] % 2} {
    error "[llength $clock_trunk_points] trunk inverters, which would invert the clock at the taps"
}
set net $clock_net
set trunk_index 0
foreach point $clock_trunk_points {
    set net [clock_buffer clock_trunk_$trunk_index $clock_tree_inverter $point $net]
    incr trunk_index
}

# MATCHED TREE
# Two hubs at equal distance west and east of the root, each splitting north and south twice to the heights of
# the partition pins. On the west side each branch end is a pair of inverters, one of which feeds the partition
# tap alone, so that the four partition taps see equal loads. Each hub has an inverter of its own at the root,
# since one driver for both wires, which detour over the bank, ran past the slew limit at sign-off. Every tap is
# six inverters below the clock pin, an even number, so that the taps see the rising edge as the pin does. An
# inverter stage takes about half the time of a buffer stage at the same load, and the tree's insertion delay,
# from which the derates make every hold requirement at the ports, shrinks with it.
set reach [expr {[lindex $root 0] - $logic_x}]
set hub_xs [list west $logic_x east [expr {[lindex $root 0] + $reach}]]
set branch_feeds {west {partition local} east {local}}
set branch_ends {}
dict for {side hub_x} $hub_xs {
    set feed [clock_buffer clock_root_$side $clock_tree_inverter $root $net]
    set hub [clock_buffer clock_hub_$side $clock_tree_inverter [list $hub_x $center_y] $feed]
    foreach pair {0 1} pair_y $pair_ys {
        set branch [clock_buffer clock_branch_${side}_$pair $clock_tree_inverter [list $hub_x $pair_y] $hub]
        foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set y [lindex $heights $k]
            foreach feed [dict get $branch_feeds $side] {
                dict set branch_ends $side $feed $k \
                    [clock_buffer clock_branch_${side}_${feed}_$k $clock_tree_inverter [list $hub_x $y] $branch]
            }
        }
    }
}

# TAPS
# West branch ends feed the partition, the logic column and the west strip, east branch ends the two column gaps
# and the east region
set tap_regions [list \
    west partition partition [expr {$pin_x + $clock_tap_offset}] \
    west local logic $logic_x \
    west local strip $strip_x \
    east local west_gap $west_gap_x \
    east local east_gap $east_gap_x \
    east local east $east_x]
set taps {}
set local_taps {}
foreach {side feed region x} $tap_regions {
    foreach k {0 1 2 3} {
        set y [lindex $heights $k]
        set master [expr {$region eq "partition" ? $clock_partition_tap_buffer : $clock_tap_buffer}]
        set tap [clock_buffer clock_tap_${region}_$k $master [list $x $y] [dict get $branch_ends $side $feed $k]]
        if {$region eq "partition"} {
            [lindex $partition_pins $k 0] connect $tap
        } else {
            lappend local_taps [list $tap $x $y]
        }
        dict set taps clock_tap_${region}_$k $region
    }
}
set counts [connect_to_taps [dict get $loads register] $local_taps]
dict for {name count} $counts {
    puts "clock tap $name: $count registers"
}

# A tap that no register is nearest to is taken out again
set used_taps {}
foreach tap $local_taps {
    set net [lindex $tap 0]
    set name [$net getName]
    if {[dict exists $counts $name]} {
        lappend used_taps $tap
        continue
    }
    set inst [$block findInst $name]
    puts "clock tap $name: no registers, removed"
    set clock_tree_cells [lsearch -all -inline -not $clock_tree_cells $inst]
    dict unset taps $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set local_taps $used_taps

# RING CLOCK
# The ring clock's own H-tree runs up the logic column beside the partitions to the four partition pins, and a
# third branch at the same depth feeds a local tree for the top's ring registers
lassign [clock_loads ring_clk] ring_net ring_loads
set ring_pins [lsort -real -index 1 [lmap iterm [dict get $ring_loads partition] { list $iterm {*}[center $iterm] }]]
set ring_heights [lmap pin $ring_pins { lindex $pin 2 }]
set ring_center_y [expr {([lindex $ring_heights 0] + [lindex $ring_heights end]) / 2}]
set ring_x [expr {[lindex $ring_pins 0 1] + $ring_tap_offset}]
set ring_registers [dict get $ring_loads register]
set ring_local_x 0.0
set ring_local_y 0.0
foreach iterm $ring_registers {
    lassign [center [$iterm getInst]] x y
    set ring_local_x [expr {$ring_local_x + $x / [llength $ring_registers]}]
    set ring_local_y [expr {$ring_local_y + $y / [llength $ring_registers]}]
}

lassign [center [$block findBTerm ring_clk]] ring_pin_x
set net [clock_buffer ring_trunk_0 $clock_trunk_buffer [list $ring_pin_x $ring_trunk_y] $ring_net]
set net [clock_buffer ring_root $clock_trunk_buffer [list $ring_x $ring_center_y] $net]
foreach pair {0 1} {
    set low [lindex $ring_heights [expr {2 * $pair}]]
    set high [lindex $ring_heights [expr {2 * $pair + 1}]]
    set branch [clock_buffer ring_branch_$pair $clock_tree_buffer [list $ring_x [expr {($low + $high) / 2}]] $net]
    foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set tap [clock_buffer ring_tap_partition_$k $clock_partition_tap_buffer [list $ring_x [lindex $ring_heights $k]] $branch]
        [lindex $ring_pins $k 0] connect $tap
    }
}
set branch [clock_buffer ring_branch_local $clock_tree_buffer [list $ring_local_x $ring_local_y] $net]
set ring_tap [clock_buffer ring_tap_local $clock_tap_buffer [list $ring_local_x $ring_local_y] $branch]
foreach iterm $ring_registers {
    $iterm connect $ring_tap
}
puts "clock tap ring_tap_local: [llength $ring_registers] registers"

# LEGAL PLACES
# The tree's own cells are legalized next to their points and then held there
global_connect
detailed_placement
foreach inst $clock_tree_cells {
    $inst setPlacementStatus FIRM
}

# LOCAL TREES
# The registers behind clock gates get their trees first, so that the taps' trees are balanced with the time
# behind the gates in view
set tap_nets [lmap tap $local_taps { lindex $tap 0 }]
lappend tap_nets $ring_tap
set gated_nets {}
foreach tap $tap_nets {
    foreach iterm [$tap getITerms] {
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gated_nets [[$inst findITerm GCLK] getNet]
        }
    }
}
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
    -root_buf $clock_tap_buffer
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
    -root_buf $clock_tap_buffer
report_cts -out_file $build/reports/6_cts_tree.rpt

# SRAM CLOCK PINS
# The macros' clock pins were left off the taps, since the tree builder would clock them well ahead of the
# registers. Each now gets a buffer of its own beside the macro, a copy of the nearest leaf buffer of the register
# trees on that buffer's input, so that it is clocked with the registers.
set leaves {}
foreach tap $local_taps {
    foreach net [register_nets [lindex $tap 0]] {
        # A net that also feeds further clock buffers or clock gates lies ahead of the registers that it serves, and
        # a copy of its driver clocked a macro up to 0.8 ns ahead of them in the builds of release 1.3
        set upper 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(clkbuf|clkinv|sdlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
                set upper 1
            }
        }
        if {$upper} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list [$iterm getInst] {*}[center [$iterm getInst]]]
            }
        }
    }
}
set count 0
foreach iterm [dict get $loads sram] {
    lassign [center $iterm] x y
    set outline [[$iterm getInst] getBBox]
    set left [expr {[$outline xMin] / double($dbu)}]
    set right [expr {[$outline xMax] / double($dbu)}]
    set bottom [expr {[$outline yMin] / double($dbu)}]
    set top [expr {[$outline yMax] / double($dbu)}]
    set place_x [expr {$x - $left < $right - $x ? $left - $sram_clock_offset : $right + $sram_clock_offset}]
    set place_y [expr {min(max($y, $bottom + $sram_clock_offset), $top - $sram_clock_offset)}]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y
        set distance [expr {abs($place_x - $leaf_x) + abs($place_y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set input [[lindex [lmap pin [$best getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
    set net [clock_buffer clock_sram_$count [[$best getMaster] getName] [list $place_x $place_y] $input]
    $iterm connect $net
    incr count
}
global_connect
estimate_parasitics -placement

# BALANCE
# A partition's registers are clocked at its pin's arrival plus the tree inside it, which its timing view gives.
# Every group of registers is brought to the latest group's mean arrival by delay cells ahead of its tap.
set partition_view [dict get $macro_libs $slow_corner]
set partition_view [lsearch -inline $partition_view *trg_group*]

# The four partitions count as one group, so that their taps are padded alike
proc group_arrivals {} {
    global taps partition_pins partition_view
    set partitions {}
    foreach pin $partition_pins {
        set pin [get_pins [[[lindex $pin 0] getInst] getName]/clk]
        set slew [get_property $pin slew_max_rise]
        lappend partitions [expr {[mean_arrival [list $pin] slow] + [view_clock_latency $partition_view clk $slew]}]
    }
    set arrivals [dict create partition [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]]
    foreach {name region} $taps {
        if {$region ne "partition"} {
            dict set arrivals $name [mean_arrival [register_clock_pins [get_pins $name/X]] slow]
        }
    }
    return $arrivals
}

proc group_taps {name} {
    global taps
    if {$name ne "partition"} {
        return [list $name]
    }
    lsort [dict keys [dict filter $taps value partition]]
}

# A tap's region may aim off the common arrival by its skew
proc tap_skew {name} {
    global taps clock_tap_skews
    if {[dict exists $taps $name] && [dict exists $clock_tap_skews [dict get $taps $name]]} {
        return [dict get $clock_tap_skews [dict get $taps $name]]
    }
    return 0.0
}

# In each round every group that lies more than the tolerance below its aim, the latest group's first arrival plus
# its skew, gets the slowest delay cell that does not overshoot it, until no group needs one. The aim stays put, so
# that a group that overshoots does not drag the others after it.
set padding {}
set arrivals [group_arrivals]
set target [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals { expr {$arrival - [tap_skew $name]} }]]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set arrivals [group_arrivals]
    set added 0
    dict for {name arrival} $arrivals {
        set gap [expr {$target + [tap_skew $name] - $arrival}]
        set cell ""
        set pad_cells [region_pad_cells [expr {[dict exists $taps $name] ? [dict get $taps $name] : "partition"}]]
        foreach {candidate delay} $pad_cells {
            if {$delay <= $gap + $clock_balance_tolerance && $gap > $clock_balance_tolerance} {
                set cell $candidate
                break
            }
        }
        # Where even the smallest cell overshoots, it is taken if it lands nearer the aim than the group is now
        lassign [lrange $pad_cells end-1 end] smallest smallest_delay
        if {$cell eq "" && $gap > $clock_balance_tolerance && $smallest_delay - $gap < $gap} {
            set cell $smallest
        }
        if {$cell eq ""} {
            continue
        }
        set count [expr {[dict exists $padding $name] ? [llength [dict get $padding $name]] : 0}]
        foreach tap [group_taps $name] {
            lassign [center [$block findInst $tap]] x y
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] -location [list $x $y] \
                -buffer_name clock_pad_${tap}_$count -net_name clock_pad_${tap}_${count}_out]
            lappend clock_tree_cells [$block findInst [get_full_name $pad]]
        }
        dict lappend padding $name $cell
        incr added
    }
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement
foreach inst $clock_tree_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_tree_cells { get_cells [$inst getName] }]

# The nets above the taps keep to the two top layers, which are the least resistive and the least crowded, so
# that the matched segments stay matched once routed. Those that lead to the partition pins also get double
# spacing, whatever runs beside them.
create_ndr -name clock_tree -spacing *2
set tree_nets [clock_tree_nets]
foreach net $tree_nets {
    set driver [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    if {![regexp {local|pad} [$driver getName]]} {
        assign_ndr -ndr clock_tree -net [$net getName]
    }
}
keep_net_layers [get_nets [lmap net $tree_nets { $net getName }]] $clock_tree_layers
estimate_parasitics -placement

set arrivals [group_arrivals]
dict for {name arrival} $arrivals {
    puts [format "clock balance: %-24s %6.3f ns at ss, skew %+.2f, padded with %s" $name $arrival [tap_skew $name] \
        [expr {[dict exists $padding $name] ? [dict get $padding $name] : "nothing"}]]
}
set aims [lmap {name arrival} $arrivals { expr {$arrival - [tap_skew $name]} }]
puts [format "clock balance: groups within %.3f ns of their aims at ss" \
    [expr {[tcl::mathfunc::max {*}$aims] - [tcl::mathfunc::min {*}$aims]}]]
