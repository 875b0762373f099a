Release 3.0: the release run
============================

A clean clone of commit 46a0afa with an empty build folder ran ``make route-all`` at 8 threads (609 s), which built
the partition, ``marina_trg`` and ``marina_trg_d256``. The three final DEF files are byte for byte those of run
30's build, and the partition's is release 2.2's (run 26). ``make power-sources`` gave the committed feed points of
all three levels unchanged. Whole sign-off runs with ``--record`` on that build, the partition first, renewed
``runs/signoff.csv`` with the derivative's first rows (commit 88b36af, which also lists ``marina_trg``'s gate-level
``capture,scan`` again as a ``tool:`` row, below). The clone then ran ``make handoff`` and ``make signoff``.

The first ``make signoff`` (1,515 s) failed one own check: the floorplan check could not read the routed DEF files,
since the layout reader took the ``+ ROUTED`` that follows the H-tree's fixed runs inside one net for a via named
after its layer. Commit 9074e5d mends the reader, and the check passes on the same files. The clone moved to that
commit, whose change is to a script alone, and ran ``make signoff`` again (1,452 s, the stages up to date)::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF OPEN marina_trg (not signed off): 31 passed; open: gatesim; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    check-floorplan: PASS, 0 failures, 0 open
    check-scan: PASS, 0 failures
    check-reset marina_trg: PASS
    check-reset marina_trg_d256: PASS
    check-clocks marina_trg: PASS, 0 failures
    check-clocks marina_trg_d256: PASS, 0 failures
    check-flat marina_trg: PASS, 0 failures
    check-flat marina_trg_d256: PASS, 0 failures
    check-hold-buffers: PASS, 0 failures, 0 open
    check-gatesim: PASS
    check-bench-lists: PASS
    tree-layers marina_trg: PASS, 88 nets, 160.9 um off met4-met5, of it 3.7 um beyond 6.9 um of a pin in jogs of at most 6.9 um
    tree-layers marina_trg_d256: PASS, 90 nets, 148.0 um off met4-met5, of it 0.0 um beyond 6.9 um of a pin in jogs of at most 6.9 um
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

Figures
-------

======================================================  =====================  =====================  ====================
Figure                                                  ``marina_trg`` run 26  ``marina_trg`` run 31  ``marina_trg_d256``
======================================================  =====================  =====================  ====================
sign-off setup at ss, every mode                        +0.377 ns              0.000 ns (latch)       0.000 ns (latch)
sign-off hold at ff, every mode                         +0.036 ns              +0.042 ns              +0.048 ns
power on the workload (partitions 21.05 mW)             217.19 mW              216.62 mW              192.57 mW
of it the SRAMs as sign-off counts them                 134.4 mW               134.35 mW              115.29 mW
cell area (sign-off)                                    n/a                    178,601 um2            176,161 um2
hold cells                                              1.70% (816)            1.26% (594)            1.55% (719)
``clk`` insertion at ss, ff                             4.594, 1.736 ns        4.444, 1.683 ns        4.522, 1.698 ns
``clk`` skew at ss                                      0.464 ns               0.425 ns               0.491 ns
``ring_clk`` skew at ss                                 0.616 ns               0.389 ns               0.294 ns
partition ``clk`` taps at ss, ff                        46, 14 ps              70, 25 ps              36, 11 ps
top port registers from the mean at ss                  0.255 ns               0.222 ns               0.312 ns
flat worst hold at ff                                   +0.039 ns (``din0``)   +0.052 ns (input)      +0.039 ns (input)
IR drop ``VDD``, ``VSS``                                0.93%, 0.96%           0.93%, 0.96%           0.75%, 0.73%
worst via4 cut                                          1.39 mA                1.39 mA                1.31 mA
``clk`` chains                                          2,402 to 2,407         2,402 to 2,407         2,401 to 2,406
mutants, control                                        29 of 30, 20 of 20     28 of 30, 20 of 20     29 of 30, 20 of 20
die                                                     7.06 mm2               7.06 mm2               5.944 mm2
======================================================  =====================  =====================  ====================

