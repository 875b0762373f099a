Power and area of release 2.0.1
===============================

Release 2.1 recovers power and area at 8.0 ns in the outline, pins and function of 2.0.1. This record is its
starting point, measured on run 19's build (the release 2.0.1 layouts and sign-off reports) without a new layout.
The power figures are sign-off's, at tt in ``func`` on the workload, as ``make power-area`` splits them. Its new
section groups the registers by name, with the activity that sign-off's power run annotated, and shares the power
of every clock buffer and clock gate out over the clock pins below it. The long buses were traced with
``scripts/bus_repeaters.py`` on the routed top.

Registers clocked in every cycle
--------------------------------

Clocked, enable and changes are per ``clk`` cycle and averaged over a group's bits. A group without an enable
loads in every cycle in which it is clocked. The tree column is the group's share of the clock network.

Partition (``trg_group``, 7.108 mW, of which 2.844 mW clock network and 3.489 mW flip-flops):

================================  ====  =======  ======  =======  =======  =======  =======
Group                             Regs  Clocked  Enable  Changes  Regs mW  Tree mW  Sum mW
================================  ====  =======  ======  =======  =======  =======  =======
``g_column.sample_register``      256   100%     none    16.0%    1.671    0.918    2.589
``u_ring_node.cfg_data``          64    100%     0.1%    0.01%    0.394    0.213    0.607
``u_ring_node.read_hold``         64    100%     0.0%    0.00%    0.394    0.203    0.597
``u_ring_node.read_data``         64    100%     none    0.01%    0.318    0.217    0.535
``u_term_plane.term``             24    100%     none    0.33%    0.142    0.081    0.223
``g_unit.u_unit.in_range``        14    100%     none    1.28%    0.074    0.054    0.128
``g_unit.u_unit.equal``           14    100%     none    0.30%    0.070    0.054    0.124
``u_ring_node.cfg_address``       8     100%     0.1%    0.01%    0.049    0.024    0.073
``ring_clk`` registers            257   20%      0-17%   0-5%     0.323    0.170    0.491
configuration, 3,688 registers    3688  0%       gated   0%       0.001    0.642    0.643
spare flip-flops                  48    100%     none    0%       0.243    0.179    0.422
================================  ====  =======  ======  =======  =======  =======  =======

The three groups of the ring node's ``clk`` side that 2.0 added (``cfg_data``, ``read_data``, ``read_hold``,
with ``cfg_address``) take 1.812 mW, a quarter of the partition, and load a value that is used in under 0.1% of
cycles: ``cfg_data`` and ``cfg_address`` at the edge that raises a write or read strobe, ``read_hold`` one cycle
after a read strobe, and ``read_data`` loads in every cycle but is used only in the cycle after a read strobe.
On the workload no read request reaches the partitions, so the enables of ``read_hold`` never rise. The
configuration registers are already gated. Their 0.642 mW is the clock tree up to their 66 gates, which runs
whatever the gates pass. The input copies and the unit results are the pipeline, which loads in every cycle by
function.

Top (``marina_trg``, 226.077 mW, of which 11.343 mW clock network and 14.02 mW registers):

=====================================  ====  =======  ======  =======  =======  =======  =======
Group                                  Regs  Clocked  Enable  Changes  Regs mW  Tree mW  Sum mW
=====================================  ====  =======  ======  =======  =======  =======  =======
``u_delay_line.read_data_stage``       288   100%     none    29.6%    1.924    1.810    3.734
``u_capture_east.bus_out``             320   100%     none    50.0%    2.290    1.277    3.567
``u_capture_west.bus_out``             320   100%     none    50.0%    2.268    0.979    3.247
``u_delay_line.sample_write_data``     256   100%     none    33.5%    1.728    1.357    3.085
``u_delay_line.trace_data_out``        256   100%     none    32.6%    1.720    1.314    3.034
``sample_stage``                       256   100%     none    33.5%    1.765    0.814    2.579
``u_sequencer.setting_current``        65    100%     none    0.00%    0.373    0.346    0.719
``u_ring_node`` ``clk`` side           80    100%     0.1%    0.01%    0.464    0.353    0.818
=====================================  ====  =======  ======  =======  =======  =======  =======

