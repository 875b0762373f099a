Integration notes
=================

Marina-TRG is delivered as one hard block, ``marina_trg``, with its four partitions and nine SRAM macros inside.
Its ports, latencies, register ring and resets are specified in the interface specification (Marina-TRG
interface). These notes give what the chip needs to place, connect and time it.

Views
-----

=========  =====================================================================================
View       Contents
=========  =====================================================================================
GDS        the assembled top with its four partitions and nine macros
LEF        outline, pins and obstructions on met1 to met5, supply pins on met5
Liberty    one per corner: ``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
netlist    scan-inserted gate-level Verilog of the top and the partition
SPEF       extracted parasitics of the routed top and partition
SDC        one per mode: ``func`` and ``shift``
=========  =====================================================================================

The SRAM macro is characterized at the typical corner only, so the ss and ff Liberty figures of paths through the
macros are estimates.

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
