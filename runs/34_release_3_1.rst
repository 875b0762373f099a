Release 3.1: the tree kept clear by blockages, the bus off the channels, the skew within 0.5 ns
===============================================================================================

Release 3.1 rebuilds both tops of 3.0.1 with three changes to the layout flow (plan, section Release 3.1): routing
blockages beside every laid run of the H-tree, which the detailed router must obey, capture-bus tracks kept off the
channels between the partitions, and a clock trim with a late bound of 0.15 ns that can swap a delay cell for a
smaller step. The RTL, constraints, partition, pins, outlines and straps are 3.0.1's. The review of the plan's
section before its first build is M1 to M6 in the design review.

Builds
------

=====  ===============================================  ===========================================================
Build  Change                                           Result
=====  ===============================================  ===========================================================
a      blockages beside each laid run, each run's       first start stopped at global route (a kept-back region
       track cut out along its length                   below the die, GRT-0065); second: 24 met5 shorts where the
                                                        router joins the feeds and ring taps to their pins, and
                                                        587 antenna nets, since the route did not close; third,
                                                        with the cuts through the pins' cells: ``marina_trg``
                                                        routed clean, the tree report failed two stretches at
                                                        ``u_group1``'s row (review M2), the final DRC check 34
                                                        blockages beside straps; the derivative 54 and one stretch
b      and the bus off the channels, strips between     ``marina_trg`` tree report and flow gate pass; the
       runs, straps cut out with their spacing          derivative's tree report fails one stretch of 26 um beside
                                                        ``u_group2``'s feed, which the trim had cut back
c      and the cuts drawn again on the routed wires,    stopped in the trim to take the trim's change
       runs over one cell laid
d      and the trim's late bound and swaps              both tree reports pass; the final DRC check finds 18 and 22
                                                        blockages touching the ends of tree wires (cut without
                                                        spacing along x); sign-off's slack passes, ``marina_trg``
                                                        at +0.015 ns of hold at ff (``capture_in[123]``), the
                                                        derivative at +0.026 ns
e      and the constraints read again after the trim's  ``marina_trg``: sign-off's hold at ff +0.049 ns
       moves (``marina_trg`` only)                      (``sample_in[178]``)
=====  ===============================================  ===========================================================

Builds a to c were made while the blockages were completed, and the tree report failed on a and b. Every build from
d on passes it on both tops, as does the release build (below).

Release run
-----------

