Release 3.2: crosstalk, glitches and wire current judged at every level
=========================================================================

Release 3.2 adds three analyses to ``make signoff`` as the project's own checks on the partition and both tops
(plan, section Release 3.2): a bound on crosstalk delay (``make crosstalk``), a bound on glitches on the clock,
latch-enable and reset nets (``make glitch``) and the current in every routed signal and clock wire and via
against the technology LEF's limits (``make wire-current``). The review of the plan's section before the first
build is N1 to N6 in the design review, and the section follows its fixes. The RTL, constraints, partition, pins,
outlines, straps and tree are 3.1's. Two flow changes mend what the checks found at the tops.

Findings on release 3.1
-----------------------

The three checks ran first on the release build of 3.1 (run 34), unchanged. The tables give each level's worst
item. Margins of the wire current are limit over current, so below 1 is over.

=========================  ========================================  ========================================  ========================================
Check                      ``trg_group``                             ``marina_trg``                            ``marina_trg_d256``
=========================  ========================================  ========================================  ========================================
wire current               pass, worst RMS margin 1.138 at ff        154 items over at ff, all RMS on 0.14 um  83 items over at ff (80 capture-bus
                           (a reset net)                             met1 and met2 pin wires: 136 capture-bus  stages, worst 0.956; 3 data, 0.955)
                                                                     stages (buf_12, worst 0.947) and 18 data
                                                                     nets of the repairs' largest buffers
                                                                     (worst 0.876)
glitch                     pass, worst +0.313 V (clock net, ff)      16 failures on reset nets held low,       14 failures on reset nets held low,
                                                                     worst -0.265 V (``net26431``, ff)         worst -0.261 V (``net20557``, ff)
crosstalk, flat at ss      (see the tops)                            setup -3.181 ns after the common-path     setup -3.019 ns, hold -0.736 ns, skew
                                                                     correction, hold -0.937 ns, ``clk`` skew  1.639 ns, taps 424 ps
                                                                     1.800 ns, ``clk`` taps 583 ps
crosstalk, level alone     setup -2.711 ns, hold -0.905 ns at ss     setup -2.377 ns (an SRAM address pin),    setup -2.468 ns, hold -0.798 ns at ss
                                                                     hold -0.607 ns at ss
=========================  ========================================  ========================================  ========================================

No via and no average current was over its limit anywhere, and nothing was over at ss or in ``shift``. The worst
glitch at the tops is a reset net driven by a repair buffer of strength 2 to 12 over a long wire beside switching
nets, to a partition's reset pin or a register's clear. No clock, latch-enable or high-held net failed.

Every one of the 20 crosstalk runs failed. The bound adds 2.30 ns to the partition's worst setup path (a unit's
``equal`` result into the term plane), from +1.297 ns to -1.829 ns, and 87% of the couplings lie in their
victims' windows, since the data nets' windows span most of a period (a median spread of 2.2 ns and a ramp of
0.58 ns). Hold at the ports is led by the clock: on the flat worst hold path (``scan_in[3]`` into a partition's
scan input) the slack moves 1.47 ns, of which the data path gives 0.275 ns. Under the bound the partition taps lie
0.23 to 0.32 ns late and early at ss against their nominal arrivals. The first round of the check (coupling twice
and not at all, before review N1) failed the same runs by less: setup -0.433 ns, hold -0.171 ns, skew 0.974 ns.

Builds
------

Each build started from the release build of 3.1 (g and h from the first release candidate's) and ran from the
first stage that its change touches, at 4 threads but h.

=====  ===============================================  ===========================================================
Build  Change                                           Result
=====  ===============================================  ===========================================================
a      every clock net at double spacing (partition     coupling of the clock nets fell from 30% to 27% of their
       and tops)                                        capacitance in the partition and from 24% to 20% at the
                                                        top, since most of it is to crossing wires; crosstalk flat
                                                        at ss: skew 1.732 ns, taps 548 ps, hold -0.868 ns, setup
                                                        -3.315 ns; without crosstalk the skew rose to 0.502 ns and
                                                        hold at ff fell to +0.032 ns. Not taken
b      the strongest drivers' nets (buf, clkbuf, inv,   wire current 23 items over on ``marina_trg`` (20
       clkinv at 12 and 16) and the tree's at double    capture-bus, 3 data) and 2 on the derivative; the router
       width on met1 and met2 (tops)                    draws the pieces in a pin's cell at the default width.
                                                        Taken
