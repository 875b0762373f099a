Integration notes
=================

Marina-TRG is delivered as one hard block, ``marina_trg``, with its four partitions and nine SRAM macros inside.
Its ports, latencies, register ring and resets are specified in the interface specification (Marina-TRG
interface). These notes give what the chip needs to place, connect and time it.

Views
-----

``make handoff`` writes the views of both levels from their routed databases into ``build/handoff/LEVEL/``, and
``make handoff-marina_trg`` or ``make handoff-trg_group`` writes those of one level. Like a stage of the flow, a
level's views are written again only when the content of one of their inputs changes. The chip takes the views of
``marina_trg``. Those of ``trg_group`` serve flat timing of the top with its four instances.

============================  =====================================================================================
File                          Contents
============================  =====================================================================================
``LEVEL.gds``                 final layout. The top's holds its four partitions and nine SRAM macros.
``LEVEL.lef``                 abstract of the routed level: outline, signal pins with their antenna figures, supply
                              pins (met5 at the top, met4 in the partition), and obstructions over the whole outline
                              on met1 to met5 at the top and met1 to met4 in the partition
``LEVEL_CORNER.lib``          timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``
``LEVEL_CORNER.spef``         parasitics of the routed level, maximum RC at ss, nominal at tt and minimum RC at ff
``LEVEL.v``                   final scan-inserted netlist without supply pins. Tap and fill cells are left out.
``LEVEL_power.v``             final netlist with supply pins and every cell of the layout
``LEVEL_MODE_CORNER.sdc``     constraints of ``func`` and ``shift`` for each corner, as the level was signed off, with
                              the port budgets written as numbers against that corner's clock arrival
``htree.tcl``                 the top's H-tree script, with the partition budgets (``budgets.rst``), in the top's
                              views only
============================  =====================================================================================

Each corner's Liberty is written in one layout session that loads only that corner's libraries, since with
several corners loaded every model gets the slow corner's clock-to-output. The kit's rules for the corner are
``rules.openrcx.sky130A.max.calibre``, ``nom`` and ``min``. The model is timed with the functional constraints
less their ``set_driving_cell`` lines, which would count the port driver into every arc, and less their case
analysis, so that it carries the arcs of both modes. It gives the insertion delay from each clock pin as minimum
and maximum clock-tree paths. Path exceptions with ``-through`` or ``-to`` are left out of the model, which can
make it tighter than the block.

The hand-off SPEF of each corner is extracted by OpenROAD from the final DEF with the kit's rules for that corner,
as sign-off extracts it, and the Liberty is timed on it, one corner per session. The tops are built and signed off
on the partition's hand-off views themselves (run 28); until then they read views on the layout tool's own
extraction, which differed from the hand-off's by up to 0.088 ns in clock-to-output at ss. The top's hold at ff on its hand-off views read +0.038 ns
against sign-off's +0.036 ns in run 26 (run 22: +0.042 against +0.058 ns). ``make handoff-check`` passed on the
views of release 3.3 (run 36): each hand-off SDC's worst slack within 0.074 ns of sign-off's, the largest difference
on ``marina_trg``'s setup in ``shift`` at ss (0.593 against 0.667 ns), the scan enable's path into the ring hop flops.

The SRAM macro is characterized at the typical corner only. The ss and ff figures of paths through the macros use
the typical view with a cell derate of 10%, so they are estimates. This holds for the top's ss and ff models and
for any timing of the top at those corners.

The project's constraints source sign-off's helper (``/opt/signoff/sdc.tcl``), which counts the port budgets
from the mean clock arrival at the level's registers. The hand-off SDC needs no such file. It is written by
``flow/handoff_sdc.tcl`` from the final layout, once for each mode and corner from that corner's SPEF, with every
port delay given as the budget plus the clock arrival at the register that stands for the mean (late for
``-max``, early for ``-min``), and the reset bounds as numbers. Each file names the register and its arrivals in a
comment. The file is read after the netlist, the SPEF and the libraries, and sets the clocks propagated itself.
``make handoff-check`` loads each one alone with the hand-off netlist and SPEF and compares its worst setup and
hold slack with sign-off's for that mode and corner (within 0.1 ns, since sign-off extracts and picks its
reference register on its own). The timing session must still set on-chip variation, recovery and removal and
clock-gating checks as sign-off does; the SDC carries the 5% derates.

Ports and budgets
-----------------

