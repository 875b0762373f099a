Closing the 2.0 speed grade: RTL, hold, tree and grid at 8.0 ns
===============================================================

These builds took the design from the 1.3 layouts timed at 8.0 ns (run 16) to the release candidate. Each ran
the whole flow at 8 threads in a scratch build folder, copied from the one before so that make redid only the
stages whose inputs changed. Slack comes from sign-off runs with ``--only slack``, skew and spreads from
``make check-clocks``, hold cells from ``make check-hold-buffers`` and ``make hold-classes``.

Builds
------

=====  ==================================================  ==========  ==========  ===========  ==========  ==========
Build  Change                                              Top setup   Top hold    Hold cells   Skew at ss  Top port
                                                           (ns)        (ns)        (top)        (ns)        spread (ns)
=====  ==================================================  ==========  ==========  ===========  ==========  ==========
a      1.3 RTL and flow at 8.0 ns                          +0.329      +0.016      4.02%        0.633       0.306
b      reference register chosen on the stage's wires      +0.704      +0.048      2.12%        n/a         n/a
c      input bits repaired once, in the trim               +0.080      +0.030      1.91%        n/a         n/a
e      partition budgets, SRAM grid, split ports, rounds   0.000       +0.025      0.50%        0.746       0.410
f      input hold judged against sign-off's reference      0.000       +0.047      0.88%        n/a         n/a
g      strip aim 0.3 ns, trim bound 0.3 ns from the mean   n/a         n/a         1.84%        0.558       0.289
h, l   build g's flow with the 2.0 RTL                     0.000       n/a         2.07%        0.575       0.329
j      bound from the partitions, strip moves to its aim   n/a         n/a         4.78%        n/a         n/a
k      strip aim 0.33 ns, bound 0.35 ns                    n/a         n/a         3.46%        0.662       0.369
n      input stage and west station beside the partitions  n/a         n/a         2.13%        0.758       0.327
o      west station 60 um from its pins                    +0.597      +0.047      1.89%        0.472       0.234
p      west station 74 um from its pins                    n/a         n/a         3.32%        n/a         n/a
=====  ==================================================  ==========  ==========  ===========  ==========  ==========

A setup of 0.000 is a lockup latch that borrows. n/a marks a figure that was not measured on that build. Build o
is the release candidate; builds h and l are the same flow twice and gave the same layout. Build m, the strip aim
0.33 ns with build h's rules, took 1,519 input cells and was not measured further.

Hold cells at the output ports
------------------------------

In build a the top's hold cells rose from 1.96% (1.3 at 9.09 ns) to 4.02%, and ``make hold-classes`` put 437 of
them on output ports, where the same build timed before hold repair had no need at all. The global-route stage
had found 431 failing ports::

    [INFO RSZ-0046] Found 431 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.067 | -14.426 | capture_out[253]

and its report took the budget from ``spare_7_dfrtp_1_0/CLK`` at 2.016 ns at ff, where sign-off's reference
arrived at 1.555 ns. The stage read its constraints right after opening the database, before any parasitics, so
the register nearest the mean arrival was chosen on bare wires, and a spare flip-flop on a long clock wire was
0.3 ns late once the routes were estimated. Release 1.3's global route had taken ``spare_10_dfrtp_1_0`` the same
way. Each stage now gives its parasitics before the constraints (global route the placement estimate, the trim
the extracted SPEF files, the final stage its extraction).

Input bits
----------

With the reference right, 906 input cells went in at the tree stage on the placement's estimate and 105 more in
the trim, and sign-off read the bits a median 0.092 ns against their 0.05 ns margin (595 input ports). The bits are
now repaired once, in the trim, on the routed wires, and checked again on each of up to three extraction rounds at
both corners. Two more causes showed on the way:

