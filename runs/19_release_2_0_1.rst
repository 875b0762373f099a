Release 2.0.1 sign-off
======================

Release 2.0.1 keeps the RTL, constraints and flow of release 2.0 and adds three tests, the bench runs that the
sign-off command takes, and records that match the release build. The run is a clean checkout of commit 12f1e94
with an empty build folder and ``make signoff`` at 8 threads, 1,026 s. Its layouts are byte for byte those of run
18: the final DEF and the synthesized netlist of each level are equal, and the GDS files differ only in the date
stamps of their library and structure headers (equal with those 24 bytes of each header set to zero).

::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF OPEN marina_trg (not signed off): 31 passed; open: gatesim; not applicable: frozen, faults
    check-floorplan: PASS, 0 failures, 1 open
    check-scan: PASS, check-reset: PASS, check-clocks: PASS, check-flat: PASS,
    check-hold-buffers: PASS, 0 failures, 0 open, power-current: PASS, check-gatesim: PASS
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

On the same build afterwards, ``make handoff handoff-check`` passed in 118 s (``handoff-check timing: PASS`` and
``handoff-check layout`` PASS for both levels), and ``make power-area``, ``make power-area-case`` and
``make pending-rows-case`` passed. CI (``.ci/run``) from a clean clone of commit 36c0a72 with an empty home folder
passed in 486 s, with ``pending-rows-case`` in its checks.

What changed from run 18
------------------------

=======================================  ==================================  ==================================
Item                                     Run 18                              Run 19
=======================================  ==================================  ==================================
Runs of ``make -f tb/bench.mk bench``    23, all pass at 8.0 and 9.09 ns     26, all pass at 8.0 and 9.09 ns
Sign-off bench list (both levels)        12 runs, no run at 40 ns            12 runs, ``read_spacing,busy_end``
                                                                             at 40 ns
Partition mutants, all and control       28 of 30, 18 of 20                  28 of 30, 20 of 20
Top mutants, all and control             29 of 30, 20 of 20                  29 of 30, 20 of 20
Coverage, lines and branches             top 99.7% and 98.5%, partition      unchanged
                                         100% and 100%
Gate-level items                         top 22 of 24, partition 24 of 24    unchanged
Sign-off bench time, top and partition   36.5 s, 80.5 s                      56.0 s, 130.2 s
Rows of ``signoff/pending``              five                                four (``hold_buffers_marina_trg``
                                                                             removed)
Record check                             pass                                pass, every recorded figure equal
=======================================  ==================================  ==================================

The record check passes with ``runs/signoff.csv`` as it stood: the figures that it records from the bench are the
workload's cycles, latency and throughput (16,995 cycles, 6, 31.98 Gb/s), which the new runs do not change, and
every layout figure is run 18's. The new chains leave the longest and shortest runs as they were (172,190 and
8,492 cycles).

Mutants
-------

The partition's control draw had two survivors in 2.0. Mutant 106 inverts the write strobe at the mask gate of
unit 6. That register then loads the clk-domain copy of the node's held data in every cycle without a write while
the held address points at it, and a read request loads the held address and data too. ``read_repeat`` reads
every register twice with the complement of its value in the request's data bytes, and ``reset_last_access``
resets ``rst_n`` after a last access of ``MASK[6]``. Mutant 97 inverts ``request_seen``, which keeps a node busy
one ring cycle longer, so that ``read_spacing`` at 40 ns gets ``BUSY`` at 13 cycles. Both are caught in run 19.

The patches in ``tests/cases/mutants/`` were run with ``make mutant-bench MUTANT=tests/cases/mutants/NAME.patch``
on the 2.0.1 bench at 8.0 ns, outside the release build:

===============================  ============================================================================
Patch                            Tests that fail
===============================  ============================================================================
``mask_write_strobe``            ``read_repeat``, ``reset_last_access``, ``read_spacing``
``request_seen`` (partitions)    ``read_spacing``
``busy_end`` (every node)        none; with ``MUTANT_RUNS=bench-busy_end`` and ``+clock_ns=45``, 50 and 60
                                 ``busy_end`` fails, at 40 it passes
``term_select_gate_clock``       none
===============================  ============================================================================

``read_repeat`` on mutant 106 (node 1 is ``u_group0``)::

    MISMATCH t=507044.635 ns run=read_repeat: read data of node 1 address 0x1a (frame at ring edge 12661)
      expected: one of c4ac5b1370bb35c2

The same patch applied to every node, the top's included, failed ``rearm``, ``control_edge`` and
``reset_outputs`` as well: the top's node repeats its ``CONTROL`` writes. The sign-off command draws that mutant at
the partition only, so the patch is limited to the partitions' nodes (``READ_WIDTH`` of 64).

Frame spacing at 40 ns
----------------------

``read_spacing`` sends read data exactly 12 and 13 idle ring cycles after a read request's status byte, to every
node, over 16 phases of ``clk`` against ``ring_clk``. With seed 3 (seeds 11 and 50 gave the same table)::

    read_spacing: phase  0, clk edge  0.00 ns after the status edge,  12 cycles: BUSY BUSY BUSY BUSY BUSY  13 cycles: OK OK OK OK OK
    read_spacing: phase  1, clk edge  2.50 ns after the status edge,  12 cycles: OK OK OK OK OK  13 cycles: OK OK OK OK OK
    ...
    read_spacing: BUSY at 12 cycles 5 of 80, at 13 cycles 0 of 80

