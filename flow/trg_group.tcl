# SYNTHESIS
set synth_black_boxes {}
set synth_macro_libs {}
set synth_unstitched_pins {}
set synth_reset_inputs {rst_n cfg_rst_n ring_rst_n}

# VIEWS
set macro_lefs {}
set macro_gds {}
set macro_libs {ss_100C_1v60 {} ff_n40C_1v95 {} tt_025C_1v80 {}}

# FLOORPLAN
# Sized for 60% utilization at placement, scan flip-flops and taps included, in the 735:545 aspect of the
# trial outline
set die_width 700.58
set die_height 519.52
set core_margin 5.44
set signal_layers met1-met4
set clock_layers met3-met4
set macro_groups {}
set macro_pin_sides {}
set macro_sizes {}
set macro_halo 2.0
set placement_blockages {}

# Pins, spread evenly over each span in the order given. The ring and scan pins on the south edge sit
# straight below their partners on the north edge, so stacked partitions join across the channel.
set ring_span [list [expr {$die_width - 38.0}] [expr {$die_width - 8.0}]]
set chain_pitch [expr {($die_width - 40.0) / 8}]
set pin_groups {}
foreach {edge inputs outputs} {south scan_in ring_in north scan_out ring_out} {
    for {set k 0} {$k < 8} {incr k} {
        set x [expr {($k + 0.5) * $chain_pitch}]
        lappend pin_groups [list $edge $x $x [list "$inputs\[$k\]"]]
    }
}
lappend pin_groups [list south {*}$ring_span {ring_in[0:7] ring_in_valid scan_ring_in}]
lappend pin_groups [list north {*}$ring_span {ring_out[0:7] ring_out_valid scan_ring_out}]
lappend pin_groups [list west [expr {0.2 * $die_height}] [expr {0.8 * $die_height}] {sample_in[0:63] sample_valid_in}]
set middle [expr {$die_height / 2}]
lappend pin_groups [list east [expr {0.05 * $die_height}] [expr {$middle - 24.0}] {sample_out[0:31] term_out[0:11]}]
lappend pin_groups [list east [expr {$middle - 20.0}] [expr {$middle - 8.0}] {rst_n cfg_rst_n ring_rst_n}]
lappend pin_groups [list east $middle $middle clk]
lappend pin_groups [list east [expr {$middle + 4.0}] [expr {$middle + 4.0}] ring_clk]
lappend pin_groups [list east [expr {$middle + 12.0}] [expr {$middle + 12.0}] scan_en]
lappend pin_groups [list east [expr {$middle + 24.0}] [expr {0.95 * $die_height}] {sample_valid_out term_out[12:23] sample_out[32:63]}]

# POWER GRID
# Rails on met1 and straps on met4, which are the partition's supply pins for the top's met5
set pdn_pin_layers {met4}
set pdn_straps {
    met4 1.6 27.14 13.57 0
}
set pdn_power_first_straps {}
set pdn_connections {
    {met1 met4}
}
set pdn_macro_grids {}

# SCAN
# Eight sample-clock chains and one ring chain, each from a scan input to the scan output of the same index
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
set scan_block_master {}
set scan_block_record {}
set scan_output_gate {}

# PLACEMENT
set place_density 0.70
set place_keep_resize 1
# Cells that keep a free site on each side in every legalization. Of the kit's cells only the tie cell and the
# and2_0 have nitride poly cut within 0.27 um of a side and not on it (0.255 and 0.16 um), so beside a cell whose
# cut meets its side they break npc.2 (sign-off's DRC on an and2_0 beside an o21ai_0, run 36).
set padded_masters [list $tie_cell sky130_fd_sc_hd__and2_0]
set pin_register_patterns {}
set pin_register_depth {}
# The south inputs come from the partition below across a channel with no rows, where the top can place no diode,
# so their buffers stand at the pins. With the ring node beside the scan enable's pin, the wire inside from
# ring_in[6] to its buffer took the top's ratio on met2 to 970 against 400.
set port_buffers_at_pins {ring_in* scan_ring_in scan_in*}

# Spare clusters on a 6 x 4 grid over the core, among the units, the term plane and the ring node
set spare_sites {}
foreach y {65 195 325 455} {
    foreach x {60 175 290 405 520 635} {
        lappend spare_sites $x $y
    }
}
set pin_register_macros {}
set bus_plan_script ""
set held_net_layers {}
set global_route_cell 6.9
set signal_wire_rc {}

# CLOCK TREE AND REPAIR
set clock_tree_script flow/clock_tree.tcl
set clock_max_skew 0.15
# Sign-off holds clock pins to 0.15 ns at the typical corner, which is about 0.24 ns at the slow one where the
# tree is built
set clock_max_slew 0.18
set clock_cluster_size 32
set lockup_clock_pad sky130_fd_sc_hd__clkbuf_1
set lockup_far_pad sky130_fd_sc_hd__clkbuf_8
set lockup_leaf_reach 100.0
# Sign-off holds clock pins to 150 ps at the typical corner. The placement's estimate at the slow corner reads
# about 1.75 times the routed slew at tt, so 0.24 ns keeps a latch's leaf near 137 ps.
set lockup_max_slew 0.24
set static_ports {}
set setup_margin 0.05
set hold_margin 0.1
# Input bits get their hold delay one small cell at a time, ahead of the port buffer where that drives a tree. The
# reset's removal need at ff is then met at the root of its tree in steps of about 0.05 ns, where the general repair
# had put a delay cell of 0.86 ns at ss on a branch that also fed the earliest-clocked registers and took their
# recovery slack. The pins' own margin is smaller than the other paths', since the top's driver and wire to each
# pin only add to their hold, and the top's and the flat timing judge every crossing.
set port_hold_cell sky130_fd_sc_hd__clkbuf_1
set port_hold_length 4
set port_hold_margin 0.05
# The ring reset's removal at ff had 0.073 ns until release 2.1 gated the ring_clk registers, whose later branches
# left it at the pins' margin (0.055 ns). It keeps 2.0.1's margin.
set port_hold_margins {ring_rst_n 0.075}
set port_hold_stages {cts groute trim}
set port_repair_only {}

# ROUTING
# Global-route capacity kept back per layer, which leaves the lower layers room for pin access
set route_adjustments {met1 0.1 met2 0.1 met3 0.0 met4 0.0}
