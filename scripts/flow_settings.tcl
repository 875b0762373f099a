# Prints the layout settings of one level, a name and a Tcl list to each line
lassign $argv level build_root
set ::env(LEVEL) $level
set ::env(BUILD_ROOT) $build_root
set ::env(THREADS) 1

# The settings are read outside the layout tool, so its one command in the common script does nothing here
proc set_thread_count {count} {}
source flow/common.tcl

set names {
    platform_dir tech_lef cell_lef macro_lefs die_width die_height core_margin signal_layers clock_layers macro_groups
    macro_halo placement_blockages pdn_pin_layers pdn_straps pdn_connections pdn_macro_grids
    scan_chains place_density design_top
}
foreach name {group_x group_channel group_size group_sites sram_column_gap sram_row_gap sram_size sram_sites bank_x bank_y
        clock_tree_layers global_route_cell sram_pin_sides sram_cell clock_row_reach clock_row_margin clock_column_reach capture_layer capture_clock_clearance} {
    if {[info exists $name]} {
        lappend names $name
    }
}
foreach name $names {
    if {![info exists $name]} {
        error "flow/$level.tcl sets no $name"
    }
    puts "$name [string map {\n { }} [set $name]]"
}

# Pin groups with their ports written out
foreach group $pin_groups {
    lassign $group edge begin end ports
    foreach port [expand_ports $ports] {
        puts [list pin $port $edge $begin $end]
    }
}
