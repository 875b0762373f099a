Release 3.0: the H-tree on its own rows, clear of the capture bus
=================================================================

The capture bus kept 12 um from the tree's nominal heights, but the tree's guides came from the global router's
own route lifted to met4 and met5, and the detailed router put the tree's met5 runs wherever it liked. On the build
before this run the report found, among others::

    FAIL tree-layers marina_trg capture_bus_180_0: 763.2 um on met5 within 3.4 um of clock_branch_west_local_1_out, against a clearance of 12 um
    FAIL tree-layers marina_trg_d256 capture_bus_191_0: 704.8 um on met5 within 10.2 um of clock_branch_west_local_1_out, against a clearance of 12 um
    FAIL tree-layers marina_trg_d256 clock_root_west_out: 479.1 um on met5 more than 1 route row off its row clk_middle at 1116.9 um

The derivative's root ran to the west hub at 1,208.7 um, 94 um above its row, and ``u_group2``'s ``clk`` pin
(1,389.58 um) lies 0.69 um from a strap, so no met5 wire can run at its height.

Fix
---

- One definition of the tree's rows (``tree_rows`` in ``flow/common.tcl``) serves the bus plan at placement and the
  tree's routes: the partitions' ``clk`` and ``ring_clk`` pins, the die's middle, the middle of the ``clk`` and of
  the ``ring_clk`` pins, the ring clock's trunk (5 um above the core's edge) and each top's trunk rows. Each takes the
  strap-free met5 track nearest it. The placement writes them to ``clock_rows.txt``.
- The bus keeps 12 um from the global-route row of each track and the row on either side. West of each branch end
  the partition's feed, the local feed and the ring tap run side by side, two with double spacing, which one row's
  two tracks cannot hold.
- Each tree net gets guides of the tree's own layout in place of the router's, and the global router keeps the
  rows back on met5 along the runs.
- Guides alone did not hold the rows. Given the tree's guides, the detailed router still ran the root's runs 17 um
  off their row on ``marina_trg``, as a first net or not, and with the nets typed as signals. Runs laid as routed
  wire off the manufacturing grid were taken up and routed anew. Each run is now laid as fixed wire on a free track
  of its rows before detailed routing, from a cell inside its outer pins, with its ends on the vertical layer's
  tracks. After routing each run is cut back to the router's outermost joins, and the changed nets are routed again:
  the router's vias lie off the tracks, and runs laid to the pins left 19, then 8, dead ends in ``check_wiring``.

Chosen tracks (``clock_rows.txt``):

=======================  ==================  ==================  ==================  ==========
Row                      Height (um)         Track, marina_trg   Track, derivative   Route row
=======================  ==================  ==================  ==================  ==========
``u_group0/clk``         290.70              290.7               290.7               42
``u_group0/ring_clk``    294.10              294.1               294.1               42
``u_group1/clk``         840.14              841.5               841.5               121
``u_group1/ring_clk``    843.54              844.9               844.9               122
``u_group2/clk``         1,389.58            1,388.9             1,395.7             201, 202
``u_group2/ring_clk``    1,392.98            1,392.3             1,395.7             201, 202
``u_group3/clk``         1,939.02            1,939.7             1,939.7             281
``u_group3/ring_clk``    1,942.42            1,943.1             1,943.1             281
die's middle             1,165.0, 1,115.0    1,164.5             1,116.9             168, 161
``clk`` middle           1,114.86            1,113.5             1,116.9             161
``ring_clk`` middle      1,118.26            1,113.5             1,116.9             161
ring trunk               10.44               11.9                11.9                1
trunk (derivative)       22.0                n/a                 22.1                3
=======================  ==================  ==================  ==================  ==========

Results
-------