The budgets are those of the block's constraints. They count from the mean clock arrival at the block's
registers, which in release 3.3 (run 36) was 3.931 ns after the ``clk`` pin at ss and 1.485 ns at ff (``ring_clk``:
3.268 ns and 1.143 ns), and 3.967 and 1.497 ns in ``marina_trg_d256`` (``ring_clk``: 3.498 and 1.252 ns), late, at
the register that the hand-off SDC takes for the mean, so an input
budget of 3.17 ns means the data may arrive at the pin up to 3.17 ns after that mean arrival.
The hand-off SDC writes each budget with that arrival added. Outside ``func`` budgets, and every port in
``shift``, get 40% of their clock's period each way.

=======================  ==================================================  ===========  =========================
Edge                     Ports                                               Direction    Budget in ``func``
=======================  ==================================================  ===========  =========================
west, beside each        ``sample_in[64N+63:64N]``, ``sample_valid_in``      in           3.17 ns input delay,
partition                (middle channel)                                                 0 ns hold
west, the rest           ``capture_in[319:0]``                               in           3.96 ns, 0 ns hold
east                     ``capture_out[319:0]`` at the heights of their      out          3.96 ns output delay
                         inputs
east                     ``trace_data_out[255:0]``, ``trace_time_out``,      out          3.17 ns
                         ``trace_valid_out``, ``trace_mark_out``,
                         ``trace_store_out``
south, x = 1515          ``clk``                                             in           clock
south, logic column      ``ring_clk``, ``rst_n``, ``ring_rst_n``,            in           resets asynchronous,
                         ``scan_en``, ``test_mode``                                       ``scan_en`` and
                                                                                          ``test_mode`` held at 0
south, logic column      ``event_out[15:0]``, ``trigger_out``                out          3.96 ns
south, logic column      ``ring_in[7:0]``, ``ring_in_valid``,                in, out      16 ns of 40 ns
                         ``ring_out[7:0]``, ``ring_out_valid``
south, west strip        ``scan_in[7:0]``                                    in           3.2 ns (40% of 8.0)
south, logic column      ``scan_out[7:0]``, ``scan_ring_in``,                in, out      40% of the clock's period
                         ``scan_ring_out``
=======================  ==================================================  ===========  =========================

The chip drives inputs from ``sky130_fd_sc_hd__buf_4`` (the clocks from ``clkbuf_8``) and loads outputs with 20 fF,
as the constraints assume. Every input bit meets hold with 0 ns input delay against the mean arrival, with at least
0.087 ns to spare at ff in the flat run (run 36; 0.075 ns in ``marina_trg_d256``; release 3.2 had 0.048 and 0.067
ns at sign-off, release 3.1 0.049 and 0.052 ns,
release 3.0.1 0.042 and 0.040 ns,
release 3.0 0.042 and 0.048 ns, release 2.2 0.045 ns, release 1.2 0.008 ns), which the chip may spend on its own
wiring to the pin, so its registers may sit at the mean arrival with no extra hold delay. The partition budgets that
the top was built with are in the partition budgets document.

Clocks
------

=============  ====================================  ======================  ======================
Pin            Place                                 ``func``                ``shift``
=============  ====================================  ======================  ======================
``clk``        south edge, x = 1515                  125 MHz                 40 ns shift clock
``ring_clk``   south edge, under the logic column    25 MHz, asynchronous    40 ns shift clock
=============  ====================================  ======================  ======================

The insertion delay from the ``clk`` pin to the latest flop or SRAM clock pin was 4.269 ns at ss and 1.612 ns at ff
in run 36 (limit 7.0 ns), the skew across both levels 0.515 ns at ss (limit 0.7 ns) and the four partition pins
within 62 ps; in ``marina_trg_d256`` 4.265 and 1.594 ns, 0.533 ns and 54 ps. The tree's nets run on met4 and met5
along the rows that the tree script designs. Each of the tree's laid met5 runs (19 in ``marina_trg``, 20 in
``marina_trg_d256``) has routing blockages on met5 beside it, so no signal wire of the block, the capture bus
included, lies within 12 um of it. The nearest signal wire that runs beside a tree wire for more than 20 um is
13.6 um from it in ``marina_trg`` and in ``marina_trg_d256`` (``make tree-layers``, run 36). The Liberty
view carries the insertion delay as clock tree paths. The chip's tree should meet the pin with the driver assumed in
the constraints (``sky130_fd_sc_hd__clkbuf_8``). The block's tree is built by ``flow/htree.tcl``, which the hand-off
carries.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously, because the block
synchronizes each release itself in functional operation. Each must stay low for at least 8 ``ring_clk`` cycles,
with both clocks running and ``clk`` at least as fast as ``ring_clk``. What each reset does alone and together is
given in the interface specification, section Resets. A ``clk`` reset does not disturb the capture bus.

