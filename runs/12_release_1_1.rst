Release 1.1 sign-off
====================

Release 1.1 adds spare cells to both levels, the clock trim after routing (run 11) and the ECO stage. The run is a
clean checkout of commit 5307a3d with an empty build folder and ``make signoff`` at 8 threads. Its layouts are
byte for byte those of build h of run 11.

::

    SIGNOFF PASS trg_group: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 31 passed; not applicable: lock, frozen, faults
    check-floorplan: PASS, check-scan: PASS, check-reset: PASS, check-clocks: PASS, check-flat: PASS,
    check-hold-buffers: PASS, power-current: PASS

Before this run both levels were signed off with ``--record`` on build h, since the clocked spare flip-flops
raised the partition's workload power from 5.30 to 5.63 mW, outside the record check's 2% (commit 5307a3d).

Spare cells
-----------

::

    PASS trg_group placed utilization: 60.16% of 350728 um2 core without spare cells, 60.93% with their 2703 um2 (target 59 to 61%)
    PASS trg_group routed utilization: 62.98% of 350728 um2 core without spare cells, 63.75% with their 2703 um2 (target at most 70%)
    PASS trg_group flip-flops off the chains: 48 unused spare flip-flops, 0 taken by a change
    PASS marina_trg flip-flops off the chains: 34 unused spare flip-flops, 0 taken by a change

The partition holds 24 clusters (336 cells, 2,703 um2, 1.26% of its cell area) and the top 17 (238 cells,
1,914 um2, 1.04%). The ECO stage's two cases passed on the same layouts (build h of run 11): an empty change gives
back the base DEF byte for byte, and a change that needs a new cell stops the stage in metal mode.

Before and after
----------------

=========================================  ===================  ===================
Figure                                     Run 10 (1.0.1)       Run 12 (1.1)
=========================================  ===================  ===================
skew across both levels, ss                0.676 ns             0.612 ns
top port registers from the mean, ss       0.380 ns             0.282 ns
partition worst ``scan_out`` setup, ss     +0.029 ns            +0.082 ns
partition tap spread, ss                   59 ps                62 ps
latest register, ss                        4.733 ns             4.797 ns
top hold buffers                           1.69% (817 cells)    1.67% (818 cells)
worst hold slack, top                      +0.041 ns            +0.008 ns
worst setup slack, top                     +1.306 ns            +1.120 ns
partition worst flip-flop setup, ss        +0.473 ns            +0.186 ns
partition power on the workload            5.30 mW              5.63 mW
top power on the workload                  202.7 mW             205.0 mW
top static IR drop                         1.50%                1.50%
=========================================  ===================  ===================

The ``scan_out`` and flip-flop figures come from ``make level-slack`` (latches left out). The top's worst hold is
the ring chain's scan input into ``u_group0`` in ``func`` at ff, a port path whose repair stops at the flow's
margin; it was +0.041 ns in 1.0. The partition's worst flip-flop setup is a reset recovery path at the term plane.

Not run: ``make handoff`` and ``make handoff-check`` on this build.
