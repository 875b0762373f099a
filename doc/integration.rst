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

=======================  =====================================================================================
File                     Contents
=======================  =====================================================================================
``LEVEL.gds``            final layout. The top's holds its four partitions and nine SRAM macros.
``LEVEL.lef``            abstract of the routed level: outline, signal pins with their antenna figures, supply
                         pins (met5 at the top, met4 in the partition), and obstructions over the whole outline
                         on met1 to met5 at the top and met1 to met4 in the partition
``LEVEL_CORNER.lib``     timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``
``LEVEL_CORNER.spef``    parasitics of the routed level, maximum RC at ss, nominal at tt and minimum RC at ff
``LEVEL.v``              final scan-inserted netlist without supply pins. Tap and fill cells are left out.
``LEVEL_power.v``        final netlist with supply pins and every cell of the layout
``LEVEL_func.sdc``       functional constraints that the level was signed off with
``LEVEL_shift.sdc``      scan shift constraints that the level was signed off with
=======================  =====================================================================================

Each corner's Liberty and SPEF are written in one layout session that loads only that corner's libraries, since
with several corners loaded every model gets the slow corner's clock-to-output. The session extracts the routed
wires with the kit's rules for the corner (``rules.openrcx.sky130A.max.calibre``, ``nom`` and ``min``), as sign-off
does, writes them as SPEF and times the model on that file. The model is timed with the functional constraints
less their ``set_driving_cell`` lines, which would count the port driver into every arc, and less their case
analysis, so that it carries the arcs of both modes. It gives the insertion delay from each clock pin as minimum
and maximum clock-tree paths. Path exceptions with ``-through`` or ``-to`` are left out of the model, which can
make it tighter than the block.

The top's model times each partition by the timing view that the top was built and signed off with. The flow
extracts that view with a single nominal set of rules, so the partition's own hand-off model, which takes the
corner's rules, differs from it. Its clock-to-output arcs are 0.08 to 0.15 ns later at ss and 0.04 to 0.10 ns
earlier at ff.

The SRAM macro is characterized at the typical corner only. The ss and ff figures of paths through the macros use
the typical view with a cell derate of 10%, so they are estimates. This holds for the top's ss and ff models and
for any timing of the top at those corners.

Both SDC files source sign-off's helper ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and
``mean_clock_arrival``, which count the port budgets from the mean clock arrival at the level's registers. The
receiving team needs that file at the same path, or must point the ``source`` line at its own copy. The
constraints are read after the netlist, the SPEF, the cell library and the SRAM's Liberty, with the Tcl variable
``clock_tree_built`` set to 1, so that the helper propagates the clocks. Without it the clocks stay ideal and the
budgets count from the clock edge.

Ports and budgets
-----------------

The port budgets are those of the block's constraints for each mode. They count from the mean clock arrival at the
block's registers. The ``sample_in`` pins sit on the west edge beside the partition that they feed, the capture
bus pins fill the rest of the west edge and the east edge, and the trace outputs are on the east edge. Events,
trigger, resets, ring and scan ports are on the south edge under the logic column and the west strip.

Clocks
------

=============  ====================================  ======================  ======================
Pin            Place                                 ``func``                ``shift``
=============  ====================================  ======================  ======================
``clk``        south edge, x = 1515                  110 MHz                 40 ns shift clock
``ring_clk``   south edge, under the logic column    25 MHz, asynchronous    40 ns shift clock
=============  ====================================  ======================  ======================

The insertion delay from the ``clk`` pin to any flop or SRAM clock pin is at most 7.0 ns, and the plan budgets
5.0 ns at ss. The Liberty view carries the measured value. The chip's tree should meet the pin with the driver
assumed in the constraints (``sky130_fd_sc_hd__clkbuf_8``).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously, because the block
synchronizes each release itself. The minimum lengths, and what each reset does alone and together, are given in
the interface specification, section Resets. A ``clk`` reset does not disturb the capture bus.

Scan and test
-------------

The block has eight ``clk`` chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` and one ``ring_clk`` chain on
``scan_ring_in`` and ``scan_ring_out``. Every chain end that leaves the block has a lockup latch
(``sky130_fd_sc_hd__dlxtn``), so the chip may join the chains directly to its own. The shift count of the ring
chain is its number of rising-edge flops, which the scan check reports.

==========  ===========  ==============  ==============================================================
Mode        ``scan_en``  ``test_mode``   Effect
==========  ===========  ==============  ==============================================================
``func``    0            0               normal operation
``shift``   1            1               chains shift, clock gates pass, reset synchronizers bypassed,
                                         SRAM chip selects held inactive
==========  ===========  ==============  ==============================================================

Functional operation after a shift starts with a reset.

Power
-----

The supply and ground pins are the block's met5 straps. The block keeps its static IR drop within 3% per rail,
measured from those pins with each SRAM taken at 8 mW, and splits it 2% for the top and 1% inside a partition. The
chip grid's own drop to the pins comes on top of that.

Routing and the capture bus
---------------------------

The block routes on met1 to met5 and uses met5 over its partitions and macros for its own straps and the capture
bus. The chip can route nothing over the block's outline.

The trace memory controller's capture bus passes through the block from ``capture_in[319:0]`` on the west edge to
``capture_out[319:0]`` on the east edge in exactly two ``clk`` cycles, through two register stations that have no
reset and no enable. The controller keeps a register on each side within the capture bus budgets of the
constraints.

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
