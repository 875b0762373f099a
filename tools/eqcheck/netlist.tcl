source flow/common.tcl
set stage $::env(EQUIV_STAGE)
set folder $::env(EQUIV_DIR)

# CHECKPOINT
if {[file exists $build/$stage.odb]} {
    read_db $build/$stage.odb
} else {
    read_views
    read_verilog $build/$stage.v
    link_design $design_top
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

# LOCKUP LATCHES
# The lockup latches feed only scan inputs of flip-flops, which the held scan enable leaves unread, and the
# test-mode gates and buffers of the scan outputs (a clkbuf_2 where the repair chose one), which the copy no
# longer has. Each is bypassed and removed, so that every register of the copy has a
# partner in the RTL.
foreach inst [$block getInsts] {
    if {![string match *__dlxtn_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        foreach sink [$output getITerms] {
            if {[$sink getInst] eq $inst} {
                continue
            }
            set master [[$sink getInst] getMaster]
            if {[[$sink getMTerm] getName] ne "SCD" && ![string match *__buf_* [$master getName]] &&
                    ![string match *__clkbuf_* [$master getName]] && ![string match scan_gate_* [[$sink getInst] getName]]} {
                error "lockup latch [$inst getName] drives [[$sink getInst] getName]/[[$sink getMTerm] getName], not a scan input"
            }
            $sink disconnect
            $sink connect $input
        }
    }
    odb::dbInst_destroy $inst
}

write_verilog $folder/in/netlist.v