c      b, with vias kept inside the pins up to met3     3 and 8 items over; no clear gain, since the pieces left
       at the tops                                      lie in the west strip's first bus stages. Not taken
d      the partition's setup margin 2.0 ns (from        partition alone at ss: setup -2.375 ns after correction
       0.05)                                            (-1.350 ns before), hold -0.938 ns; 1,884 cells resized at
                                                        the tree stage, 2.6% more area. Not taken
e      b, and the reset nets' buffers and inverters at  glitch: 8 and 10 failures, worst -0.179 V
       strength 8 (tops)
f      b, and the reset nets' buffers and inverters at  glitch: 2 and 6 failures, worst -0.120 V. Taken
       strength 16 (tops)
g      f, with the trim's late bound at 0.12 ns (from   the derivative's ``clk`` skew at ss 0.508 ns against 0.524 ns
       0.15), on the first candidate's layout           on the first candidate; its earliest pin is the strip's.
                                                        Not taken
h      f, with the tree's rule back to double spacing   the tree report passes on ``marina_trg``, where b to f and
       alone (8 threads)                                the first candidate put 20.3 um of the ring clock's root
                                                        on met5 off its row. Taken
=====  ===============================================  ===========================================================

Two repairs against the crosstalk bound were also tried on the routed databases of 3.1, with the windowed late and
early parasitics read in place of sign-off's. At ``marina_trg`` alone the hold repair brought hold from -0.609 ns
to +0.005 ns with 3,440 cells and 27,400 um2 more, about 15% of the top's cell area against the 2% that hold cells
may take, and setup stayed at -1.641 ns. On the partition the setup repair found no move that gained slack, also
with area taken as free, since its worst paths lose up to 2.3 ns to the bound against +1.3 ns of margin.

Release run
-----------

