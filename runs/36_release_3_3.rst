Release 3.3: the scan enable timed at sign-off, the chains checked in CI
===========================================================================

Release 3.3 closes two scan items that 3.2 left weaker than the requirements ask. Sign-off held ``scan_en`` by
case analysis in both modes, so no check timed its change between shift and capture, and CI checked no scan chain.
The ``shift`` constraints now leave ``scan_en`` free with 0 to 16 ns against the mean arrival of each shift clock
(plan, section Scan enable), and ``make check-scan`` with a case of three broken chains runs in CI after the flow.
The function, ports, pins, outlines and straps are 3.2's. The interface specification was corrected in seven
places where it did not describe the block (when a node decides, what keeps it busy, spacing below 125 MHz, the
order of the status codes, ``rst_n`` and the held value, ring bytes before release, the ring chain's shift count).

The scan enable on release 3.2's layout
---------------------------------------

A clean checkout of 3.2 (commit c6e1c55) was built again and timed by sign-off with the new ``shift`` constraints
(``--only timing``). The partition passed, its worst ``scan_en`` path at +0.577 ns at ss into the ring node's
falling-edge hop flop ``ring_out_valid``. ``marina_trg`` failed setup in ``shift``::

    fail setup/shift/ss_100C_1v60: -5.1367 ns (at least 0), scan_en to u_group0/scan_en; 13 of 10280 endpoints miss, by 40.93 ns in all
    fail setup/shift/tt_025C_1v80: -1.0893 ns (at least 0), scan_en to u_group0/scan_en; 3 of 10280 endpoints miss, by 1.907 ns in all

Every other timing item passed, hold in ``shift`` included (+0.047 ns at ff). The failing endpoints are the
partitions' ``scan_en`` pins, timed by the partition's arc to its ring hop flops, which take the change at the
falling edge 20 ns after the clock edge. The change may come 16 ns after the top's mean ring arrival (3.59 ns at
ss), while the partition pins' ring clock arrives at 1.83 ns and the partition's arc needed 1.77 ns: 0.18 ns was
left for the top's wire. The top's scan-enable tree, built for four sample-clock periods, took 5.31 ns from the
pin to ``u_group0`` through 17 buffers and inverters, and the partition 2.12 ns from its pin to the hop flops.

Builds
------

Each build ran the whole flow at 8 threads from a changed constraint or script. The sign-off figures are
``--only timing`` runs (with ``antenna`` from build e on) on the build.

=====  ===============================================  ===========================================================
Build  Change                                           Result
=====  ===============================================  ===========================================================
a      flow bound from ``scan_en`` to the falling-edge  partition met (+0.28 ns in the flow), its hop flops moved
       ring flops, 1.5 ns at the partition and 1.6 ns   from the north edge beside their ``ring_out`` pins to the
       at the top, counted from the flow's input delay  scan enable's pin on the east edge; the top's own hop flops
       behind ``mean_clock_arrival``                    read -0.094 ns at global route, since the bound's mean
                                                        arrival came out 0.6 ns below the reference register's
                                                        late arrival. Stopped at routing
b      the flow times ``scan_en`` against the ring      every level met the scan enable; the partition failed the
       clock as sign-off does (partition 17.5 ns, 1.5   clock-pin slew at tt: ``scan_lockup_8`` 153 ps on 11 pins,
       ns kept for the top), its paths against the      since no ring leaf lay within 100 um of the ring chain's
       other clock false                                exit latch at the north edge
c      a latch that no leaf keeps within the slew gets  ``scan_lockup_8`` met; ``scan_chain_8_lockup_107`` read
       a ``clkbuf_8`` beside a leaf's driver, on its    151 ps on 10 pins, taken onto a leaf 279 um away (0.226 ns
       net (a ``clkbuf_4`` at the leaf read 0.31 ns     estimated at ss)
       and opened 0.38 ns late in a trial)
d      the same for every latch with no leaf within     partition, ``marina_trg`` and the derivative passed every
       100 um                                           timing item; the flow gate failed one antenna net at each
                                                        top, into ``u_group1/ring_in[6]`` (``ring_in[4]`` in the
                                                        derivative): 970 against 400 on met2 side area, of which
                                                        the partition's wire from the pin to its buffer 104 um in
                                                        gave 57 um2. OpenROAD's check in the trim passed it
