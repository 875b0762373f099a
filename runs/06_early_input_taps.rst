Early input taps against the top's hold buffers
===============================================

After run 5 the only open target was the top's hold-buffer area, 5.98% of its cell area against 2%. This run
tried the last lever left in the clock tree: clocking the 577 input-port registers of the west strip earlier, so
that the hold requirement of each input bit at ff shrinks. It was built in a separate work tree from the run 5
commit, with only the strip taps' aim changed, and judged by the own checks and by the sign-off command's clocks,
slack and electrical checks.

=====================================  ===================  ===================  ===================
Figure                                 strip taps -0.1 ns   strip taps -0.3 ns   strip taps -0.25 ns
                                       (run 5)
=====================================  ===================  ===================  ===================
hold buffers, top                      5.98% (1,787 cells)  3.59% (738 cells)    3.73% (816 cells)
worst input bit before repair, ff      -0.137 ns            -0.048 ns            not taken
port registers from the mean, ss       0.257 ns             0.401 ns (over)      0.480 ns (over)
skew over both levels, ss              0.591 ns             0.736 ns (over)      0.754 ns (over)
sign-off clocks, slack, electrical     pass                 pass                 not run
=====================================  ===================  ===================  ===================

The shift removed most of the buffers that hold repair adds at global route (147 against 1,199), but not the
floor. Hold repair at the clock tree stage resizes every input port buffer into a ``dlygate4sd3_1`` whenever its
bit needs any hold delay, and those 579 cells alone are about 3.1%. Taking every bit off that would need another
0.25 to 0.3 ns of early clock at ss, beyond the 0.4 ns port-register bound and the 0.7 ns skew bound that the
-0.3 ns aim already broke. At -0.25 ns the smallest padding cell (0.17 ns) overshot the balancing tolerance and
split the strip taps, which made it worse than -0.3 ns.

The change was not taken. With the hold margin, tap aims and cell choice of run 5 and the repair schedules tried
in run 3, this is the third attempt at the target, and it stays open with its figure and cause. A shorter tree at
ff, near 1 ns, or a hold fix finer than one delay cell per bit would be needed.