A first release candidate, a clean clone of commit 2ff4a28 (builds b and f's changes) with an empty build folder,
built all three levels at 8 threads, and whole sign-off runs with ``--record`` passed on all three. CI on the same
flow (commit de5c184) then failed the tree report::

    FAIL tree-layers marina_trg ring_root_out: 20.3 um on met5 in one piece more than 1 route row off its row ring_clk_middle at 1113.5 um

The same fault stood in builds b to f: with the tree's rule widened on met1 and met2, the router left the ring
clock's root on met5 0.3 um longer than the 20 um jog that the report allows. The tree's rule went back to double
spacing alone (build h, commit dbd32c1), and the candidate's derivative had also read 0.524 ns of ``clk`` skew at
ss (build g). CI on dbd32c1 then stopped at ``tree-layers-case``, whose script did not find the laid run that it
moves: the local feeds' clkbuf_16 nets now carry the strongest drivers' rule, so their laid runs are written with
``TAPER``. The two cases that move a tree wire take the keyword (commit 657ce54).

The release is a clean clone of commit dbd32c1 with an empty build folder, built at 8 threads in 16.5 minutes. The
partition's final DEF is byte for byte 3.1's (and 2.2's), and ``make power-sources`` gave the committed feed points
unchanged. The three new checks on this build, with the pending rows as committed in 83e47e4::

    wire-current trg_group: PASS, 0 failure(s)
    wire-current marina_trg: PASS, 0 failure(s), 4 item(s) open in signoff/pending
    wire-current marina_trg_d256: PASS, 0 failure(s), 5 item(s) open in signoff/pending
    glitch trg_group: PASS, 0 failures, 0 open, worst margin 0.313 V
    glitch marina_trg: PASS, 0 failures, 6 open, worst margin -0.118 V
    glitch marina_trg_d256: PASS, 0 failures, 2 open, worst margin -0.137 V
    crosstalk: PASS, 20 runs with items open in signoff/pending

The capture bus's stages of ``marina_trg`` pass on this build; the derivative's tree inverter
``clock_hub_east_out`` (clkinv_16 into 277 fF) is over by 1.2% at ff, since the tree's rule lost its widths.

Under the crosstalk bound the partition taps of ``marina_trg`` move by +0.270/-0.265 ns (``clk``, ``u_group0``) to
+0.199/-0.199 ns (``u_group2``) at ss, and the ``ring_clk`` taps by +0.458/-0.468 ns at ``u_group0`` and
``u_group1`` against +0.413/-0.422 ns at ``u_group2`` and ``u_group3``. ``u_group0``'s band holds the ring tap that
runs one track from a feed (review M1), so its share is about 0.04 ns of the 0.46 ns; the rest is the coupling of
the ring tree's own leaves, whose worst net, ``clknet_leaf_2_ring_tap_local_out``, moves its three pins by +0.698
and -0.723 ns. The tree's met4 runs, which have no blockage, carry the tree nets' largest single aggressor at ss
(8.6 fF from a signal net on ``ring_root_out``, ``make tree-coupling``).

Whole sign-off runs with ``--record`` on that build, the partition first, renewed ``runs/signoff.csv`` (commit
17e9e3d). A first run of the derivative's record stopped in its mutants check when the disk filled, and passed when
run again after old build folders had been removed. The clone then moved to 17e9e3d and ran ``make handoff`` and
``make signoff``::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    partition-ir-d256: PASS
    check-clocks marina_trg: PASS, 0 failures
    check-clocks marina_trg_d256: PASS, 0 failures
    check-hold-buffers: PASS, 0 failures, 0 open
    tree-layers marina_trg: PASS, 19 laid runs on met5 with blockages out to 12 um on either side
    tree-layers marina_trg_d256: PASS, 20 laid runs on met5 with blockages out to 12 um on either side
    wire-current marina_trg: PASS, 0 failure(s), 4 item(s) open in signoff/pending, 12 s
    wire-current marina_trg_d256: PASS, 0 failure(s), 5 item(s) open in signoff/pending, 12 s
    wire-current-case: PASS, the check failed on ring_trunk_0_out's narrowed met5 wire
    glitch marina_trg: PASS, 0 failures, 6 open, worst margin -0.118 V, 4 runs judged in 6.3 s
    glitch marina_trg_d256: PASS, 0 failures, 2 open, worst margin -0.137 V, 4 runs judged in 6.0 s
    crosstalk: PASS, 20 runs with items open in signoff/pending
    pending-rows-analysis-case: PASS, each check failed on its row under which nothing fails
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

``make equiv EQUIV_STAGE=9_final`` proved each level's final netlist equal to the RTL (three EQUIVALENT verdicts,
5 seconds). ``make handoff-check`` passed for all three levels, each hand-off SDC's worst slack within 0.002 ns of
sign-off's (the partition's hold at ss, 0.211 against 0.209 ns). Every other own check of ``make signoff`` passed as
well (floorplan, scan, reset, flat timing, gate-level stand-in, bench lists, supply current, bus repeaters, tree
coupling and the cases), in 35 minutes. CI (``.ci/run``) passed from a clean clone of commit 6794bfa with an empty
``HOME`` in 1,721 s, and from one of a4df710, after which only documents changed, in 1,684 s; an earlier try had
stopped when the disk filled.

Figures
-------

