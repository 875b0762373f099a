source flow/common.tcl

read_views
read_db $build/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach {layer width pitch offset spacing} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
}
foreach {layer width pitch offset spacing} $pdn_power_first_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing \
        -starts_with POWER
}
foreach layers $pdn_connections {
    add_pdn_connect -grid core -layers $layers
}

# MACRO GRIDS
# Macros are reached from the core straps that cross them, by vias onto their own supply pins
foreach {name cells layers} $pdn_macro_grids {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $macro_halo
    add_pdn_connect -grid $name -layers $layers
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 4_pdn
