# a setup uncertainty of 1.0 ns, more than the partition's flip-flops and scan outputs have
$ a set_clock_uncertainty -setup 1.0 [all_clocks]
