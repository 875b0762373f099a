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
