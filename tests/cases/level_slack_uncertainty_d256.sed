# a setup uncertainty of 1.5 ns, more than the derivative's flip-flops and outputs have at ss
$ a set_clock_uncertainty -setup 1.5 [all_clocks]
