Closure: inverter H-tree, input hold repaired bit by bit, per-corner partition views
====================================================================================

After run 5 one target was open: hold buffers took 5.98% of the top's cell area against 2%. This run changed the
top's clock tree and hold repair at their cause, built the top with partition views extracted by each corner's
own rules, and rebuilt both levels from an empty build folder in a clean clone of commit ``fb96613``. ``make
signoff`` ran the sign-off command at both levels and the own checks. The top's record check then failed on the
figures that the change was meant to move, so the top was run again in full with ``--record`` and the figures
were committed (``runs/signoff.csv``). Later commits change no input of a layout stage.

Where the hold buffers went
---------------------------

``make hold-classes`` times the top's database before hold repair (``6_cts_tree``, placement parasitics) at ff
and ss, and the routed top at ff, in both modes. Each endpoint below zero hold slack and each hold cell is put in
the class of its path. The "before" build is the run 5 flow with the per-corner partition views of this run
(5.28% of hold buffers in that build); ``func`` and ``shift`` gave the same table.

==========================  =============================  =============================  =================
Class                       Need before repair, ff         Need before repair, ss         Hold cells, routed
==========================  =============================  =============================  =================
input port, before          577 ends, worst -0.115 ns,     387 ends, worst -0.085 ns      1,337 (8,897 um2)
                            median -0.089 ns
input port, run 7           399 ends, worst -0.032 ns,     none                           817 (3,082 um2)
                            median -0.011 ns
output port                 none                           none                           none
scan hop, before / run 7    none                           none                           21 / none
flop to flop, before / 7    none                           none                           118 / none
partition crossing, b. / 7  none                           none                           27 / none
==========================  =============================  =============================  =================

Only the input bits need hold delay before repair. The other 167 cells of the "before" build padded endpoints
that already met the 0.05 ns margin: the tool's repair by default keeps slack in hand for later wiring, and at
global route it added 898 to 1,364 buffers for 5 to 19 endpoints below zero. Of the input bits' cells, 579 were
port buffers turned into ``dlygate4sd3_1`` (0.37 ns at ff, 10 um2) whatever each bit needed.

An input bit's hold requirement at ff is about 0.1 times the mean clock arrival (5% early and late derates, no
common path with the budget's reference) plus the hold uncertainty, less the port's own path (about 0.08 ns) and
less how early its register's tap is.

Changes
-------

- The H-tree above the taps is six ``clkinv_16`` stages in place of eight ``clkbuf_16`` stages, with the same
  coordinates and an even number of inversions on every path. The partition pins moved from about 2.8 ns to
  2.2 ns at ss, the latest register from 5.89 to 4.73 ns, and the mean arrival at ff to 1.67 ns.
- The west strip's taps aim 0.4 ns early at ss (about 0.12 ns at ff), the logic column's 0.15 ns early, and the
  east region no longer aims late. A group that even the smallest padding cell would overshoot takes it where
  that lands nearer its aim.
- Input bits below the hold margin get one ``clkbuf_1`` at a time after their port buffer, timed again at both
  corners before the next (``repair_port_hold`` in ``flow/common.tcl``), at the clock tree and at global route.
  The tool's own repair then runs only on endpoints below the margin, and the top's margin is 0.03 ns.
- The top reads partition views written with each corner's own extraction rules, one corner per session. On the
  run 5 partition this moved ``term_out`` clock-to-output from 3.631 to 3.741 ns at ss and from 1.342 to
  1.263 ns at ff.
- Not taken: the partition's tree from ``clkbuf_16`` alone with 24 sinks to a cluster cut its latency by about
  0.15 ns and its skew from 331 to 224 ps at ss, but the partition then missed its ``scan_out`` budget by
  0.033 ns at ss behind the exit lockup latch, so the partition keeps its tree.

The tree change was reviewed before this build (design review, rows C1 to C4). The review found the skew budget
open on paper, since nothing bounded the latest register, and the stage delays understated. The plan now bounds
the latest register against the earliest strip register and gives the corrected figures.

Sign-off
--------

=====================================  ======================  ======================  ======================
Figure (sign-off command)              run 5 trg_group         run 7 trg_group         run 5 / run 7 top
=====================================  ======================  ======================  ======================
verdict                                PASS                    PASS                    PASS / PASS
setup slack reported, worst            0.000 ns                0.000 ns                0.000 / +1.306 ns
hold slack, worst                      +0.150 ns               +0.090 ns               +0.040 / +0.041 ns
clock latency / skew                   2.40 / 0.30 ns          2.41 / 0.29 ns          5.29 / 0.54,
                                                                                       4.16 / 0.69 ns
