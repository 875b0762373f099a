source [file join [file dirname [info script]] marina_trg_func.sdc]

# Implementation times the scan paths too, so that shift hops get their hold repair. Test mode stays low: it only
# bypasses the reset synchronizers and holds the chip selects, is static in each mode, and its shift-mode paths
# have the 40 ns of the shift clock at sign-off.
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between shift and capture, and sign-off times it against the 40 ns shift clock.
# Implementation gives it four sample-clock periods and keeps its hold check at the launching edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