Scan and test
-------------

The block has eight ``clk`` chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` and one ``ring_clk`` chain on
``scan_ring_in`` and ``scan_ring_out``. Every chain end that leaves the block has a lockup latch
(``sky130_fd_sc_hd__dlxtn``), so the chip may join the chains directly to its own. The shift count of the ring
chain is its number of flip-flops of either edge, which the scan check reports, and the lockup latches add none. In
release 3.3 (run 36) the ``clk`` chains are 2,402 to 2,407 flops long (2,401 to 2,406 in ``marina_trg_d256``) and
the ring chain 1,250, and every register is on a chain; the spare flip-flops stay off them, unused. The chains
change with every release, since the RTL and the placement change.

==========  ===========  ==============  ==============================================================
Mode        ``scan_en``  ``test_mode``   Effect
==========  ===========  ==============  ==============================================================
``func``    0            0               normal operation
``shift``   1            1               chains shift, clock gates pass, reset synchronizers bypassed,
                                         SRAM chip selects held inactive
capture     0            1               one pulse of one shift clock, as in ``shift`` but for the chains
==========  ===========  ==============  ==============================================================

In ``shift`` the tester drives both clock pins with the 40 ns shift clock, in phase, and every shift period pulses
both. While ``scan_en`` is 0 the tester pulses at most one of the two clocks in a period, so a capture is a pulse
of ``clk`` or of ``ring_clk``, never of both. A path from one clock's registers to the other's then has a whole
period, and its hold is not checked. Test mode bypasses the reset synchronizers, so the tester holds ``rst_n`` and
``ring_rst_n`` steady through each shift and its capture. Functional operation after a shift starts with a reset.

``scan_en`` may change only from 0 to 16 ns after a rising edge of the period grid, counted from the mean clock
arrival as every budget is: to 0 after the last shift edge, before the capture, and back to 1 after it. The
ring chain's falling-edge flip-flops take the change at the falling edge that follows, so the tester must not
change ``scan_en`` later than 16 ns after the rising edge. Sign-off times both changes in ``shift``, setup and
hold, at every scan flip-flop and clock gate of both clocks, at ss and ff. In release 3.3 (run 36) the worst of
these paths had 0.667 ns of setup slack at ss, into the ring hop flops of ``u_group3`` through the partition's
timing view, and 0.14 ns of hold slack at ff in ``marina_trg`` (0.688 and 0.19 ns in ``marina_trg_d256``).

Power
-----

The supply and ground pins are the block's met5 straps (``VDD``, ``VSS``), 66 and 67 from release 2.2 (86 and 87
before), 1.6 um wide, running from x = 5.52 um to x = 3024.5 um. Since met5 is the top metal and the block uses it over its whole outline, the chip
joins the straps only at their ends, on the west and east edges, on met5. Every strap must be joined at both
ends.

The block keeps its static IR drop within 3% per rail and splits it 2% for the top and 1% inside a partition.
Fed at both ends of every strap, the top drops 0.93% on ``VDD`` and 0.97% on ``VSS`` and a partition 0.0093%
(run 34; ``marina_trg_d256`` 0.75% and 0.73%), so at least 2.02% of the 3% is left to the chip's grid up to the
strap ends. The partition's figure is taken with ``marina_trg``'s feed points; in the derivative its straps cross
the partitions at 37.49 um in place of 36.5 um, and with those feed points the partition drops 0.0094%
(``make partition-ir-d256``). Each SRAM is fed from met5 pairs
over both its lower and its upper ring segments.

==================================  ======================================  ======================================
Current at the strap ends (run 34)  ``marina_trg`` ``VDD`` / ``VSS``        ``marina_trg_d256`` ``VDD`` / ``VSS``
==================================  ======================================  ======================================
west edge                           63.69 mA / 63.99 mA                     52.63 mA / 52.61 mA
east edge                           56.91 mA / 56.60 mA                     54.02 mA / 54.05 mA
largest at one strap end            1.47 mA / 1.47 mA (0.92 mA/um)          1.40 mA / 1.41 mA (0.88 mA/um)
largest through one via4 cut        1.389 mA / 1.274 mA (limit 2.49 mA)     1.201 mA / 1.307 mA (limit 2.49 mA)
==================================  ======================================  ======================================

The currents come from the workload run at the typical corner with ``clk`` at 8.0 ns, in which the block drew
217.1 mW (``marina_trg_d256`` 192.0 mW; 216.7 and 192.2 mW in release 3.0.1, 216.6 and 192.6 mW in release 3.0,
217.2 mW in release 2.2, 226.1 mW in 2.0.1, 204.9 mW at 9.09 ns in release 1.3). That figure takes each SRAM at its
own typical Liberty power on the workload (6.9 mW) plus the 8 mW that sign-off adds to each, about 14.9 mW, and is
an estimate. Each partition counts with 5.3 mW. Within the block every layer is held to the technology LEF's average
current limits (``make power-current``). The chip's electromigration check of its own wires to the strap ends should
take the edge currents above.

Routing and the capture bus
---------------------------

The block routes on met1 to met5 and uses met5 over its partitions and macros for its own straps and the capture
bus. No layer is left free above the block: the chip can route nothing over its outline.

The trace memory controller's capture bus passes through the block from ``capture_in[319:0]`` on the west edge to
``capture_out[319:0]`` on the east edge in exactly two ``clk`` cycles, through two register stations that have no
reset and no enable. The controller keeps a register on each side within the capture bus budgets of the
constraints.

From release 2.2 each bit of the bus runs on a met5 track of its own between the stations, and from release 3.1
no planned track lies over a channel between the partitions. The table gives the heights of the bus's long met5
wires (700 um or more) over each partition in release 3.1 (y of the wire's centre, run 34), for both blocks. The
other bits cross the strip above the partitions, 22 in ``marina_trg`` and 5 in ``marina_trg_d256``. The one
exception is bit 81 of ``marina_trg``. Its track is at 583.1 um, but the router laid its first stage one track
lower, at 579.7 um, from the west station to x = 873 um, so that wire lies over the edge of the channel below
``u_group1``.

============  ====================  ==========================  ==========================
Partition     Outline in y (um)     ``marina_trg``              ``marina_trg_d256``
============  ====================  ==========================  ==========================
``u_group0``  30.60 to 550.12       81, 35.7 to 549.1           93, 49.3 to 549.1
``u_group1``  580.04 to 1099.56     64, 586.5 to 1089.7         74, 719.1 to 1082.9
``u_group2``  1129.48 to 1649.00    59, 1137.3 to 1647.3        71, 1137.3 to 1643.9
``u_group3``  1678.92 to 2198.44    93, 1681.3 to 2198.1        77, 1681.3 to 2198.1
============  ====================  ==========================  ==========================

Neighbours
----------

The deskew block delivers ``sample_in[255:0]`` and ``sample_valid_in`` from registers on ``clk`` every cycle, within
the input budget. The block takes one word per cycle and never stalls it.

Trace memory takes ``trace_data_out``, ``trace_time_out``, ``trace_valid_out``, ``trace_mark_out`` and
``trace_store_out`` every cycle, with no back-pressure. It stores words with ``trace_valid_out`` high. The offset
``D`` sets how many words before the trigger word reach it after ``trigger_out`` rises, as the plan derives in
section Delay line.

The register ring is driven by the chip's configuration host at 25 MHz with the frames and spacing of the
interface specification, section Register ring.

The derivative ``marina_trg_d256``
----------------------------------

Release 3.0 adds a second block for a lower-cost analyzer, ``marina_trg_d256``. It is the same RTL, register map,
ports, pin order, budgets and modes as ``marina_trg``, with a delay line of 256 words on nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` in place of 512 on the 2 KB macro, around the same four partitions (the same
``trg_group`` layout and views). The interface specification, section Line depth, gives what the depth changes:
``DELAY`` is 8 bits from 6 to 255 and resets to 128, so the trace stream lags the trigger decision by at most 260
cycles, and software tells the two blocks apart by ``DELAY``'s value after reset.

