Runs
====

Each row is one run of the flow at full size. Setup and hold are the worst slack at the slow and fast corners,
from the flow's own reports up to routing and from the sign-off command for sign-off rows, in every mode. A
setup slack of 0.00 is a lockup latch that borrows time and meets exactly. Area is the standard-cell area, with
taps up to placement and without them from routing on, macros excluded.

=====  ===============  ==========  ============  ========  ========  =========  ========  =========  ==========================
Run    Level            Stage       Clocks        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC        Area (um2)
=====  ===============  ==========  ============  ========  ========  =========  ========  =========  ==========================
1      trg_group        synthesis   ideal         n/a       n/a       n/a        n/a       n/a        164,958 (13,165 cells)
2      trg_group        placement   ideal         +0.30     0.00      +0.09      n/a       n/a        209,869 (59.84%)
2      marina_trg       placement   ideal         +0.50     0.00      +0.01      n/a       n/a        153,822 (60.52% w/ macros)
3      trg_group        route       propagated    +0.26     0.00      +0.10      none      0          212,315 (62.2%)
3      marina_trg       route       propagated    +0.95     0.00      +0.10      none      0          192,700 (60.8% w/ macros)
4      trg_group        sign-off    extracted     0.00      0.00      +0.09      none      0          212,315 (8 checks failed)
4      marina_trg       sign-off    extracted     0.00      0.00      +0.10      none      0          192,700 (9 checks failed)
5      trg_group        sign-off    extracted     0.00      0.00      +0.15      none      0          214,568 (SIGNOFF PASS)
5      marina_trg       sign-off    extracted     0.00      0.00      +0.04      none      0          188,193 (SIGNOFF PASS)
6      marina_trg       route       extracted     0.00      0.00      +0.04      none      0          early input taps, not taken
7      trg_group        sign-off    extracted     0.00      0.00      +0.09      none      0          214,896 (SIGNOFF PASS)
7      marina_trg       sign-off    extracted     +1.31     0.00      +0.04      none      0          182,166 (SIGNOFF PASS)
8      trg_group        sign-off    extracted     0.00      0.00      +0.09      none      0          214,896 (SIGNOFF PASS)
8      marina_trg       sign-off    extracted     +1.31     0.00      +0.04      none      0          182,166 (SIGNOFF PASS)
10     trg_group        sign-off    extracted     0.00      0.00      +0.09      none      0          214,896 (SIGNOFF PASS)
10     marina_trg       sign-off    extracted     +1.31     0.00      +0.04      none      0          182,166 (SIGNOFF PASS)
12     trg_group        sign-off    extracted     0.00      0.00      +0.12      none      0          217,799 (SIGNOFF PASS)
12     marina_trg       sign-off    extracted     +1.12     0.00      +0.01      none      0          186,439 (SIGNOFF PASS)
13     marina_trg       ECO         extracted     +1.12     0.00      +0.01      none      0          186,439 (SIGNOFF PASS)
14     marina_trg       final       extracted     +1.05     0.00      +0.05      none      0          port and reset hold, builds a to n
15     trg_group        sign-off    extracted     0.00      0.00      +0.05      none      0          216,774 (SIGNOFF PASS)
15     marina_trg       sign-off    extracted     +1.05     0.00      +0.05      none      0          186,389 (SIGNOFF PASS)
16     trg_group        sign-off    extracted     -0.31     -2.21     +0.05      none      0          run 15's layout at 8.0 ns
16     marina_trg       sign-off    extracted     -0.04     -0.07     +0.05      none      0          run 15's layout at 8.0 ns
17     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          222,289 (SIGNOFF PASS, build l)
17     marina_trg       sign-off    extracted     +0.60     0.00      +0.05      none      0          193,717 (build o; gatesim open)
18     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          222,289 (SIGNOFF PASS)
18     marina_trg       sign-off    extracted     +0.60     0.00      +0.05      none      0          193,717 (SIGNOFF OPEN, tool row)
19     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          222,289 (SIGNOFF PASS)
19     marina_trg       sign-off    extracted     +0.60     0.00      +0.05      none      0          193,717 (SIGNOFF OPEN, tool row)
21     trg_group        route       propagated    0.00      0.00      +0.07      none      0          build d, 59.62% placed
21     marina_trg       route       propagated    +0.65     0.00      +0.05      none      0          build d
21     marina_trg       route       propagated    -0.04     -0.04     +0.05      none      33,632     build g, bus on met4-met5
22     trg_group        sign-off    extracted     0.00      0.00      +0.06      none      0          215,793 (SIGNOFF PASS)
22     marina_trg       sign-off    extracted     0.00      0.00      +0.06      none      0          186,142 (SIGNOFF OPEN, tool row)
24     marina_trg       route       propagated    n/a       n/a       n/a        none      91,509     build j, bus held by layer
24     marina_trg       route       extracted     0.00      0.00      +0.07      none      0          178,800 (build p)
25     trg_group        sign-off    extracted     0.00      0.00      +0.06      none      0          215,793 (SIGNOFF PASS)
25     marina_trg       sign-off    extracted     0.00      0.00      +0.05      none      0          179,069 (SIGNOFF OPEN, tool row)
26     marina_trg       route       extracted     0.00      0.00      +0.03      none      0          build a, 960 capture repeaters
26     marina_trg       route       extracted     -0.43     -2.24     +0.04      none      0          build f, few-cell setup repair
26     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          215,799 (SIGNOFF PASS)
26     marina_trg       sign-off    extracted     +0.38     0.00      +0.04      none      0          182,161 (SIGNOFF PASS)
28     marina_trg       sign-off    extracted     +0.38     0.00      +0.04      none      0          timing and clocks only
29     marina_trg_d256  sign-off    extracted     +0.73     0.00      +0.04      none      0          174,400 (build a, layout groups only)
29     marina_trg       sign-off    extracted     +0.47     0.00      +0.04      none      0          build b, timing and clocks only
29     marina_trg_d256  sign-off    extracted     +0.79     0.00      +0.03      none      0          173,301 (build b, 29 passed)
30     marina_trg       final       extracted     0.00      0.00      +0.03      none      0          tree on its rows, clk +0.59, hold cells 1.26%
30     marina_trg_d256  final       extracted     0.00      0.00      +0.04      none      0          tree on its rows, clk +0.67, hold cells 1.55%
31     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          215,799 (SIGNOFF PASS)
31     marina_trg       sign-off    extracted     0.00      0.00      +0.04      none      0          178,601 (SIGNOFF OPEN, tool row)
31     marina_trg_d256  sign-off    extracted     0.00      0.00      +0.05      none      0          176,161 (SIGNOFF PASS)
32     marina_trg       gate-level  n/a           n/a       n/a       n/a        n/a       n/a        run 31's netlists, simulator fault
33     marina_trg_d256  final       extracted     n/a       n/a       n/a        none      0          build b, hold cells 2.73% (over 2%)
33     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          215,799 (SIGNOFF PASS)
33     marina_trg       sign-off    extracted     +0.19     0.00      +0.04      none      0          181,313 (SIGNOFF PASS)
33     marina_trg_d256  sign-off    extracted     +0.38     0.00      +0.04      none      0          174,076 (SIGNOFF PASS)
34     marina_trg       sign-off    extracted     0.00      0.00      +0.02      none      0          build d, slack alone
34     marina_trg_d256  sign-off    extracted     +0.73     0.00      +0.05      none      0          first candidate, DRC m4.7 failed
34     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          215,799 (SIGNOFF PASS)
34     marina_trg       sign-off    extracted     0.00      0.00      +0.05      none      0          181,976 (SIGNOFF PASS)
34     marina_trg_d256  sign-off    extracted     +0.73     0.00      +0.05      none      0          175,364 (SIGNOFF PASS)
35     marina_trg       final       extracted     +0.69     0.00      +0.03      none      0          build a, clock nets at double spacing
35     marina_trg       final       extracted     0.00      0.00      +0.04      none      0          build b, wide pin wires
35     marina_trg       final       extracted     0.00      0.00      +0.03      none      0          build c, vias in pins, not taken
35     trg_group        final       extracted     0.00      0.00      +0.10      none      0          build d, setup margin 2.0 ns
35     marina_trg       final       extracted     0.00      0.00      +0.04      none      0          build f, reset drivers at 16
35     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          215,799 (candidate, SIGNOFF PASS)
35     marina_trg       sign-off    extracted     0.00      0.00      +0.05      none      0          184,258 (candidate, tree row fault)
35     marina_trg_d256  sign-off    extracted     +0.79     0.00      +0.05      none      0          177,649 (candidate, SIGNOFF PASS)
35     marina_trg       final       extracted     0.00      0.00      +0.01      none      0          build h, tree rule back, 8 threads
35     trg_group        sign-off    extracted     0.00      0.00      +0.07      none      0          215,799 (SIGNOFF PASS)
35     marina_trg       sign-off    extracted     0.00      0.00      +0.05      none      0          184,829 (SIGNOFF PASS)
35     marina_trg_d256  sign-off    extracted     +0.76     0.00      +0.02      none      0          178,361 (SIGNOFF PASS)
36     marina_trg       sign-off    extracted     -5.14     -40.93    +0.05      none      0          3.2's layout, scan_en timed in shift
36     trg_group        sign-off    extracted     +0.33     0.00      +0.08      none      0          215,633 (SIGNOFF PASS)
36     marina_trg       sign-off    extracted     +0.67     0.00      +0.05      none      0          185,005 (crossings, then listed)
36     marina_trg_d256  sign-off    extracted     0.00      0.00      +0.05      none      0          175,212 (SIGNOFF PASS)
37     trg_group        sign-off    extracted     +0.33     0.00      +0.08      none      0          215,633 (SIGNOFF PASS)
37     marina_trg       sign-off    extracted     +0.67     0.00      +0.05      none      0          185,005 (SIGNOFF PASS)
37     marina_trg_d256  sign-off    extracted     0.00      0.00      +0.05      none      0          175,212 (SIGNOFF PASS)
38     trg_group        sign-off    extracted     +0.33     0.00      +0.08      none      0          215,633 (SIGNOFF PASS)
38     marina_trg       sign-off    extracted     +0.67     0.00      +0.05      none      0          185,005 (SIGNOFF PASS)
38     marina_trg_d256  sign-off    extracted     0.00      0.00      +0.05      none      0          175,212 (SIGNOFF PASS)
=====  ===============  ==========  ============  ========  ========  =========  ========  =========  ==========================