A clean clone of commit 2057d5a with an empty build folder ran ``make route-all`` at 8 threads (10.5 minutes).
The partition's final DEF is byte for byte 3.0.1's (and 2.2's), and ``make power-sources`` gave the committed
feed points of all three levels unchanged. Whole sign-off runs with ``--record``, the partition first, renewed
``runs/signoff.csv`` (commit a7db684), and the clone moved to that commit and ran ``make handoff`` and
``make signoff`` (35 minutes)::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    partition-ir-d256: PASS
    check-clocks marina_trg: PASS, 0 failures
    check-clocks marina_trg_d256: PASS, 0 failures
    check-hold-buffers: PASS, 0 failures, 0 open
    tree-layers marina_trg: PASS, 19 laid runs on met5 with blockages out to 12 um on either side
    tree-layers marina_trg_d256: PASS, 20 laid runs on met5 with blockages out to 12 um on either side
    tree-coupling-case: PASS, the report failed on the net copy (net clock_trunk_0_out removed)
    marina_trg bus-repeaters: PASS, 0 failures
    marina_trg_d256 bus-repeaters: PASS, 0 failures
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

Every other own check of ``make signoff`` passed as well (floorplan, scan, reset, flat timing, gate-level stand-in,
bench lists). The first release candidate, a clean clone of commit c4b1b07, gave build e's layout of ``marina_trg`` byte for
byte (as did a clone that had built commit f7877a2 and then took the trim's last change), and its whole sign-off
runs passed but for the derivative's DRC::

    FAIL  drc          3 of 4 items passed, 420 s
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (899.28, 1396.57) in marina_trg

The router had closed a hole of about 0.18 um2 in ``clock_branch_west_local_1_out``'s met4, between its M4M5 via
pad, a met4 jog and two short met4 pieces beside the logic column. The kit's technology LEF gives the smallest
enclosed area of met1 and met2 only, so the router did not know the rule. The tops now route on a run-time copy
that also gives met3 and met4 the 0.2 um2 of rules m3.7 and m4.7 (commit 2057d5a). On the release build the
derivative's DRC passes, and ``marina_trg``'s layout changes in a few places. Its figures on the first candidate
were within a few picoseconds of the release's (skew 0.420 and 0.476 ns, hold cells 1.22% and 1.25%).

The tree clearance holds on every build from d on: each tree net's met5 keeps its row, the blockages leave no
stretch beside a laid run where a signal wire could run within 12 um, and the nearest signal wire beside a tree
wire for over 20 um lies 17.0 um (``marina_trg``, ``capture_bus_182_0``) and 13.6 um (derivative,
``capture_bus_41_0``) away. ``make tree-blockage-case`` fails the report on copies of the release DEF with the
blockages beside ``clock_branch_east_local_2_out`` taken out and with one of them narrowed by a track.

The tree nets' coupling, from sign-off's extraction at ss (``make tree-coupling``; the page Tree coupling gives
every net beside 3.0.1's):

======================================  ======================  ======================  ================  ================
Figure                                  ``marina_trg`` 3.0.1    ``marina_trg`` 3.1      derivative 3.0.1  derivative 3.1
======================================  ======================  ======================  ================  ================
tree nets' capacitance                  3,570 fF                3,246 fF                3,440 fF          3,150 fF
of it coupling to signal nets           815 fF (22.8%)          339 fF (10.5%)          705 fF (20.5%)    256 fF (8.1%)
largest single aggressor                36.0 fF                 9.3 fF                  33.0 fF           12.9 fF
on the net                              east local feed         ring root (met4)        root east         ring root (met4)
======================================  ======================  ======================  ================  ================

The largest aggressors of 3.0.1 were write-data nets on the next met5 track for 400 to 560 um. In 3.1 the largest
is a signal net beside the ring root's met4 run in the logic column, which no blockage covers (plan, section
Release 3.1).

The ``clk`` skew at ss over this release's measured builds: 0.469 and 0.477 ns on the trim's trial (3.0.1's
layouts with the trim's change alone), 0.420 and 0.476 ns on the first candidate and 0.420 and 0.478 ns on the
release build (``marina_trg`` and derivative). The hold cells over the same builds: 0.98% and 1.18%, 1.22% and
1.25%, 1.21% and 1.24%. Builds a to e were not timed flat.

Sign-off's notes on closing (``signoff help closing``) now ask for each corner's timing view of a partition to be
written in a session of its own; the flow has done so since run 28 (one session per view in ``make views``), and
the partition's views are those of 3.0.1.

Sign-off's frozen check, tried again on this base with a configuration that names the empty change's final DEF and
the base's and with ``--only frozen``, stopped as before with ``frozen.start is the final layout itself``.

Figures
-------

======================================================  =====================  =====================  =====================  =====================
Figure                                                  ``marina_trg`` run 33  ``marina_trg`` run 34  derivative run 33      derivative run 34
======================================================  =====================  =====================  =====================  =====================
sign-off setup at ss, every mode                        +0.186 ns              0.000 ns (latch)       +0.377 ns              +0.734 ns
sign-off hold at ff, every mode                         +0.042 ns              +0.049 ns              +0.040 ns              +0.052 ns
power on the workload (partitions 21.05 mW)             216.70 mW              217.07 mW              192.20 mW              191.98 mW
cell area (sign-off)                                    181,313 um2            181,976 um2            174,076 um2            175,364 um2
hold cells                                              0.99% (471)            1.21% (581)            0.99% (453)            1.24% (572)
``clk`` insertion at ss, ff                             4.655, 1.727 ns        4.411, 1.662 ns        4.481, 1.680 ns        4.412, 1.673 ns
``clk`` skew at ss                                      0.626 ns               0.420 ns               0.508 ns               0.478 ns
``ring_clk`` skew at ss                                 0.272 ns               0.195 ns               0.232 ns               0.238 ns
partition ``clk`` taps at ss, ff                        65, 23 ps              63, 20 ps              52, 19 ps              40, 14 ps
partition ``ring_clk`` taps at ss, ff                   69, 24 ps              73, 25 ps              56, 20 ps              60, 21 ps
top port registers from the mean at ss                  0.311 ns               0.214 ns               0.300 ns               0.258 ns
flat worst hold at ff                                   +0.033 ns (input)      +0.045 ns (input)      +0.053 ns (input)      +0.064 ns
IR drop, worst rail                                     0.96%                  0.97%                  0.75%                  0.75%
worst via4 cut                                          1.39 mA                1.39 mA                1.31 mA                1.31 mA
capture bus worst slew at ss                            0.626 ns               0.585 ns               0.616 ns               0.588 ns
tree nets' coupling to signal nets at ss                815 fF                 339 fF                 705 fF                 256 fF
nearest signal wire beside a tree wire                  17.0 um                17.0 um                3.4 um                 13.6 um
``clk`` chains                                          2,402 to 2,407         2,402 to 2,407         2,401 to 2,406         2,401 to 2,406
coverage, lines and branches                            99.7%, 98.4%           99.7%, 98.4%           99.7%, 98.4%           99.7%, 98.4%
mutants, control                                        28 of 30, 20 of 20     28 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
gate-level runs in sign-off                             24 of 24               24 of 24               24 of 24               24 of 24
======================================================  =====================  =====================  =====================  =====================

Every target of the requirements and of 2.2 that 3.0.1 met is met again, and the capture bus keeps its plan's
0.6 ns on both tops. ``marina_trg``'s setup reads the lockup latch's 0.000 ns again, as in 3.0: the ring chain now
ends on the falling-edge ``u_ring_node.ring_out_valid`` ahead of ``scan_lockup_8``, which borrows, where 3.0.1's
ended on a rising-edge register. The hold cells rose by about 110 on each top, because the port repair now counts
from the mean as the trim leaves it (build e), and they stay under the 1.8% aim. The missed 2.2 aims of
``marina_trg``: its power is 0.37 mW higher than 3.0.1's (217.07 against 210.0 mW), its cell area 663 um2 larger
(181,976 against 175,000 um2, about 410 um2 of it the extra hold cells), and the flat run's worst input hold at ff
better (+0.045 ns at ``ring_in[0]`` against 2.0.1's +0.059 ns, 3.0.1's +0.033 ns). The partition's power is the
same 5.2625 mW. Each row in ``signoff/pending`` is brought up to date.

CI (``.ci/run``, which calls ``make ci``) from a clean clone of commit a3def0d, with an empty build folder and an
empty ``HOME``, passed in 1,355 s: the function checks of all three levels, the flow of all three to detailed
routing with the flow gate, the early sign-off of each placement, the own checks' cases (the tree report's blockage
cases among them) and the equivalence of every level's final netlist. A first CI run on commit 2057d5a passed in
1,607 s while the release's sign-off ran beside it. The commits after a3def0d change documents only.

Not run or not judged
---------------------

- The tree's north-south runs on met4 have no blockage; their largest aggressor (9.3 and 12.9 fF, on the ring
  root) is reported, not judged.
- The ring tap's laid run one track from a feed in one band of ``marina_trg`` and three of the derivative (review
  M1) was left as it is.
- Builds a to e were not timed flat, so the skew and hold-cell range covers the trim's trial, the first candidate
  and the release build only.
- The coupling between tree nets (102.5 and 131.8 fF at ss) is reported, not judged.
- Crosstalk is not timed by any check; the coupling figures are capacitances only.
- The router laid the first stage of ``marina_trg``'s capture-bus bit 81 one track below its planned track (579.7
  against 583.1 um) from the west station to x 873 um, over the edge of the channel below ``u_group1``; the bus
  report passes it (the bus's worst slew is 0.585 ns elsewhere), and no check fails a bus wire over a channel.
