First route of both levels
==========================

Both levels went through the clock trees, global and detailed routing, antenna repair, fill and GDS for the first
time (``make route-all``, 8 threads, about 73 s for both levels). The top used the scripted H-tree and the
partition views written from the routed partition.

Results
-------

======================================  =====================  =====================
Figure (flow reports, extracted wires)  trg_group              marina_trg
======================================  =====================  =====================
standard cells                          15,395                 15,523
utilization                             62.2%                  60.8% (macros in)
setup WNS, ss / ff                      +0.258 / +0.993 ns     +0.948 / +2.959 ns
hold WNS, ss / ff                       +0.178 / +0.095 ns     +0.287 / +0.099 ns
global-route overflow                   none                   none
router DRC violations                   0                      0
antenna violations                      0                      0
hold buffers                            77 (0.17%)             2,050 (7.46%)
======================================  =====================  =====================

The clock figures at ss were an insertion delay of about 5.57 ns, partition ``clk`` pins within 35 ps, ``ring_clk``
pins within 31 ps, top port registers within 0.158 ns of the top's mean and partition port registers within
0.167 ns of the partition's.

What it decided
---------------

- The west capture station had been placed in the column gaps and its input paths failed by 0.34 ns at placement.
  The capture stations and the SRAM data registers are now placed beside their pins by script.
- The four partition taps first arrived 90 to 97 ps apart after route. Double spacing on the nets to the
  partition pins brought that to 35 ps.
- The top's hold buffers sit on the port paths (``capture_in``, ``sample_in``, ``capture_out``). The port budgets
  count from the registers' mean clock arrival with 5% derates and no common-path credit, so every port bit needs
  0.15 to 0.25 ns of hold delay at ff. Skewing the port taps by 0.15 ns cut the share to 5.5% but spread the top's
  registers to 0.70 ns and was taken back. This stays open.
- The ``rst_n`` bound of the func SDC did not allow for the mean clock arrival that its input delay counts from,
  and was mended.
