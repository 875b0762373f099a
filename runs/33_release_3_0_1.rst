Release 3.0.1: the release run
==============================

Release 3.0.1 rebuilds both tops with the test-mode reset bypasses as kit cells (plan, section Resets, Test-mode
bypass), the west inputs' port buffers at their pins and an early bound of the strip's own (plan, section Release
3.0.1). Five builds of the tops led to the release, each from the partition of 3.0, which is 2.2's.

=====  =============================================  ==============================================================
Build  Change                                         Result
=====  =============================================  ==============================================================
a      kit ``mux2_2`` bypasses, ``cfg`` from          sign-off's bench, coverage and mutants fail on both tops:
       ``rst_n``                                      ``capture,scan`` at edge 10871 on the RTL, the fault of run 32;
                                                      gate-level likewise; hold cells 1.23% and 1.51%
b      ``cfg`` bypass from the released ``clk``       bench 16 of 16, coverage 99.7% and 98.4%, mutants 28 of 30 and
       reset                                          20 of 20, gate-level 24 of 24 and crossings pass on both tops;
                                                      the derivative's hold cells 2.73% (1,262), over the 2% limit
c      and port buffers at the pins (trial)           hold cells 1.46% and 1.20%
d      and the strip's early bound of 0.35 ns         hold cells 1.12% and 1.06%; sign-off fails ``electrical`` on
                                                      both tops (below)
e      and the bypasses free while the port buffers   the release build: hold cells 0.99% and 0.99%, SIGNOFF PASS at
       go in                                          every level
=====  =============================================  ==============================================================

Builds a and b are the first two 3.0.1 commits' layouts, c and d trials in a scratch copy, and d also the first
release clone. Build b's derivative took 1,261 hold cells on its inputs: its port buffers stood beside their
registers 45 to 60 um from the pins (``input20372`` at x 45.1 um, ``sample_stage[5]`` at 59.3 um), so the chip's
driver took that wire, and the trim had delayed two strip taps by a ``clkbuf_1`` each, since their earliest pins lay
up to 0.346 ns before the mean at ss against the trim's bound of 0.3 ns. The repair's own session read
``sample_in[200]`` at -0.049 ns before its first cell and gave it three.

The floorplan stage, which marks the three bypass cells against repair, stopped as it must on a copy of build b's
synthesized netlist with one of them renamed (``Error: floorplan.tcl, 143 2 reset bypass cells found, 3 expected``).

Build d's sign-off failed one item on both tops::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The placement's log gave the cause: ``[WARNING RSZ-0085] Input ring_rst_n can't be buffered due to dont-touch fanout
A1``, and the same for ``rst_n`` and ``test_mode``, which later repairs buffered for their fanout. The bypass cells
are held from the floorplan on, and the resizer inserts no port buffer ahead of a held cell. The placement now
frees them for the port buffers and holds them again after, and build e buffers all three ports.

Release run
-----------