- With both corners loaded the constraints count from the register nearest the mean at both, while sign-off takes
  the one nearest each corner's mean. At ff the flow's reference arrived up to 0.025 ns after sign-off's, so the
  flow read each input 0.025 ns better, and build e left sign-off at +0.025 ns. The port repair now takes that
  offset off each path's slack, per clock and corner::

      port budgets: clk reference +0.000 ns at slow and +0.025 ns at fast from sign-off's

- In the partition a setup repair split ``rst_n`` over three buffers, the port repair only took a port with one
  load, and the removal check at ss stayed at -0.291 ns. A split port is now repaired ahead of all its loads.

The west capture station stood at its pins, so each port buffer drove a few micrometres of wire. Standing 60 um
in (build o), each port buffer drives that wire and the station's 320 bits took about 165 fewer cells than in
build l. At 74 um (build p), beside the partitions' pins, the station's and the strip's local trees changed and
the cells rose to 3.32%. Moving the input stage itself beside the partitions (build n) shifted the need onto its
paths into the partitions' input registers, which took 249 delay cells.

Strip, skew and hold cells
--------------------------

The strip's taps aimed 0.4 ns before the partitions at ss, the port-register limit itself, and the trim never gave
the strip a cell, so an early strip stayed early: build e left the strip 0.410 ns before the top's mean and the
skew at 0.746 ns. The strip's arrival at ff sets every input bit's hold, and its arrival at ss the port-register
spread and the skew, so the two pull against each other, by about 0.75 hold cells per input bit for each 0.1 ns at
ss. The trim now holds every group within 0.3 ns of the top's mean, moving one that lies beyond whatever its aim,
and the strip aims 0.3 ns early. With the early strip bounded, the skew's other end is a few late registers of the
logic column and the gaps (the sequencer's setting register, the write data registers of the gaps), whose local
trees spread over up to 0.5 ns: build n, the only one of the later flow over the limit, had them at 4.734 ns
against a mean of 4.304 ns.

==============================================  =========  ==========  ===========
Build                                           Skew (ss)  Top port    Hold cells
                                                           spread
==============================================  =========  ==========  ===========
e (strip 0.4 ns early, never moved)             0.746      0.410       0.50%
g (strip 0.3 ns early, bound 0.3 ns, 1.3 RTL)   0.558      0.289       1.84%
l (as g, 2.0 RTL)                               0.575      0.329       2.07%
o (as l, west station 60 um in)                 0.472      0.234       1.89%
==============================================  =========  ==========  ===========

SRAM supply
-----------

At 8.0 ns the worst via4 cut of the top carried 2.444 mA of its 2.49 mA limit (98%), next to a bank macro: each
turned SRAM was reached only through the met5 pair on its bottom ring segments. A second pair per bank row on the
macros' top ring segments brought the worst via4 to 1.396 mA, met5 from 3.35 to 1.90 mA/um, and the top's drop
from 1.50%/1.58% to 0.82%/0.86% (``VDD``/``VSS``) on the 1.3 RTL at 8.0 ns, with routing clean.

Sign-off's gate-level run in test mode
--------------------------------------

A full sign-off of build l gave SIGNOFF PASS for the partition and failed the top only on ``gatesim``: the bench's
``capture,scan`` run on the synthesized and final top stopped at edge 10871 with ``event_out`` 0. A probe bound
into sign-off's own simulation showed the clk reset's test-mode bypass multiplexer at 0 while its inputs, printed
in the same line, give 1::

    DBG edge 10861 ... rst=1 tm=1 se=0 irst=0 ... so7=1 so12=1 so1452=1 expr=1 cfg=0

so the top sat in reset for as long as ``test_mode`` was high. The 1.3 RTL synthesized at 8.0 ns (build a) fails
the same way, the release 1.3 netlist passes, and the build a and build o netlists pass the same run in the
project's simulator (30,540 cycles, as on the RTL). ``make check-gatesim`` runs it there for the synthesized and
final top and stands in for the item, which stays in ``signoff/pending`` as a tool row.