Records
-------

- First synthesis and the choice of UNITS (run 1)
- Trial placement of both levels (run 2)
- First route of both levels (run 3)
- First full sign-off at both levels (run 4)
- Second full sign-off after the flow fixes (run 5)
- Early input taps against the top's hold buffers (run 6, not taken)
- Closure: inverter H-tree, input hold repaired bit by bit, per-corner partition views (run 7)
- Release sign-off: make signoff from a clean checkout (run 8)
- Scan-output check in the gate-level runs (run 9)
- Release 1.0.1 sign-off: IR drop fed at the strap ends, scan-output check on the top's netlists (run 10)
- Spare cells and the clock trim after routing: the trial builds (run 11)
- Release 1.1 sign-off: spare cells at both levels, clock trim, ECO stage (run 12)
- Release 1.2 sign-off: automatic re-arm as a metal-only change on the 1.1 top (run 13)
- Margins of release 1.1 at their cause: port and reset hold, scan order, SRAM clock leaves, trim bounds (run 14)
- Release 1.3 sign-off: the re-arm in the RTL, from a clean checkout, with the hand-off (run 15)
- Release 1.3 at 8.0 ns: where the 2.0 speed grade fails before any change, by class of path (run 16)
- Closing the 2.0 speed grade: reference register, input hold, strip bound, SRAM supply, gate-level run (run 17)
- Release 2.0 sign-off: make signoff from a clean checkout at 8.0 ns, with the hand-off (run 18)
- Release 2.0.1 sign-off: new tests and the mutants they catch, open rows, power and area by group (run 19)
- Power and area of release 2.0.1 by register group, long bus and cell origin, with the levers of 2.1 (run 20)
- Release 2.1 trial builds: the ring node's gating, the placement's buffering, four capture-bus plans, the lockup
  latches' leaves (run 21)