The data path (stations, input stage, write, read and trace registers) changes in a third to a half of all
cycles on the workload's random data and loads by function. Below 10% are the ring node's ``clk`` side (as in
the partition, 0.818 mW), the sequencer's copy of the current level's setting (0.719 mW, loaded in every cycle
from a multiplexer on the next level, which the sequencer's single-cycle loop uses), the timestamp and small
counters. The SRAMs' clock pins take 0.465 mW of the tree and the partition pins 0.319 mW.

Long buses
----------

``scripts/bus_repeaters.py`` traces each bit from its driver register to its load register through every buffer
and inverter, on run 19's routed top, with sign-off's power per instance and its timing at ss in ``func``.

==============================  ====  =========  =====  ===========  ===========  ========  ==============
Bus                             Bits  Repeaters  Per    Repeaters    Of which     Routed    Setup slack
                                                 bit    (mW)         switching    on met5   at ss (ns)
==============================  ====  =========  =====  ===========  ===========  ========  ==============
capture, station to station     320   2,114      4-13   24.72        21.28        21%       2.650
partitions' ``sample_out``      256   897        1-9    4.98         4.14         21%       2.569
read data, macro to stage       288   0          0      0            0            0%        2.527
read stage to trace outputs     285   1,210      0-12   3.99         3.21         22%       3.146
==============================  ====  =========  =====  ===========  ===========  ========  ==============

=====================  ==============  ========================================  ============  ===========  ============
Bus                    Per bit (min,   Main cells                                Stage (um,    Worst slew   Smallest
                       median, max)                                              median, max)  at ss (ns)   plan
=====================  ==============  ========================================  ============  ===========  ============
capture                4, 6, 13        468 inv_8, 274 inv_12, 192 buf_2,         447, 1,353    0.669        640
                                       173 buf_8, 135 inv_4
``sample_out``         1, 3, 9         154 inv_8, 152 buf_2, 147 inv_2,          222, 902      0.646        249 on met5,
                                       108 buf_8, 88 inv_6                                                   279 as routed
read data              0, 0, 0         none                                      8, 9          0.003        0
read stage to trace    0, 4, 12        199 buf_2, 170 inv_2, 141 inv_4,          160, 959      0.648        184 on met5,
                                       126 inv_6, 112 buf_8                                                  230 as routed
=====================  ==============  ========================================  ============  ===========  ============

The slew limit is the constraints' 0.75 ns, and the worst load on any of these nets is 287 fF against the
drivers' 661 fF. The smallest plan keeps 20% of the slew and load limits and 1 ns of setup at ss with repeaters
only in the logic column and the column gaps, the capture and trace plans with their first registers upsized to
``sdfxtp_4``. The read data needs none: each read register stands at its macro's pins.

The capture bus's repeaters are mostly large inverters from setup repair (1,393 ``rebuffer``, 534 slew
repairs, 187 antenna buffers): 468 ``inv_8``, 274 ``inv_12``, 173 ``buf_8``. They sit in the west strip (504),
the channels between partitions (158), the logic column (359), the column gaps (886) and the east region (207).
A bit's route is 3,536 um at the median against 2,942 um between its registers, and only 21% of the bus's wire is
on met5, 30% on met1 and 31% on met3, so its extracted wire averages 0.81 ohm/um where met5 has 0.018.
The placement and the tree stage estimate every signal wire as met1 (the platform's wire setting, 0.89 ohm/um),
so their repairs buffered the bus as a met1 wire, and the router then used the rows between the buffers. The
top's timing-driven placement alone added 45,721 um2 of buffers and sizing on its way (44,085 um2 at overflow
0.3) and reported -1.85 ns on that estimate.