======================================================  =====================  =====================  =====================  =====================
Figure                                                  ``marina_trg`` run 34  ``marina_trg`` run 35  derivative run 34      derivative run 35
======================================================  =====================  =====================  =====================  =====================
sign-off setup at ss, every mode                        0.000 ns (latch)       0.000 ns (latch)       +0.734 ns              +0.763 ns
worst flip-flop setup of the top alone at ss            n/a                    +0.574 ns              n/a                    +0.764 ns
sign-off hold at ff, every mode                         +0.049 ns              +0.048 ns              +0.052 ns              +0.023 ns (scan path)
power on the workload (partitions 21.05 mW)             217.07 mW              213.22 mW              191.98 mW              188.71 mW
cell area (sign-off)                                    181,976 um2            184,829 um2            175,364 um2            178,361 um2
hold cells                                              1.21% (581)            1.39% (679)            1.24% (572)            1.55% (726)
``clk`` insertion at ss, ff                             4.411, 1.662 ns        4.444, 1.677 ns        4.412, 1.673 ns        4.417, 1.687 ns
``clk`` skew at ss                                      0.420 ns               0.428 ns               0.478 ns               0.483 ns
``ring_clk`` skew at ss                                 0.195 ns               0.202 ns               0.238 ns               0.243 ns
partition ``clk`` taps at ss, ff                        63, 20 ps              73, 24 ps              40, 14 ps              49, 16 ps
partition ``ring_clk`` taps at ss, ff                   73, 25 ps              80, 28 ps              60, 21 ps              67, 23 ps
top port registers from the mean at ss                  0.214 ns               0.190 ns               0.258 ns               0.262 ns
flat worst hold at ff                                   +0.045 ns (input)      +0.055 ns (input)      +0.064 ns              +0.023 ns (scan path)
IR drop, worst rail                                     0.97%                  0.96%                  0.75%                  0.74%
worst via4 cut                                          1.39 mA                1.39 mA                1.31 mA                1.31 mA
capture bus worst slew at ss (own session)              0.585 ns               0.524 ns               0.588 ns               0.530 ns
tree nets' coupling to signal nets at ss                339 fF                 335 fF                 256 fF                 279 fF
nearest signal wire beside a tree wire                  17.0 um                17.0 um                13.6 um                13.6 um
``clk`` chains                                          2,402 to 2,407         2,402 to 2,407         2,401 to 2,406         2,401 to 2,406
coverage, lines and branches                            99.7%, 98.4%           99.7%, 98.4%           99.7%, 98.4%           99.7%, 98.4%
wire-current items over their limits                    154 (run 35's check)   4                      83                     5
glitch failures                                         16                     6                      14                     2
crosstalk, flat at ss: setup, hold                      -3.181, -0.978 ns      -3.087, -0.903 ns      -3.019, -0.777 ns      -3.015, -0.751 ns
crosstalk, flat at ss: ``clk`` skew, taps               1.800 ns, 583 ps       1.732 ns, 515 ps       1.639 ns, 424 ps       1.636 ns, 421 ps
======================================================  =====================  =====================  =====================  =====================

The run 34 columns of the last four rows are the new checks on 3.1's release build, as found above. The partition's
layout, its sign-off and its own checks are those of runs 34 and 26: wire current and glitches pass there, and its
crosstalk figures are unchanged.

Not run or not checked
----------------------

- Coupling between a partition's wires and the top's met5 over it is in neither level's extraction, so none of the
  new checks sees it.
- The crosstalk bound takes no aggressor's slew or drive, and its windows are taken over a whole cycle, not per
  edge; 87% of the couplings stay in their victims' windows. No check compares the bound with a simulation beyond
  the two nets of review N1 and N2.
- The glitch bound judges only the first stage of each receiving pin, and the SRAM pins' thresholds come from the
  kit's macro netlists at their first stage.
- The wire-current check judges no patch (``RECT``) and credits no metal beside a piece but its own net's via pads;
  it reads no workload activity.
- Builds a to h were not signed off, but for one whole run on build e's ``marina_trg`` (every check passed but LVS
  and levels, which need the partition's run in the same folder, and the record, whose figures had moved). The
  repairs against the bound ran on 3.1's routed databases without routing their changes.
