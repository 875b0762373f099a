Release 2.0 sign-off
====================

Release 2.0 runs the sample clock at 125 MHz (8.0 ns at ss) with the 2.0 RTL and flow of run 17. The run is a
clean checkout of commit 8baa403 with an empty build folder and ``make signoff`` at 8 threads, 1,066 s. Its
layouts are byte for byte those of build o of run 17 and of an earlier run of the same flow at commit 4281109.

::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF OPEN marina_trg (not signed off): 31 passed; open: gatesim; not applicable: frozen, faults
    check-floorplan: PASS, 0 failures, 1 open
    check-scan: PASS, check-reset: PASS, check-clocks: PASS, check-flat: PASS, check-hold-buffers: PASS,
    power-current: PASS, check-gatesim: PASS
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

The lock check judged the locked limits and testbench beside the checkout and passed. The record check passed
against the figures recorded from builds l and o of run 17, with the top's power taken from the earlier run at
4281109, since build o's folder held no sign-off of the partition and its power left the four partitions out.

Open items
----------

- The top's gate-level runs of ``capture,scan`` on the synthesized and final netlists fail in sign-off's
  simulator, which holds the clk and cfg reset bypass multiplexers at 0 in test mode with both inputs at 1 (run
  17). The row in ``signoff/pending`` starts with ``tool:``, and ``make check-gatesim`` passes the same run on
  both netlists in the project's simulator (30,540 cycles each, as on the RTL).
- The partition's placed utilization is 61.29% without spare cells against the floorplan check's 59 to 61%. The
  2.0 RTL adds 136 flip-flops to each partition's ring node inside the outline frozen at release 1.0. The
  floorplan check prints it as open from ``signoff/pending``, and the routed partition is at 65.0% with routing
  clean.

Timing
------

::

    marina_trg figures: setup_slack_ns=0.59708 hold_slack_ns=0.047408
    trg_group figures: setup_slack_ns=0 hold_slack_ns=0.073397
    PASS trg_group func ss_100C_1v60 flip-flops: 13048 endpoints, setup +0.111 ns at u_ring_node.read_data[13]$_DFF_P_/D
    PASS trg_group func ss_100C_1v60 output ports: 107 endpoints, setup +0.518 ns at scan_out[6]
    PASS marina_trg func ff_n40C_1v95 flip-flops: 7725 endpoints, setup +2.783 ns, hold +0.047 ns at sample_stage[141]$_DFF_P_/D

The top's worst setup at sign-off is the released ``clk`` reset into ``sample_valid_stage`` (+0.597 ns, 20 cells
of reset buffering) and its worst hold an input bit at ff. The partition's worst flip-flop setup by the project's
own timing is the new read-data register behind the bank's multiplexer (+0.111 ns); sign-off's parasitics give
that class +0.371 ns (``make path-classes``). The flat run finds no negative slack in any class, mode or corner;
its least hold is +0.051 ns at ff inside the top and +0.059 ns at an input port.

The top's hold cells by class (``make hold-classes``): 895 on input bits, 27 on register paths, none at the
output ports, where build a of run 17 had 437.

Before and after
----------------

==========================================  ======================  ======================
Figure                                      Run 15 (1.3, 9.09 ns)   Run 18 (2.0, 8.0 ns)
==========================================  ======================  ======================
worst setup slack, top                      +1.048 ns               +0.597 ns
worst setup slack, partition                0.000 ns (latch)        0.000 ns (latch)
partition flip-flops, setup at ss (own)     +0.550 ns               +0.111 ns
partition ``scan_out``, setup at ss (own)   +0.082 ns               +0.518 ns
worst hold slack, top                       +0.049 ns               +0.047 ns
worst hold slack, partition                 +0.047 ns               +0.073 ns
flat run, worst setup at ss                 +0.000 ns (latch)       +0.000 ns (latch)
flat run, worst hold at ff                  +0.044 ns               +0.051 ns
skew across both levels, ss                 0.652 ns                0.472 ns
top port registers from the mean, ss        0.341 ns                0.234 ns
partition port registers, ss                0.199 ns                0.200 ns
partition tap spread, ss                    69 ps                   51 ps
latest register, ss                         4.796 ns                4.449 ns
top hold buffers                            1.96% (961 cells)       1.89% (922 cells)
top power on the workload                   204.9 mW                226.1 mW
top static IR drop, worst rail              1.50%                   0.88%
partition static IR drop, worst rail        0.007%                  0.017%
worst via4 cut                              2.30 mA of 2.49 mA      1.41 mA of 2.49 mA
synthesized cells, top and partition        5,194 and 13,604        5,577 and 14,010
top cell area                               186,381 um2             193,717 um2
partition placed utilization                60.16%                  61.29%
event latency                               6 cycles                6 cycles
throughput                                  28.13 Gb/s              31.98 Gb/s
==========================================  ======================  ======================

What moved and why:

- Setup. Every path lost 1.09 ns with the period. The ring read, the sequencer and the offset were restructured
  (run 17) and synthesis mapped for 8.0 ns; the top keeps 0.6 ns, and the partition's worst register path is the
  ring read's new multiplexer register.
- Skew and port registers. The strip aims 0.3 ns early in place of 0.4 ns, and the trim holds every group within
  0.3 ns of the mean.
- Hold cells. The output ports no longer take cells for a reference register chosen on bare wires, the input bits
  are repaired once against sign-off's reference, and the west station stands 60 um from its pins; the later strip
  takes back most of what these gave.
- Power and drop. Power grows with the clock; the second met5 pair per bank row feeds each SRAM from both ring
  edges and more than halves the worst via current.
- Utilization. The ring node's clk-domain copies and read register add about 4,000 um2 to each partition.

Hand-off
--------

``make handoff``, ``make handoff-check``, ``make level-slack``, ``make flat-report``, ``make hold-classes`` and
``make path-classes`` ran on the same build afterwards; the reports, budgets tables, integration notes and the
README picture name run 18. The sign-off command's exit is 0 for an open verdict, so ``make signoff`` passes
with the top open.

::

    PASS marina_trg func ff_n40C_1v95 hold: hand-off SDC 0.036 ns, sign-off 0.047, project constraints 0.035
    PASS marina_trg func ss_100C_1v60 setup: hand-off SDC 0.599 ns, sign-off 0.597, project constraints 0.599
    handoff-check layout marina_trg: PASS
    handoff-check layout trg_group: PASS

CI (``.ci/run``) passed from a clean clone of commit 708ca65 with an empty home folder in 504 s: the sign-off
command's lock, design, bench, coverage and mutant items at both levels (the lock has nothing to judge there),
the RTL bench at 8.0 ns, the flow to routed GDS with the flow gate, the early sign-off, the floorplan check with
its open row, both ECO cases and the equivalence of the final netlists.

Not run: the SRAM pin slew report and the sign-off command's fault check, which has no entries.
