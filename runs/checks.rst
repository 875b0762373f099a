Own checks
==========

The project's own checks cover what the sign-off command does not measure. They live in ``checks.mk`` and
``scripts/``, with their testbenches in ``tests/``. Each prints a short report of PASS, FAIL and note lines, and
ends with an error on a miss or when it cannot run: a missing file, an unparsed line, a crashed or timed-out
session and a missing section all count as failures. The checks judge the databases that the flow has left in
``build/`` and never build a stage themselves. ``make checks`` runs all of them and fails if one of them fails.

Every check judges both tops, ``marina_trg`` and the derivative ``marina_trg_d256``, each on the same partition, in
one ``make checks``. Each line of a report names the level or top that it is about. The records of ``marina_trg``
stay where they were under ``build/checks/``, and those of the derivative go to ``build/checks/marina_trg_d256/``
where a check keeps one folder per top (flat timing, reset, gate-level runs). The scan check keeps one file per
level in ``build/checks/scan/``, and ``build/checks/level/`` holds the netlist and parasitics of every level. The
derivative's macro views (the 1 KB macro's LEF, Liberty and simulation model) and its constraints are its own.

======================  ===================================================  ====================================
Target                  What it reads                                        Run time
======================  ===================================================  ====================================
``check-floorplan``     ``5_place.def`` of both levels, the latest routed    5 s
                        DEF of each (``8_route`` or ``9_final``), the
                        settings in ``flow/``
``check-scan``          netlists written from each level's latest            1 s for the netlists, under 1 s for
                        database, ``scan_chains.txt`` of both levels         both simulations
``check-reset``         ``1_synth.v`` of both levels                         under 1 s
``check-clocks``        netlists and parasitics of each level's latest       10 s for four sessions, shared with
                        database                                             ``check-flat``
``check-flat``          the same                                             as above
``check-hold-buffers``  the latest DEF of each level                         2 s
``tree-layers``         each top's ``final.def``, settings and               2 s
                        ``clock_rows.txt``
======================  ===================================================  ====================================

The parasitics are extracted from a routed level's DEF by OpenROAD's extractor with the kit's maximum and minimum
rules (the ``*.calibre`` files), for the slow and the fast corner, as sign-off extracts them. Until run 26 they came
from the layout database's own extraction, which read the top's west tree branch 15% lighter than sign-off and
moved the flat run's input hold at ff by 0.04 ns (tool notes in ``tools/``). A level that is not routed yet gets the
placement estimate, which ``check-clocks`` accepts after a clock tree and ``check-flat`` does not.

Each check was first run on a bad input made from the real design by a script in ``tests/cases/``. The lines
below are those it printed there. The results on the design come from the partition's ``9_final`` and the top's
``7_groute`` databases, the latest that the flow had written.

Floorplan
---------

The check holds both levels to the floorplan of the plan: partition utilization (60% +/- 1 point placed, at most
70% routed), pin sides from the interface tables, the top's clock pin at x = 1515 um, the partitions in R0 at
x = 80 um stacked in name order with channels of at most 30 um, every SRAM in orientation E with ``din0`` west of
``dout1`` on the planned site, no cell in the bank's row gaps or in the strips above and below it, nothing above
met4 in the partition, and only met5 over the partitions at the top. The flow's settings (layers, pin groups,
macro orientation, partition column, grid over the partitions) are read by sourcing ``flow/common.tcl`` in
``tclsh`` and held to the same targets.

The plan's table places the partitions at y = 30 + 575N for the trial outline of 735 x 545 um. The partition
was resized to 700.58 x 519.52 um for 60% utilization, and the flow places it every 549.44 um. The check
therefore takes the pitch from the partition's own height and the channel, and judges the channel.

Bad inputs (``floorplan_group.sed``, ``floorplan_top.sed`` and ``floorplan_top_routed.sed`` on the placed DEFs,
``floorplan_settings.sed`` on a copy of ``flow/``)::

    FAIL trg_group pin sides: 196 pins, wrong: clk on west
    FAIL trg_group placed utilization: 74.57% of 281332 um2 core (target 59 to 61%)
    FAIL trg_group placed layers: 9638 wires, 14100 vias, 1 above met4: special net VDD on met5
    FAIL marina_trg clk pin: x 1600.01 on the south edge (target 1515.0 +/- 3.0)
    FAIL marina_trg channel below u_group2: 49.92 um (at most 30.0)
    FAIL marina_trg u_delay_line.sample_bank\[4\].u_sram.u_macro: orientation N, ... din0 west of dout1 False
    FAIL marina_trg keep-out row gap 1: x 1023.0 to 2572.6, y 703.1 to 823.1: 1 cells (u_delay_line.fresh_words...)
    FAIL marina_trg supply layers over partitions: 921 shapes below met5 off the partitions' pins
    FAIL marina_trg signal layers over partitions: 1 shapes below met5 off the partitions' pins: _00001_ met3 ...
    FAIL trg_group setting signal_layers: met1-met5 (up to met4)
    FAIL marina_trg setting SRAM orientation: R270 R0 (R270 is DEF orientation E)
    FAIL marina_trg setting partition column: x 80.0, channel 40.0 (targets x 80.0, channel at most 30.0)

The derivative is held to the same targets with its own bank: columns at x = 1023, 1570.5 and 2118 um (397.5 um
macros and 150 um gaps), rows 120 um apart from the settings' bank origin, the die's middle beside the middle row,
strips of 20 um kept clear below and above the bank, and the clock pin at the middle of its south edge. At every
top the turned macro's pins are held to the level's own pin-side list in its settings (``sram_pin_sides``), read
against the macro's LEF in the placed DEF. The 1 KB macro's ``clk0`` faces west there, not north as on the 2 KB
macro.

