Release 2.1 sign-off
====================

Release 2.1 takes the ring node's clock gating of run 21 (build d's RTL) and the tree's bound on the lockup
latches' leaves (build i) to a release. The run is a clean checkout of commit 8b1df8b with an empty build folder
and ``make signoff`` at 8 threads, 1,118 s. Its layouts are byte for byte those of build i, whose sign-off with
``--record`` wrote the recorded figures in ``runs/signoff.csv``, so the record check compares equal figures.

::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF OPEN marina_trg (not signed off): 31 passed; open: gatesim; not applicable: frozen, faults
    check-floorplan: PASS, 0 failures, 0 open
    check-scan: PASS, check-reset: PASS, check-clocks: PASS, check-flat: PASS,
    check-hold-buffers: PASS, 0 failures, 0 open, power-current: PASS, check-gatesim: PASS, check-bench-lists: PASS
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

On the same build afterwards ``make handoff handoff-check`` passed, and ``make power-area`` and
``make pending-rows-case`` passed. ``make power-area-case`` first failed on a missing file, since the case folder
held no activity for the new register groups. Once the case copied it (commit 854942b), it failed on its missing
power row as it should, on the same build.

Before and after
----------------

Run 19 is release 2.0.1, whose layouts are those of run 18.

===========================================  ========================  ========================
Figure                                       Run 19                    Run 22
===========================================  ========================  ========================
Partition power, workload at tt              7.108 mW                  5.262 mW
- clock network                              2.844 mW                  2.378 mW
- registers                                  3.518 mW                  2.138 mW
- combinational logic                        0.504 mW                  0.504 mW
- spare flip-flops                           0.243 mW                  0.243 mW
Top power, workload at tt                    226.077 mW                217.660 mW
- clock network                              11.343 mW                 11.288 mW
- registers                                  14.023 mW                 13.398 mW
- combinational logic                        37.757 mW                 37.402 mW
- spare flip-flops                           0.172 mW                  0.172 mW
- SRAMs, typical Liberty and 8 mW each       134.350 mW                134.350 mW
- partitions                                 4 x 7.108 mW              4 x 5.262 mW
Partition cell area                          222,289 um2               215,793 um2
- registers, scan, clock, hold, logic        111,930, 28,120, 9,301,   105,905, 27,309, 9,166,
                                             19, 70,217                34, 70,677
Top cell area                                193,717 um2               186,142 um2
- registers, scan, clock, hold, logic        72,142, 20,144, 13,597,   68,992, 19,837, 11,700,
                                             3,620, 82,300             3,640, 80,059
Partition placed, routed utilization         61.29%, 65.0%             59.62%, 62.41%
Setup, partition and top (sign-off)          0.000, +0.597 ns          0.000, 0.000 ns
Worst flip-flop setup at the top, ss         +0.666 ns                 +0.732 ns
Hold, partition and top (sign-off)           +0.073, +0.047 ns         +0.055, +0.058 ns
Flat, worst hold at ff                       +0.051 top, +0.059 input  +0.074 top, +0.023 input
Insertion delay at ss and ff                 4.449, 1.679 ns           4.616, 1.746 ns
Skew across both levels at ss                0.472 ns                  0.462 ns
Port registers, top and partition at ss      0.234, 0.200 ns           0.267, 0.135 ns
Partition tap spread at ss and ff            51, 16 ps                 52, 16 ps
Top hold cells                               1.89% (922 cells)         1.98% (854 cells)
IR drop, top and partition                   0.88%, 0.017%             0.87%, 0.009%
Worst via4 cut                               1.41 mA                   1.40 mA
Synthesized cells, partition and top         14,010, 5,577             13,622, 5,536
Scan, ``clk`` chains                         2,472 to 2,477            2,402 to 2,407
Mutants, partition and top (all, control)    28/30, 20/20; 29/30,      28/30, 20/20; 29/30,
                                             20/20                     20/20
Latency, throughput                          6 cycles, 31.98 Gb/s      6 cycles, 31.98 Gb/s
===========================================  ========================  ========================

The sign-off setup slack of 0.000 at both levels is a lockup latch that borrows time and meets exactly (the top's
``scan_lockup_8`` behind a falling-edge ring flop, in ``ring_clk``). The partition's worst hold is a removal check
from ``ring_rst_n`` at ff. Top setup and hold at every corner and mode are in ``runs/level_slack.rst`` and the flat
run by class of path in ``runs/flat_timing.rst``, both regenerated from this build.

Power and area
--------------

The partition saved 1.846 mW, 1.380 mW of it in registers and 0.466 mW in the clock network, where run 20 put
1.812 mW in the node's ``clk``-side copies and their share of the tree. The top saved 8.417 mW: 7.384 mW in the
four partitions, 0.625 mW in its own registers, 0.355 mW in combinational logic and 0.055 mW in its clock
network. The SRAMs are counted as sign-off counts them, each at its typical Liberty power plus the locked 8 mW,
and are estimates. The partition's cell area fell by 6,496 um2: 6,836 um2 less in registers and their scan
area, 460 um2 more in logic. Its placed utilization fell by 1.67 points. The top's clock network has 126 cells
fewer (590 against 716, 1,897 um2 less); that was not analysed further.

Hold cells: the top's 854 hold cells take 1.98% of its cell area (3,640 of 184,228 um2 in the hold check's
count). Their area is that of 2.0.1, over a cell area 4% smaller. Across the 2.1 builds the share was 1.65% to
4.33%, and 1.73% and 1.98% in the two builds with the release's RTL and 2.0.1's capture bus. The flow's hold
margins are unchanged (0.03 ns at the top, 0.1 ns in the partition, 0.05 ns on the input bits).

The flat run's worst hold at an input port fell from +0.059 to +0.023 ns at ff, while sign-off's at the top rose
from +0.059 to +0.062 ns on the same bits. The flat run counts the port budgets from the mean clock arrival of all
registers of both levels, most of them inside the partitions, and the partition's mean arrival at ff moved from
0.825 to 0.857 ns. Both runs pass, and the hand-off views carry the new arrival.

Mutants and the open row
------------------------

No mutant that the sign-off command drew in the changed logic survived. The two survivors at the partition are
those of 2.0.1: the term-select gate's inverted clock and the busy state's end (``'!acknowledge_ring'`` stuck at
1), the latter also at the top. The plan's section Verification gives why neither is seen at the ports.

The gate-level ``capture,scan`` row was tried again in this run: it fails as in runs 17 and 19, at edge 10871,
with the 2.1 netlist's reset bypass cells ``_03407_`` (``mux2_4``) and ``_03408_`` (``mux2_1``, non-inverting),
now named in the row. ``make check-gatesim`` passed on the same netlists. The empty change's frozen check, run
with ``--only frozen`` from a configuration that names the empty change's final DEF and the base's, stopped again
with ``frozen.start is the final layout itself``, and ``eco-empty-check`` passed in its place.

Not run, and CI
---------------

- CI (``.ci/run``) ran from a clean clone of commit e30aad3, which adds the power-area case's fix and the records
  to the release commit, with an empty home folder, and passed in 566 s, ``check-bench-lists`` and its case
  included. It passed again from commit 5637c3a, which adds records only, in 479 s.
- ``make hold-classes`` and ``make path-classes`` were not run on this build.
- The probe of run 17 (the bypass cell's inputs and output in sign-off's simulator) was not repeated on the 2.1
  netlist.
