source [file join [file dirname [info script]] trg_group_func.sdc]

# Implementation times the scan paths too, so that shift hops get their hold repair
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between shift and capture, and sign-off times it in shift against both 40 ns
# shift clocks. Implementation gives it four sample-clock periods to the sample clock's registers and keeps its
# hold check there at the launching edge.
set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk]

# In shift it may change 16 ns after the ring clock's edge, and the ring hops' falling-edge flops take it at the
# falling edge 20 ns later (plan, section Scan enable). It is timed against the ring clock as sign-off times it in
# shift, which gives those flops their setup and the ring clock's registers their hold, with 1.5 ns more outside
# for the top's wire to this pin.
set_input_delay {*}[at_mean_arrival ring_clk] -max 17.5 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]

# Each clock's registers are timed against the scan enable's delay for that clock, so its paths against the other
# clock are no crossings
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# The top holds every pin to 0.75 ns, the partition's outputs as its timing view gives them included, so the
# partition's repair keeps its outputs well below that
set_max_transition 0.5 [all_outputs]
