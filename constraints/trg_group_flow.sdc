source [file join [file dirname [info script]] trg_group_func.sdc]

# Implementation times the scan paths too, so that shift hops get their hold repair
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between shift and capture, and sign-off times it against the 40 ns shift clock.
# Implementation gives it four sample-clock periods and keeps its hold check at the launching edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# The crossing bound between the two clocks would take precedence over these multicycles on the scan enable's
# paths into ring-clock registers, so they get the same four periods as a bound of their own
set_max_delay [expr {4 * $clk_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# The top holds every pin to 0.75 ns, the partition's outputs as its timing view gives them included, so the
# partition's repair keeps its outputs well below that
set_max_transition 0.5 [all_outputs]
