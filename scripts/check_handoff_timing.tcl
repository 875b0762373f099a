set level $::env(LEVEL)
set views $::env(VIEWS)

# DESIGN
# The hand-off netlist and SPEF of one corner, with the cell library, the SRAM's Liberty and, at the top, the
# partition's hand-off Liberty. OpenROAD links through the LEF views as well.
foreach lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : {}}] {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $views/$level.v
link_design $::env(MODULE)

# CONSTRAINTS
# The hand-off SDC is read alone. The project's constraints take their port budgets from the mean arrival
# over the built tree, with the wires read before and once more after them, as sign-off reads them.
if {$::env(CONSTRAINTS) eq "handoff"} {
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
}

# Sign-off times every mode on chip variation with recovery, removal and clock-gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(DATA) w]
proc record {args} {
    global out
    puts $out [join $args \t]
}

# PARASITICS
# A driver without parasitics counts only where its net has loads
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "cannot read report_parasitic_annotation"
}
set missing 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "report_parasitic_annotation names a pin that the netlist lacks: $name"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr missing
        if {$missing <= 5} {
            record unannotated_driver $name
        }
    }
}
record unannotated $missing

# CLOCKS
# With the project's constraints, sign-off's helper names the register that each clock's port budgets count from
foreach clock [all_clocks] {
    record clock [get_name $clock] [get_property $clock is_propagated]
}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        record reference {*}[split $key ,]
    }
}

# SLACK
# The worst path to every endpoint, with the worst of all, of the endpoints whose worst path starts at an input
# port and of the output ports
set inputs {}
foreach port [all_inputs] {
    dict set inputs [get_full_name $port] 1
}
set outputs {}
foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
}
foreach side {max min} {
    record worst $side all [worst_slack -$side]
    set worst {inputs {} outputs {}}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        foreach {group names name} [list inputs $inputs $startpoint outputs $outputs $endpoint] {
            if {[dict exists $names $name] && ([dict get $worst $group] eq "" || $slack < [lindex [dict get $worst $group] 0])} {
                dict set worst $group [list $slack $startpoint $endpoint]
            }
        }
    }
    dict for {group path} $worst {
        record worst $side $group {*}$path
    }
}
record end
close $out
