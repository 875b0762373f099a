# a slew limit on clock paths that no tree meets
$ a set_max_transition 0.05 -clock_path [all_clocks]
