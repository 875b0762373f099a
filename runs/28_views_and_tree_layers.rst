Release 3.0 start: one set of partition views, and the H-tree held through routing
===================================================================================

Two flow changes come ahead of the derivative top, which reuses the released partition and builds its own H-tree:

- The top was built and signed off on partition views timed on the layout tool's own extraction, while the hand-off
  delivered views timed on OpenROAD's extraction of the final DEF. Each corner's view is now written once, in a
  session of its own on that corner's OpenROAD extraction (``final_CORNER.spef``), and the tops, sign-off and the
  hand-off all read the same files.
- The H-tree's nets were held to met4 and met5 in the tree stage only. The flow now finds them in every stage by
  query (fixed buffers and inverters from an input port to the taps and partition clock pins), holds them, gives
  them guides of their own at global route and in the trim's rounds, and routes them first. ``make tree-layers``
  reports their routed length by layer and fails on wire off their layers beyond one global-route cell (6.9 um) of
  a pin, which is where their guides allow the lower layers for the way into the pin.

The build started from a copy of run 26's build. ``make route-all`` at 8 threads took 343 s. The partition's stages
ran again, since the shared flow scripts changed, and gave the same layout: ``final.def`` and ``9_final.odb`` are
run 26's byte for byte, and ``final.gds`` differs only in its time stamps (KLayout's layout comparison finds them
identical). The top ran from synthesis, because the RTL and constraints of the derivative's first commits give its
macros new instance paths, so its figures move as they do from one placement to the next.

Partition views
---------------

The new views are byte for byte run 26's hand-off views. Against the views that run 26's top was built on, each arc
moved as below, read at 0.2 ns on the clock and data pins and 0.01 pF on the outputs (other points within 2 ps).
A negative setup or hold figure means that the new view asks less of the top.

================  ====================  ============  ==================  ==================  ==================
Arc               Pins                  Clock         ss (ns)             tt (ns)             ff (ns)
================  ====================  ============  ==================  ==================  ==================
clock-to-output   ``sample_out``        ``clk``       -0.088 to +0.085    -0.023 to +0.073    -0.010 to +0.049
clock-to-output   ``term_out``          ``clk``       -0.060 to +0.038    -0.003 to +0.043    +0.003 to +0.030
clock-to-output   ``scan_out``          ``clk``       +0.008 to +0.030    +0.016 to +0.034    +0.011 to +0.025
clock-to-output   ``sample_valid_out``  ``clk``       -0.000 to +0.007    +0.024 to +0.025    +0.018 to +0.019
clock-to-output   ``ring_out``          ``ring_clk``  -0.033 to -0.007    -0.010 to +0.002    -0.004 to +0.003
clock-to-output   ``ring_out_valid``    ``ring_clk``  -0.002 to -0.001    +0.003 to +0.004    +0.004 to +0.004
clock-to-output   ``scan_ring_out``     ``ring_clk``  -0.019 to -0.008    -0.004 to +0.002    +0.000 to +0.003
setup             ``sample_in``         ``clk``       -0.108 to +0.008    -0.071 to +0.000    -0.043 to +0.001
setup             ``sample_valid_in``   ``clk``       -0.052 to -0.040    -0.031 to -0.029    -0.021 to -0.020
setup             ``scan_in``           ``clk``       -0.013 to +0.011    -0.018 to -0.004    -0.012 to -0.003
setup             ``scan_en``           ``clk``       -0.094 to -0.051    -0.062 to -0.027    -0.038 to -0.018
setup             ``rst_n``             ``clk``       -0.062              -0.035              -0.023
setup             ``ring_in``           ``ring_clk``  -0.016 to -0.010    -0.015 to -0.012    -0.012 to -0.010
setup             ``ring_in_valid``     ``ring_clk``  -0.012 to -0.010    -0.013 to -0.012    -0.010
setup             ``scan_ring_in``      ``ring_clk``  -0.013 to -0.011    -0.013 to -0.012    -0.010
setup             ``scan_en``           ``ring_clk``  -0.123 to -0.049    -0.051 to -0.022    -0.028 to -0.015
setup             ``cfg_rst_n``         ``ring_clk``  -0.026 to -0.024    -0.007 to +0.005    -0.003 to +0.005
setup             ``ring_rst_n``        ``ring_clk``  -0.007 to -0.005    -0.003 to +0.005    -0.002 to +0.004
hold              ``sample_in``         ``clk``       -0.008 to +0.107    +0.002 to +0.068    +0.004 to +0.042
hold              ``sample_valid_in``   ``clk``       +0.042 to +0.053    +0.033 to +0.034    +0.023
hold              ``scan_in``           ``clk``       -0.012 to +0.014    +0.005 to +0.020    +0.004 to +0.013
hold              ``scan_en``           ``clk``       +0.059 to +0.067    +0.049 to +0.054    +0.034 to +0.035
hold              ``rst_n``             ``clk``       +0.046              +0.039              +0.026
hold              ``ring_in``           ``ring_clk``  +0.011 to +0.016    +0.014 to +0.016    +0.011 to +0.012
hold              ``ring_in_valid``     ``ring_clk``  +0.011 to +0.012    +0.013 to +0.014    +0.010 to +0.011
hold              ``scan_ring_in``      ``ring_clk``  +0.012 to +0.013    +0.014              +0.011
hold              ``scan_en``           ``ring_clk``  +0.010 to +0.020    +0.005 to +0.011    +0.001 to +0.009
hold              ``cfg_rst_n``         ``ring_clk``  +0.033 to +0.044    +0.021 to +0.025    +0.014 to +0.016
hold              ``ring_rst_n``        ``ring_clk``  -0.010 to +0.017    -0.002 to +0.009    +0.001 to +0.008
================  ====================  ============  ==================  ==================  ==================

