source flow/common.tcl

open_checkpoint 4_pdn
set db [ord::get_db]
set block [ord::get_db_block]

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Side of an outline that a point lies nearest to
proc nearest_side {x y outline} {
    set gaps [list \
        west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# REGISTERS AT PINS
# The named registers stand at the port that they share a net with, inside the core, and the registers on the
# named data pins of a macro stand at those pins, outside the macro. They are put there before global placement
# and keep their places once these are legal.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm CLK] eq "NULL" || ![llength [lmap pattern $pin_register_patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        continue
    }
    set port ""
    foreach pin {D Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    if {$port eq ""} {
        error "$name shares no net with a port"
    }
    lassign [center $port] x y
    set master [$inst getMaster]
    set side [nearest_side $x $y [$block getDieArea]]
    set depth [expr {[dict exists $pin_register_depth $side] ? round([dict get $pin_register_depth $side] * $dbu) : 0}]
    switch $side {
        west { set x [expr {[$core xMin] + $depth}] }
        east { set x [expr {[$core xMax] - [$master getWidth] - $depth}] }
        south { set y [$core yMin] }
        north { set y [expr {[$core yMax] - [$master getHeight]}] }
    }
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lappend pin_registers $inst
}
foreach {macro pins} $pin_register_macros {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro} {
            continue
        }
        set outline [$inst getBBox]
        set reach [expr {round($macro_halo * $dbu)}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![llength [lmap pattern $pins { expr {[string match $pattern [[$iterm getMTerm] getName]] ? 1 : [continue]} }]]} {
                continue
            }
            foreach other [$net getITerms] {
                set register [$other getInst]
                if {[$register findITerm CLK] eq "NULL" || [[$other getMTerm] getName] ni {D Q} || $register in $pin_registers} {
                    continue
                }
                set master [$register getMaster]
                lassign [center $iterm] x y
                switch [nearest_side $x $y $outline] {
                    west { set x [expr {[$outline xMin] - $reach - [$master getWidth]}] }
                    east { set x [expr {[$outline xMax] + $reach}] }
                    south { set y [expr {[$outline yMin] - $reach - [$master getHeight]}] }
                    north { set y [expr {[$outline yMax] + $reach}] }
                }
                $register setLocation $x [expr {$y - [$master getHeight] / 2}]
                lappend pin_registers $register
            }
        }
    }
}
foreach inst $pin_registers {
    $inst setPlacementStatus FIRM
}
puts "registers at pins: [llength $pin_registers]"

source flow/spares.tcl
if {$bus_plan_script ne ""} {
    source $bus_plan_script
}


# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow $place_keep_resize
foreach inst $pin_registers {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Chains are stitched by location once the flip-flops have places. At the top a chain passes flip-flops of the
# top, the partitions in name order, and flip-flops of the top again.

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    error "net [$net getName] has no driver"
}

# The port that clocks a clock pin, and whether the clock arrives inverted
proc clock_root {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName] has an open clock pin"
        }
        set source [driver $net]
        if {[string match *dbBTerm* $source]} {
            return [list [$source getName] $inverted]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {sdlclkp|dlclkp} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set iterm [$inst findITerm A]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {__(clk)?buf|__dlygate|__clkdlybuf} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "clock of [[[$iterm getInst] getName]] passes $master [$inst getName]"
        }
    }
}

proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc attach {sink net} {
    if {[$sink getNet] ne "NULL"} {
        $sink disconnect
    }
    $sink connect $net
}

# Removes cells left with no reader, such as the tie cell and buffer that drove a scan output in the RTL
proc sweep {inst} {
    global block
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            } else {
                lappend inputs $net
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
            sweep [[lindex [$net getITerms] 0] getInst]
        }
    }
}

# FLIP-FLOPS BY CLOCK
# Spare flip-flops stay off the chains: their inputs are tied until a change takes one
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [clock_root $clock_pin] port inverted
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y [expr {$falling ^ $inverted}]]
}