``make handoff`` writes its views into ``build/handoff/marina_trg_d256/`` under the names of the table above with
``marina_trg_d256`` for ``LEVEL``. The GDS cell, the LEF macro, the Liberty cell and the netlist's module keep the
RTL's name, ``marina_trg``, so a chip that holds both blocks must rename one of them. Its SPEF, Liberty and SDC
files are made and checked as ``marina_trg``'s are.

=========================  =====================================  =====================================
                           ``marina_trg``                         ``marina_trg_d256``
=========================  =====================================  =====================================
outline                    3030 x 2330 um (7.06 mm2)              2665.5 x 2230 um (5.94 mm2)
partitions                 x 80, y 30.6 + 549.44 k                the same
delay-line macros          nine 2 KB, bank at (1023, 20)          nine 1 KB, bank at (1023, 110)
``clk`` pin                south edge, x = 1515                   south edge, x = 1332.75 (mid-edge)
other pins                 as in the ports table                  the same edges, order and heights on
                                                                  the west and east edges; the same
                                                                  spans on the south edge
met5 straps                22 pairs per bank row of 803.1 um      16 pairs per bank row of 599.78 um
=========================  =====================================  =====================================

The derivative's west and east pins stand at the heights of ``marina_trg``'s, since they follow the partitions,
which stand where they stand in ``marina_trg``, and the capture bus's tracks cross it at the heights that its own
bus plan chose. Its met5 straps run from x = 5.52 um to x = 2659.72 um, ending on the west and east edges, and are joined there, as
``marina_trg``'s are. Its figures for timing, clocks, power and currents are in its run record and the README;
everything else in these notes holds for both blocks.