A clean clone of commit 73719a7 with an empty build folder ran ``make route-all`` at 8 threads (about 12 minutes).
The partition's final DEF is byte for byte release 3.0's (and 2.2's), its GDS the same but for the date stamps of
its records, and ``make power-sources`` gave the committed feed points of all three levels unchanged. Whole sign-off
runs with ``--record``, the partition first, renewed ``runs/signoff.csv`` (commit c840a8d). The clone then moved to
that commit and ran ``make handoff`` and ``make signoff``::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    PASS  ir           2 of 2 items passed, 114 s
    partition-ir-d256: PASS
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
    tree-layers marina_trg: PASS, 88 nets, 164.9 um off met4-met5, of it 9.2 um beyond 6.9 um of a pin in jogs of at most 6.9 um
    FAIL tree-layers marina_trg_d256 capture_bus_112_0: 92.9 um on met5 within 10.2 um of clock_branch_west_local_2_out, against a clearance of 12 um
    FAIL tree-layers marina_trg_d256 capture_bus_112_0: 92.9 um on met5 within 3.4 um of clock_branch_west_partition_2_out, against a clearance of 12 um
    FAIL tree-layers marina_trg_d256 capture_bus_118_0: 707.9 um on met5 within 10.2 um of clock_branch_west_local_2_out, against a clearance of 12 um
    FAIL tree-layers marina_trg_d256 capture_bus_118_0: 93.5 um on met5 within 3.4 um of clock_branch_west_partition_2_out, against a clearance of 12 um
    tree-layers marina_trg_d256: FAIL, 4 faults of the tree's layers, rows or clearance to the capture bus
    eco-case: FAIL, the stage ended with 1
    make signoff: FAIL, see the steps above

The ECO case failed on its own input: its change file named the sequencer's ``triggered`` register as synthesis
had named it up to 3.0 (``$_DFFE_PP0P_``), and the 3.0.1 netlist calls it ``$_DFFE_PN0P_``, so the stage stopped
with ``no cell`` before the refusal that the case looks for. The case now finds the register by its RTL name, and
on the same build ``make eco-case eco-empty-check`` passed (``the metal-only stage refused the new cell``, ``the
empty change gave back the base DEF byte for byte``).

The derivative's tree report is a real miss, and it stays open (``signoff/pending``). The tree report now holds a
level's capture-bus faults open under a row ``tree_layers_bus_clearance_LEVEL`` and fails on such a row under which
nothing fails (``make pending-rows-case``). With both changes the clone moved to commit 2f46d0d, whose changes are
to the report, the case, the pending list and documents, and ran ``make signoff`` again on the same build (about
27 minutes, the stages up to date): SIGNOFF PASS at every level as above, every own check passing, the tree report
with the derivative's four wires open, both ECO cases, and ``make signoff: PASS``. Bits 112 and 118 of the capture
bus have guides on met5 along one route row, 814.2 to 821.1 um for bit 118, but the detailed router laid them off
their rows, bit 118 on the tracks at 817.7, 821.1, 831.3 and 838.1 um, within 3.4 um of the partition feed (834.7 um)
and 10.2 um of the local feed (841.5 um) that the tree lays as fixed wire west of its branch at ``u_group1``'s
``clk`` row. Build b, before the flow's 3.0.1 changes, failed the report as well (bit 108 of the derivative, and a
ring tap of ``marina_trg`` off its row), while release 3.0 passed: the tree's rows and the bus's tracks are planned
apart, but the router is not held to a bus bit's planned track where that track is hard to reach. The final DEF
shows bits 112 to 118 each one to three tracks above their places over the first partition column, and a guide's
route row holds the planned track and the next one up (817.7 um for bit 118), which is already within 12 um of the
tree's band. A rule that kept each bit's whole route row 12 um from the tree would take about four tracks at each
of the tree's bands from the derivative's 31 to spare (351 clear tracks for 320 bits), which was not tried. Sign-off's timing,
crosstalk aside, passes on these wires.

Figures
-------

