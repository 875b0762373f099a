# a hold uncertainty of 1.5 ns, more than the partition crossings have
$ a set_clock_uncertainty -hold 1.5 [all_clocks]
