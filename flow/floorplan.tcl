source flow/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $design_top
source $rc_script

# DIE AND ROWS
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Each master must have the size that the settings plan with
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {master size} $macro_sizes {
    set cell [[ord::get_db] findMaster $master]
    set found [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
    if {abs([lindex $found 0] - [lindex $size 0]) > 0.001 || abs([lindex $found 1] - [lindex $size 1]) > 0.001} {
        error "$master is $found um, but the floorplan plans for $size um"
    }
}

# Each group takes the instances of one master whose names match, in name order, and puts them on its sites
set placed {}
foreach group $macro_groups {
    lassign $group master pattern orientation sites
    set instances {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] && $name ni $placed} {
            lappend instances $name
        }
    }
    set instances [lsort -dictionary $instances]
    if {[llength $instances] != [llength $sites]} {
        error "[llength $instances] instances of $master match $pattern, for [llength $sites] sites"
    }
    foreach name $instances site $sites {
        place_macro -macro_name $name -location $site -orientation $orientation
        lappend placed $name
    }
}

# The turn must bring each named pin of a master to its side of the outline
foreach {master pins} $macro_pin_sides {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set outline [$inst getBBox]
        foreach {pin side} $pins {
            set box [[$inst findITerm $pin] getBBox]
            set touches [dict create \
                west [expr {[$box xMin] == [$outline xMin]}] east [expr {[$box xMax] == [$outline xMax]}] \
                south [expr {[$box yMin] == [$outline yMin]}] north [expr {[$box yMax] == [$outline yMax]}]]
            if {![dict get $touches $side]} {
                error "[$inst getName]/$pin does not face $side"
            }
        }
    }
}

# KEEP-OUTS
# Rows are cut where an area must stay free of cells, and a placement blockage covers it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut 0
foreach box $placement_blockages {
    create_blockage -region $box
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span yMax] <= $y1 || [$span yMin] >= $y2 || [$span xMax] <= $x1 || [$span xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set left [expr {($x1 - $x) / $pitch}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL [expr {min($left, $count)}] $pitch
        }
        set skip [expr {($x2 - $x + $pitch - 1) / $pitch}]
        if {$skip < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $pitch}] $y $orient HORIZONTAL [expr {$count - $skip}] $pitch
        }
        incr cut
    }
}
puts "rows cut for keep-outs: $cut"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins are spread evenly over their span along the edge, on the middle routing layers
set pin_layers {west met3 east met3 south met2 north met2}
foreach group $pin_groups {
    lassign $group edge begin end ports
    set ports [expand_ports $ports]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($end - $begin) / ($count - 1) : 0.0}]
    set offset $begin
    foreach port $ports {
        switch $edge {
            west  { set location [list 0.0 $offset] }
            east  { set location [list $die_width $offset] }
            south { set location [list $offset 0.0] }
            north { set location [list $offset $die_height] }
        }
        place_pin -pin_name $port -layer [dict get $pin_layers $edge] -location $location -force_to_die_boundary
        set offset [expr {$offset + $step}]
    }
}

# Every port must have a place
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin place: $unplaced"
}

# KEPT CELLS
# The reset bypass multiplexers are kit cells that the RTL instantiates. Repair keeps them as they are, so that
# every build drives the reset trees from the cells that the RTL names. A top holds three (the clk, ring and cfg
# resets), the partition none.
set kept_cells [get_cells -quiet *bypass.u_mux]
set kept_expected [dict get {marina_trg 3 trg_group 0} $design_top]
if {[llength $kept_cells] != $kept_expected} {
    error "[llength $kept_cells] reset bypass cells found, $kept_expected expected"
}
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}
puts "kept cells: [llength $kept_cells]"

write_checkpoint 2_floorplan