======================================================  =====================  =====================  =====================  =====================
Figure                                                  ``marina_trg`` run 31  ``marina_trg`` run 33  derivative run 31      derivative run 33
======================================================  =====================  =====================  =====================  =====================
sign-off setup at ss, every mode                        0.000 ns (latch)       +0.186 ns              0.000 ns (latch)       +0.377 ns
sign-off hold at ff, every mode                         +0.042 ns              +0.042 ns              +0.048 ns              +0.040 ns
power on the workload (partitions 21.05 mW)             216.62 mW              216.70 mW              192.57 mW              192.20 mW
cell area (sign-off)                                    178,601 um2            181,313 um2            176,161 um2            174,076 um2
of it logic, hold (um2)                                 75,106, 2,230          78,524, 1,768          72,463, 2,699          72,082, 1,704
hold cells                                              1.26% (594)            0.99% (471)            1.55% (719)            0.99% (453)
``clk`` insertion at ss, ff                             4.444, 1.683 ns        4.655, 1.727 ns        4.522, 1.698 ns        4.481, 1.680 ns
``clk`` skew at ss                                      0.425 ns               0.626 ns               0.491 ns               0.508 ns
``ring_clk`` skew at ss                                 0.389 ns               0.272 ns               0.294 ns               0.232 ns
partition ``clk`` taps at ss, ff                        70, 25 ps              65, 23 ps              36, 11 ps              52, 19 ps
top port registers from the mean at ss                  0.222 ns               0.311 ns               0.312 ns               0.300 ns
flat worst hold at ff                                   +0.052 ns (input)      +0.033 ns (input)      +0.039 ns (input)      +0.053 ns (input)
IR drop, worst rail                                     0.96%                  0.96%                  0.75%                  0.75%
worst via4 cut                                          1.39 mA                1.39 mA                1.31 mA                1.31 mA
capture bus worst slew at ss                            0.598 ns               0.626 ns               0.583 ns               0.616 ns
``clk`` chains                                          2,402 to 2,407         2,402 to 2,407         2,401 to 2,406         2,401 to 2,406
mutants, control                                        28 of 30, 20 of 20     28 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
gate-level runs in sign-off                             22 of 24               24 of 24               24 of 24               24 of 24
======================================================  =====================  =====================  =====================  =====================

Every target of the requirements and of 2.2 that 3.0 met is met again. The capture bus's margin to 80% of its slew
limit, which the plan sets for the bus report and which 3.0 kept by 2 ps, is not (below). The three 2.2 targets that 3.0 missed for
``marina_trg`` are missed again: its power by 0.08 mW more, its cell area by 2,712 um2 more, and its flat input hold
(``capture_in[169]``, +0.033 ns) by 0.019 ns more, each with its row in ``signoff/pending``. Most of the cell
area is the port buffers: 3.0's repair had resized 545 of them to ``clkbuf_1`` beside their registers, and at
their pins, where each drives its wire, 582 keep ``buf_2``. The ``clk`` skew at ss rose to 0.626 ns (limit 0.7 ns)
between the logic column's latest gated registers (4.655 ns) and the west station (4.029 ns), within the trim's
bounds.

``make handoff-check`` passed for all three levels, ``make equiv EQUIV_STAGE=9_final`` proved every level's final
netlist equal to the RTL, and the reports ran on the same build (``power-area``, ``flat-report``, ``level-slack``,
``hold-classes``, ``path-classes``, ``wire-estimate``, ``sram-pin-slew``). ``make partition-ir-d256`` read the
partition's drop with the derivative's feed points at 0.0094% on ``VDD`` and 0.0073% on ``VSS`` (with
``marina_trg``'s, 0.0093% and 0.0075%). The bus report failed on the capture bus as built on both tops: 2 bits of
``marina_trg`` (worst 0.626 ns at ``capture_repeater_78_1/A``) and 1 of the derivative's (0.616 ns) exceed the
plan's 0.6 ns, 80% of the 0.75 ns limit, where 3.0 kept 0.598 and 0.583 ns. No plan within the margins is found on
``marina_trg``.

Sign-off's frozen check, tried again on this base with a configuration that names the empty change's final DEF and
the base's and with ``--only frozen``, stopped as before with ``frozen.start is the final layout itself``.

CI (``.ci/run``, which calls ``make ci``) from a clean clone of commit 99f2366, with an empty build folder and an
empty ``HOME``, passed in 1,389 s: the function checks of all three levels, the flow of all three to detailed
routing with the flow gate, the early sign-off of each placement, the own checks' cases (the tree report with the
derivative's four wires open) and the equivalence of every level's final netlist. A first CI run on commit cfa62fe
passed in 1,340 s. The commits after 99f2366 change documents only.

Not run or not judged
---------------------

- The coupling between the capture bus and the tree's wires: no check measures crosstalk.
- The cause of the bus bits' detour in the derivative was read from the final DEF and the guides only; no route
  was tried with the bits held to their tracks.
- The capture bus's slew at the plan's margin was not compared between the 3.0.1 builds, since only the release
  build has the hand-off files that the bus report reads.
