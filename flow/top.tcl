# SYNTHESIS
# The partitions are black boxes timed by their own views
set synth_black_boxes {trg_group}
set synth_reset_inputs {rst_n ring_rst_n}
set group_views $::env(BUILD_ROOT)/trg_group/trg_group
set synth_macro_libs [list $sram_lib ${group_views}_$slow_corner.lib]
# The scan chains are stitched after placement. Until then the partitions' scan outputs reach the next
# partition and the top's scan outputs directly, on paths that no mode has, so synthesis leaves them out.
set synth_unstitched_pins {u_group*/scan_out* u_group*/scan_ring_out}

# VIEWS
# A copy of the technology LEF that also gives met3 and met4 their smallest hole (flow/macro_views.tcl)
set tech_lef $::env(BUILD_ROOT)/kit/sky130_fd_sc_hd.tlef
set macro_lefs [list $sram_lef $group_views.lef]
set macro_gds [list $sram_gds $::env(BUILD_ROOT)/trg_group/final.gds]
set macro_libs {}
foreach corner $corners {
    dict set macro_libs $corner [list $sram_lib ${group_views}_$corner.lib]
}

# FLOORPLAN
set core_margin 5.44
set signal_layers met1-met5
set clock_layers met3-met5
set macro_halo 4.0

# Partitions stack from the south in a column behind the west strip, with plain channels between them
set group_size {700.58 519.52}
lassign $group_size group_width group_height
set group_x 80.0
set group_channel 30.0
# The pitch is a whole number of met3 tracks, so that snapping each partition onto the tracks keeps every channel
# within 30 um
set group_pitch [expr {floor(($group_height + $group_channel) / 0.68) * 0.68}]
set group_sites {}
for {set n 0} {$n < 4} {incr n} {
    lappend group_sites [list $group_x [expr {$group_channel + $n * $group_pitch}]]
}

# The delay line is three columns of three macros, turned so that the write port faces west and the read
# port east, with the tag macro in the middle of the west column next to the logic column
lassign $sram_size sram_width sram_height
set sram_column_gap 150.0
set sram_row_gap 120.0
set sram_sites {}
foreach {column row} {0 0 1 0 2 0 1 1 2 1 0 2 1 2 2 2 0 1} {
    lappend sram_sites [list [expr {$bank_x + $column * ($sram_width + $sram_column_gap)}] [expr {$bank_y + $row * ($sram_height + $sram_row_gap)}]]
}
# The row gaps of the bank and the strips above and below it hold no cells: they carry the wires that cross the
# bank and reach the outer rows' control pins. A strip given as "die" reaches the die's edge.
set bank_right [expr {$bank_x + 3 * $sram_width + 2 * $sram_column_gap}]
set bank_top [expr {$bank_y + 3 * $sram_height + 2 * $sram_row_gap}]
lassign $bank_strips strip_below strip_above
set placement_blockages {}
foreach {bottom top} [list [expr {$strip_below eq "die" ? 0.0 : $bank_y - $strip_below}] $bank_y \
    [expr {$bank_y + $sram_height}] [expr {$bank_y + $sram_height + $sram_row_gap}] \
    [expr {$bank_y + 2 * $sram_height + $sram_row_gap}] [expr {$bank_y + 2 * ($sram_height + $sram_row_gap)}] \
    $bank_top [expr {$strip_above eq "die" ? $die_height : $bank_top + $strip_above}]] {
    lappend placement_blockages [list $bank_x $bottom $bank_right $top]
}
set macro_sizes [list trg_group $group_size $sram_cell [list $sram_height $sram_width]]
set macro_pin_sides [list $sram_cell $sram_pin_sides]
set macro_groups [list \
    [list trg_group * R0 $group_sites] \
    [list $sram_cell *tag* R270 [lrange $sram_sites end end]] \
    [list $sram_cell * R270 [lrange $sram_sites 0 end-1]]]

# West edge: each partition's sample pins beside its own, the valid bit in the middle channel and the capture
# bus in the rest. East edge: the capture bus leaves at the height where it came in, and the trace outputs take
# the spans across from the samples.
set sample_spans {}
foreach group_site $group_sites {
    set bottom [expr {[lindex $group_site 1] + 0.2 * $group_height}]
    set step [expr {0.6 * $group_height / 64}]
    lappend sample_spans [list $bottom [expr {$bottom + 63 * $step}]]
}
set valid_y [expr {$group_channel + 2 * $group_pitch - ($group_pitch - $group_height) / 2}]
set capture_spans {}
set from [expr {$core_margin + 5.0}]
foreach span $sample_spans {
    lassign $span bottom top
    if {$from < $valid_y && $valid_y < $bottom} {
        lappend capture_spans [list $from [expr {$valid_y - 6.0}]] [list [expr {$valid_y + 6.0}] [expr {$bottom - 6.0}]]
    } else {
        lappend capture_spans [list $from [expr {$bottom - 6.0}]]
    }
    set from [expr {$top + 6.0}]
}
lappend capture_spans [list $from [expr {$die_height - $core_margin - 5.0}]]

