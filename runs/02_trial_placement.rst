Trial placement of both levels
==============================

Both levels went through synthesis, floorplan, scan flop swap, power grid and placement with chain stitching at
full size (``make place-all``), with ideal clocks.

Partition outline
-----------------

On the trial outline of 735 x 545 um the placed, scan-inserted cell area without taps was 204,147 um2, and taps
took 1.67% of the core. For 60% we need a core of 204,147 / (0.60 - 0.0167) = 349,980 um2. Keeping the trial
aspect and snapping to rows and sites gives a die of 700.58 x 519.52 um, which measured 59.84% at placement. The
channels between partitions come out at 29.92 um.

Results
-------

=====================  ==============  ==============
Figure                 trg_group       marina_trg
=====================  ==============  ==============
cells after synthesis  13,629          5,175 + 13 macros
cells at placement     14,778 + taps   15,061 + taps
setup WNS, ss          +0.30 ns        +0.50 ns
hold WNS, ff           +0.09 ns        +0.01 ns
utilization            59.84%          60.52% (macros in)
=====================  ==============  ==============

The top gained about 9,900 repair buffers on the long nets across the bank (capture bus, delay-line write and
read data). A first ``repair_design`` pass left about 600 slew violations on the nets over the bank, and a second
pass cleared them.

Worst paths
-----------

- Partition: a scan lockup latch to ``scan_out`` (+0.30 ns), then functional paths with more slack.
- Top: ``capture_in`` into ``u_capture_west`` (+0.50 ns), then SRAM read data into ``read_data_stage``
  (+0.57 ns), then the sequencer's level into its count.

Neither level is near the 5% margin (-0.45 ns), so no RTL change followed. The clock tree is not built yet, so
skew and insertion delay are not in these figures.
