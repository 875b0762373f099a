# Each clock gets its own tree. The skew bound keeps the port registers near the mean arrival, since the
# builder would otherwise spend skew on the data paths.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build/reports/6_cts_tree.rpt

# LOCKUP LATCHES
# The tree builder gives the lockup latches leaves of their own, with a light load, and these come well ahead of the
# registers. The latches at the chain ends are port registers, so each latch moves onto the nearest leaf of its
# clock that clocks flip-flops, and the buffers that it leaves without a load are taken out. A latch opens on the
# falling edge, which the tree passes about 0.13 ns sooner than the rising one at the slow corner, so a small clock
# buffer between the leaf and the latch brings that edge to the registers' mean arrival.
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
        dict lappend leaves $source [list $net {*}[$driver getLocation]]
    }
}

set pad_master [[ord::get_db] findMaster $lockup_clock_pad]
foreach latch [lmap inst [$block getInsts] { expr {[$inst findITerm GATE_N] ne "NULL" ? $inst : [continue]} }] {
    set gate [$latch findITerm GATE_N]
    set net [$gate getNet]
    set source [clock_source $net]
    if {![dict exists $leaves $source]} {
        error "lockup latch [$latch getName] has no leaf of its clock $source to move to"
    }
    lassign [$latch getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaves $source] {
        lassign $leaf candidate leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set name [$latch getName]
    set pad [odb::dbInst_create $block $pad_master ${name}_clock]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $best
    set padded [odb::dbNet_create $block ${name}_clock_out]
    $padded setSigType CLOCK
    [$pad findITerm X] connect $padded
    $gate disconnect
    $gate connect $padded
    puts "lockup latch $name: on [$best getName] through $lockup_clock_pad"

    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [clock_driver $net]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}