set pin_groups {}
set n 0
foreach span $sample_spans {
    lappend pin_groups [list west {*}$span [list "sample_in\[[expr {64 * $n}]:[expr {64 * $n + 63}]\]"]]
    incr n
}
lappend pin_groups [list west $valid_y $valid_y sample_valid_in]

# Capture bits go to the spans in proportion to their length
set capture_length 0.0
foreach span $capture_spans {
    set capture_length [expr {$capture_length + [lindex $span 1] - [lindex $span 0]}]
}
set first 0
foreach span $capture_spans {
    lassign $span bottom top
    if {$span eq [lindex $capture_spans end]} {
        set count [expr {320 - $first}]
    } else {
        set count [expr {round(320 * ($top - $bottom) / $capture_length)}]
    }
    set last [expr {$first + $count - 1}]
    lappend pin_groups [list west $bottom $top [list "capture_in\[$first:$last\]"]]
    lappend pin_groups [list east $bottom $top [list "capture_out\[$first:$last\]"]]
    set first [expr {$last + 1}]
}

set trace_ports [expand_ports {trace_data_out[0:255] trace_time_out[0:28] trace_valid_out trace_mark_out trace_store_out}]
set first 0
foreach span $sample_spans {
    set count [expr {$span eq [lindex $sample_spans end] ? [llength $trace_ports] - $first : [llength $trace_ports] / 4}]
    lappend pin_groups [list east {*}$span [lrange $trace_ports $first [expr {$first + $count - 1}]]]
    incr first $count
}

# South edge: the clock at mid-edge, scan inputs under the west strip in front of the first partition's scan pins,
# the rest under the logic column
lappend pin_groups [list south $clock_pin_x $clock_pin_x clk]
lappend pin_groups {south 10.0 70.0 {scan_in[0:7]}}
lappend pin_groups {south 821.0 1017.0 {ring_clk rst_n ring_rst_n scan_en test_mode ring_in[0:7] ring_in_valid scan_ring_in
    event_out[0:15] trigger_out ring_out[0:7] ring_out_valid scan_ring_out scan_out[0:7]}}

# POWER GRID
# Met4 straps stop at the macros, and met5 straps cross everything. The partitions' met4 straps are reached from
# met5 where they cross. A turned SRAM of either size has its met4 ring segments along the rows, a pair at its
# bottom edge (vssd1 1.36 um and vccd1 4.76 um above it, both 1.74 um wide) and a pair at its top edge with vccd1
# below vssd1. The met5 straps repeat straps_per_row times per bank row and lie on the bottom pair, and one more
# pair per row, starting with VDD, lies on the top pair, so that each macro draws its current from both edges. The
# pitch is rounded up to the manufacturing grid.
set pdn_pin_layers {met5}
set bank_pitch [expr {$sram_height + $sram_row_gap}]
set met5_pitch [format %.3f [expr {ceil($bank_pitch / $straps_per_row / 0.005) * 0.005}]]
set met5_offset [expr {fmod($bank_y + 1.36 + 0.87 - $core_margin, $met5_pitch)}]
set pdn_straps [list \
    met4 1.6 27.14 13.57 0 \
    met5 1.6 $met5_pitch $met5_offset 1.8]
set pdn_power_first_straps [list \
    met5 1.6 $bank_pitch [expr {$bank_y + $sram_height - 4.76 - 0.87 - $core_margin}] 1.8]
set pdn_connections {
    {met1 met4}
    {met4 met5}
}
set pdn_macro_grids [list \
    partitions trg_group {met4 met5} \
    srams $sram_cell {met4 met5}]

# SCAN
# Each chain enters the partitions straight from its scan input and passes the top's flip-flops on its way back
set scan_chains {
    clk      scan_in[0]   scan_out[0]
    clk      scan_in[1]   scan_out[1]
    clk      scan_in[2]   scan_out[2]
    clk      scan_in[3]   scan_out[3]
    clk      scan_in[4]   scan_out[4]
    clk      scan_in[5]   scan_out[5]
    clk      scan_in[6]   scan_out[6]
    clk      scan_in[7]   scan_out[7]
    ring_clk scan_ring_in scan_ring_out
}
set scan_block_master trg_group
set scan_block_record $::env(BUILD_ROOT)/trg_group/scan_chains.txt
set scan_output_gate sky130_fd_sc_hd__and2_2