Changes in metal
----------------

From release 1.1 the block carries spare cells: 24 clusters in each partition and 17 in the top's logic column and
east region, each with two reset flip-flops on the sample clock, gates, a multiplexer, a buffer and its own tie
cell (plan, section Spare cells and ECOs). A change made from them keeps every cell of the base in place, fill
included, so it needs new metal and via masks only. Release 1.2 was such a change: the sequencer's automatic
re-arm, made on the 1.1 top from eight spare cells (run 13).

Release 1.3 is a full rebuild with the re-arm in the RTL, so every mask changes, while the ports, pins, outline,
supply straps and partition places stay those of 1.2. Its spare cells are all unused again. A write of ``CONTROL``
with bit 1 set behaves as in 1.2; configuration software must write the bits above ``ARM`` as 0 unless it wants
the re-arm (interface specification, section Automatic re-arm).

Release 2.0 is a full rebuild for a 125 MHz sample clock, so every mask changes, while the ports, pins, outline
and partition places stay those of 1.3. The supply straps keep their ends on the west and east edges, with one
more met5 pair per bank row. Against 1.3, the chip's side of each port gets the same share of the shorter period
(table above), a register read over the ring keeps its node busy one ``clk`` cycle longer, and a new offset ``D``
takes effect one ``clk`` cycle later; both stay within the interface specification's timing. The block serves the
110 MHz part too. Release 2.0.1 has the layouts of 2.0 byte for byte; the interface specification adds only the
outcome of a read-data frame sent 12 ring cycles after a read request with ``clk`` at 25 MHz.

Release 2.1 is a full rebuild for less power and area, so every mask changes, while the ports, pins, outline,
supply straps and partition places stay those of 2.0.1, and so does everything seen at the ports: writes and reads
over the ring land and return at the same ``clk`` edges, and frame spacing is unchanged. The block draws 217.7 mW
on the workload against 226.1 mW, and about 4 mA less per supply net at the west edge. The hand-off views, SDC files,
budgets and reports are those of the 2.1 layout.

Release 2.2 is a full rebuild of the top, so its masks change, while the ports, pins, outline and partition places
stay those of 2.1 and the partition's layout is 2.1's byte for byte. The capture bus runs on met5 tracks of its own
(table above), and the top has 66 and 67 met5 straps in place of 86 and 87, at the same width and ends. The block
draws 217.1 mW on the workload. The flat run's worst input hold at ff is -0.001 ns at ``capture_in[306]``, counted
from the mean clock arrival over both levels, where sign-off's top-level figure is +0.05 ns, so the chip's side must give that bit at least 0.001 ns of hold delay
of its own until a later release mends it. The hand-off views, SDC
files, budgets and reports are those of the 2.2 layout.

Release 3.0 is a full rebuild of ``marina_trg``, so its masks change, while the ports, pins, outline, supply straps
and partition places stay those of 2.2, and the partition's layout is 2.2's byte for byte. The top is built on the
partition's hand-off views, its H-tree runs on the tree's own rows, and the capture bus's tracks keep 12 um from
them, so some bits moved by a few tracks (table above). The macros' instance paths gain a level
(``u_delay_line.sample_bank[N].line_macro.u_sram.u_macro``, ``u_delay_line.tag_macro.u_tag_sram.u_macro``), which a
chip's scripts that name them must follow. It also adds the derivative ``marina_trg_d256`` (section above). The
hand-off views, SDC files, budgets and reports of both blocks are those of the 3.0 layouts.

