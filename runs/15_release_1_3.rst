Release 1.3 sign-off
====================

Release 1.3 takes the automatic re-arm into the RTL and mends the margins that release 1.1 gave up (run 14). The
run is a clean checkout of commit 10f25a7 with an empty build folder and ``make signoff`` at 8 threads, 1,178 s.
Its layouts are byte for byte those of build n of run 14.

::

    SIGNOFF PASS trg_group: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 31 passed; not applicable: lock, frozen, faults
    check-floorplan: PASS, check-scan: PASS, check-reset: PASS, check-clocks: PASS, check-flat: PASS,
    check-hold-buffers: PASS, power-current: PASS
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte

The lock check has nothing to judge in a checkout without the locked limits beside it. The record check passed
against the figures recorded on the build of commit 8ecf23f.

Scan and spare cells
--------------------

::

    PASS marina_trg flip-flops off the chains: 34 unused spare flip-flops, 0 taken by a change
    PASS marina_trg balance: clk chains 2391 to 2396, 0.21% of the longest (at most 5%); the ring_clk chain is 1250
    PASS trg_group flip-flops off the chains: 48 unused spare flip-flops, 0 taken by a change

``u_regs.rearm`` is a scan flip-flop on a ``clk`` chain. The top's ``clk`` chains are 2,391 to 2,396 flip-flops
long with the four partitions, and the ring chain 1,250.

Timing
------

::

    marina_trg figures: setup_slack_ns=1.048305 hold_slack_ns=0.048647
    trg_group figures: setup_slack_ns=0 hold_slack_ns=0.047052
    PASS trg_group func ss_100C_1v60 flip-flops: 12701 endpoints, setup +0.550 ns at u_ring_node.read_hold[41]$_DFFE_PP_/D
    PASS trg_group func ss_100C_1v60 output ports: 107 endpoints, setup +0.082 ns at scan_out[1]

The top's worst hold is ``sample_in[125]`` into the input stage at ff in ``func``, and every input pin has at
least +0.047 ns. The partition's worst hold is the reset's removal at ``u_regs.g_unit[11].mask_value[38]`` at ff,
held to the pins' 0.05 ns margin.

Before and after
----------------

=========================================  ===================  ===================  ===================
Figure                                     Run 12 (1.1)         Run 13 (1.2)         Run 15 (1.3)
=========================================  ===================  ===================  ===================
skew across both levels, ss                0.612 ns             0.612 ns             0.652 ns
top port registers from the mean, ss       0.282 ns             0.282 ns             0.341 ns
partition tap spread, ss                   62 ps                62 ps                69 ps
partition worst ``scan_out`` setup, ss     +0.082 ns            +0.082 ns            +0.082 ns
partition worst flip-flop setup, ss        +0.186 ns            +0.186 ns            +0.550 ns
worst hold slack, top                      +0.008 ns            +0.008 ns            +0.049 ns
worst hold slack, partition                +0.123 ns            +0.123 ns            +0.047 ns
worst setup slack, top                     +1.120 ns            +1.120 ns            +1.048 ns
latest register, ss                        4.797 ns             4.797 ns             4.796 ns
top hold buffers                           1.67% (818 cells)    1.67% (818 cells)    1.96% (961 cells)
unscanned registers                        none                 1 (``REARM``)        none
top power on the workload                  205.0 mW             205.0 mW             204.9 mW
top static IR drop, worst rail             1.50%                1.50%                1.50%
=========================================  ===================  ===================  ===================

Run 13 changed the 1.1 top in metal on the 1.1 clock tree, so its own clock checks gave run 12's figures.

What got worse and why:

- Skew, port registers and tap spread. The strip's taps, which the trim never makes later, came out of routing
  with their earliest register 0.341 ns before the mean, and the latest registers are the gated configuration
  registers of the partitions. Builds of this flow with the RTL and repair changes of this release gave 0.652 to
  0.771 ns of skew (run 14); the trim's bounds keep it from making them worse but cannot close a gap below its
  0.17 ns step. Each stays within its limit.
- Top hold cells. Every input bit is now repaired to 0.05 ns on the estimates and again on the extracted wires,
  where release 1.1 let bits stop at 0.008 ns.
- Partition hold. The reset's removal is held to the pins' own 0.05 ns margin, which let its root padding fall
  from 1.37 ns at ss to one ``clkbuf_1`` and gave the recovery checks their slack back.

Hand-off
--------

``make flat-report``, ``make level-slack``, ``make handoff`` and ``make handoff-check`` ran on the same build
afterwards; the reports, budgets tables and integration notes name this run.

::

    PASS hand-off files of trg_group marina_trg: all present
    marina_trg  func   ff_n40C_1v95  hold       0.049     0.037     0.037
    marina_trg  func   ss_100C_1v60  setup      1.048     1.052     1.052
    handoff-check timing: PASS
    handoff-check layout marina_trg: PASS
    handoff-check layout trg_group: PASS

The columns are sign-off, the hand-off SDC on the hand-off views, and the project's constraints on the same views.
The top's hold on the hand-off views reads 0.012 ns under sign-off at ff, within the check's 0.1 ns. The layout
picture and the congestion map of the README come from this build. The budgets document's prose was brought to
these tables after the run, and the hand-off copy of it was written again from that commit.

Not run: the hold-class table (``make hold-classes``), the SRAM pin slew report and the sign-off command's fault
check, which has no entries.