# PLACEMENT
set place_density 0.60
# The timing-driven placement keeps none of its own buffering at the top: it buffers on its estimate before the
# tree, where run 22 read -1.86 ns against +0.60 ns at sign-off, and kept 27,400 um2 in run 24's build l. Left to the
# later repairs on the final places, the top came out 3,700 um2 smaller (build n).
set place_keep_resize 0
# Cells that keep a free site on each side in every legalization. Beside some cells the tie cell breaks npc.2, and
# so did an o21ai_0 beside an and2_0 in the logic column of run 24's build p (sign-off's DRC, 0.27 um of npc). Of
# the kit's cells only the tie cell and the and2_0 have nitride poly cut within 0.27 um of a side and not on it, so
# the and2_0 keeps its sites as well (run 36).
set padded_masters [list $tie_cell sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0]
# The capture stations stand at their pins in the west strip and the east region, so that each cycle of the bus
# reaches from one edge station to the next. The registers that write a macro or take its read data stand at its
# data pins, in the gap beside it.
# The west station stands 60 um from its pins, so that the port buffer at each pin drives that wire and every bit
# gets part of its hold delay from it: at the pins the top took 1,045 hold cells on its input bits at 8.0 ns, 2.07%
# of its cell area. The input stage is left to the placer, which puts it about 55 um from its pins: moved to the
# strip's east side beside the partitions' pins, it needed as much delay again on its paths into them.
set pin_register_patterns {u_capture_west.* u_capture_east.*}
set pin_register_depth {west 60.0}
set port_buffers_at_pins {sample_in* sample_valid_in capture_in*}

set pin_register_macros [list $sram_cell {din0* dout1*}]

# The capture bus keeps to met5 tracks of its own between its stations, in two long stages of about 1,430 um each:
# a buf_12 20 um west of the west station drives the first to a buf_12 in the west column gap, which drives the second
# to a buf_12 100 um ahead of the east station. Driven by the station itself, a first stage of 825 um reached 1.03 ns
# of slew at ss against 0.75 ns, since the bus's neighbouring wires add their coupling (run 24). Each long stage ends
# on an input large enough for the antenna rule: up to 3,460 um2 of met5 side wall against 3,630 um2 that a buf_12
# input behind a buf_12 allows. The tracks keep 12 um from the H-tree's rows, whose branches cross the partitions and
# the bank on met5 at those heights.
set bus_plan_script flow/capture_bus.tcl
set capture_layer met5
set capture_repeaters [list \
    [expr {$core_margin + 40.0}] sky130_fd_sc_hd__buf_12 \
    [expr {$bank_x + $sram_width + 0.25 * $sram_column_gap}] sky130_fd_sc_hd__buf_12 \
    [expr {$die_width - $core_margin - 100.0}] sky130_fd_sc_hd__buf_12]
set capture_clock_clearance 12.0
# A station's scan stage of 270 um took a buffer from the slew repair, one of 920 um a clkbuf_16 (run 25)
set capture_scan_reach 100.0
set capture_far_station sky130_fd_sc_hd__sdfxtp_4
# The global router's cells are 15 met2 tracks square from the die's origin
set global_route_cell 6.9
set held_net_layers [list {capture_repeater_*_[01]} X $capture_layer]

# WIRE ESTIMATE
# Signal wires are estimated by direction from the layers that run 22's router gave the top's signal nets (68% of
# their length horizontal: met1 40%, met3 36%, met5 24%; vertical: met2 51%, met4 49%), at the platform's values
# per layer, scaled to sign-off's extraction of the same nets at each corner (resistance 2.40 times at ss and 1.60
# at ff, vias included; capacitance 0.98 and 0.83 times). Values in kohm and pF per um. Held nets take their own
# layers' values.
set signal_wire_rc {
    slow {-h_resistance 1.008e-3 -h_capacitance 1.797e-4 -v_resistance 1.272e-3 -v_capacitance 1.393e-4}
    fast {-h_resistance 0.672e-3 -h_capacitance 1.522e-4 -v_resistance 0.848e-3 -v_capacitance 1.179e-4}
}