set blocks {}
if {$scan_block_master ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $scan_block_master} {
            lappend blocks [list [$inst getName] $inst]
        }
    }
    set blocks [lmap pair [lsort -dictionary -index 0 $blocks] { lindex $pair 1 }]
}

# Flip-flops of one clock are parted by x into as many strips of equal count as that clock has chains, and
# the strips go to the chains in the order of their entry points
set chain_count {}
foreach {clock input output} $scan_chains {
    dict incr chain_count $clock
}
set entries {}
foreach {clock input output} $scan_chains {
    if {[llength $blocks]} {
        set entry [center [[lindex $blocks end] findITerm $output]]
    } else {
        set entry [center [$block findBTerm $input]]
    }
    dict lappend entries $clock [list $input [lindex $entry 0]]
}
set strips {}
dict for {clock count} $chain_count {
    if {![dict exists $flops $clock]} {
        error "no flip-flops on clock $clock"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    set chains [lsort -integer -index 1 [dict get $entries $clock]]
    set first 0
    for {set k 0} {$k < $count} {incr k} {
        set size [expr {$total / $count + ($k < $total % $count)}]
        dict set strips [lindex $chains $k 0] [lrange $members $first [expr {$first + $size - 1}]]
        incr first $size
    }
}

# Orders the flip-flops of one segment from its entry point towards its exit point, in bands across the segment
# that alternate in x
proc chain_order {members entry exit} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set band [expr {max(5000.0, sqrt(2.0 * $area / [llength $members]))}]
    set upward [expr {[lindex $exit 1] >= [lindex $entry 1]}]
    set base [expr {$upward ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
    set middle [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set turn [expr {[lindex $entry 0] > $middle}]
    set keyed {}
    foreach member $members {
        set row [expr {int(abs([lindex $member 2] - $base) / $band)}]
        set along [expr {($row + $turn) % 2 ? -[lindex $member 1] : [lindex $member 1]}]
        lappend keyed [list $row $along [lindex $member 0]]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    # A chain may not end on the first stage of a synchronizer, nor a segment that ends at the lockup latch ahead
    # of a falling-edge flip-flop
    for {set k 2} {$k < [llength $order]} {incr k} {
        set before [lindex $order $k-1]
        if {[falling_edge [lindex $order $k]] && ![falling_edge $before] && [string match *sync_first* [$before getName]]} {
            set order [lreplace $order $k-2 $k-1 $before [lindex $order $k-2]]
        }
    }
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [string match *sync_first* [[lindex $order $last] getName]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }

    # A first stage that the swaps above leave at the end or ahead of a falling-edge flip-flop moves ahead of the
    # nearest rising-edge flip-flop before it, or after it where none is before, until none is left
    set moves 0
    while {[set k [misplaced_first_stage $order]] >= 0} {
        if {[incr moves] > [llength $order]} {
            error "scan order: no legal place for [[lindex $order $k] getName]"
        }
        set inst [lindex $order $k]
        set order [lreplace $order $k $k]
        set place -1
        for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
            if {[rising_plain [lindex $order $j]]} {
                set place $j
                break
            }
        }
        if {$place < 0} {
            for {set j $k} {$j < [llength $order]} {incr j} {
                if {[rising_plain [lindex $order $j]]} {
                    set place $j
                    break
                }
            }
        }
        if {$place < 0} {
            error "scan order: no rising-edge flip-flop to put [$inst getName] ahead of"
        }
        set order [linsert $order $place $inst]
    }
    return $order
}

proc falling_edge {inst} {
    expr {[$inst findITerm CLK] eq "NULL"}
}

proc rising_plain {inst} {
    expr {![falling_edge $inst] && ![string match *sync_first* [$inst getName]]}
}

# Index of the first synchronizer first stage at the end of an order or ahead of a falling-edge flip-flop, or -1
proc misplaced_first_stage {order} {
    set last [expr {[llength $order] - 1}]
    for {set k 0} {$k <= $last} {incr k} {
        if {[string match *sync_first* [[lindex $order $k] getName]] && ($k == $last || [falling_edge [lindex $order $k+1]])} {
            return $k
        }
    }
    return -1
}

# Stitches a segment onto the net that enters it and returns the net that leaves it. A falling-edge flip-flop
# right behind a rising-edge one would take the latter's new value at the first shift and lose the captured one,
# so a lockup latch that is open while the clock is low stands between them and holds the captured value for the
# falling edge.
proc stitch {net order name clock} {
    global block latch_master


    set position 0
    set previous ""
    foreach inst $order {
        if {$previous ne "" && ![falling_edge $previous] && [falling_edge $inst]} {
            set latch [odb::dbInst_create $block $latch_master "${name}_lockup_$position"]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$block findBTerm $clock] getNet]
            set net [odb::dbNet_create $block "${name}_lockup_${position}_q"]
            [$latch findITerm Q] connect $net
        }
        attach [$inst findITerm SCD] $net
        set net [output_net [$inst findITerm Q] "${name}_$position"]
        set previous $inst
        incr position
    }
    return $net
}

# A lockup latch that opens on the low phase ends every segment that leaves the level. It stands at the pin where
# the chain leaves, since the next level counts that hop from its opening edge.
proc lockup {net clock place name} {
    global block core latch_master latches
    set latch [odb::dbInst_create $block $latch_master $name]
    $latch setLocation [expr {min(max([lindex $place 0], [$core xMin]), [$core xMax] - [$latch_master getWidth])}] \
        [expr {min(max([lindex $place 1], [$core yMin]), [$core yMax] - [$latch_master getHeight])}]
    $latch setPlacementStatus PLACED
    lappend latches $latch
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$block findBTerm $clock] getNet]
    return [$latch findITerm Q]
}

