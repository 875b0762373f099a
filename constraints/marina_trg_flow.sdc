source [file join [file dirname [info script]] marina_trg_func.sdc]

# Implementation times the scan paths too, so that shift hops get their hold repair. Test mode stays low: it only
# bypasses the reset synchronizers and holds the chip selects, is static in each mode, and its shift-mode paths
# have the 40 ns of the shift clock at sign-off.
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between shift and capture, and sign-off times it against the 40 ns shift clock.
# Implementation gives it four sample-clock periods and keeps its hold check at the launching edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# The crossing bound between the two clocks would take precedence over these multicycles on the scan enable's
# paths into ring-clock registers, so they get the same four periods as a bound of their own
set_max_delay [expr {4 * $clk_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# The reset's input delay counts from the mean clock arrival at the registers, which the bound on its assertion
# does not leave out, so behind the tree the bound grows by that arrival
set_max_delay [expr {$clk_period + [mean_clock_arrival clk slow]}] -ignore_clock_latency -from [get_ports rst_n]
