Partition budgets
=================

The partition ``trg_group`` is hardened once and placed four times. Each of its data pins has a register or a
lockup latch behind it, and another on the far side in the top or the next partition, so every crossing is one
register-to-register path. The scan inputs of ``u_group0`` are the exception, since they come straight from the
top's ports. We share the time of a crossing out as a budget. The partition's constraints give the outside its
share as an input or output delay, and the partition keeps the rest. The budgets are set in
``constraints/trg_group_func.sdc`` and ``constraints/trg_group_shift.sdc``, and sign-off holds the partition to
them through the ``[[timing.port]]`` entries of ``signoff/trg_group.toml``.

A budget counts from the mean clock arrival at the level's registers, not from the clock pin. The insertion delay
of each level therefore cancels, and what is left of the clock is each register's offset from its level's mean
(at most 0.25 ns in the partition and 0.4 ns at the top, see the plan, section Sample clock tree) and the spread
of the four partition clock pins.

Derivation
----------

=============================================  ============  ==============
Item                                           ``clk``       ``ring_clk``,
                                               in ``func``   shift clock
=============================================  ============  ==============
clock period                                   8.0 ns        40 ns
setup uncertainty                              0.30 ns       0.30 ns
hold uncertainty                               0.05 ns       0.05 ns
full cycle, rising to rising edge, less setup  7.70 ns       39.70 ns
uncertainty
half cycle, falling to rising edge, less       3.70 ns       19.70 ns
setup uncertainty
=============================================  ============  ==============

Each budget below is the share given outside (the delay in the constraints) and the share that the partition
keeps, which is the usable cycle of its edges less the outside share. Data leaves a lockup latch, and a ring hop
leaves its flop, on the falling edge, so those pins get the half cycle.

=====================================  ================  ===============================  =========================
Partition pins                         Edges             Outside, in ``func``             Partition, in ``func``
=====================================  ================  ===============================  =========================
``sample_in``, ``sample_valid_in``     ``clk``, rise     4.4 ns after the clock           7.7 - 4.4 = 3.3 ns
                                       to rise
``rst_n``                              the same          4.4 ns after the clock           3.3 ns
``scan_en``                            held at 0 in      in ``shift``, 16 ns after the    24 ns to rising-edge
                                       ``func``          edge of either clock             flops, 4 ns to the ring's
                                                                                          falling-edge flops
``term_out``                           ``clk``, rise     4.0 ns before the next edge      3.7 ns
                                       to rise
``sample_out``, ``sample_valid_out``   the same          3.9 ns before the next edge      3.8 ns
``scan_in``                            ``clk``, fall     2.29 ns after the falling edge   3.7 - 2.29 = 1.41 ns
                                       to rise
``scan_out``                           the same          2.13 ns before the rising edge   3.7 - 2.13 = 1.57 ns
``ring_in``, ``ring_in_valid``         ``ring_clk``,     16 ns after the falling edge     19.7 - 16 = 3.7 ns
                                       fall to rise
``ring_out``, ``ring_out_valid``       the same          16 ns before the rising edge     3.7 ns
``scan_ring_in``                       the same          16 ns after the falling edge     3.7 ns
``scan_ring_out``                      the same          16 ns before the rising edge     3.7 ns
``ring_rst_n``, ``cfg_rst_n``          ``ring_clk``,     16 ns after the rising edge      39.7 - 16 = 23.7 ns, and
                                       rise to either                                     3.7 ns to the ring's
                                                                                          falling-edge flops
``clk``, ``ring_clk``                  clock pins        arrivals of the four pins        port registers within
                                                         within 100 ps                    0.25 ns of the mean
=====================================  ================  ===============================  =========================

The split follows the flat paths of the 1.3 RTL laid out at 8.0 ns (run 17, build b): for each crossing the flat
run gives the whole path's slack and the partition alone the time that it takes behind its pins, and the slack is
shared about evenly between the levels (the plan, section Partition budgets, gives each figure). A crossing from
the top into a partition thus has 4.4 ns for the top's launch and wire, and the reverse crossing 4.0 ns
(``term_out``) or 3.9 ns (``sample_out``) for the wire and the top's capture. A scan hop between partitions leaves
the wire 3.7 - 1.41 - 1.57 = 0.72 ns, and a ring hop 19.7 - 3.7 - 3.7 = 12.3 ns. Up to release 1.3, at 9.09 ns,
every ``clk`` pin had 5.5 ns outside and the scan pins 2.5 and 3.0 ns. In ``shift`` every ``clk`` pin gets 40% of the 40 ns
shift period outside, 16 ns, so the partition keeps 39.7 - 16 = 23.7 ns behind it. The scan pins keep 3.7 ns
after the falling edge, and the ring pins have the same budgets as in ``func``.

Every pin also has a minimum delay of 0 ns outside, counted from the same mean arrival. Each level must then hold
its own side against the 0.05 ns hold uncertainty, and a crossing holds whenever both levels do, with their two
margins added. Hops launched on the falling edge have half a period of hold margin besides.

Measured slack
--------------

