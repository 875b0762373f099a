# DESIGN
# The routed top from its DEF, with the partition and SRAM views, and the extracted wires of one corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation

foreach clock [all_clocks] {
    puts "bus_repeaters clock\t[get_name $clock]\t[get_property $clock period]"
}

# ENDPOINTS
# The worst path of the given delay (max or min) to each listed register pin, with slew and load at every stage
set listed [open $::env(ENDPOINTS)]
set count 0
while {[gets $listed line] >= 0} {
    lassign [split $line \t] bus name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "bus_repeaters missing\t$bus\t$name"
        continue
    }
    puts "bus_repeaters endpoint\t$bus\t$name"
    report_checks -path_delay $::env(DELAY) -to $pin -format full -fields {slew cap fanout} -digits 4
    incr count
}
close $listed
puts "bus_repeaters done\t$count"

# PIN SLEWS
# The larger of the rise and fall slew at each listed pin, as a slew check reads it
if {[info exists ::env(PINS)]} {
    set listed [open $::env(PINS)]
    set count 0
    while {[gets $listed name] >= 0} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "bus_repeaters missing\tpin\t$name"
            continue
        }
        puts "bus_repeaters slew\t$name\t[get_property $pin slew_max]"
        incr count
    }
    close $listed
    puts "bus_repeaters slews\t$count"
}