- Release 2.1 sign-off: make signoff from a clean checkout, with the hand-off, before and after against 2.0.1
  (run 22)
- Release 2.2 starting point: wire estimates against the extraction, the top's hold and clock cells, the capture
  bus's room on met5 (run 23, run 22's build)
- Release 2.2 trial builds: the capture bus on its own met5 tracks, the placement's buffering, the hold mends
  (run 24)
- Release 2.2 sign-off: the release build from a clean clone, with the hand-off, before and after against 2.1, the
  missed targets and the two failing own checks (run 25)
- Release 2.2 sign-off: the capture bus's last three repeaters, the ring reset's removal, the own checks on
  sign-off's extraction, SIGNOFF PASS at both levels (run 26)
- Release 3.0 starting point: the 1 KB macro against the 2 KB from the kit's views, its pins after the bank's
  turn, its supply ring and met4, its timing and power (run 27, no layout)
- Release 3.0 views and tree layers: the top on the partition's hand-off views, the H-tree held to its layers
  through routing (run 28)
- Release 3.0 derivative: the first layouts of ``marina_trg_d256``, on 2.2's partition views and on the hand-off's,
  its first whole sign-off run, and the review's finding on the tree's rows (run 29)
- Release 3.0 tree rows: one definition of the H-tree's rows for the bus plan and the tree's routes, the tree's
  own guides and laid runs, no capture-bus wire within 12 um of the tree on either top (run 30)