The tables below come from run 37, on the layouts of release 3.3. Those of ``trg_group`` alone, from ``make
level-slack``, give the slack at each group of its pins, which is what the partition leaves of its own share. Those
of the flat timing, from ``make flat-report``, give the worst slack of any path through each group with the top and
the four partitions timed together, which is the margin of the whole crossing, and the last table gives the spread
of the partition clock pins. Both targets take each level's extracted parasitics, maximum at ss and minimum at ff,
and write these tables again from another build, with ``REPORT_RUN`` naming the run. The notes after the tables
give run 22's figures, the layouts of release 2.1 on the layout database's own extraction; they were not read again
on later layouts, whose figures are in the tables.

.. include:: budgets_partition.inc

.. include:: budgets_flat.inc

The derivative ``marina_trg_d256`` places the same four partitions at the same pitch with its own bank and tree.
Its flat tables come from its own sessions on the same run and are written by the same target.

.. include:: budgets_flat_d256.inc

Wide margins
------------

- Ring pins. Every ring and ring-chain hop has at least 16.6 ns of setup slack at ss and 20.2 ns of hold at ff.
  The partition leaves 1.9 to 2.8 ns of its 3.7 ns. The 16 ns outside share follows the default of 40% of the ring
  period and costs nothing. The ring chain's entry into ``u_group0`` (``scan_ring_in``) is the exception for hold,
  +0.088 ns at ff, since it comes straight from the top's port.
- Ring resets. ``ring_rst_n`` and ``cfg_rst_n`` have 15.7 ns of setup slack at ss, even to the ring's
  falling-edge flops, since they come from synchronizers in the logic column next to the partition pins.
- ``shift``. The sample, term and sample output pins have at least 34 ns of setup slack at ss and the scan hops
  at least 16.8 ns. ``rst_n`` has 12.7 ns, since test mode takes it straight from its port. The reset pins have no
  hold check in the flat run in ``shift``, where the top times them as asynchronous inputs, so there they rest on
  the partition's own removal checks (+0.088 ns at ff on ``rst_n``, +0.066 ns on ``ring_rst_n``).
- The ``clk`` crossings of the sample path. The flat slack at ss is 3.70 ns for ``sample_in``, 3.40 ns for
  ``term_out`` and 2.77 ns for ``sample_out``, of which the partition alone leaves 1.54, 1.42 and 1.20 ns, so the
  top's side has about 2.2, 2.0 and 1.6 ns unused. The strip registers' clock taps aim 0.3 ns early at ss (see the
  plan, section Insertion delay and hold at the ports), which gives ``sample_in`` that much more setup and takes
  about 0.11 ns of its hold at ff, where +0.259 ns remain. ``sample_out`` is the longest of the three because the
  sample write registers of the middle and east SRAM columns sit in the column gaps.

Tight budgets
-------------

- ``rst_n``. The partition alone leaves 0.43 ns of 3.3 ns at ss, and the crossing as a whole 1.38 ns. The released
  reset reaches about 3,700 asynchronous clears in each partition through a buffer tree, and the top's side takes
  about 3.5 ns from its synchronizer through the ``test_mode`` bypass multiplexer and a buffer tree to the four
  pins. At ff the partition alone keeps +0.088 ns of removal, held to its pins' 0.05 ns margin, and the crossing
  +0.82 ns.
- ``scan_in`` in ``func``. The partition alone leaves 0.32 ns of its 1.41 ns at ss. The pin reaches the first scan
  flop through one buffer, but the scan-data setup time of ``sdfrtp_1`` at ss is 0.80 ns.
- ``scan_out`` in ``func``. The partition alone leaves 0.31 ns of its 1.57 ns at ss. The hops have 1.57 ns
  between partitions and 0.86 ns into the top at ss. The hop into the top is the smaller because the chains
  continue from ``u_group3``'s north edge to scan flops in the east region, about 0.95 ns of buffered wire.
- Partition clock pins. The ``clk`` pins arrive within 52 ps of each other at ss (16 ps at ff), and the
  ``ring_clk`` pins within 50 ps, against 100 ps. The spread grows with the wire delay of the slow corner.

Hold is met on every crossing at ff. Between instances the least is +0.232 ns (``term_out``), and the partition
alone keeps +0.066 to +0.225 ns at its ``clk`` and reset pins. The smallest hold through a partition pin, +0.064 ns
at ``scan_in`` and +0.088 ns at ``scan_ring_in``, are the top's scan input ports, which feed ``u_group0`` with no
register in the top. They follow the top's port budget with its 0 ns minimum input delay, not a crossing.

Not covered
-----------

- The level and flat sessions run in the layout tool on parasitics that the project's own check extracts with
  sign-off's extractor and rules, not in sign-off. The slack of port paths depends on which register each tool takes for the mean arrival and
  can differ from sign-off's by about 0.2 ns.
- In the flat run the top's constraints take the mean arrival over the registers of both levels. The top's own
  port budgets are judged by sign-off at the top alone.
- ``scan_en`` is held at 0 in ``func`` and has no timed path there. In ``shift`` sign-off times it at each level
  against both clocks (plan, section Scan enable), and the flat run times it across both levels.
