source flow/common.tcl
set stage $::env(EQUIV_STAGE)
set folder $::env(EQUIV_DIR)

# CHECKPOINT
if {[file exists $build/$stage.odb]} {
    read_db $build/$stage.odb
} else {
    read_views
    read_verilog $build/$stage.v
    link_design $level
}
write_verilog $folder/$stage.v
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties them off or passes them through the partitions, and the layout drives them from the chains.
# The copy for the check has no scan outputs, as the reference has none.
foreach {clock input output} $scan_chains {
    set port [$block findBTerm $output]
    if {$port eq "NULL"} {
        error "no scan output $output"
    }
    $port disconnect
    odb::dbBTerm_destroy $port
}

# PARTITION SCAN INPUTS
# The chains reach the first partition through flip-flops of the top and a lockup latch, where the RTL feeds it
# from the top's scan inputs. The copy is joined as the RTL is. This hides nothing in functional mode, since
# the partition's own check proves that its scan inputs are unread while the scan enable is low.
if {$scan_block_master ne ""} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $scan_block_master} {
            lappend partitions [$inst getName]
        }
    }
    set first [$block findInst [lindex [lsort -dictionary $partitions] 0]]
    foreach {clock input output} $scan_chains {
        set pin [$first findITerm $input]
        $pin disconnect
        $pin connect [[$block findBTerm $input] getNet]
    }
}

# LOCKUP LATCHES
# Those left with no reader go, so that every register of the copy has a partner in the RTL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_latch} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $folder/in/netlist.v