port-register spread                   0.180 ns                0.181 ns                0.266 / 0.412 ns
clock-pin slew at tt                   147.2 ps                145.6 ps                113.9 / 122.5 ps
static IR drop                         0.008%                  0.008%                  0.025% / 0.025%
power (workload)                       5.30 mW                 5.30 mW                 203.1 / 202.7 mW
cell area                              214,568 um2             214,896 um2             188,193 / 182,166 um2
lines / branches covered               100% / 100%             100% / 100%             99.7 / 96.9%,
                                                                                       99.7 / 96.85%
mutants, all / control                 28 of 30 / 19 of 20     28 of 30 / 19 of 20     29/30, 20/20 both
=====================================  ======================  ======================  ======================

The closing lines read::

    SIGNOFF PASS trg_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 1.8217e+05, recorded as 1.8819e+05 (within 3.76e+03)
            fail excepted_endpoints: 6714, recorded as 6712 (within 0.02)
            fail setup_slack_ns: 1.3056, recorded as 0 (within 0.182)
    SIGNOFF FAIL marina_trg (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

and, with ``--record`` on the same build::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS marina_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The partition's reported setup slack stays 0.000 ns because its ring chain's exit latch always borrows (review
row C4). The worst setup slack of paths that end at flip-flops, macros and ports, each level timed alone with
the latches left out, is in ``runs/level_slack.rst``: at ss in ``func`` +0.473 ns at the partition's flip-flops
and +0.029 ns at its output ports (``scan_out[5]``), and +1.178 ns at the top's flip-flops, +2.993 ns at its SRAM
pins and +1.028 ns at its output ports.

The SRAM figures rest on the macro's typical-only view with a 10% derate and are estimates. IR drop is judged
with ideal supplies on each level's own pins.

Own checks on this build
------------------------

======================  ======  ==========================================================================
Check                   Result  Figures
======================  ======  ==========================================================================
check-floorplan         pass    partition 60.15% placed, 62.92% routed; macros in E; keep-outs empty
check-scan              pass    every chain shifts at both levels
check-reset             pass    no unknown control output after both resets
check-clocks            pass    insertion 4.733 ns at ss and 1.767 ns at ff; skew 0.676 ns at ss and
                                0.217 ns at ff; clk taps 59 and 18 ps; ring_clk taps 46 and 14 ps; top port
                                registers within 0.380 ns, partition within 0.199 ns
check-flat              pass    both modes at ss and ff; worst hold +0.030 ns at ff (input port to strip
                                register), between instances at least +0.051 ns (``scan_in`` into
                                ``u_group0``)
check-hold-buffers      pass    top 1.69% (817 cells, 3,082 um2), partition 0.04% (11 cells, 96 um2)
level-slack             pass    ``runs/level_slack.rst``
flat-report             made    ``runs/flat_timing.rst`` and the worst ten paths of each class in
                                ``runs/flat_timing/``
flow-gate               pass    no negative slack, overflow, router DRC or antenna fault at either level
handoff-check           pass    after the hand-off SPEF came from OpenROAD's extractor (below); the first
                                hand-off failed one comparison of 24
======================  ======  ==========================================================================

Hand-off constraints against sign-off
-------------------------------------

``make handoff-check`` loads each hand-off SDC alone (without sign-off's helper) with the hand-off netlist and
SPEF of its corner, and the project's constraints on the same views, and compares the worst slack with
sign-off's. On the first hand-off of this build one comparison of 24 failed: the top's setup in ``func`` at ss
was 1.178 ns against 1.306 ns at sign-off, 0.127 ns apart where the check allows 0.1 ns. The hand-off SDC equalled
the project's constraints there, and timed on sign-off's own ss parasitics it gave 1.3056 ns, so the difference lay
in the hand-off SPEF. The layout tool's extraction read the non-default-rule clock nets heavier than OpenROAD's
extractor with the same rules (``clock_root_west`` 0.314 against 0.251 pF). The hand-off SPEF is now written by
OpenROAD from the final DEF (``flow/extract.tcl``), the layouts unchanged, and the check passes (ns):

============  ======  ======  ========  ========  ========  ========  ========  ========
Level         Mode    Corner  Setup                         Hold
------------  ------  ------  ----------------------------  ----------------------------
\                             sign-off  hand-off  project   sign-off  hand-off  project
============  ======  ======  ========  ========  ========  ========  ========  ========
trg_group     func    ss      0.000     0.000     0.000     0.164     0.164     0.164
trg_group     func    ff      0.000     0.000     0.000     0.090     0.089     0.089
trg_group     shift   ss      0.000     0.000     0.000     0.164     0.164     0.164
trg_group     shift   ff      0.000     0.000     0.000     0.090     0.089     0.089
marina_trg    func    ss      1.306     1.306     1.306     0.275     0.263     0.263
marina_trg    func    tt      2.809     2.803     2.803     0.102     0.080     0.080
marina_trg    func    ff      3.314     3.311     3.311     0.041     0.024     0.024
marina_trg    shift   ss      2.182     2.183     2.182     0.275     0.263     0.263
marina_trg    shift   ff      3.206     3.206     3.207     0.041     0.024     0.024
============  ======  ======  ========  ========  ========  ========  ========  ========

The partition's tt rows agree as closely and are left out here. The top's hold is 0.017 to 0.022 ns lower on the
hand-off views than at sign-off, because its sign-off times the partitions on the views that the top was built
with, which the layout tool extracted, while the hand-off Liberty of the partition is timed on OpenROAD's
extraction.

The assembled top's GDS holds the four ``trg_group`` and nine SRAM cells as references with their layout, and its
1,246 pin labels and the partition's 198 lie on their LEF pins (``handoff-check`` layout part, pass).

SRAM address and mask slew
--------------------------

The exception on the SRAM's address and mask pins said that no cell reaches the macro's 0.04 ns limit.
``scripts/macro_pin_slew.py`` reads the kit's Liberty and gives the worst of the rise and fall transition that the
strongest drivers reach at the pins' own 6.9 fF, with no wire, from a 0.1 ns input edge (ns):

==============  ======  =========  ======  =========  =============
Corner          buf_16  clkbuf_16  buf_12  clkinv_16  limit met by
==============  ======  =========  ======  =========  =============
ss_100C_1v60    0.046   0.051      0.043   0.033      inverters
tt_025C_1v80    0.030   0.031      0.026   0.029      every driver
ff_n40C_1v95    0.024   0.024      0.020   0.026      every driver
==============  ======  =========  ======  =========  =============

The claim was wrong: a buffer meets the limit at tt and ff, and an inverter at ss, where a pin is driven alone over
a short wire. The exception stays with its reason corrected, since the pins are driven by the flow's repaired nets,
and driving them is left open (below).

Before and after
----------------

=================================  ====================  ====================
Figure                             run 5                 run 7
=================================  ====================  ====================
top hold buffers                   5.98%                 1.69%
top hold cells                     1,787 (11,256 um2)    817 (3,082 um2)
latest clock arrival at ss         5.887 ns              4.733 ns
skew across both levels at ss      0.591 ns              0.676 ns
top port registers from the mean   0.257 ns              0.380 ns
partition clk tap spread at ss     67 ps                 59 ps
top hold slack at sign-off         +0.040 ns             +0.041 ns
partition hold slack at sign-off   +0.150 ns             +0.090 ns
=================================  ====================  ====================

Left open
---------

- The skew (0.676 ns) and the top's port-register spread (0.380 ns) are within 24 ps and 20 ps of their limits,
  set by the strip's early aim against the logic column's gated configuration registers, which routing leaves
  at up to 4.73 ns at ss although their taps aim early.
- The SRAM address and mask pins are still held to the design's 0.75 ns slew limit under their exception, not to
  the macro's 0.04 ns. ``make sram-pin-slew`` on the run 8 build (same layouts) gives 162 of the 198 pins over
  0.04 ns at every corner, worst 0.405 ns at tt (``sample_bank[6]``, ``addr1[7]``). Two trials gave each pin a
  ``buf_16`` of its own. Placed after global placement, they moved the placement enough that the clock pin of
  ``sample_bank[0]``, through the leaf buffer that its clock buffer copies, arrived 0.55 ns before the top's mean
  at ss, and the skew came to 0.850 ns. Placed after the clock tree, they kept the tree but still left 162 pins
  over 0.04 ns at tt (worst 0.102 ns), because most pins face the row gaps and the strips above and below the
  bank, which the floorplan keeps free of cells for the wires that cross the bank, and they moved the top's port
  registers to 0.411 ns from the mean. Neither was taken. Meeting the limit needs drivers inside those keep-outs.