The bus is far from its limits: 2.65 ns of setup slack on the worst bit, and worst slew 0.67 ns against 0.75.
On met5 a bit is about 52 ohm and 260 to 500 fF from station to station. Its limits then are slew (0.75 ns in
the constraints) and the drivers' load limits (103 fF for ``sdfxtp_1``), not timing. The script's smallest plan
that keeps 20% of the slew and load limits and 1 ns of setup upsizes the west station to ``sdfxtp_4`` and puts a
``buf_8`` in the logic column and in the second column gap, 640 repeaters with 4.7 ns of slack, on a met5 route.
That saves 3.1 mW of the repeaters' own power and pin load. Most of the 21.3 mW of switching is the wire, so a
straight met5 route, shorter and with less capacitance per um than the routes of run 19 (0.168 fF/um extracted),
would save more. Of the 685 met5 tracks across the die 436 are free of straps, and the capture bus needs 320 of
them, so the sample and trace buses stay on their routes through the row gaps.

Partition area
--------------

The partition's placed utilization is 61.29% of its 350,728 um2 core without spare cells, measured on the placed
layout with taps (the floorplan check). The placed cells by origin:

==========================================================  ============  ========
Cells                                                       um2           % core
==========================================================  ============  ========
synthesized netlist with its scan flip-flops, as sized      201,205       57.37
(of which scan flip-flops over their plain counterparts)    (25,743)      (7.34)
timing-driven placement's buffers                           6,800         1.94
tap cells                                                   5,793         1.65
port buffers                                                966           0.28
lockup latches                                              188           0.05
total                                                       214,952       61.29
==========================================================  ============  ========

The ring node's 136 flip-flops that 2.0 added (``cfg_address``, ``cfg_data`` and ``read_data``) take 4,294 um2
with scan, 1.22 points. ``read_hold`` was there before and takes another 2,322 um2. Synthesis upsizing is small:
the synthesized netlist has 469 um2 (0.3%) above the smallest drive of each cell's function at 8.0 ns, and 457
um2 at 9.09 ns in release 1.3. The final partition has 12,558 um2 above it, 6,912 um2 of that in the clock tree's
``clkbuf_16``, of which 229 drive the 66 gated configuration branches, which toggle only on a write.

The timing-driven global placement buffers and sizes twice on its way (overflow 0.3 and 0.18), on the
placement's wire estimate, and keeps what it added: 7,118 and 185 um2 in run 19 (6,800 um2 of new buffers, the
rest resizing), 2.08 points of the 61.29%. The placement's own repair and the tree stage's timing repair, run on the
final places, add most of it back: a trial of the new ring node without the placement's buffering gave 59.38% at
placement and 63.24% after the tree, against 60.32% and 63.35% with it (run 21).

Levers
------

=========================================  =============  ============  =============================================
Lever                                      Partition      Top           Cost and risk
=========================================  =============  ============  =============================================
Gate the ring node's ``clk`` copies on     up to 1.8 mW   up to 0.8 mW  a clock gate each, gated branches in the
their strobes                                                           tree, gate enable timing at 8.0 ns
Drop ``read_hold`` and ``cfg_data``        4,644 um2      small         read data must stand still until the ring
                                                                        side has taken it; 64 more crossing bits
Gate the ring node's ``ring_clk`` enable   2,170 um2,     small         three gates a node, ``ring_clk`` gated
registers (``data``, ``hold_*``,           about 0.2 mW                 branches
``held_*``)
Planned capture-bus repeaters on met5                     3 mW or more  slew, load and antenna limits at ss; met5
                                                                        tracks between the straps
Sequencer setting copy loaded only on a                   0.7 mW        an enable from the next-state logic of the
level change                                                            single-cycle loop
Spare flip-flops off the tree              0.42 mW        0.22 mW       an ECO must then reconnect the clock
Smaller buffers on the gated branches      3,600 um2                    routed area only; insertion delay and skew
                                           routed                       of the configuration branches
Placement's own buffering left out         2.1 points                   moves the buffers to the tree stage
=========================================  =============  ============  =============================================

Not run
-------

- No layout was built for this record. The trial figures at placement in the last section come from trial
  builds of the changed RTL, described in the next record.
- The activity comes from sign-off's run without cell delays, so glitch power is left out, and the four
  partitions count at ``u_group0``'s activity.
