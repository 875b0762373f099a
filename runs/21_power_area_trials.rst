Release 2.1 trial builds
========================

These builds tried the levers of run 20 on full layouts of both levels at 8.0 threads, each from the RTL and flow
named below and an empty stage folder or the stages of the build before it. Figures are the flow's own reports
up to routing, ``make check-floorplan`` and ``make check-hold-buffers`` on the build, and sign-off's power on the
workload where a row gives one (``signoff run ... --only power``; at the top that run counts the partitions only by
their Liberty, so the top's figure adds four times the partition's).

======  =============================================  ==========  ==========  ==========  ==========  ===========
Build   Change                                         Placed      Routed      Partition   Top         Top hold
                                                       partition   partition   mW          mW          cells
======  =============================================  ==========  ==========  ==========  ==========  ===========
run 19  release 2.0.1                                  61.29%      65.0%       7.108       226.08      1.89%
a       gates on the ring node's copies,               60.32%      63.09%
        ``read_hold`` dropped
b       a, placement's own buffering left out          59.38%      (a)
c       a, only its second buffering kept              60.26%
d       a, ``cfg_data`` dropped as well                59.62%      62.25%      5.252       217.64      1.73%
e       d, capture bus planned with three ``buf_6``    59.62%      62.25%      5.252       218.92      2.65%
f       e, planned nets kept from the repairs until    59.62%      62.25%      5.252       220.45      1.65%
        global route
g       d, four planned places, nets held to met4 and                                                  1.80%
        met5
h       g, the bits' via stacks spread along x, the                                                    4.33%
        driver's net free
i       d, lockup latches kept within a slew bound     59.62%      62.41%      5.262       217.66      1.98%
        (the release, run 22)
======  =============================================  ==========  ==========  ==========  ==========  ===========

(a) Taken to the tree stage only. The flow's own utilization after the tree, spare cells and taps included, was
63.24% in build b and 63.35% in build a.

Ring node
---------

Build a gated the node's ``clk`` copies (``cfg_address`` and ``cfg_data`` on the request's rising edge,
``read_data`` on the read strobe), dropped ``read_hold`` and gated the ``ring_clk`` enable registers. Synthesis gave
4,201 um2 less at the partition (the ring node's flip-flops 12,446 um2 less, the read multiplexer mapped to other
cells for 1,000 um2 more), and the partition placed at 60.32%, still over the 60.0% aim: the timing-driven
placement's own buffering came out 1,256 um2 larger than in run 19 (8,559 against 7,303 um2). Build d also dropped
``cfg_data``, since the held data stands still while the request is high and the configuration registers can take
it from the ring-side register, as they did in 1.3. That placed at 59.62% and routed at 62.25% with routing clean,
and the partition drew 5.252 mW against 7.108. The bench passed its 26 runs at 8.0 and 9.09 ns on this RTL, and the
final netlists of both levels of build e (whose partition is build d's, byte for byte) were proved equal to the
RTL.

Builds b and c measured the placement's buffering on build a's RTL. Without it the partition placed at 59.38% and
had 63.24% after the tree in the flow's own count, against 60.32% and 63.35% with it, so the tree stage's repair
adds back what the placement left out. Keeping only its second pass gave 60.26%. This was not taken: it moves the repair from one stage to the
next, and build d meets the aim on the RTL alone.

Capture bus
-----------

Build e placed a ``buf_6`` per bit in the logic column and in each column gap before global placement and left
the repairs free. The repairs, which estimate every wire as met1, buffered the planned bits again: 1,930 repeaters at
placement and 2,727 on the routed bus (9 a bit), and the top drew 1.28 mW more than build d. Its input bits also
took 358 port buffers resized to delay cells, and the top's hold cells rose to 2.65% of its cell area.

Build f kept the planned buffers and their nets from the repairs until global route. At placement the bus had 1,285
repeaters, four a bit, the fourth beside the west station for its load limit. Once free, on the global routes, 981
slew repairs and 197 antenna buffers came back (2,145 on the routed bus), the router again took 47% of the planned
nets on met1, and the top drew 2.81 mW more than build d.

Builds g and h held the planned nets to met4 and met5 with the router's own layer range, which its estimates also
keep to, and ended each long stage on a ``buf_8`` or ``buf_12`` input for the antenna rule (``buf_12`` in the logic
column, ``buf_8`` in each gap, ``buf_12`` 80 um ahead of the east station). The bus then ran 90% on met4 and met5,
but detailed routing did not converge::

    build g: [INFO DRT-0199]   Number of violations = 528545.  (first pass)
             [INFO DRT-0199]   Number of violations = 33632.   (last pass)
             [INFO ANT-0002] Found 715 net violations.
    build h: [INFO DRT-0199]   Number of violations = 27266.   (last pass)
             [INFO ANT-0002] Found 682 net violations.

Most of build g's violations were shorts on met5 (16,991) and met4 (10,122) at the repeater columns (x 800 to 1,000,
1,400 to 1,500 and 2,000 to 2,100 um) and in the west strip (4,414 below x 100 um). Spreading the bits' via stacks
along x and leaving the driver's net free in build h moved them little. With 436 met5 tracks free of straps and 320
bits to carry, the bus needs its own tracks between the straps and room for its via stacks at each column. That is
left for a later release. Release 2.1 keeps the bus as in 2.0.1, and meets the top's power target without it.

Lockup latches
--------------

Build d's partition failed sign-off's clock-pin slew (``clocks``, 10 of 4,398 pins over 150 ps at tt, the worst
``scan_lockup_7/GATE_N`` at 174.7 ps). The tree stage had taken three lockup latches straight onto one leaf of seven
input-register flip-flops, since that brought their opening edges nearest the mean arrival. The latches now take only a leaf,
with or without their small clock buffer, that keeps every clock pin on it within a slew bound on the placement's
estimate at ss, and the least slew where none does (build i). At the tree's own bound of 0.18 ns no leaf
qualified, since the estimate puts the leaves themselves at 0.19 to 0.20 ns, and every latch fell back to the
least slew, opening up to 0.21 ns before the mean. The bound is therefore sign-off's 150 ps at tt carried to the
estimate at ss, about 0.24 ns (the failing leaf read 0.306 ns there for 174.7 ps at sign-off). Each latch then
took a leaf through its clock buffer, within 0.07 ns of the mean, and no two shared one leaf without it.

Not run
-------

- Builds a to h had no full sign-off. Build d's sign-off with ``--record`` was stopped after the partition's
  clock-pin slew failure, and its figures were not kept.
- No mutant, gate-level or IR drop check ran on these builds.