The clock latency of the partition's ``clk`` pin grew by 0.020 to 0.026 ns at ss (maximum path), 0.025 to 0.034 ns
at tt and 0.017 to 0.024 ns at ff. The layout tool's extraction read the partition's data nets lighter or heavier
bit by bit, which is why clock-to-output moves both ways within one bus. At ff the new views ask up to 0.042 ns more
hold at the sample inputs; the top met it with fewer hold cells than run 26 (below).

H-tree layers
-------------

The table gives the tree's nets in the final DEF by layer (``make tree-layers``). Run 26's layout is read with the
same script. Its global route had put the tree's runs on lower layers (guide runs longer than one cell: met1
1,387 um, met2 338 um, met3 1,366 um), and two nets kept met3 jogs away from their pins at the end. With the tree's
own guides no run below met4 is left in the guides.

========================  ====================  ====================
Figure                    Run 26                Run 28
========================  ====================  ====================
Tree nets                 82                    85
met1, met2, met3          50.8, 44.8, 71.3 um   56.8, 48.1, 68.0 um
met4                      11,088.0 um           11,036.5 um
met5                      10,632.8 um           10,674.3 um
Off met4 and met5         166.8 um              172.8 um
Beyond 6.9 um of a pin    14.1 um on 2 nets     0
``make tree-layers``      FAIL                  PASS
========================  ====================  ====================

Run 26's two faults::

    FAIL tree-layers marina_trg ring_root_out: 10.5 um on met3 beyond 6.9 um of its pins
    FAIL tree-layers marina_trg clock_branch_west_1_out: 3.7 um on met3 beyond 6.9 um of its pins

``make tree-layers-case`` moved ``clock_branch_west_local_2_out``'s longest met5 wire (782.3 um) to met3 in a copy
of the final DEF, and the report failed on it as it must.

Before and after
----------------

Sign-off ran ``--only timing,clocks`` on the rebuilt top (8 groups passed). The own checks ran on the same build.

========================================  =================  =================
Figure                                    Run 26             Run 28
========================================  =================  =================
Setup, top (sign-off)                     +0.377 ns          +0.384 ns
Hold, top (sign-off)                      +0.036 ns          +0.040 ns
Hold cells, top                           1.70% (816)        1.48% (710)
Top cell area (``check-hold-buffers``)    180,247 um2        179,986 um2
``clk`` skew at ss                        0.464 ns           0.534 ns
``ring_clk`` skew at ss                   0.616 ns           0.272 ns
Insertion delay at ss and ff              4.594, 1.736 ns    4.737, 1.756 ns
Partition tap spread at ss and ff         46, 14 ps          56, 20 ps
Port registers, top at ss                 0.255 ns           0.232 ns
Flat, worst hold at ff                    +0.039 ns          +0.041 ns
========================================  =================  =================

Every 2.2 target in the table is still met. The ``clk`` skew rose by 0.07 ns: the latest pins are the logic
column's (``clock_tap_logic_2`` 0.234 ns after its aim, which the trim leaves, since its one delay cell of 0.48 ns
would land it farther off), and the earliest an SRAM ``clk0`` at 4.203 ns. The ``ring_clk`` skew fell from 0.616 to
0.272 ns on this placement; why its gated ring-node branch came out nearer the others was not examined. ``check-flat``, ``check-hold-buffers``,
``check-clocks`` and the flow gate passed.

Not run
-------

- Sign-off's other groups, power and area by group, the hand-off check and the rest of the own checks were not run
  on this build, and the top was built once, so the move in skew and hold cells is one placement's.
- The derivative top is not in the build yet. The query, the guides and the report read only the settings that its
  own file will set (``clock_tree_layers``, ``global_route_cell``); ``make tree-layers`` takes every level but the
  partition.
