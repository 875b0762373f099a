source flow/common.tcl

# Worst transition at the SRAM address and mask pins of a routed top at one corner, and how many exceed the
# macro's own 0.04 ns limit
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [dict get $cell_libs $corner]
foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
}
read_db $build/9_final.odb
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

set pins [concat [get_pins -hierarchical *u_macro/addr*] [get_pins -hierarchical *u_macro/wmask*]]
if {![llength $pins]} {
    error "no SRAM address or mask pins found"
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.04} {
        incr over
    }
}
puts [format "sram pin slew %s %s: %d pins, worst %.3f ns at %s, %d over 0.04 ns" $level $corner [llength $pins] $worst $worst_pin $over]