- Release 3.0: the release run from a clean clone, the derivative signed off, ``marina_trg`` open on the gate-level
  tool row alone (run 31)
- Release 3.0.1 gate-level failure: sign-off's failing ``capture,scan`` of 3.0's ``marina_trg`` traced at settled
  times to its simulator's shared product of the two reset bypasses (run 32)
- Release 3.0.1: the reset bypasses as kit cells, the west port buffers at their pins, five builds and the release
  run, every level SIGNOFF PASS, the derivative's bus beside the tree open (run 33)
- Release 3.1: the tree's runs kept clear of signal wires by routing blockages, the capture bus off the channels,
  the trim's late bound, the tops on a technology LEF with met3 and met4 holes, five builds and the release run,
  every level SIGNOFF PASS with nothing open for the tree or the bus (run 34)
- Release 3.2: crosstalk, glitches and wire current judged at every level, what they found on 3.1's layouts, the
  strongest drivers' pin wires widened and the reset nets' drivers strengthened, eight builds, a first candidate
  and the release run (run 35)
- Release 3.3: the scan enable timed at sign-off in ``shift`` against both clocks, what that found on 3.2's layout,
  the flow built for it, eight builds, the scan check in CI and the release run (run 36)
- The tree nets' coupling of runs 33 and 34 side by side, for each top (generated)
- Release 3.3.1: ``make signoff`` run to its end on 3.3's layouts, crosstalk read on them, and the tester's
  capture rule that makes hold between the two shift clocks meaningless (run 37)
- Flat timing of run 37 by class of path, and the worst ten paths of each class, for each top (generated)
- Each level of run 37 alone, worst slack by kind of endpoint, for each top (generated)
- Release 3.3.2: ``make signoff`` from a clean checkout, the views that the bus report reads, and the router's
  wall-time limit as the cause of the tops' differences between builds (run 38)
- Own checks, with the bad input each was seen to fail on