Only with the ``clk`` edges on the ring edges do both synchronizers take the later edge, which is the plan's worst
case. At 8.0, 9.09, 20 and 30 ns every read data frame got ``OK`` at 12 and 13 cycles (for the first two, the
bench binary of ``make -f tb/bench.mk bench-build`` run with ``+test=read_spacing +seed=3 +period_ns=8.0`` and
``9.09``: ``BUSY at 12 cycles 0 of 80, at 13 cycles 0 of 80``). The interface specification
now states the outcome at 12 cycles, and every ``BUSY`` frame passed its data bytes unchanged and was followed by
read data with the register's value.

Open rows tried again
---------------------

- Gate-level ``capture,scan`` at the top: ``signoff run signoff/marina_trg.toml --only gatesim`` on run 18's build
  and the release run both failed it as before, at edge 10871. The row now names the cells. In the 8.0 ns netlists
  the clk bypass is ``_03400_`` (``mux2_2``, A0 ``u_clk_reset_sync.sync_second``, A1 ``rst_n``, S ``test_mode``,
  X ``_01046_`` to 1,141 asynchronous clears and sets, one D pin and the partitions' ``rst_n``), and the cfg
  bypass ``_03401_`` (``mux2_2``, X ``_01047_`` straight to the partitions' ``cfg_rst_n`` and four gates). Release
  1.3's passing netlist has the same clk bypass cell (``_03119_``, ``mux2_2``) and an inverting cfg bypass
  (``_03120_``, ``mux2i_1``, through an ``inv_2``). Every top netlist that the sign-off command's simulator failed
  has a non-inverting cfg bypass (``mux2_1`` or ``mux2_2``), and every one that it passed has ``mux2i_1``. The
  flattened expression of the clk bypass is the same in both netlists, and the simulator holds its output at 0
  with all three inputs at 1.
- Empty change and the frozen check: a configuration naming the empty change's final DEF and the base's, run with
  ``--only frozen`` on run 18's build, stopped with ``frozen.start is the final layout itself`` as before. The row
  stays, and ``eco-empty-check`` stands in.

The partition's timing views are written each in a session with one corner loaded. The fast view's clock-to-output
at ``term_out[0]`` is 1.23 ns for the smallest load against 3.76 ns in the slow view, so the top sees the fast
delays at ff.

Power and area
--------------

``make power-area`` splits sign-off's power on the workload (tt, ``func``) and each level's cell area. Both add up
to sign-off's figures exactly.

==================================  ===========  =====  ===================  =====
Group                               Top (mW)     %      Partition (mW)       %
==================================  ===========  =====  ===================  =====
Clock network                       11.34        5.0    2.84                 40.0
Registers (scan flops, latches)     14.02        6.2    3.52                 49.5
Combinational logic                 37.76        16.7   0.50                 7.1
Spare flip-flops                    0.17         0.1    0.24                 3.4
SRAMs, typical Liberty (9)          62.35        27.6
SRAMs, locked 8 mW each (9)         72.00        31.8
Partitions (4 x 7.108)              28.43        12.6
Total                               226.08              7.108
==================================  ===========  =====  ===================  =====

==========  ============================  ============================
Class       Top (um2, % of cells)         Partition (um2, % of cells)
==========  ============================  ============================
Registers   72,142 (37.2%)                111,930 (50.4%)
Scan        20,144 (10.4%)                28,120 (12.7%)
Clock       13,597 (7.0%)                 9,301 (4.2%)
Hold        3,620 (1.9%)                  19 (0.0%)
Logic       82,300 (42.5%)                70,217 (31.6%)
Spares      1,914 (1.0%)                  2,703 (1.2%)
Fill, taps  2,267,661                     128,438
==========  ============================  ============================

Scan is the lockup latches and each scan flip-flop's area over the plain flip-flop of the same function and drive.
The SRAMs take 59% of the top's power, all of it an estimate from their typical-only view and the locked 8 mW
each. The largest group that the design controls is the top's combinational logic, 36.2 of its 37.8 mW in
buffers and inverters and 30.7 mW of that switching the wires they drive. A trace outside the report put about
24.8 mW in the 2,143 repeaters of the capture bus between its stations, about 5 mW in those of the partitions'
``sample_out`` and 4.1 mW in the delay line's read data. That follows from the bus length and the bench's random
data, so the lever is the count and size of the repeaters. In the partition the clock tree and the registers take
90%: the 192 flip-flops of the ring node's clk-domain copies (``cfg_data``, ``read_data``, ``read_hold``) are clocked
in every cycle and load only on a ring transfer (about 1.1 mW), so gating them is the clearest saving, about 4.4 mW
over four partitions with a share of the tree on top. The activity comes from a run without cell delays, so glitch
power is left out, and the partitions are all counted at ``u_group0``'s activity. Nothing was changed.

Not run
-------

- No new layout was built and no layout report (level slack, flat timing, path classes, hold classes) was
  regenerated: the layouts are run 18's, and the committed reports of run 18 stand for them.
- The new runs were timed on RTL (each chained run under 6 s at 8.0 ns). On the netlists the release run's
  gate-level checks took 424 s at the partition and 140 s at the top, against 400 s and 133 s in run 18.
