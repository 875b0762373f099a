Spare cells and the clock trim
==============================

These builds added the spare cells of release 1.1 to both levels and found what it took to keep the targets
that release 1.0 met with 24 ps of skew, 20 ps of port-register spread and 29 ps of the partition's
``scan_out`` budget to spare. Each ran the flow from placement to the final stage in a scratch checkout, at 8
threads, and the own checks on the result; none was signed off by the command.

Cause
-----

Any change before the clock tree moves the groups of registers behind the top's taps. The taps are balanced on
the placement's wire estimate, and routing then moved the groups' mean arrivals by -0.19 to +0.23 ns from what
the balance saw, more than any margin. The spare cells were only the first such change. Measured on the routed
top with sign-off's extraction rules, the groups differed from the balance by up to 0.32 ns, and the global-route
estimate was no better, so only the routed wires could settle the skew.

The partition's lockup latches took the nearest clock leaf, and the one at ``scan_out[7]`` came 0.26 ns late::

    Startpoint: scan_lockup_7 (negative level-sensitive latch clocked by clk)
                            2.553    7.098   clock network delay (propagated)
                                     -0.024   slack (VIOLATED)

Builds
------

=====  =================================================  ========  ===============  ========  ================
Build  Change                                             Skew      Port registers   Hold      ``scan_out``
=====  =================================================  ========  ===============  ========  ================
1.0    release 1.0 (run 8)                                0.676     0.380            1.69%     +0.029
a      24 clusters at the top in the logic column, the    0.819     0.401            not run   -0.024
       west strip, the column gaps and the east region
b      17 clusters, logic column and east region only     0.738     0.351            not run   +0.060
c      b with the trim after routing, partitions from     0.636     0.351            2.77%     +0.060
       their timing views
d      c with the partitions' own measured latency and    0.626     0.332            1.74%     +0.060
       the strip padded without ``clkdlybuf4s50``
e      d with the 24 clusters of a                        1.003     0.393            1.14%     not run
f      d with the spare flip-flops clocked                0.612     0.282            1.67%     +0.044
g      f with scan spare flip-flops on the chains         0.826     0.436            1.23%     -0.064
h      f with slew repair on the extracted wires          0.612     0.282            1.67%     +0.044
=====  =================================================  ========  ===============  ========  ================

Skew and port registers are at ss, in ns, from ``check-clocks``; hold is the top's hold cells from
``check-hold-buffers``; ``scan_out`` is the partition's worst setup slack at its scan outputs at ss. Build b and
later take the latch leaf nearest the mean arrival.

- In build c the 50 variant of the delay cell on the strip made its arrival at ff later for the same arrival at
  ss, and the input bits took 1,299 hold cells. Without it, 827.
- In build e the SRAM clock buffers in the column gaps, which no tap group counts, came 0.4 ns before the rest.
  The column gaps and the west strip keep no clusters.
- Sign-off's constrained check failed build d on the spare flip-flops' tied clock pins (33 registers clocked in
  no mode). From build f they are on the sample clock.
- Build g followed the design review's D5. It also ended a ring chain segment on a synchronizer's first stage.
  It was not taken.
- Sign-off's electrical check found five pins of build f over the 0.75 ns slew limit (worst 0.788 ns on the
  capture bus's repeaters across the bank), which the global-route estimate had read under it. Build h repairs
  slew on the extracted wires in the trim stage (2 buffers, 2 resized cells); the check then passes.

Result
------

Build h is release 1.1's layout. The trim's record of build h::

    clock trim: partitions at 4.541 ns
    clock trim: clock_tap_east_gap_2      4.760 ns, +0.219 from its aim, lost sky130_fd_sc_hd__clkbuf_1 (0.257 ns)
    clock trim: clock_tap_west_gap_2      4.680 ns, +0.140 from its aim, lost sky130_fd_sc_hd__clkbuf_1 (0.269 ns)
    clock trim: 4 cells added or resized by the repairs

Not covered: the trim judges the taps' register groups only, so the SRAM clock buffers and the partitions' own
spread are left to the clock check; and the trim's tolerance rests on the routed build at hand, not on a bound
(design review, rows D1 and D2).