# Shift lengths of the partitions' chains, from their own records
set block_lengths {}
if {$scan_block_record ne ""} {
    set in [open $scan_block_record]
    foreach line [split [read $in] \n] {
        if {[regexp {^chain \d+ clock \S+ from (\S+) to .*; shift length (\d+)$} $line -> input length]} {
            dict set block_lengths $input $length
        }
    }
    close $in
}

set record [open $build/scan_chains.txt w]
set core [$block getCoreArea]
set latches {}
set latch_master [$db findMaster $lockup_latch]
set index 0
foreach {clock input output} $scan_chains {
    set members [dict get $strips $input]
    set port_in [$block findBTerm $input]
    set port_out [$block findBTerm $output]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $input]
        $port_in connect $net
    }

    # With partitions, the scan input feeds the first partition directly, as in the RTL, and the top's flip-flops
    # follow the last partition. The chain then enters the partitions through the same connection that the RTL
    # makes, so that equivalence compares the partitions' inputs unchanged.
    if {[llength $blocks]} {
        set last_out [[lindex $blocks end] findITerm $output]
        set after [chain_order $members [center $last_out] [center $port_out]]
        foreach inst $blocks {
            attach [$inst findITerm $input] $net
            set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            attach [$inst findITerm $output] $net
        }
        set net [stitch $net $after "scan_chain_${index}_exit" $clock]
        set order [concat $blocks $after]
    } else {
        set order [chain_order $members [center $port_in] [center $port_out]]
        set net [stitch $net $order "scan_chain_$index" $clock]
    }

    # The scan output loses the constant that the RTL gave it
    set leaving [lockup $net $clock [center $port_out] "scan_lockup_$index"]

    # Behind the exit latch, test mode gates the scan output, so that it stays constant in functional operation
    # and carries no timing path there
    if {$scan_output_gate ne ""} {
        set gate [odb::dbInst_create $block [$db findMaster $scan_output_gate] "scan_gate_$index"]
        $gate setLocation {*}[[$leaving getInst] getLocation]
        $gate setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_chain_${index}_gate"]
        $leaving connect $net
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
        set leaving [$gate findITerm X]
    }
    set out_net [$port_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            if {![[$old getMaster] isBlock]} {
                sweep $old
            }
        }
    }
    $leaving connect $out_net

    set here 0
    set rising 0
    set lockups 0
    foreach inst $order {
        if {![[$inst getMaster] isBlock]} {
            incr here
            incr rising [expr {![falling_edge $inst]}]
        }
    }
    foreach inst [$block getInsts] {
        incr lockups [string match "scan_chain_${index}_*lockup_*" [$inst getName]]
    }

    # Every flip-flop is a shift stage of its own, and latches add none
    set length $here
    foreach inst $order {
        if {[[$inst getMaster] isBlock]} {
            incr length [dict get $block_lengths $input]
        }
    }
    set summary "chain $index clock $clock from $input to $output: $here flip-flops here, $rising of them rising-edge, $lockups lockup latches inside; shift length $length"
    puts $record $summary
    foreach inst $order {
        puts $record "  [$inst getName] [[$inst getMaster] getName]"
    }
    puts "scan $summary"
    incr index
}
close $record