Bad input (``make check-floorplan-case``: ``floorplan_d256_settings.sed`` on a copy of ``flow/``, the 2 KB macro's
list given to the derivative and its bank lowered to y = 20 um)::

    FAIL marina_trg_d256 bank rows: at y 20.00, 619.78, 1219.56, the middle row from 619.78 to 1099.56 (target
    beside the die's middle at y 1115.00)
    FAIL marina_trg_d256 SRAM pin sides: 9 macros, din0[0] west dout1[0] east addr0[0] west clk0 north csb1 south;
    wrong: u_delay_line.sample_bank\[0\].line_macro.u_sram.u_macro/clk0 on west, not north; ...
    check-floorplan-case: PASS, the check failed on the 1 KB macro's pin sides and the bank rows

On the design the check passes. The partition is at 59.81% placed and 62.56% routed, with nothing above met4 in
200,769 wires and 178,318 vias. The channels are 29.92 um, the keep-outs hold no cell, and no supply shape below
met5 lies over a partition. The top's signal wires over the partitions wait for its routed DEF.

Scan
----

The check writes each level's netlist from its latest database, traces every chain from its scan output back to
its scan input through lockup latches, buffers, the scan output gate and the partitions, and compares the order
and length with ``scan_chains.txt``. The length is derived from the netlist by following a bit edge by edge, so
falling-edge flip-flops and lockup latches count as they act. The simulator then shifts a 64-bit LFSR pattern
through all nine chains of the partition alone and of the top with the four partition netlists, from an unknown
state with ``test_mode`` and ``scan_en`` at 1, and finds the clock after which the pattern arrives. One capture
clock follows (``scan_en`` at 0), and the unload must bring the captured bits out ahead of the next pattern,
exactly one chain length before it, differing from a shift by one.

Bad inputs (``scan_faults.py`` on the partition's netlist, given to ``make check-scan SCAN_NETLISTS=...``)::

    bypass      FAIL trg_group chain 3 length: record 510, netlist 509
                FAIL trg_group chain 3 shift: the pattern arrived after 509 clocks
                FAIL marina_trg chain 3 shift: the pattern arrived after 2392 clocks
    swap        FAIL check-scan prepare: chain to scan_out[0] starts at port scan_in[1], not scan_in[0]
    enable      FAIL trg_group chain 0 capture: 258 of 510 captured bits differ from the loaded ones, 0 unknown,
                510 as if the capture clock had shifted, next pattern after 510
    sync_first  FAIL trg_group chain 2 segment ends: 1 ends before lockup latches, on a synchronizer's first stage

From release 3.3 the check also holds every chain to the scan plan item by item: a lockup latch
(``sky130_fd_sc_hd__dlxtn``) ahead of every exit from a level (into the next partition and at the scan output),
exactly one ring chain from ``scan_ring_in`` to ``scan_ring_out``, besides the order against the record, the
eight ``clk`` chains within 5% and every flip-flop but the spares on a chain. CI runs it after the flow on every
level, with ``make check-scan-case``, which must see it fail on three broken chains of the partition. On release
3.2's layouts (this release's flow before its constraint change, rebuilt from a clean checkout) the case read::

    record      FAIL trg_group chain 5 order: 510 flip-flops and 1 latches traced from scan_out[5] back to
                scan_in[5], differs from the flow's record at position 0 (a copy of the record with the first
                flip-flop of chain 5 left out)
    bypass      FAIL trg_group flip-flops off the chains: 48 unused spare flip-flops, 0 taken by a change, and 1
                others: u_regs.g_unit[8].high_value[58]$_DFF_PN0_
    no_latch    FAIL trg_group chain 3 exit latches: 1 exits without a lockup latch:
                u_regs.g_unit[8].high_value[58]$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) ahead of the scan output

Without its latch chain 3 still shifts at its length, since the latch is transparent for the half period in
which the next level takes the bit, so only the new item finds that fault. The check and its case took 17 s
together.