The worst setup of both tops at sign-off is now the ring chain's exit lockup latch (``scan_lockup_8``), which
borrows from its falling-edge launch (``u_ring_node.ring_out_valid``) and meets exactly, as the partition's lockup
latches do. The tree's routes on their rows moved the ``ring_clk`` arrivals at the top's ring node so that the
latch opens before its data arrives. Sign-off reads a latch that borrows as meeting.

``make handoff-check`` passed for all three levels (every hand-off SDC within 0.003 ns of sign-off, every GDS
against its LEF), and the reports ran on the same build: ``power-area``, ``flat-report``, ``level-slack``,
``hold-classes``, ``path-classes``, ``wire-estimate`` and ``sram-pin-slew`` passed, and the bus tracer gave its
tables and failed, as before, on its search for a new capture-bus plan.

=================================================  =====================  =====================
Report                                             ``marina_trg``         ``marina_trg_d256``
=================================================  =====================  =====================
power: clock network, registers, logic             10.94, 14.05, 36.05    10.40, 14.19, 31.47
power: SRAMs, partitions (mW)                      134.35, 21.05          115.29, 21.05
cell area: registers, scan, clock (um2)            69,081, 19,837, 10,434 69,060, 19,804, 10,221
cell area: hold, logic, spares (um2)               2,230, 75,106, 1,914   2,699, 72,463, 1,914
cell area in all (um2)                             178,601                176,161
capture bus: repeaters, wire on met5               960, 95%               960, 95%
capture bus: worst slew, load at ss                0.598 ns, 35.1 fF      0.583 ns, 36.0 fF
each top alone, flip-flops: setup ss, hold ff      +0.435, +0.043 ns      +0.700, +0.049 ns
=================================================  =====================  =====================

The derivative's flat timing by class and its level slack are in ``runs/flat_timing_d256.rst`` and
``runs/level_slack_d256.rst``, ``marina_trg``'s in ``runs/flat_timing.rst`` and ``runs/level_slack.rst``, all
generated from this build.

CI (``.ci/run``, which calls ``make ci``) from a clean clone of commit b7c8d7d, with an empty build folder and an
empty ``HOME``, passed in 1,325 s: the function checks of all three levels, the flow of all three to detailed
routing with the flow gate, the early sign-off of each placement, the own checks' cases and the equivalence of
every level's final netlist. The commits after it change documents only.

Gate-level run of ``marina_trg``
--------------------------------

Sign-off's gate-level check fails ``capture,scan`` on both of ``marina_trg``'s netlists from every start, at edge
10871, as it did on releases 2.0 to 2.2's first run. Synthesis, now on the partition's hand-off views, built the
``clk`` and ``cfg`` reset bypasses from non-inverting multiplexers again (``_03389_`` ``mux2_2``, ``_03390_``
``mux2_1`` synthesized and ``mux2_2`` final), where 2.2's netlist had an inverting ``mux2i_1`` on the ``clk``
bypass. Runs 17, 22 and 25 traced the failure to sign-off's simulator, which puts out 0 from those cells with 1 on
both data inputs and on the select; the probe was not repeated here. The derivative's netlists (an inverting
``cfg`` bypass) pass. ``make check-gatesim`` runs ``capture,scan`` on the synthesized and final netlists of both
tops in the project's simulator and passes, and stands in. ``marina_trg`` therefore ends in SIGNOFF OPEN, on that
``tool:`` row alone.

Not run or not judged
---------------------

- The partition's IR drop with the derivative's feed points: the partition's sign-off takes ``marina_trg``'s.
- Crosstalk on the tree's nets and the capture bus: no check measures it. The tree report holds the bus 12 um from
  the tree's wires.
- The bus tracer's search for a new capture-bus plan ends in FAIL on both tops, as in runs 25 and 26: no plan
  within its margins exists, and the built bus keeps its limits (its table above).