e      the partition's south inputs (``ring_in``,       the pin's wire fell to 4.6 um2; the partition failed the
       ``scan_ring_in``, ``scan_in``) buffered at       clock-pin slew: ``scan_lockup_1`` 161 ps, its buffer
       their pins                                       beside a leaf 470 um away, chosen for its arrival
f      the buffer beside the nearest leaf that keeps    the partition and the derivative passed every timing and
       the slew                                         antenna item; the flow gate failed ``marina_trg`` on two
                                                        router DRC markers, a short between a 1.6 um met5 jog of
                                                        ``u_group2``'s ``term_out[19]`` and a tree blockage, which
                                                        the router had laid in the cut beside the run's pin cells
                                                        and the blockages closed on the routed wires then covered
g      closed blockages leave out every signal wire on  flow gate passed on all three levels. The partition's whole
       met5                                             sign-off run (a first release candidate, built in the main
                                                        checkout) failed DRC once, npc.2 between an ``and2_0`` and
                                                        the ``o21ai_0`` on its left: 0.16 um of nitride poly cut
h      ``and2_0`` keeps a free site on each side at     the release (below)
       every level
=====  ===============================================  ===========================================================

Of the kit's cells only the tie cell (0.255 um) and the ``and2_0`` (0.16 um) have nitride poly cut within 0.27 um
of a side and not on it, read from the kit's GDS, so beside any cell whose cut meets its side they break npc.2. The
tie cell was already padded at every level, and the tops padded the ``o21ai_0`` since run 24.

The tops of build g in the main checkout, built with stages rerun as their inputs changed, differed from those of
a clean clone of the same commit (``COMPONENTS`` 327,077 against 327,076 in ``marina_trg``), while the partitions
were identical byte for byte. The cause was not looked for. Every figure of this release comes from the clean
clone's build.

Not run: the derivative on 3.2's layout, and the crosstalk, glitch and wire-current checks on builds a to g.

The scan check in CI
--------------------

``make check-scan`` now also fails a chain that leaves a level without a lockup latch and a level without exactly
one ring chain, and CI runs it after the flow with ``make check-scan-case`` (the own checks' record gives the
three bad inputs). CI on a clean clone of dca7899 passed both, and failed in its equivalence step: the repair had
made the partition's ``scan_ring_out`` buffer a ``clkbuf_2``, which the netlist preparation for the equivalence
check did not take for a scan output's buffer (``lockup latch scan_lockup_8 drives output1549/A, not a scan
input``). With that buffer taken, the same build's final netlists were proved equal to the RTL at every level.

Release
-------

A clean clone of dca7899 with an empty build folder built all three levels (the flow gate passed), and whole
sign-off runs with ``--record`` followed, the partition first:

====================  =======================================================================================
Level                 Verdict
====================  =======================================================================================
``trg_group``         SIGNOFF PASS, 29 passed
``marina_trg``        SIGNOFF FAIL, 30 passed, crossings failed: 1,199 paths from ``rst_n`` and ``ring_rst_n``
                      in ``shift`` with no entry, which the test-mode bypass opens now that ``scan_en`` is free
``marina_trg_d256``   SIGNOFF PASS, 31 passed, with the test-mode entry (scheme other, ``shift`` alone)
====================  =======================================================================================

With the entry, ``marina_trg``'s crossings passed alone (11 of 11). The partition's record rows were renewed by a
second run of the groups that give its figures, since the clone's copy of the record had lost them. The record
was committed as 6574c3c, and ``make signoff`` ran on that commit with the same build.