Since release 1.1 the check also lists each level's flip-flops off the chains: unused spare flip-flops, spare
flip-flops that a change has taken, each noted as an unscanned register, and any other flip-flop, which fails it.
Bad input (``scan_spare_renamed.sed`` on the top's netlist, a spare flip-flop under another name)::

    FAIL marina_trg flip-flops off the chains: 33 unused spare flip-flops, 0 taken by a change, and 1 others: extra_register

On the design the check passes:

==========  ========================  ==========================  ==============================
Level       ``clk`` chains            ``ring_clk`` chain          Balance of the ``clk`` chains
==========  ========================  ==========================  ==============================
trg_group   510 (four), 509 (four)    255                         0.20%
marina_trg  2396 (four), 2392 (two),  1250                        0.21%
            2391 (two)
==========  ========================  ==========================  ==============================

Record, netlist and simulation agree on every length, no chain end sits on a synchronizer's first stage, and
the capture changed between 6 and 255 bits a chain. At the top up to 165 captured bits a chain are unknown, all
in the delay line's read registers, since the SRAM models drive unknown read data while their chip selects are
held off in test mode.

Reset
-----

The synthesized top with the partition's netlist starts from an unknown state with both clocks running,
``test_mode`` and ``scan_en`` at 0 and random known data on every input. Both resets are asserted together for
their minimum length of 8 ring cycles and released. From the assertion on, ``event_out``, ``trigger_out``,
``trace_valid_out``, ``trace_mark_out`` and ``trace_store_out`` are read at every ``clk`` edge for 700 cycles,
past the first words that the delay line delivers at its reset offset, and ``ring_out_valid`` at every ring edge.
A read request sent to the top's node after the release must come round the ring, and ``ring_out`` must be known
while ``ring_out_valid`` is high.

Bad input (``reset_no_clear.sed`` takes the asynchronous clear off the sequencer's triggered flag)::

    first unknown: trigger_out at 77000 ps
    trigger_out      unknown in 751 of 751 clk cycles
    reset check: FAIL, 1 failures

On the design every control output is known in all 751 ``clk`` and 171 ring cycles, the frame came round with
its 11 bytes, and ``trace_valid_out`` was high in 224 cycles.

Clocks
------

Four sessions, one for each mode and corner, time the top's netlist with the partition's netlist under each
instance and each level's own parasitics. The check reads the clock arrival at every flip-flop and SRAM clock
pin, the partitions' ``clk`` and ``ring_clk`` pins, and the registers on port paths at the top and in each
partition, found from the ports and the partition pins. Scan ports are left out in ``func``, where case
analysis holds the scan enable low, and ``scan_en`` and ``test_mode`` are left out in both modes, since they
change only between shift and capture. No constraint sets ``set_max_transition -clock_path``, and the check says
so. Where one does, every pin of the clock network is read against it.

Bad inputs (``clocks_tap.sed`` joins ``u_group2/clk`` to the clock pin past the tree, ``clocks_slew.sed`` adds a
0.05 ns clock path limit to a copy of the constraints)::

    FAIL func ss_100C_1v60 clk skew: 3.631 ns, earliest 2.493 ns at u_group2/g_column[2]... (at most 0.7)
    FAIL func ss_100C_1v60 clk tap spread: 3310 ps (u_group0 3.550, u_group1 3.553, u_group2 0.243, ...)
    FAIL func ss_100C_1v60 clock slew: 20791 clock tree pins, worst 0.281 ns at u_group0/..., 20791 over the
    -clock_path limit of 0.05 ns

On the design the check passes, with the top's wires from placement:

====================================  ===============  ===============
Figure (``func``)                     ss_100C_1v60     ff_n40C_1v95
====================================  ===============  ===============
latest ``clk`` arrival (7.0 ns)       5.805 ns         2.313 ns
``clk`` skew over both levels (0.7)   0.433 ns         0.211 ns
``clk`` tap spread (100 ps)           4 ps             2 ps
``ring_clk`` tap spread (100 ps)      2 ps             2 ps
top port registers (0.4 ns)           +0.216 ns        +0.081 ns
partition port registers (0.25 ns)    -0.157 ns        -0.057 ns
====================================  ===============  ===============

``shift`` gives the same arrivals. On an earlier ``6_cts`` database of the top, whose SRAM clock pins were not
yet on the tree, the same check failed on 18 SRAM clock pins reached by no clock and on a skew of 2.4 ns.

Flat timing
-----------

The same four sessions report setup and hold over the whole design under the top's constraints, the tap
spread, and the worst early and late path through each of the 776 partition pins. The paths are grouped by what
they join (partition to top, top to partition, partition to partition), with ring hops and scan hops shown on
their own. The check fails unless both levels have extracted parasitics.

Bad input (``flat_hold.sed`` raises the hold uncertainty to 1.5 ns in a copy of the constraints)::

    FAIL func ss_100C_1v60 partition to top: 371 pins, worst hold -0.068 ns u_group1/u_term_plane.term[8]...
    FAIL func ss_100C_1v60 top to partition: 290 pins, worst hold -0.320 ns sample_valid_stage$_DFF_PP0_/Q ...

On the design the check fails, because the top is not routed:

- ``marina_trg parasitics: latest database 7_groute, placement estimates only``.
- 47 nets of tie cells at the top have no parasitics in the placement estimate.
- ``func`` at ss misses setup by 1.133 ns (TNS -3.383 ns), from ``rst_n`` to ``_03105_/A1``.

Hold is met everywhere. The worst crossings at ff are +0.299 ns from partition to top and +0.402 ns from top
to partition (``func``). The ring hops have at least 20.2 ns in both modes, and the scan hops 4.6 ns in ``func``
and 20.0 ns in ``shift``.

The ``rst_n`` path ends at the data input of the reset synchronizer's test-mode bypass multiplexer, which case
analysis closes in ``func``. It is timed under the 9.09 ns ``set_max_delay`` from ``rst_n`` and arrives
1.13 ns late at the slow corner.

Hold buffers
------------

The flow's hold repair names every buffer it inserts ``holdN``, the flow's own repair of the input bits names
its cells ``hold_port_N``, and the tool's repair can also resize a port buffer (``inputN``, ``outputN``) into a
delay cell. The check adds up the area of both kinds against the level's
standard-cell area without taps, fill and decap cells, on the latest DEF, and fails before the clock tree stage,
where no hold repair has run.

Bad input (``hold_buffers.sed`` renames the setup repair's buffers as hold buffers)::

    FAIL trg_group hold buffers: 1198 cells (...), 8217 um2 of 213612 um2 of cells in 9_final, 3.85% (under 2%)

Bad input (``hold_buffers_port.sed`` renames them as the port repair's cells, on the top of run 7)::

    FAIL marina_trg hold buffers: 5586 cells (...), 41960 um2 of 182166 um2 of cells in 9_final, 23.03% (under 2%)

The first rows are from the first routed build, before the port buffers were counted, the next two from run 5,
where the top failed, and the last two from run 7, where both levels pass.

==========  =========  =====  ===============  ===============  =====
Level       Stage      Cells  Hold area (um2)  Cell area (um2)  Share
==========  =========  =====  ===============  ===============  =====
trg_group   9_final    66     325              213,625          0.15%
marina_trg  7_groute   2,323  17,035           193,398          8.81%
trg_group   9_final    12     100              214,568          0.05%
marina_trg  9_final    1,787  11,256           188,193          5.98%
trg_group   9_final    11     96               214,896          0.04%
marina_trg  9_final    817    3,082            182,166          1.69%
==========  =========  =====  ===============  ===============  =====

Supply current
--------------

``power-current`` reads each supply net's segment currents from sign-off's IR drop run (``ir/NET.current.csv``)
and holds every layer to the technology LEF's average current limit (``DCCURRENTDENSITY``): metal per micrometre
of the wire's width from the DEF, vias per cut, with the cuts of a via array shared out over the segments that the
drop analysis made of it. At the top it also sums the current taken in at the west and east strap ends. A segment
that lies in no via array of the DEF, a layer without a limit or width, and an unreadable line fail. It runs last
in ``make checks``, after sign-off has written the IR folders.

Bad input (``make power-current-case``: each top's ``VDD`` currents with 3 mA a cut through one via4 array)::

    FAIL marina_trg VDD via4: 3.0000 mA/cut (limit 2.49) at (2583.82, 693.60), 3.000 mA over 1.0 cuts
    FAIL marina_trg_d256 VDD via4: 3.0000 mA/cut (limit 2.49) at (2529.54, 1183.20), 3.000 mA over 1.0 cuts
    power-current-case: PASS, the check failed on the via over its limit at every top

The case used to rewrite one segment given by its coordinates, (1009.70, 824.16), which the IR runs of release
3.0's layouts no longer hold. Its copy then equalled sign-off's, the check passed on it and the case reported FAIL.
``tests/cases/power_current_via.py`` now reads the top's own IR run and DEF as the check does, takes the via4 array
that carries the most current a cut and sets it to 3 mA a cut, so that the fault lands on the current layout.

Open items
----------

Three checks take rows of ``signoff/pending``. A miss under its row stays open: the check prints it as OPEN with
the row's reason and does not fail on it. A row that the check can name but under which nothing fails is a failure
of the check, as the sign-off command treats its own rows, so a row stands only on an item that fails.

========================  =================================================================================
Check                     Its rows
========================  =================================================================================
``check-floorplan``       ``floorplan_`` and the item's words joined by underscores, without a colon
``check-hold-buffers``    ``hold_buffers_LEVEL``, without a colon
``flow-gate``             ``LEVEL:CHECK:ITEM`` that names one of its items (``*`` allowed in LEVEL and ITEM)
========================  =================================================================================

The flow gate's checks share their names with the sign-off command's (``slack``, ``routing``, ``antenna``,
``constrained``, ``sdc``), so a row of a whole check (``LEVEL:CHECK``) is left to the sign-off command and only
rows that name an item are judged there. The other checks take no row: any miss fails them.

Bad input (``make pending-rows-case``: ``tests/cases/pending_stale_rows`` in place of the pending list, one row
for each check under which nothing fails on run 18's build)::

    FAIL pending row floorplan_trg_group_pin_sides: nothing fails under it, so it must be removed
    FAIL pending row marina_trg:slack:hold/fast: nothing fails under it in the flow, so it must be removed
    FAIL pending row hold_buffers_trg_group: nothing fails under it, so it must be removed
    pending-rows-case: PASS, each check failed on its row under which nothing fails

With the list as it stood after run 18, ``check-hold-buffers`` failed on its own row for the top, which had
passed at 1.89%::

    PASS marina_trg hold buffers: 922 cells (...), 3620 um2 of 191803 um2 of cells in 9_final, 1.89% (under 2%)
    FAIL pending row hold_buffers_marina_trg: nothing fails under it, so it must be removed
    check-hold-buffers: FAIL, 1 failures, 0 open

The row was removed. ``make pending-rows-case`` runs in CI after the floorplan check.

Gate-level run in test mode
---------------------------

``check-gatesim`` runs the bench's ``capture,scan`` on the top's synthesized netlist and on the netlist of its
latest database, each with the partition's RTL under the four instances as the sign-off command takes it, in the
project's simulator, every register of the netlist from a random known value, at the design's period. It stood
in for sign-off's gate-level run of that test on the netlists of 2.0 to 3.0, which sign-off's simulator misread
(run 32), and from 3.0.1, where that run passes, it is a second simulator's reading of both tops. A run passes only
if the simulator ends with 0 and the bench's last verdict is BENCH PASS.

Each top's runs take the SRAM model that its sign-off bench names (``tb/`` and the macro's name) and the defines of
its design description, and a missing model fails the run.

Bad input (``make check-gatesim-case``: the synthesized top with the clk reset's test-mode bypass taking 0 in place
of ``rst_n``, ``tests/cases/gatesim_reset_bypass.sed``)::

    FAIL marina_trg synth netlist, run capture,scan at 8.0 ns: ended with 1, 'BENCH FAIL', log in build/checks/gatesim/case/synth.log
    check-gatesim-case: PASS, the check failed on the broken reset bypass

The broken netlist fails at the same edge (10871) and in the same way as sign-off's simulator on the real one.

Bench lists
-----------

``check-bench-lists`` holds the partition's sign-off bench to the top's list (``design.json``), and the
derivative's (``designs/marina_trg_d256.json``) to every run of that list, on the top's sources with the wrapper of
its own macro (``rtl/trg_sram_256x32.sv``) and the same bench settings. The derivative may add runs of its own,
which are noted. Bad input (``make check-bench-lists-derivative-case``: ``bench_list_d256.sed``, the 2 KB wrapper
named and the qualifier run left out)::

    FAIL marina_trg_d256 bench files: the delay-line wrapper is rtl/trg_sram_512x32.sv in ..., for its macro
    sky130_sram_1kbyte_1rw1r_32x256_8 trg_group
    FAIL marina_trg_d256 bench plusargs: +test=qualifier is in design.json only
    check-bench-lists-derivative-case: PASS, the check failed on the 2 KB wrapper and the missing run

Derivative's first layout
-------------------------

The derivative's first routed build (``9_final`` of every level, partition of release 2.2) was judged by
``make checks``. Six of the eight checks pass, with these figures against ``marina_trg`` on the same partition:

========================================  ==================  ==================
Figure                                    ``marina_trg``      ``marina_trg_d256``
========================================  ==================  ==================
latest ``clk`` arrival at ss (7.0 ns)     4.594 ns            4.708 ns
``clk`` skew at ss (0.7 ns)               0.464 ns            0.633 ns
``clk`` tap spread at ss (100 ps)         46 ps               38 ps
top port registers at ss (0.4 ns)         -0.255 ns           +0.364 ns
flat worst hold at ff                     +0.039 ns           +0.028 ns
``clk`` scan chains                       2,402 to 2,407      2,401 to 2,406
hold buffers (under 2%)                   1.70%               1.17%
========================================  ==================  ==================

The derivative's skew and port-register spread are within 0.07 and 0.04 ns of their limits, and its worst flat
hold at ff is an input bit (``sample_in[20]`` to ``sample_stage[20]``). Two checks fail because they cannot run:

- ``power-current``: the derivative has no committed feed points (``signoff/marina_trg_d256.sources.toml``) and no
  IR drop run of sign-off yet::

      FAIL marina_trg_d256 current density: [Errno 2] No such file or directory: 'signoff/marina_trg_d256.sources.toml'

- ``check-gatesim``: the bench's model of the 1 KB macro that the derivative's sign-off bench names is not in
  ``tb/`` yet::

      FAIL marina_trg_d256 synth netlist, run capture,scan at 8.0 ns: cannot run, missing tb/sky130_sram_1kbyte_1rw1r_32x256_8.v
      FAIL marina_trg_d256 final netlist, run capture,scan at 8.0 ns: cannot run, missing tb/sky130_sram_1kbyte_1rw1r_32x256_8.v

The flow gate passes on all three levels, and the equivalence check proves the derivative's ``9_final`` netlist
equal to its RTL at a line depth of 256.

Routed top
----------

The flow had not routed the top by the time of these runs. To try the checks' routed paths, we routed a copy of
the top's ``7_groute`` database with ``flow/route.tcl`` in a scratch folder under ``build/checks`` and ran the
checks there with ``BUILD`` pointing at it. The floorplan check found 16,582 routed nets and no signal or supply
shape below met5 over the partitions, apart from 781 met2 and met3 wires that end on the partitions' pins. The
top was extracted in under a second, every loaded net had parasitics, ``check-clocks`` and ``check-scan``
passed, and ``check-flat`` failed only on the ``rst_n`` path above (-1.277 ns). These figures are not the flow's
and are not entered in the table of runs.

Not covered yet
---------------

- The checks have not run on a top routed by the flow itself.
- The scan capture is judged by its effect (bits changed, not a shift, the next pattern on time), not against
  expected values, since no model of the captured state exists.
- The port-register figures take the mean over every register of the level on that clock, SRAMs included.

ECO stage
---------

Two targets hold the ECO stage to what the plan asks of it. ``eco-case`` gives the stage, in metal mode, a change
file that adds a buffer (``tests/cases/eco_new_cell.tcl``), and passes only if the stage stops on it without
writing a database::

    Error: eco.tcl, 125 metal-only change: eco_case_buffer needs a new cell (sky130_fd_sc_hd__buf_2); take a spare cell
    eco-case: PASS, the metal-only stage refused the new cell

``eco-empty-check`` runs the stage with an empty change file and compares the result's DEF with the base's byte for
byte, in place of sign-off's frozen check, which refuses a start equal to the final layout. It was seen to fail on
a copy of the result with one spare cell moved by a site (``make eco-empty-check-case``)::

    eco-empty-check: FAIL, the result differs from the base: <     - spare_0_nand2_1_2 sky130_fd_sc_hd__nand2_1 + FIXED ( 848700 299200 ) N ;
    eco-empty-check-case: PASS, the check failed on the moved spare cell

Clock tree layers
-----------------

The report finds a top's H-tree nets in its final DEF as the flow finds them: from an input port through fixed
buffers and inverters, every net whose loads are such cells or partition pins (a diode or an antenna load only
loads the net). It gives each net's routed length per layer and the part off the tree's own layers
(``clock_tree_layers``). Wire off them counts as the way into a pin where it lies within one global-route cell
(``global_route_cell``, 6.9 um) of one of the net's pin shapes, since the flow's guides allow the lower layers only
in the pin's cell. Away from the pins, a piece off those layers no longer than one global-route cell is a jog of a
run round an obstruction, which adds no resistance that matters. The report fails on any longer piece, and when it
finds no tree net or a tree net without wires.

It also holds the tree to its rows (the plan's section Tree rows). It reads the rows that the bus plan wrote at
placement (``clock_rows.txt``: name, height, track and global-route row) and gives each net the row of its run as
the flow's guides do: none for a net whose loads lie within one column of its driver, else the tree row nearest the
driver within ``clock_row_reach`` (8 um), or the one nearest all its loads. The report fails where a piece of a
net's met5 wire longer than 20 um lies more than ``clock_row_margin`` (one) global-route row off that row, or for a
straight net more than one column off its driver's column, beyond one cell of a pin. Shorter pieces are jogs of the
tree's north-south runs on met4, and no capture-bus wire can run beside one for longer than the 20 um that the
clearance rule below allows. It fails where a capture-bus wire on met5 runs within
``capture_clock_clearance`` (12 um) of a tree net's met5 wire for more than 20 um in x, and when the rows file or
every capture-bus wire is missing.

Bad input (``tree_layer_moved.py`` moves the longest met5 wire of a tree net to met3 in a copy of the final DEF,
``make tree-layers-case``)::

    FAIL tree-layers marina_trg clock_branch_west_local_2_out: 782.3 um on met3 beyond 6.9 um of its pins
    tree-layers-case: PASS, the report failed on clock_branch_west_local_2_out's wire moved to met3

On run 28's top it passes with 85 nets, 172.8 um of their 21,884 um off met4 and met5, all of it at pins. On
release 2.2's layout it fails on ``ring_root_out`` (10.5 um on met3) and ``clock_branch_west_1_out`` (3.7 um).

Bad inputs (``tree_row_moved.py`` moves, in a copy of the top's final DEF, the capture-bus wire that runs beside the
tree's longest met5 wire the longest to the track next to it, or that tree wire four global-route rows up,
``make tree-rows-case``)::

    FAIL tree-layers marina_trg capture_bus_0_1: 1275.1 um on met5 within 3.4 um of clock_branch_east_local_1_out, against a clearance of 12 um
    tree-rows-case: PASS, the report failed on capture_bus_0_1's wire moved to 1392.3 um
    FAIL tree-layers marina_trg clock_branch_east_local_1_out: 1275.1 um on met5 more than 1 route row off its row u_group2/clk at 1388.9 um
    tree-rows-case: PASS, the report failed on clock_branch_east_local_1_out's wire moved to 1416.5 um

On the build before run 30 the report fails 16 times on ``marina_trg`` (8 of them bus wires within 12 um of the
tree) and 32 times on the derivative (18), among them ``capture_bus_180_0`` 763.2 um within 3.4 um of
``clock_branch_west_local_1_out``. On run 30's build no capture-bus wire comes within 12 um of a tree wire. There
the met5 off the tree's rows lies in jogs of 2.5 to 16.6 um on the ring clock's trunk and root, the ring taps and
two partition feeds (87.9 and 104.4 um in all), and ``ring_branch_1_out`` of ``marina_trg`` keeps a met3 jog of
3.7 um 28 um from its driver's pin. With the rules for jogs above, which came after that build, the report passes on
both tops.

From release 3.1 the report judges every signal wire on met5, not only the bus, against the 12 um clearance, and
the blockages beside each laid run: a run fails where a stretch of more than 20 um is left beside it in which a
signal wire's middle could lie within 12 um of the run's, from the final DEF's met5 blockages (widened by half a
wire's width), tree wires and straps (widened by the layer's spacing and half a wire's width). It fails when the
DEF holds no laid run. On release 3.0.1's layouts it fails every laid run, 34 and 36 write-data nets of the two
tops and the derivative's two bus bits; on run 34's release build it passes on both tops.

Bad inputs (``tree_blockage_removed.py`` takes out, in a copy of the top's final DEF, the blockages beside the
tree's longest laid run, or narrows the longest of them by a track on its far side, ``make tree-blockage-case``)::

    FAIL tree-layers marina_trg clock_branch_east_local_2_out: its laid run at 841.50 um has no blockage from 1521.2 to 2796.3 um, where a signal wire's middle could lie 3.2 to 9.6 um from the run's, against a clearance of 12 um
    tree-blockage-case: PASS, the report failed on clock_branch_east_local_2_out's run at 841.50 um with 2 blockages removed
    FAIL tree-layers marina_trg clock_branch_east_local_2_out: its laid run at 841.50 um has no blockage from 1521.2 to 2796.3 um, where a signal wire's middle could lie 8.6 to 12.0 um from the run's, against a clearance of 12 um
    tree-blockage-case: PASS, the report failed on clock_branch_east_local_2_out's run at 841.50 um with 1 blockages narrowed

Tree coupling
-------------

``make tree-coupling`` (``scripts/tree_coupling.py``) finds the tree's nets in each top's final DEF as the layers
report does, and gives for each at ss and ff, from sign-off's extraction, its capacitance split into grounded,
coupling to signal nets and coupling to other tree nets, its largest aggressor, and the nearest signal wire beside
its wires in the DEF. It judges no figure. It fails on a missing file, section or tree net, an unparsed line, totals
that differ from their parts, a coupling pair that the two nets' sections give differently, and an extraction
without any coupling.

Bad inputs (``tree_coupling_cut.py`` writes a copy of the slow extraction without the first tree net's section, or
without any coupling capacitance, ``make tree-coupling-case``)::

    FAIL tree-coupling marina_trg: cannot report: tree net clock_trunk_0_out has no *D_NET section in build/checks/tree_coupling/case/net.spef
    tree-coupling-case: PASS, the report failed on the net copy (net clock_trunk_0_out removed)
    tree-coupling-case: PASS, the report failed on the coupling copy (coupling 288246 removed)

Crosstalk, glitches and wire current
------------------------------------

Three checks judge what the sign-off command leaves out, on the parasitics of ``make check-parasitics`` with their
coupling capacitances (plan, section Release 3.2, which gives their methods). Each prints its method, its worst
item of each class and every miss, takes ``signoff/pending`` rows of its own prefix (``crosstalk_``,
``glitch_``, ``wire_current_``), and fails on a missing file or record, an unparsed line, a session that ended
with an error or without its last line, and a time-out.

======================  ===================================================  ====================================
Target                  What it reads                                        Run time (8 threads)
======================  ===================================================  ====================================
``crosstalk``           every level's netlist and both extractions, the      about 5 minutes: three timing
                        flat records of ``check-flat-timing``                sessions for each of the 20 runs
``glitch``              the same, and the kit's cell and SRAM netlists for   about 30 s; the thresholds take
                        the thresholds                                       about 200 s when their generator or
                                                                             a receiving cell changes
``wire-current``        every level's final DEF, its LEFs and both           about 45 s
                        extractions
======================  ===================================================  ====================================

Bad inputs. ``make crosstalk-case`` gives the net into the partition's least-slack flip-flop in ``shift`` at ff
0.3 pF of coupling to a net timed from both clocks in a copy of the fast extraction (``crosstalk_coupling.py``),
where that endpoint passes with +3.114 ns on the unchanged parasitics; ``make glitch-case`` scales every coupling
of the partition's clock leaf with the most coupling by 40 in a copy of the slow extraction
(``glitch_coupling.py``); ``make wire-current-case`` narrows the widest piece of the tree's first net near its
driver to 0.01 um in a copy of ``marina_trg``'s final DEF (``wire_current_narrowed.py``). Each case runs without
the pending rows::

    crosstalk trg_group shift ff_n40C_1v95: FAIL, setup FAIL -2.643 ns at u_regs.g_term[22].select_value[8]$_DFF_PN0_/SCD (slack -2.643 less 0.000 of common-path crosstalk; ...)
    crosstalk-case: PASS, the check failed on u_regs.g_term[22].select_value[8]$_DFF_PN0_/SCD (windowed setup +3.114 ns on the unchanged parasitics), whose net net1424 was coupled to _09270_
    FAIL glitch trg_group shift ss_100C_1v60 clknet_leaf_15_clk: peak 1.304 V over the low-held threshold 0.680 V of spare_6_dfrtp_1_1/CLK (sky130_fd_sc_hd__dfrtp_1/CLK), margin -0.624 V; clock clk; ...
    glitch-case: PASS, the check failed on clknet_leaf_15_clk with its 236 couplings 40 times as large
    FAIL wire-current marina_trg func ff_n40C_1v95 tree: clock_trunk_0_out wire met5 0.010 um at (1518.895, 260.100) rms 0.2810 mA over its limit 0.2234 mA (margin 0.795); ...
    wire-current-case: PASS, the check failed on clock_trunk_0_out's narrowed met5 wire

``make pending-rows-analysis-case`` runs each of the three on the runs that ``make checks`` has just made with a
row of its own under which nothing fails (``tests/cases/pending_stale_analysis_rows``), and passes only if each
fails on it. It runs in ``make checks`` and not in CI, which makes none of the three checks' runs.

Each check was also seen to fail, with a FAIL line naming the cause, on a missing extraction, a session record cut
short, a garbled line and, for the glitch check, a missing threshold row and an ngspice error.

Reports and the hand-off
------------------------

Eight more targets report figures that the run records quote. Each runs on both tops, and the partition where it
did before, with every line naming its level and the derivative's records in ``build/checks/marina_trg_d256/``. Each
fails on a missing or unparsed input.

=======================  ==========================================================  ============================
Target                   What it gives                                               Bad input seen failing
=======================  ==========================================================  ============================
``hold-classes``         each top's hold need before repair at ff and ss and its     a data line cut short:
                         routed hold cells, by path class, in both modes             ``unparsed line``
``level-slack``          worst slack of each level alone at flip-flops, SRAM pins    ``make level-slack-case``
                         and output ports, per mode and corner, latches left out     (1.0 ns setup uncertainty at
                                                                                     the partition, 1.5 ns at the
                                                                                     derivative)
``flat-report``          flat timing by class of path, worst ten paths of each       ``make flat-report-case``
                         class, tap spread                                           (a truncated data file)
``handoff-check``        each hand-off SDC alone against sign-off's slack, and each  ``make handoff-check-cases``
                         GDS against its LEF
``sram-pin-slew``        each routed top's worst transition at the SRAM address and  a build folder without the
                         mask pins at each corner, and how many exceed 0.04 ns       routed tops: ``no figure``
``path-classes``         the worst setup path of each pair of register groups on a   a sign-off folder without
                         sign-off run's parasitics, with its depth and wire share    layout or parasitics
``power-area``           each level's workload power by group of cells (clock        ``make power-area-case``
                         network, registers, logic, SRAMs, partitions), summed to    (the partition's table
                         sign-off's total, each level's cell area by class, and      without one cell's row, the
                         the tops side by side                                       derivative's without its
                                                                                     first SRAM's)
``bus-repeaters``        each top's capture, sample, read and trace buses bit by     a missing sign-off or
                         bit: repeaters, places, layers, slew, load, slack, power,   hand-off file: ``inputs``;
                         and the smallest repeater plans within the margins          ``make bus-repeaters-case``
                                                                                     (a 90% slew margin)
=======================  ==========================================================  ============================

The derivative's excerpts are ``runs/flat_timing_d256.rst``, ``doc/budgets_flat_d256.inc`` and
``runs/level_slack_d256.rst``, beside marina_trg's files, which keep their names. A report that reads sign-off's
output takes each level's run from ``build/signoff/LEVEL`` unless ``SIGNOFF_RUNS`` gives it another folder
(``LEVEL=FOLDER``), such as a run of some groups alone. The derivative's constraints source marina_trg's from beside
them, so the timing views, the hand-off SDC, the hand-off check and the bus report read that file in place.
``handoff-check-cases`` plants its faults in marina_trg's hand-off alone, since both tops' SDC and GDS come from the
same scripts.

The bus report weighs repeater plans for each bus against 20% of the slew limit and of each driver's load limit,
1.0 ns of setup slack at ss and 0.1 ns of hold slack at ff, and fails on a bus for which no plan keeps them. The
chains as built are one of the plans, and the capture bus as built must keep the margins itself. A plan's slack,
slew and load start from the own timing session's figures for the built chain of each bit and move by the stage
model's difference between plan and built chain. The slew is read at every pin of the chain, rise and fall, since
sign-off's slew report lists only the pins over their limits. Where the model reads the built chain high, a plan's
slew or load is lowered only if its worst stage has the same driving cell. Before, the search weighed only new
plans, in places that left out the built bus's first and last repeaters, on the model alone, which reads marina_trg's
built capture bus at 0.601 ns against the 0.6 ns that the margin allows. The report then failed on both tops as its
normal state. On release 3.0's build it passes on both tops (``make bus-repeaters``, 2 min 18 s to 2 min 22 s with
``THREADS=4``):

=============================================  ==================  ==================
Capture bus                                    ``marina_trg``      ``marina_trg_d256``
=============================================  ==================  ==================
worst slew at ss, the session                  0.599 ns            0.584 ns
stage model minus the session, per bit (ns)    +0.001 to +0.006    -0.002 to +0.005
smallest plan within the margins               as built, 960       two ``buf_12`` a bit, 640
=============================================  ==================  ==================

The derivative's two-a-bit plans end a met5 stage of about 1,200 um on the east station's ``D``, which the antenna
rule forbids (plan, Release 2.2, Capture bus); the search does not estimate antennas. On marina_trg two west stations
stand just east of the west strip, and smaller plans keep the slew margin on their bits only with a repeater beside
the station, outside the floorplan's places. With 25% of
the slew limit kept free (0.5625 ns) the derivative's report fails on its capture bus as built (``the chains as
built miss slew on 6 bits``) while its two-a-bit plans still pass, which the search alone would have let through.

Bad input (``make bus-repeaters-case``: marina_trg with 90% of the slew limit kept free, 0.075 ns)::

    FAIL capture as built: the chains as built miss slew on 320 bits
    FAIL capture plan: no plan meets the limits with their margins inside the floorplan
    FAIL sample plan: no plan meets the limits with their margins inside the floorplan
    FAIL trace plan: no plan meets the limits with their margins inside the floorplan
    bus-repeaters: FAIL, 4 failures
    bus-repeaters-case: PASS, the report failed on the capture bus as built and on its plans under a 0.9 slew margin

Reports on both tops
--------------------

We ran every report on both tops of release 3.0's first layouts, the build of commit 09faeca, in which both tops
had just been routed again. Sign-off's figures come from runs of the groups ``power``, ``ir``,
``parasitics``, ``slack``, ``placement`` and ``levels`` alone, one for each top, since the stored full run of
``marina_trg`` judged the layout before the delay line's macros moved into blocks of their own. In these runs the
check ``levels`` fails, because the partition's own run judged a GDS that the flow has since written again, so
sign-off counts the partitions by their Liberty alone (0 mW) in power and in the IR drop. The power below leaves them
out, and with them each top draws 21.05 mW more (4 x 5.262 mW). The figures of marina_trg are those of this build,
not those of release 2.2.

=============================================  ==================  ==================
Figure                                         ``marina_trg``      ``marina_trg_d256``
=============================================  ==================  ==================
power on the workload, without partitions      195.80 mW           171.28 mW
SRAMs with power.macro_mw                      134.35 mW           115.29 mW
clock network                                  11.39 mW            10.28 mW
registers                                      14.01 mW            14.11 mW
combinational logic                            35.88 mW            31.43 mW
cell area                                      182,714 um2         173,301 um2
registers, scan, clock cells                   69,168, 19,854,     69,059, 19,802,
                                               10,946 um2          9,539 um2
hold cells, other logic, spares                3,697, 77,135,      1,550, 71,437,
                                               1,914 um2           1,914 um2
capture bus repeaters                          960, three a bit    960, three a bit
capture bus wire on met5                       95%                 95%
capture bus worst slew and load at ss          0.609 ns, 35.0 fF   0.590 ns, 35.4 fF
flat setup at ss, ``func`` and ``shift``       +0.499, +2.175 ns   +0.797, +1.983 ns
flat hold at ff, ``func`` and ``shift``        +0.042, +0.042 ns   +0.024, +0.024 ns
flat hold at ss                                +0.218 ns           +0.169 ns
top alone, flip-flops setup ss, hold ff        +0.495, +0.051 ns   +0.797, +0.035 ns
top alone, SRAM pins setup ss, hold ff         +1.252, +0.042 ns   +2.391, +0.097 ns
hold need before repair at ff                  38 inputs, -0.075   11 inputs, -0.057
hold cells in the routed top                   985, 3,698 um2      413, 1,550 um2
SRAM address and mask pins at ss               0.556 ns, 162 of    0.551 ns, 144 of
                                               198 over 0.04 ns    180 over 0.04 ns
worst via4 current                             1.376 mA a cut      1.298 mA a cut
=============================================  ==================  ==================

The derivative's worst flat hold is an input bit at ff (input port to register), as in its first layout, and its
worst flat setup at ss is inside the top, from the event plane to the sequencer. The hand-off check passed on all
three levels, with each of the derivative's 12 slack figures within 0.003 ns of sign-off's. ``bus-repeaters`` failed
on both tops on its estimate of a new capture plan (``no plan meets the limits with their margins``), while the
chains as built kept the limits. Its plans now start from the session's figures for the built chains (section
Reports and the hand-off). The flat and level excerpts of marina_trg were not
written again, so they still show run 26.