# CLOCK TREE AND REPAIR
# The scripted H-tree drives the partition pins directly and a local tree at every other tap
set clock_tree_script flow/htree.tcl
set clock_tree_inverter sky130_fd_sc_hd__clkinv_16
# The ring clock's own small tree keeps buffers
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_partition_tap_buffer sky130_fd_sc_hd__clkbuf_8
set clock_tree_layers met4-met5
# Nets of these drivers keep double width on met1 and met2 (proc widen_strong_nets)
set strong_driver_masters {__(buf|bufbuf|clkbuf|inv|clkinv)_(12|16)$}
# Buffers and inverters on the reset nets drive at least this strength (proc strengthen_reset_drivers)
set reset_driver_strength 16
# The ring clock's first buffer stands just above its pin on the south edge
set ring_trunk_y [expr {$core_margin + 5.0}]
# A tree net runs east-west in the row of the tree row nearest its driver, or failing that its loads, which must lie
# within this of it
set clock_row_reach 8.0
# A net whose loads all lie within this many global-route columns of its driver runs straight north or south. Two
# cells placed at one point are legalized up to two columns apart.
set clock_column_reach 2
# A tree row's runs may take this many global-route rows on either side of its track's row. West of each branch end
# the partition's feed, the local feed and the ring tap run side by side, two of them with double spacing, which
# the row's two met5 tracks cannot hold (run 29).
set clock_row_margin 1
set clock_tap_offset 8.0
set sram_clock_offset 5.0
set ring_tap_offset 30.0
set clock_max_skew 0.15
# Sign-off holds clock pins to 0.15 ns at the typical corner, which is about 0.24 ns at the slow one where the
# tree is built
set clock_max_slew 0.18
set clock_cluster_size 32
# Delay cells that bring a tap's registers to the partitions' arrival, slowest first, with their delay at ss
set clock_pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.35
    sky130_fd_sc_hd__clkbuf_1 0.17
}
# The strip's taps set the input bits' hold at ff, while the port-register limit holds their arrival at ss. Its delay
# cells are therefore those with the least delay at ff for their delay at ss: 0.34 to 0.36 ns at ff per ns at ss
# for the 25 and 15 variants and the clock buffer, against 0.40 for the 50 variant.
set clock_region_pad_cells {
    strip {
        sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
        sky130_fd_sc_hd__clkdlybuf4s15_1 0.35
        sky130_fd_sc_hd__clkbuf_1 0.17
    }
}
set clock_balance_tolerance 0.05
# Port budgets count from the mean arrival with no common-path credit, so every input bit needs hold delay of about
# a tenth of the insertion delay at ff. The taps of the input stations in the west strip aim 0.3 ns early at ss,
# about 0.11 ns at ff. At 0.4 ns, the port-register limit itself, 1.3's builds left the strip 0.34 to 0.41 ns before
# the mean, by which build was taken. Routing makes the logic column's gated trees about 0.15 ns later at ss than
# the others, so those taps aim early by that much. The port registers must stay within 0.4 ns of the mean and all
# registers within 0.7 ns.
set clock_tap_skews {strip -0.3 logic -0.15}
set clock_balance_rounds 8
# The routed groups are moved again where they lie more than this off their aim. The strip only ever loses a delay
# cell there: a later strip would need more hold delay on every input bit, after hold repair.
set clock_trim_tolerance 0.05
set clock_trim_no_gain {strip}
# No group's clock pins may lie more than this before the mean: a group beyond it is moved back whatever its aim,
# and no move takes one beyond it
set clock_trim_spread 0.3
# The strip's registers are input port registers, held within 0.4 ns of the mean at ss. A strip tap that the trim
# delays to keep 0.1 ns of that gains a whole clock buffer, 0.17 ns at ss and about 0.06 ns at ff, and every input bit
# behind it then needs one more hold cell. Its pins may lie up to 0.35 ns early, with 0.05 ns to spare.
set clock_trim_early_spreads {strip 0.35}
# No group's clock pins may lie more than this after the mean, so that the trim leaves at most 0.5 ns of skew
# between the strip and the latest group. At 0.3 ns the logic column's gated configuration registers of 3.0.1
# stayed 0.30 ns after the mean and the skew rose to 0.626 ns. The partitions' latest registers lie about 0.1 ns
# after the mean, inside the bound.
set clock_trim_late_spread 0.15
# Test mode is held low in functional operation and high in shift mode
set static_ports {test_mode 0}
set setup_margin 0.05
# The flow's hold slack at the fast corner came within 15 ps of sign-off's
set hold_margin 0.03
# Input bits get their hold delay from the smallest clock buffer, one at a time, on the extracted wires after the
# trim has set the mean arrival from which their budgets count. Repaired first on the placement's estimate and again
# there, 1.3's bits were left a median 0.09 ns at sign-off against their 0.05 ns margin. Their margin is above the
# other paths' because a port's hold is what the chip has for its own wiring to the pin. At 0.07 ns, which keeps
# the flat run's input hold at 2.0.1's 0.059 ns, the top took 1,410 to 1,578 hold cells, 2.9% to 3.2% of its cell
# area (run 26).
set port_hold_cell sky130_fd_sc_hd__clkbuf_1
set port_hold_length 4
set port_hold_margin 0.05
set port_hold_margins {}
set port_hold_stages {trim}
set port_repair_only {sample_in* sample_valid_in capture_in* ring_in* scan_in* scan_ring_in}

# ROUTING
# No capacity is kept back at the top: the strips above and below the bank need every track at global route,
# and the top's sparse rows leave detailed routing room enough without it
set route_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0 met5 0.0}