``make signoff`` on 6574c3c (run 36): SIGNOFF PASS for the partition (30 passed, the record compared), ``marina_trg``
(32) and ``marina_trg_d256`` (32); ``partition-ir-d256`` PASS (0.0098% with the derivative's feed points); the bench
at both depths. The own checks that had finished when this record was written all passed (floorplan, scan, reset,
clocks, flat timing, hold buffers, supply current, the simulator's gate-level runs, bench lists, the tree's layers
and coupling with its case, the capture-bus report, wire current and glitches with their cases, the last two with
their items open in ``signoff/pending``); crosstalk and the ECO cases were still running, so the run's final
verdict is not recorded here, and crosstalk was not read on this release. The own checks' figures below were also read from a run of the checks on the same
build before ``make signoff`` reached them. ``make handoff`` (with the hand-off writer of 1e1f200) and ``make
handoff-check`` passed on the build: every hand-off SDC's worst slack within 0.074 ns of sign-off's, the largest on
``marina_trg``'s setup in ``shift`` at ss (0.593 against 0.667 ns). ``make equiv EQUIV_STAGE=9_final`` was run on
CI's clean build of dca7899 (every level equivalent), not on this one.

=============================  ===================  ===================  ===================  ===================
Figure                         ``marina_trg`` 3.2   ``marina_trg`` 3.3   ``d256`` 3.2         ``d256`` 3.3
=============================  ===================  ===================  ===================  ===================
setup at ss, worst             0.000 (latch)        +0.667 (shift)       +0.763               0.000 (latch)
hold at ff, worst              +0.048               +0.052               +0.023               +0.053
``scan_en`` setup at ss        not timed            +0.667               not timed            +0.688
``scan_en`` hold at ff         not timed            +0.14                not timed            +0.19
power on the workload (mW)     213.22               213.59               188.71               189.86
cell area (um2)                184,829              185,005              178,361              175,212
IR drop                        0.96%                0.96%                0.74%                0.74%
=============================  ===================  ===================  ===================  ===================

The partition: setup +0.326 ns at ss (0.000 in 3.2, a latch that borrowed), hold +0.078 ns at ff (+0.070), power
5.470 mW on the workload (5.262), cell area 215,633 um2 (215,799), IR drop 0.0098%, ``scan_en`` setup +2.31 ns at
ss and hold +0.36 ns at ff. Its power rose by 0.21 mW with the ring node's move and the four lockup latches' own
leaf buffers (``clkbuf_8``), which is over 2.2's target.

The ``scan_en`` figures are the worst paths from ``scan_en`` in sign-off's ``shift`` sessions, read again on
sign-off's database, parasitics and constraints with ``report_checks -from``. Coverage, mutants and the gate-level
runs are as in 3.2: 99.7% of lines and 98.4% of branches at both tops (the partition 100% and 100%), mutants 28 of
30 and 20 of 20 (``marina_trg`` and the partition) and 29 of 30 and 20 of 20 (the derivative), 24 of 24 gate-level
runs at each top.

========================================  =============================  ===========================
Own check on the release build            ``marina_trg``                 ``marina_trg_d256``
========================================  =============================  ===========================
``clk`` insertion at ss, ff               4.269, 1.612 ns (3.2: 4.444)   4.265, 1.594 ns (4.417)
``clk`` skew at ss                        0.515 ns (0.428)               0.533 ns (0.483)
``ring_clk`` skew at ss                   0.590 ns (0.202)               0.399 ns (0.243)
partition taps, ``clk`` / ``ring_clk``    62 / 84 ps at ss               54 / 64 ps
port registers, top / partition           0.257 / 0.169 ns               0.235 / 0.169 ns
hold cells                                1.64%, 800 (1.39%)             1.20%, 555 (1.55%)
flat worst hold at ff                     +0.055 ns (+0.055)             +0.075 ns (+0.023)
flat worst input hold at ff               +0.087 ns (+0.055)             +0.075 ns (+0.070)
glitch, worst reset net                   -0.126 V, 2 nets (-0.118)      -0.247 V, 2 nets (-0.137)
wire current, items over at ff            2, up to 1.03x (4, 1.11x)      1, 1.01x (5, 1.02x)
========================================  =============================  ===========================

The ``clk`` skew at ss misses 3.1's aim of 0.5 ns on both tops (the specification's 0.7 ns is met), and the
``ring_clk`` skew of ``marina_trg`` rose to 0.590 ns, between the top's ring node registers (3.185 ns) and the
partitions' ring hop flops (3.775 ns), which now stand beside the scan enable's pin. The partition's glitch margin
fell from +0.313 to +0.142 V, still positive. The flat worst input hold at ff is back above 2.0.1's +0.059 ns, so
that 2.2 target's row is removed. ``make flat-report level-slack`` and the budget tables were not made again for
this release; the generated tables and budgets under ``runs/`` and ``doc/`` are run 35's.
