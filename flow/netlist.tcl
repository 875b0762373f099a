source flow/common.tcl

set netlist_dir $::env(NETLIST_DIR)
file mkdir $netlist_dir

read_db $build/9_final.odb

# Taps, fill and decap cells have no logic, so the netlist for timing leaves them out. The one with supply pins
# keeps every cell, as the layout has it.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *decap* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist_dir/$level.v
write_verilog -include_pwr_gnd $netlist_dir/${level}_power.v