if {$bus_plan_script ne ""} {
    size_far_stations
}

# Nets that the stitching emptied
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# PORT BUFFERS
# Every port that switches meets a buffer of its own, the scan ports that the stitching has just wired included.
# Clock inputs keep their tree's root. The resizer does not buffer a port ahead of a held cell, so the reset bypass
# cells are free while the buffers go in: held, they left ring_rst_n without one (sign-off's port_buffers, run 33).
set kept_cells [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] && [string match *bypass.u_mux [$inst getName]] ? $inst : [continue]} }]
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
with_static_ports_free {buffer_ports -inputs -outputs -buffer_cell $port_buffer}
foreach inst $kept_cells {
    $inst setDoNotTouch 1
}

# The buffers of the named inputs stand at their pins, so that each drives the wire to its register and gives its bit
# part of the hold delay that the bit needs at ff. Left to the placer, they sat beside their registers 45 to 60 um
# in, and the chip's own driver took the wire (run 33). In the partition they keep the wire inside it off the pin,
# where the top's antenna check adds it to the top's own wire.
set pin_buffers {}
if {[info exists port_buffers_at_pins]} {
    foreach port [get_ports -quiet $port_buffers_at_pins] {
        set bterm [$block findBTerm [get_full_name $port]]
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} {
            error "[get_full_name $port] meets [llength $loads] cells, not its buffer alone"
        }
        set buffer [[lindex $loads 0] getInst]
        lassign [center $bterm] x y
        set master [$buffer getMaster]
        $buffer setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lappend pin_buffers $buffer
    }
}
puts "buffers at pins: [llength $pin_buffers]"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
with_static_ports_free repair_design
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# The latches keep their legal places beside the scan output pins while the rest is improved, and the registers
# at pins keep theirs for good
foreach inst [concat $latches $pin_registers $pin_buffers] {
    $inst setPlacementStatus FIRM
}
improve_placement
foreach latch $latches {
    $latch setPlacementStatus PLACED
}

# Buffers that legalization moved off the macros leave some long nets over their limits, so repair once more
estimate_parasitics -placement
with_static_ports_free repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -sort_by_slack -group_path_count 30 -fields {slew capacitance fanout} -digits 3 -corner slow > $build/reports/5_place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -digits 3 > $build/reports/5_place_hold.rpt
check_setup -verbose > $build/reports/5_place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt
report_cell_usage -file $build/reports/5_place_cells.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "utilization %.2f%% (cells, taps and macros %.0f um2, core %.0f um2, %d instances)" \
    [expr {100.0 * $cell_area / $core_area}] [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}] [llength [$block getInsts]]]

write_checkpoint 5_place