Release 3.0.1 lays out both tops again, so their masks, netlists, SPEF, timing views and hand-off SDC change, while
the ports, pins, outlines, supply straps and partition places stay those of 3.0, and so do the partition's views
and GDS. Each of the three test-mode reset bypasses is one ``sky130_fd_sc_hd__mux2_2`` under a fixed name
(``u_clk_reset_sync.u_bypass.u_mux``, ``u_ring_reset_sync.u_bypass.u_mux``, ``u_cfg_reset_bypass.u_mux``), and
their function is unchanged. The port buffers of the west input bits (``sample_in``, ``sample_valid_in``,
``capture_in``) stand at their pins, so the chip's driver sees a buffer input at the pin in place of a 45 to 60 um
wire. The hand-off views, SDC files, budgets and reports of both blocks are those of the 3.0.1 layouts.

Release 3.1 lays out both tops again, so their masks, netlists, SPEF, timing views and hand-off SDC change, while
the ports, pins, outlines, supply straps and partition places stay those of 3.0.1, and so do the partition's views
and GDS. The tree's laid met5 runs have routing blockages beside them, reaching 11.2 um from each run, which stay in the final DEF and
in the routed database. A chip-level ECO on the block therefore sees them, and its router keeps new met5 wires off
the tree as the block's own router did. The tree's wires and a few of the capture bus's tracks move, since the bus
keeps off the channels between the partitions (table above), and the clock arrivals, insertion delay and skew change
with the clock tree's trim (sections Ports and budgets, Clocks). The partition's final DEF is 3.0.1's byte for byte,
and the ports and views are otherwise unchanged. The hand-off views, SDC files, budgets and reports of both blocks
are those of the 3.1 layouts.

Release 3.2 lays out both tops again, so their masks, netlists, SPEF, timing views and hand-off SDC change, while
the ports, pins, outlines, supply straps and partition places stay those of 3.1, and so do the partition's views
and GDS. The nets of the strongest drivers (buffers and inverters of strength 12 and 16, the capture bus's
repeaters among them) carry a non-default rule of double width on met1 and met2 (``strong_driver``), which the
final DEF keeps, and the H-tree's nets keep their own rule (``clock_tree``). A chip-level ECO that reroutes
such a net should keep the rule, since at the default width the wire at the driver's pin carries more than its RMS
current limit. The buffers and inverters on the tops' reset nets now drive at strength 16, which bounds the glitch
that their neighbours can put on a reset net held low.

Release 3.3 lays out the partition and both tops again, so all their views change, while the ports, pins,
outlines and supply straps stay those of 3.2. The ``shift`` constraints time the scan enable (section Scan and
test), and the partition's south inputs have their buffers at their pins, so the top's wires into them carry
the antenna ratio of their own length.

Crosstalk, glitches and wire current
------------------------------------

The block is judged for crosstalk, glitches and the current in its signal and clock wires by the project's own
checks (plan, section Release 3.2), on the same extraction as sign-off's timing, with coupling kept. None of them is
part of the sign-off command, and the chip's own analyses should be run on the assembled chip, since coupling
between the block's wires and the chip's above it, and between a partition and the top's met5 over it, is in
neither level's extraction.

- Wire current: every wire and via of the partition is within the technology LEF's limits at ss (scaled to 100 C)
  and ff. At the tops, 2 repair buffers of ``marina_trg`` and one capture-bus stage of the derivative carry up to
  1.03 times the RMS limit at ff in the 0.14 um wire at their driver's pin (release 3.3, run 36). Nothing is over
  at ss.
- Glitches: no clock, latch-enable or high-held net exceeds its receivers' thresholds. Two reset nets of
  ``marina_trg`` and two of the derivative, held low, can peak up to 0.25 V over their first stage's threshold at
  ff under the bound, in which every coupled net switches at once at its fastest slew (run 36).
- Crosstalk: counting each coupling in its victim's switching window three times on the late side and minus once
  on the early side, no level meets setup at ss or hold at either corner, and the clock figures exceed the
  specification's (``clk`` skew 1.70 ns at ss in ``marina_trg`` and 1.71 ns in the derivative, release 3.3, run
  37). The bound is far looser than an analysis with the aggressors' slews and per-edge windows, which the chip's
  sign-off tool should run on the assembled chip. The figures stand in ``signoff/pending``, and what was tried in
  run 35.
