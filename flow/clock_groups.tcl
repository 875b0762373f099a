# Clock pins of the edge-triggered registers below a pin of the tree, through clock gates
proc register_clock_pins {pin} {
    set found {}
    foreach end [get_fanout -from $pin -endpoints_only] {
        set cell [get_cells -of_objects $end]
        if {[string match *sdlclkp* [get_property $cell ref_name]]} {
            lappend found {*}[register_clock_pins [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_name $end] eq "CLK"} {
            lappend found $end
        }
    }
    return $found
}

# Mean arrival of a rising clock edge at pins, midway between early and late
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $pins]}
}

# Clock latency inside a partition from its timing view: the mean of the early and late clock tree paths of a
# rising edge, at the slew that the pin sees
proc view_clock_latency {file pin slew} {
    set in [open $file]
    set text [read $in]
    close $in
    set templates {}
    foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    set latencies {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $body -> template row]} {
            error "$file gives no $kind for $pin"
        }
        set slews [dict get $templates $template]
        set values [split $row ,]
        set k 1
        while {$k < [llength $slews] - 1 && [lindex $slews $k] < $slew} {
            incr k
        }
        set low [lindex $slews $k-1]
        set high [lindex $slews $k]
        set share [expr {($slew - $low) / ($high - $low)}]
        lappend latencies [expr {[lindex $values $k-1] + $share * ([lindex $values $k] - [lindex $values $k-1])}]
    }
    expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2}
}

# Delay cells that pad a region's tap, slowest first
proc region_pad_cells {region} {
    global clock_pad_cells clock_region_pad_cells
    expr {[dict exists $clock_region_pad_cells $region] ? [dict get $clock_region_pad_cells $region] : $clock_pad_cells}
}
