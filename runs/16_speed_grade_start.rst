Release 1.3 at 8.0 ns: the starting point of the 2.0 speed grade
===============================================================

Release 2.0 runs the sample clock at 125 MHz (8.0 ns at ss) with the port budgets at the same share of the
period (inputs of the sample path and trace outputs 3.17 ns, capture bus, events and trigger 3.96 ns). Before any
change we timed the release 1.3 layouts of run 15 at the new period. The constraints were those of commit 8f065bc:
the new period and top budgets, and a first cut of the partition's budgets that keeps 3.3 ns behind each
sample-path pin and the scan hop's split of run 15 (the wire between the latches takes the 0.545 ns cut).
Sign-off ran with ``--only slack`` on each level, the own timing with ``make level-slack`` and ``make flat-report``,
and the path classes with ``make path-classes``, on sign-off's layout and parasitics.

Sign-off at 8.0 ns
------------------

::

    trg_group   fail setup/func/ss_100C_1v60: -0.3082 ns, u_ring_node.hold_address[6] to u_ring_node.read_hold[39];
                20 of 9019 endpoints miss, by 2.213 ns in all
    trg_group   figures: period_ns=8 setup_slack_ns=-0.3082 hold_slack_ns=0.047052
    marina_trg  fail setup/func/ss_100C_1v60: -0.041695 ns, u_ring_node.hold_address[2] to u_ring_node.read_hold[4];
                2 of 7203 endpoints miss
    marina_trg  fail min_period/func/ss_100C_1v60: -0.36643 ns, u_group0/clk; 4 of 4 endpoints miss
    marina_trg  figures: period_ns=8 setup_slack_ns=-0.041695 hold_slack_ns=0.048647

The partition's timing view gives its ``clk`` pin a minimum period of 8.366 ns, the partition's own worst path at
9.09 ns, so every instance fails at the top until the partition is faster.

Path classes
------------

The worst path of each pair of register groups within 0.6 ns of failing, at ss in ``func``. Depth counts the
cells on the path including the launching register. Wire share is the wires' part of the load that the path's
cells drive, since on these short nets the wires' own delay is below 0.07 ns and their cost shows as load.

==============================================================  =====  =======  =====  ========  ==========
Partition class                                                 Ends   Slack    Depth  In cells  Wire share
==============================================================  =====  =======  =====  ========  ==========
``u_ring_node.hold_address`` to ``u_ring_node.read_hold``       61     -0.308   11     6.356     0.61
``g_column.sample_register`` to ``g_unit.u_unit.in_range``      8      -0.193   20     6.304     0.58
``u_regs.g_unit.mask_value`` to ``g_unit.u_unit.in_range``      6      -0.127   18     6.430     0.65
``scan_lockup_N`` to ``scan_out``                               8      +0.276   1      0.202     0.07
``g_column.sample_register`` to ``g_unit.u_unit.equal``         1      +0.354   7      5.689     0.76
==============================================================  =====  =======  =====  ========  ==========

==============================================================  =====  =======  =====  ========  ==========
Top class                                                       Ends   Slack    Depth  In cells  Wire share
==============================================================  =====  =======  =====  ========  ==========
``u_ring_node.hold_address`` to ``u_ring_node.read_hold``       11     -0.042   16     6.059     0.66
``u_sequencer.level`` to ``u_sequencer.last_occurrence``        1      -0.032   20     6.125     0.35
``u_regs.delay`` to ``u_delay_line.read_address``               3      +0.058   14     6.054     0.17
``u_clk_reset_sync.sync_second`` to ``u_group3``                1      +0.198   14     4.046     0.62
``u_sequencer.level`` to ``u_sequencer.count``                  16     +0.206   18     6.000     0.41
``u_delay_line.tag_time`` to ``u_delay_line.tag_time``          4      +0.287   17     5.861     0.21
``u_sequencer.level`` to ``u_sequencer.store``                  1      +0.466   16     5.415     0.57
``u_delay_line.trace_data_out`` to ``scan_lockup_6``            1      +0.507   4      1.671     0.92
==============================================================  =====  =======  =====  ========  ==========

What lies on them:

- Ring read, both levels: a ``ring_clk`` holding register through the register bank's address decode and read
  multiplexer (``a221oi``, ``and4``, ``or4``) into the ``clk`` read holding register. It is a crossing bounded by
  one ``clk`` period without clock latency, and it ends on an enable flip-flop (``sedfxtp_1``) whose setup at ss is
  0.92 ns.
- Qualifier units: the 64-bit masked magnitude comparison, from the column's copy of the input register or from
  the mask register, 18 to 20 cells of AOI and OAI logic. The equality path is 7 cells.
- Sequencer: the 3-bit level selects the level's masks and count target (8-to-1 multiplexers), the events give
  advance and restart, and the next-state choice and the count compare follow, all in one cycle.
- Offset: the clamp of ``D`` to 6 and the 9-bit subtraction from the write address.
- Reset: the released ``clk`` reset through the ``test_mode`` bypass multiplexer and a buffer tree to the four
  partitions' ``rst_n`` pins.

Own timing
----------

``make level-slack`` gives the flip-flops of each level alone::

    FAIL trg_group func ss_100C_1v60 flip-flops: 12701 endpoints, setup -0.540 ns at u_ring_node.read_hold[41]
    PASS trg_group func ss_100C_1v60 output ports: 107 endpoints, setup +0.082 ns at scan_out[1]
    FAIL marina_trg func ss_100C_1v60 flip-flops: 7438 endpoints, setup -0.176 ns at u_sequencer.last_occurrence

The flat run (``make flat-report``) at ss in ``func``: inside the top -0.176 ns, inside a partition -0.540 ns, the
reset and enable controls from the top into the partitions +0.075 ns, partition to top ``sample_out`` +2.170 ns and
``term_out`` +3.260 ns, top to partition ``sample_in`` +4.175 ns, scan hops +0.730 ns (partition to top) and
+1.701 ns (between partitions). Hold is unchanged by the period: +0.044 ns at ff on the input ports is the worst.

Re-implemented at 8.0 ns
------------------------

The same RTL through the whole flow at 8.0 ns (synthesis included) gave the partition +0.116 ns on the ring read
and +0.300 ns on the units' range compare, the top +0.645 ns on the ring read and +0.657 ns on the sequencer, and
SIGNOFF slack passing at both levels (top +0.329 ns setup, +0.016 ns hold). Synthesis at the new period takes the
comparators and multiplexers to faster structures, so these paths alone do not need more pipeline stages. Two
things of that build did fail: the top's hold cells rose to 4.02% of its cell area (1,291 cells, 437 of them at
output ports), and the margins were thin for a release. The hold cells at the output ports came from the
global-route stage, which chose the port budgets' reference register on bare wires (run 17).

What follows
------------

- RTL: the ring read in the ``clk`` domain with a register after the read multiplexer, the sequencer with
  registered copies of the current level's configuration, and the clamped offset registered, each for a path above.
- The latency stays at six cycles: no path above asks for a pipeline stage between the word and the event register.
- The partition budgets are derived again from the flat paths at 8.0 ns.
