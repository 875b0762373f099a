source flow/common.tcl

read_views
read_db $build/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLIP-FLOPS
# Each flip-flop, rising or falling, becomes its scan twin with the same name and connections. The scan
# data input stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        error "[$inst getName]: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flip-flops: $swapped"

write_checkpoint 3_scan