``make route-all THREADS=8`` rebuilt the partition and both tops (detailed routing 227 s and 203 s). The partition's
``final.def`` is byte for byte the release's. ``make tree-layers``::

    marina_trg: all 88 nets  met4 10,170.1  met5 10,721.3  off met4 and met5 160.9  beyond a pin 3.7  off row 87.9 um
    tree-layers marina_trg: FAIL, 6 faults of the tree's layers, rows or clearance to the capture bus
    marina_trg_d256: all 90 nets  met4 10,256.5  met5 10,031.6  off met4 and met5 148.0  beyond a pin 0.0  off row 104.4 um
    tree-layers marina_trg_d256: FAIL, 7 faults of the tree's layers, rows or clearance to the capture bus

No capture-bus wire runs within 12 um of a tree wire on either top (before: 8 and 18 such faults), and every long
run lies on its row. Met5 off the rows fell from 3,411.6 to 87.9 um (``marina_trg``) and from 2,623.8 to 104.4 um.
What is left is short: the ring clock's trunk (30.2 and 26.4 um) and root (30.1 and 43.0 um), whose laid runs are
too short to lay or were cut away, and pieces of 2.5 to 12.3 um at ring taps, two partition feeds, the east root and
the derivative's trunk. ``ring_branch_1_out`` keeps 3.7 um of met3 away from its pins on ``marina_trg``, as 2.2's
layout did.

Before and after (before: the build that this run started from; timing from the final stage's log, clocks from
``make check-clocks`` in ``func``, hold cells from ``make check-hold-buffers``):

=================================================  =====================  =====================
Figure                                             marina_trg             marina_trg_d256
=================================================  =====================  =====================
Setup ``clk`` at ss, ff (ns)                       +0.604, +2.581 /       +0.725, +2.738 /
                                                   +0.588, +2.577         +0.671, +2.763
Setup ``ring_clk`` lockup latch at ss, ff          met / 0.000 (borrows)  met / 0.000 (borrows)
Hold at ss, ff (ns)                                +0.237, +0.029 /       +0.170, +0.033 /
                                                   +0.155, +0.030         +0.197, +0.039
``clk`` insertion at ss, ff (ns)                   4.689, 1.742 /         4.671, 1.735 /
                                                   4.444, 1.683           4.522, 1.698
``clk`` skew at ss, ff (ns)                        0.515, 0.175 /         0.624, 0.223 /
                                                   0.425, 0.184           0.491, 0.189
``ring_clk`` skew at ss, ff (ns)                   0.321, 0.100 /         0.205, 0.096 /
                                                   0.389, 0.157           0.294, 0.116
``clk`` tap spread at ss, ff (ps)                  50, 19 / 70, 25        54, 20 / 36, 11
``ring_clk`` tap spread at ss, ff (ps)             74, 27 / 72, 23        75, 29 / 56, 20
Hold cells                                         2.04% (985) /          0.90% (413) /
                                                   1.26% (594)            1.55% (719)
Bus tracks free of straps, clear of the tree       491, 393 / 491, 374    468, 375 / 468, 351
Router DRC, antenna, wiring faults (final)         0, 0, 0 / 0, 0, 0      0, 0, 0 / 0, 0, 0
=================================================  =====================  =====================

Every target met before is met after, and ``marina_trg``'s hold cells, 2.04% against the 2% target before, came in
at 1.26% on this placement. The final stage's worst setup is now the ring node's lockup latch at 0.000 ns on both
tops, the latch that borrows time and meets exactly. The hold at ff of 0.030 ns (``marina_trg``) stands at the flow's
margin, as before (0.029 ns). The bus's tracks lie farther from their pins (62.2 against 54.7 um on average for
``marina_trg``, 71.6 against 67.0 um for the derivative).

Not run
-------

- Sign-off's groups were not run on this build, nor the own checks other than ``check-clocks``,
  ``check-hold-buffers``, ``tree-layers`` and the cases, and each top was built once, so the moves in skew and hold
  cells are one placement's.
- ``make tree-layers`` still fails on both tops, on the short pieces above. The ring clock's trunk and root need
  runs that the router joins, or a rule for runs shorter than two cells.
