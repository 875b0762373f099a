Marina-TRG plan
===============

Marina-TRG is the trigger path of a 256-channel state analyzer, built in sky130hd for a 125 MHz sample clock at the
slow corner (release 2.0; the releases up to 1.3 ran at 110 MHz). Every cycle it takes a 256-bit state word and its
valid bit at its west edge. Four identical partitions each qualify one 64-bit slice with ``UNITS`` qualifier units
and reduce the results to 24 partial terms. The top ANDs the partials into 24 terms, ORs the terms into 16 events
and steps an eight-level sequencer. The word goes east through a delay line of nine SRAM macros that carries its
timestamp, valid bit, trigger mark and store-qualify bit, and leaves for trace memory at a programmable offset. The
trace memory controller's 320-bit capture bus crosses the block through two register stations. Configuration travels
on an 8-bit register ring through the top and the four partitions.

Ports, registers, latencies, sequencer and delay-line rules, the ring frame format and the reset behaviour are
specified in the interface specification (Marina-TRG interface). These notes refer to it by section and give the
structure, floorplan and clocking behind it.

Levels and names
----------------

=========  ==============  ==========================  ==========================================
Level      Module          Instances                   Serves
=========  ==============  ==========================  ==========================================
top        ``marina_trg``  one                         input stage, events, sequencer, delay line
partition  ``trg_group``   ``u_group0`` to             ``u_groupN`` serves sample bits
                           ``u_group3``                ``64N+63:64N``
=========  ==============  ==========================  ==========================================

The partition is hardened once and placed four times, all in R0. The sizing parameter ``UNITS`` is the number of
qualifier units per partition. The estimate planned 12, any value from 6 to 14 is accepted, and the design uses 14
(see Measured size). The top does not override it,
so the partition's default value sets it. Fewer units remove comparators and select bits but no pipeline stage, so
the throughput stays at one word per cycle.

SRAMs, clock gates and synchronizers sit behind wrappers:

=======================  =========================================================
Wrapper                  Contents
=======================  =========================================================
``trg_sram_512x32``      one ``sky130_sram_2kbyte_1rw1r_32x512_8``
``trg_clock_gate``       one ``sky130_fd_sc_hd__sdlclkp``
``trg_sync``             two-flop synchronizer with asynchronous clear
``trg_reset_sync``       two-flop reset synchronizer and its ``trg_reset_bypass``
``trg_reset_bypass``     one ``sky130_fd_sc_hd__mux2_2``, the ``test_mode`` bypass
=======================  =========================================================

Pipeline
--------

Edges in this section count sample-clock edges from the word at the west pins, so the input stage is edge 1. A
word taken at edge n in the count of the interface specification passes edge k of this table at edge n + k - 1.

====  =================================================  =========  =============================================
Edge  Register                                           Level      Where
====  =================================================  =========  =============================================
1     input stage (``sample_in``, ``sample_valid_in``)   top        west strip, beside the partition it feeds
2     partition input register, also ``sample_out``      partition  one copy per column of units
3     unit results (equal, in range)                     partition  unit columns
3     sample write registers                             top        logic column and column gaps
4     partial terms                                      partition  behind the east pins
4     sample macros latch the word                       top        SRAM bank
5     terms (AND of four partials)                       top        logic column, mid-height
6     event register, drives ``event_out``               top        logic column
7     sequencer state, ``trigger_out``, mark, store      top        logic column
8     tag write register                                 top        logic column, beside the tag macro
9     tag macro latches the tag                          top        SRAM bank, west column
====  =================================================  =========  =============================================

Sample to event register takes six edges against a limit of eight. The two spare edges are kept for a fan-out
stage if placed timing asks for one, and the interface specification records the final count. Every partition
boundary has a flop on both sides (edges 1 and 2, 2 and 3, 4 and 5), so each crossing gets a whole cycle and the
flat timing run can judge it alone.

Qualifier units and term plane
------------------------------

The partition input register is copied four times, once per column of units, so that no input bit drives every
comparator from one flop. At ``UNITS`` = 14 the copies feed four, three, four and three units. The last copy also
drives ``sample_out``.

A unit masks the slice once and feeds the masked value to an equality comparator and two 64-bit magnitude
comparators against ``LOW`` and ``HIGH``. It registers equal and in range at edge 3. Out of range is the
complement of in range for unsigned bounds, so it needs no register of its own. The results of all units form a
vector of ``3 * UNITS`` bits (42 at 14).

The term plane forms each of the 24 partial terms as a wide AND over that vector, with the bits that
``TERM_SELECT`` leaves out forced to 1. The word's valid bit travels beside it through the input and result
registers and forces every partial term to 0 for an invalid word. The partial terms are registered behind the east
pins at edge 4, so the 24-bit boundary path starts at a flop.

Event plane and sequencer
-------------------------

The terms are registered at edge 5 in the middle of the logic column, where the four 24-bit buses from the
partitions meet. Each of the 16 events is an AND-OR of the 24 terms with its ``EVENT_MASK``. The event register at
edge 6 drives ``event_out`` directly and feeds the sequencer.

The sequencer holds ``armed``, ``triggered``, a 3-bit level, a 16-bit count and a registered last-occurrence flag.
From release 2.0 it also keeps the active level's setting in a register (advance, restart and store masks, whether
the level fires, and its ``COUNT`` less two), loaded from level 0's registers at arming and restart and from the
next level's, selected by the registered level, at completion. Its rules are given in the interface
specification, section Sequencer. It registers its state, ``trigger_out``, the mark and the store-qualify bit at
edge 7.

The state must update every cycle, so the loop from the state through the advance condition and the completion
decision back to the state has to close in one cycle. Up to release 1.3 the level register selected the masks
inside that loop. A 16-bit comparison
of the count against the level's target would sit in that loop. We therefore register a flag that says "the next
advance completes this level" and prepare it from next-state values:

===========================================  ================================================
In this cycle                                The flag loads
===========================================  ================================================
arming, or a self re-arm                     1 if ``COUNT[0]`` is 0 or 1
completion of a level other than the last    1 if the next level's ``COUNT`` is 0 or 1
restart                                      1 if ``COUNT[0]`` is 0 or 1
advance without completion                   1 if the count equals the level's ``COUNT`` - 2
anything else                                its own value
===========================================  ================================================

Completion is then the advance condition ANDed with the flag. Because a level register cannot be written while
the sequencer is armed, no target changes under a loaded flag, and the registered setting equals the selected
level's registers whenever the sequencer runs. After a reset the sequencer is disarmed, so the
flag is loaded by the first arming.

From release 1.2, ``CONTROL.REARM`` makes the sequencer re-arm itself in the cycle after each firing (interface
specification, section Automatic re-arm). The self re-arm is the arming above in every respect: the register bank
raises the same arm strobe, so level, count, ``triggered`` and the flag are loaded as by a write of ``ARM``. The
strobe is ``control_write ? data[0] : rearm & triggered``, so that a write to ``CONTROL`` in that cycle decides.
Release 1.2 made the change in metal on the 1.1 layout (section Spare cells and ECOs), where the ``REARM`` register
is a spare flip-flop and therefore off the scan chains. From release 1.3 the change is part of the RTL, and
``REARM`` is a scan flip-flop on a chain like every other register.

Delay line
----------

Nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros behind ``trg_sram_512x32`` hold 512 words of 288 bits. Eight
sample macros hold the word in 32-bit slices. The ninth, the tag macro, holds:

=====  =============================================
Bits   Field
=====  =============================================
31     valid bit of the word
30     trigger mark
29     store-qualify bit
28:0   timestamp
=====  =============================================

Port 0 writes every cycle and port 1 reads every cycle. In ``shift`` mode ``test_mode`` holds both chip selects
inactive, because scan shift drives the addresses at random.

Write side
~~~~~~~~~~

The sample write registers take ``sample_out`` from the partitions at edge 3, and the sample macros latch the word
at edge 4 at the write address. The word's mark and store-qualify bit exist only once the sequencer has acted on
its events, so the tag macro is written later at the same address:

===========================================  ====
Step                                         Edge
===========================================  ====
sample macros latch the word                 4
sequencer makes the mark and store bit       7
tag write register                           8
tag macro latches the tag                    9
===========================================  ====

The tag is therefore written K = 9 - 4 = 5 cycles after the sample. The tag macro is addressed by the low nine
bits of the tag's timestamp. The write address counter and the timestamp start from reset so that the first word
after reset is written at address 0 in both, and the tag address then follows the sample address K cycles later.

Read side
~~~~~~~~~

The read address is the write address minus the offset ``D``, registered one edge before the macros latch it.
From release 2.0 the clamped offset is registered first, so a new offset reaches the read address one edge after
it lands, which the interface specification leaves free.
One copy of the address register serves each column. For a word taken at edge n of the interface specification's
count, which the sample macros latch at edge n + 3:

==============  ===============================================================  ==================================
Edge            Step                                                             Where
==============  ===============================================================  ==================================
n + D + 2       read address register loads                                      logic column
n + D + 3       port 1 latches the word's address, data valid after the          SRAM bank
                falling edge
n + D + 4       read register beside each macro                                  column gaps, east region
n + D + 5       trace output registers                                           east region
==============  ===============================================================  ==================================

The word leaves after edge n + D + 5, so the latency through the line is P = D + 5 cycles.

Range of the offset
~~~~~~~~~~~~~~~~~~~

The tag of a word is latched at edge n + 8 and read at edge n + D + 3. The read must come strictly after the
write, which needs D + 3 > 8, so D is at least K + 1 = 6. At D = K the tag macro would read and write one address
at one edge, and at D = 0 the sample macros would, which the macro leaves undefined. At D from 1 to 4 the read
would return the tag of the word taken 512 cycles earlier. The upper end is 511, the oldest entry, which the next
write overwrites. ``D`` is a 9-bit register, so 512 cannot be stored. How a value outside the range is refused,
or clamped after a scan shift, is given in the interface specification, section Delay line.

``trigger_out`` rises after edge n + 6 for the word that fires, and that word leaves after edge n + D + 5. The
marked word therefore leaves D - 1 cycles after ``trigger_out`` rises, and trace memory that starts storing on
``trigger_out`` receives D - 1 words taken before the trigger word. That is the pre-trigger window.

=============  ===============================  ================================================
``D``          Latency P (cycles)               Marked word after ``trigger_out`` rises (cycles)
=============  ===============================  ================================================
6 (minimum)    11                               5
256 (reset)    261                              255
511 (maximum)  516                              510
=============  ===============================  ================================================

Deliverable words
~~~~~~~~~~~~~~~~~

The rules for which words are delivered are given in the interface specification, section Delay line. They are
implemented as a position. The read address logic counts the words taken since the newest deliverable word, in a
10-bit counter that reset clears and that saturates. When a read address is issued, its word is deliverable if it
lies within that count, that is if it was taken after the reset and after the newest deliverable word. The count
then restarts from that word. Because the decision compares positions rather than counting reads, two changes of
``D`` before the line catches up can neither repeat a word nor deliver one out of order. The flag is made at
address issue, travels with the read through the read pipeline and is ANDed with the stored valid, mark and store
bits at the trace output registers.

Capture bus
-----------

The capture bus has two stations of 320 flops, ``u_capture_west`` in the west strip behind the west pins and
``u_capture_east`` in the east region behind the east pins. The stations have no reset and no enable. Between them
the bus runs on met5 over the partition column and the SRAM bank. From release 2.2 each bit has a track of its
own and three repeaters, beside the west station, in the west column gap and ahead of the east station (section
Release 2.2).

Register ring
-------------

The ring is 8 data bits and a valid bit on ``ring_clk``, passing these nodes in order:

======  ====================================  ==================================================
Order   Node                                  Place
======  ====================================  ==================================================
0       top node                              logic column, south end
1 to 4  ``u_group0`` to ``u_group3``          each partition, in at its south edge, out at north
last    top output stage to ``ring_out``      logic column, south end
======  ====================================  ==================================================

Each node registers the byte on the rising edge of ``ring_clk`` and launches it to the next node on the falling
edge. Every hop between nodes therefore has half a ring period of hold margin across the clock trees, and half a
period (20 ns) for the wire, including the long return from ``u_group3``'s north edge to the output stage. The
output stage takes the byte on the rising edge and drives ``ring_out``. Each node acts on the frames addressed to
it by hop count, so the four partitions are identical and need no strap pins. Frame format, operations, status
codes and frame spacing are given in the interface specification, section Register ring.

Crossing to the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

A node that accepts a write or a read request holds its operation, address and data in ``ring_clk`` registers and
raises a request. The ``clk`` side synchronizes the request through a ``trg_sync``, makes a one-cycle write or read
strobe and raises an acknowledge, which returns through a second ``trg_sync``. The ring side then drops the
request, the ``clk`` side drops the acknowledge, and the node is free once it sees the acknowledge low. This is a
four-phase handshake. The held registers do not change while the request is high, so they cross without
synchronizers of their own, as a qualified crossing.

A write strobe enables the clock gate of the addressed configuration register, which takes the held data at the
next edge. The held address is copied into a ``clk`` register at the edge that raises the strobe (from release
2.0), so that the bank decodes from a ``clk`` register. At the end of a read strobe the node's ``clk``-side read
register takes the bank's read multiplexer through its own clock gate, and it holds that value until the next
read (from release 2.1, which drops 2.0's separate holding register). The ring side copies that value when the
acknowledge arrives, and a read-data frame picks it up there.

Frame spacing
~~~~~~~~~~~~~

The node is busy from the status byte of an accepted write or read request until it has seen the acknowledge
fall. Counting ring edges from the edge at which the node takes the status byte (edge 0), with each synchronizer's
first stage waiting up to one period of its clock for the change:

=============================================================  ==============  ==============  ==============
Step                                                           Counted as      clk at 125 MHz  clk at 25 MHz
=============================================================  ==============  ==============  ==============
node accepts the frame and sets the request                    1 ring edge     edge 1          edge 1
request through two ``clk`` stages, strobe and acknowledge     4 clk periods   32 ns           160 ns
(a read: one more for the registered read data)                5 clk periods   40 ns           200 ns
acknowledge through two ring stages, request cleared           3 ring edges    edge 4 or 5     edge 8 or 9
request low through two ``clk`` stages, acknowledge cleared    3 clk periods   24 ns           120 ns
acknowledge low through two ring stages, busy cleared          3 ring edges    edge 8          edge 15
=============================================================  ==============  ==============  ==============

At 125 MHz a write's ``clk`` steps fit inside one ring period each, so the node is free after edge 7. A read's
first ``clk`` step takes up to one whole ring period and can slip one ring edge against an unfavourable phase,
which gives edge 8. At 25 MHz each ``clk`` step can slip by one ring edge, which gives edge 14 for a write and 15
for a read. With the spacing of the interface specification, section Frame spacing, the next frame's header
reaches the node at edge 13 at the earliest. Its first decision, on the address byte of a read-data frame, is
registered at edge 15 and sees the busy state as left by edge 14. So 12 cycles of spacing cover the nominal
125 MHz sample clock with 6 edges to spare. With ``clk`` slowed to 25 MHz a read-data frame sent 12 cycles after
a read request may get ``BUSY``, so the interface specification asks for 13 there. ``read_spacing`` sends both
at every node over 16 phases of ``clk``: at 25 MHz 12 cycles got ``BUSY`` only with the ``clk`` edges on the ring
edges, where both synchronizers take the later edge, and 13 cycles got ``OK`` in every phase (run 19).

Resets
------

The top makes three released resets and sends them to every level:

================  ==========================================  ==================  ==============================
Released reset    Made by                                     Assertion           Release
================  ==========================================  ==================  ==============================
``clk`` domain    ``trg_reset_sync`` on ``clk``               asynchronous        two ``clk`` stages
ring domain       ``trg_reset_sync`` on ``ring_clk``          asynchronous        two ring stages
``cfg_rst_n``     ``trg_sync`` on ``ring_clk``, fed by the    two ring stages     two ring stages after the
                  released ``clk`` reset                                          ``clk`` domain's release
================  ==========================================  ==================  ==============================

The partitions use the ``clk`` and ring resets as asynchronous clears. ``cfg_rst_n`` clears the ring nodes'
request, busy and held-read state on a ring edge and makes the nodes answer ``RESET``. In ``shift`` mode
``test_mode`` bypasses all three synchronizers.

``cfg_rst_n`` is synchronized on both its edges because the ring keeps running through a ``clk`` reset. Asserted
asynchronously, it would arrive at an arbitrary point of a ring cycle and could clear a node's request and busy
state while the same node finishes a frame on that edge. A frame in flight could then be half answered, or a node
left busy with no request behind it. Asserted on a ring edge it acts on every node at one edge and is timed like
any other ring path. Its release follows the ``clk`` domain's own release through the synchronizer, so no write
reaches the ``clk`` domain while it is still in reset.

Test-mode bypass
~~~~~~~~~~~~~~~~

Each released reset passes through a multiplexer that gives its synchronizer's own input in place of the
synchronizer's output while ``test_mode`` is 1: the pin's reset in ``trg_reset_sync`` for the ``clk`` and ring
domains, and the ``clk`` domain's released reset beside ``u_cfg_reset_sync`` for ``cfg_rst_n``. In test mode that
released reset is ``rst_n`` itself, so ``cfg_rst_n`` follows ``rst_n`` as before. The ``clk`` and ring outputs are
the roots of asynchronous reset trees (1,141 clears and sets in the top's ``clk`` domain alone, and the
partitions' clears). ``cfg_rst_n`` is sampled on ring edges only.

Up to release 3.0 the multiplexer was the RTL's ``?:`` operator, and synthesis chose its cells at every run: an
inverting ``mux2i_1`` with an inverter for the ``clk`` bypass in 2.2, a ``mux2_2`` in 3.0, an inverting one for the
derivative's ``cfg`` bypass. From release 3.0.1 each is one kit cell, ``sky130_fd_sc_hd__mux2_2``, in the wrapper
``trg_reset_bypass``, as the clock gate is. Synthesis keeps every kit cell that the RTL instantiates, and the
floorplan stage marks the three cells (``u_clk_reset_sync.u_bypass.u_mux``, ``u_ring_reset_sync.u_bypass.u_mux``,
``u_cfg_reset_bypass.u_mux``) so that no repair resizes or rebuilds them. It stops if a top holds other than three
or the partition any. We chose this for three reasons.

- ``test_mode`` rises while both data inputs are high at every entry to test mode after a functional reset has
  been released, and falls in that state at an exit without a shift (after a shift the synchronizers hold
  whatever the chains left, and the interface specification asks for a reset). A multiplexer built from separate
  gates takes the select through two paths of opposite polarity, and one built as NAND-NAND with an inverter on
  the select gives a low pulse when the select falls in that state, for the inverter's delay. On an asynchronous
  reset tree that pulse clears every register that it reaches. In the kit's ``mux2`` (its SPICE netlist) the
  select and its complement drive one complex gate whose pull-up network is off while both data inputs are high.
  On a rising select its two pull-down branches overlap, and on a falling one the internal node floats for the
  inverter's delay with nothing to pull it up, so the output holds. An inferred multiplexer gives no such
  assurance, since synthesis and repair may build it from any cells. ``cfg_rst_n`` is sampled on ring edges, so
  a pulse there matters only where it meets one, and its bypass is built like the others for the next reason.
- The structure is then the same at every build and in both tops, under the same instance names, so that a
  netlist can be compared with another build's and the checks find the cells by name.
- The checks read what they read before. The scan check finds no flip-flop in the wrapper, and the chains keep
  the synchronizers' stages in the same places. The reset check's four-state run sees the same function. Sign-off's
  crossing entries name the synchronizer flops, which keep their names, and ``make check-gatesim-case`` breaks the
  ``clk`` bypass by its ``A0`` pin as before.

The function is unchanged, and the equivalence checker proves each top's final netlist equal to the RTL (run 33).
The ``cfg`` bypass first took ``rst_n`` as before. With two kit multiplexers reading ``rst_n`` and ``test_mode``,
sign-off's simulator then failed the RTL bench of both tops in ``capture,scan`` by the fault of run 32, and with
it coverage and mutants. Taken from the ``clk`` domain's released reset, the input that its synchronizer already
has, the ``cfg`` bypass keeps the same function and shares no product with the ``clk`` bypass (run 33).

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low until every request that the ring side could still present has been cleared, because the
``clk`` request synchronizers sample again from the third ``clk`` edge after ``rst_n`` rises:

====================================================================================  ==========
Step after ``rst_n`` falls                                                            Ring edges
====================================================================================  ==========
``clk`` side of every crossing cleared (request synchronizer, strobe, acknowledge)    0
``cfg_rst_n`` asserted by two ring stages, one more if the first resolves late        3
every node clears request and busy, also for a frame accepted just before             4
ring-side acknowledge synchronizers read 0                                            3
====================================================================================  ==========

``rst_n`` therefore needs 4 ring cycles.

``ring_rst_n`` clears the ring side at once. The ``clk`` side must drop its acknowledge before the ring-side
acknowledge synchronizers sample again, at the third ring edge after ``ring_rst_n`` rises:

==========================================================================  ============================
Step after ``ring_rst_n`` falls                                             Time
==========================================================================  ============================
request, busy, acknowledge synchronizers and frame state cleared            0
request low by two ``clk`` stages, one more if late, acknowledge cleared    4 ``clk`` periods
ring side samples the acknowledge again                                     2 ring cycles after release
==========================================================================  ============================

``ring_rst_n`` therefore needs 4 ``clk`` periods less 2 ring cycles. Four ``clk`` periods are 32 ns at 125 MHz,
so the need is under one ring cycle there. With ``clk`` at 25 MHz it is 2 ring cycles. A write that the ``clk``
side has already taken completes with its own data, because the holding registers are not reset.

The interface specification, section Resets, sets both minimum lengths to 8 ring cycles. That is twice the
longest need above, so one length serves both resets, alone and together.

Scan and clock gating
---------------------

=======  ====================  ======================================  ================================================
Chains   Clock                 Ports                                   Path
=======  ====================  ======================================  ================================================
8        ``clk``               ``scan_in[7:0]``, ``scan_out[7:0]``     top, ``u_group0`` to ``u_group3`` in order, top
1        ``ring_clk``          ``scan_ring_in``, ``scan_ring_out``     top, ``u_group0`` to ``u_group3`` in order, top
=======  ====================  ======================================  ================================================

Each chain enters at its scan input pin, runs through ``u_group0`` to ``u_group3`` in order, entering each
partition at its south edge and leaving at its north edge, and then passes the top's own flops on its way to the
scan output pin. Every flop of the function is on a chain, the reset synchronizers included, and no chain ends on a
synchronizer's first stage, nor does a segment end on one ahead of a lockup latch: a first stage that the
location order puts there moves ahead of the nearest rising-edge flip-flop before it. The spare flip-flops stay off
the chains (section Spare cells and ECOs). The eight
``clk`` chains are balanced to within 5%. The ring chain is much shorter, and the scan check reports its length.

Every chain end that leaves a level has a lockup latch, ``sky130_fd_sc_hd__dlxtn``, which is transparent while
its clock is low. The next level's first flop then sees the shifted bit held for half a shift cycle. The hops
between neighbouring partitions are short while their clock taps are 549 um apart, and the latch gives them their
hold margin. At the top the chain exits pass an AND with ``test_mode`` behind their latch, so the scan outputs
are constant in ``func`` and carry no timing path there.

The ring chain contains the falling-edge launch flops of the ring hops. A falling-edge flop directly behind a
rising-edge one would take the latter's new value at the first shift and lose the value captured in it, so a
lockup latch of the same kind stands between every such pair. Every flop of every chain is then a shift stage of
its own, and every captured bit leaves the chain.

Every configuration register sits behind its own ``trg_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), enabled by
its write strobe, with ``scan_en`` on the test enable so that every gate passes the clock in ``shift``. The gated
registers have an asynchronous clear from their level's ``clk`` reset, so a reset clears them while their gate is
off. The status registers (level, count, triggered) and the pipeline are not gated.

Scan enable
~~~~~~~~~~~

In ``shift`` the tester drives both clock pins with the 40 ns shift clock, in phase, and changes ``scan_en``
within 16 ns (40% of the period) after a rising edge: to 0 after the last shift edge and before the capture, and
back to 1 after the capture. ``func`` holds it at 0. The ``shift`` constraints leave ``scan_en`` free, with an
input delay of 0 to 16 ns against the mean arrival of each clock, so sign-off times both changes, setup and hold,
at the scan enable of every scan flip-flop and the test enable of every clock gate of both clocks, at ss and ff
with the uncertainty and derates of every other path. Against the other clock its paths are bounded by the
crossing bounds, with no hold check.

Most of these paths have the whole period. The ring hops' falling-edge flops (nine in each ring node) take the
change at the falling edge 20 ns after the clock edge, so the path from the pin to them keeps what is left of the
4 ns after the uncertainty, their setup time (0.83 ns at ss) and the difference between the mean ring arrival at
the top's registers (3.59 ns at ss) and theirs. At the top that left 0.18 ns for the wire to a partition's pin
when the flow gave the scan enable four sample-clock periods: the top's tree took 5.3 ns to ``u_group0`` and the
partition 2.1 ns to its flops, and sign-off read -5.14 ns at ss on release 3.2's layout.

The flow's constraints therefore time the scan enable against the ring clock as the ``shift`` constraints do,
with the same input delay against the mean ring arrival, beside the four sample-clock periods that they give it
to the sample clock's registers. The partition's flow takes 17.5 ns outside in place of 16, which keeps 1.5 ns
for the top's wire to its pin. Against the other clock the scan enable's paths are false in the flow, since each
clock's registers are timed against its own delay. This also gives the ring clock's registers their hold repair,
which the flow did not have before.

Capture
~~~~~~~

Every shift period pulses both clocks, and while ``scan_en`` is 0 the tester pulses at most one of them in a
period, so a capture is a pulse of ``clk`` or of ``ring_clk``, never of both. In shift every flip-flop takes its
chain input, so no path between the two clocks is launched and captured by one edge, and the ``shift`` constraints
check no hold between them. Pulsed together at a capture, the clocks would need that hold, and the ring nodes'
held write data misses it into the configuration registers at ff by up to 0.16 ns (run 37), since ``ring_clk``
reaches a ring node about 0.4 ns before ``clk`` reaches those registers. The tester also holds both resets steady
through a shift and its capture, since test mode bypasses their synchronizers.

Clocking
--------

============  ==============  =============================  ============================
Clock         Port            ``func``                       ``shift``
============  ==============  =============================  ============================
``clk``       ``clk``         8.0 ns (125 MHz)               ``scan_clk``, 40 ns
``ring_clk``  ``ring_clk``    40 ns (25 MHz)                 ``ring_clk``, 40 ns
============  ==============  =============================  ============================

The two clocks are asynchronous to each other in ``func``. In ``shift`` the tester drives them in phase on one
period grid (section Capture). There is no clock mux. ``test_mode`` is held at 0 in
``func`` and at 1 in ``shift`` by case analysis. ``scan_en`` is held at 0 in ``func`` and is timed in ``shift``
(section Scan enable). The uncertainty is 0.3 ns for setup and 0.05 ns for hold.

Sample clock tree
~~~~~~~~~~~~~~~~~

The ``clk`` pin sits on the south edge at x = 1515, the centre of the west column gap (x 1439.5 to 1589.5). A
trunk runs 1165 um up that gap to the root buffer at the die centre (1515, 1165), which lies in the gap beside the
middle row of macros. From the root a scripted tree of matched segments and equal buffer depth, placed by
coordinates from the floorplan, feeds the leaf taps.

The tree is built by the flow's H-tree script from coordinates that it computes from the floorplan settings, with
the clock pin and the sinks found by query. Every cell above the taps is a ``clkinv_16``, six of them on every
path from the pin to a tap, so that each tap sees the rising edge as the pin does. The taps are buffers.

================  ==================================================================================
Level             Inverters
================  ==================================================================================
trunk             (1515, 22) and (1515, 361.6) in the west column gap; the second drives the 800 um
                  to the die centre and both root inverters
root              two inverters at (1514.5, 1165), the die centre, one for each hub
hubs              (901.8, 1114.9) in the logic column and (2127.3, 1114.9) in the east column gap,
                  equally far from the root
branches          y = 565.4 and 1664.3 under each hub
branch ends       the four partition ``clk`` pin heights, y = 290.7, 840.1, 1389.6 and 1939.0
taps              buffers at those heights: the partition pins (x = 788.2, ``clkbuf_8``, one for each
                  partition alone), the logic column (901.8), the west strip (40), the west and east
                  column gaps (1514.5, 2081.1) and the east region (2801.3), each ``clkbuf_16``
================  ==================================================================================

Each top tap drives a local tree from the tree builder, 32 sinks to a cluster, and is padded with delay cells until
its registers arrive with the partitions' registers, whose own tree takes about 2.2 ns behind the partition pin at
ss with maximum wires. The SRAM clock pins are taken off before the tree builder and each gets its own buffer beside
the macro, fed from the nearest leaf net that drives registers only. A net that also feeds clock buffers or clock
gates lies ahead of the registers that it serves, and with one of those the first 1.3 builds clocked
``sample_bank[0]``'s write port 0.8 ns ahead of the mean, 1.11 ns of skew. The nets above the taps are held to met4
and met5 and routed on the tree's rows (below), and those to the partition pins get double spacing. The partition
pins arrive within 59 ps of each other at ss and 18 ps at ff. After the turn each macro has ``clk0`` on its north
edge 41.5 um from its west corner and ``clk1`` on its east edge 29 um above its south corner.

Tree rows
~~~~~~~~~

The tree runs east-west on met5 and north-south on met4. Its east-west runs lie at a few heights only, which the
bus plan and the tree's routes take from one definition:

- the partitions' ``clk`` and ``ring_clk`` pins, along which the branch ends feed the taps,
- the die's middle (the root's run to the hubs) and the middle of the ``clk`` pins (the hubs),
- the middle of the ``ring_clk`` pins (the ring root's run to its local branch),
- the ring clock's trunk, 5 um above the core's edge, and a top's own trunk rows (the derivative's at 22 um).

Each row takes the met5 track free of straps that lies nearest its height. The capture bus keeps 12 um from the
global-route rows (6.9 um high) in which the row's runs are guided, so that any track that the router takes inside
the tree's guides is at least 12 um from every bus wire.

Each tree net is routed as the tree script draws it, with guides of its own:

- A net whose loads all lie within one global-route column of its driver (trunk, hub to branches, ring branches,
  a tap's delay cells) runs straight on met4 in the driver's column.
- A net whose driver lies within 8 um of a tree row runs on met5 in that row and on met4 in each load's column
  (root to hubs, branch ends to taps, ring root, the derivative's trunk below the bank).
- A net whose driver lies on no row (a branch feeding its branch ends, whose two inverters stand side by side at
  each pin height, and the trunk's top inverter feeding the root's two) runs on met4 in the driver's column, and
  turns on met5 to a load more than a column off in that load's own row, which must lie within 8 um of it.
- Every pin's cell has every layer up to met5, for the via stack, and so does the cell where a north-south run
  turns into the column of a load beside it.

A row's runs are guided in the global-route row of its track and the row on either side of it, and the bus keeps
its 12 um from all three. West of each branch end the partition's feed, the local feed and the ring tap run side by
side, two of them with double spacing, which one global-route row (two met5 tracks) cannot hold.

The detailed router keeps the guides' layers but not their rows, so the global router keeps the tree's rows back on
met5 along its runs, and each run longer than one cell (two before release 3.1) is laid as fixed wire before detailed routing, longer runs
first, each on the free track nearest its row's with a free track to every run beside it. The router then joins the
pins to the runs, and each run is cut back to the router's outermost joins, so that no stub is left (run 30). ``make tree-layers`` fails a tree net's met5 wire more than one global-route row off its row (or more
than one column off the column of a north-south net), and a bus wire within 12 um of a tree wire for more than
20 um in x.

Insertion delay and hold at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay matters beyond its 7.0 ns limit. Port budgets count from the mean clock arrival, with no
common path between a port and its register, so each input bit's hold requirement at ff grows by the 5% early
and late derates on the whole arrival, about 0.1 times the mean arrival at ff. With the first tree of eight
``clkbuf_16`` stages (mean arrival about 2.0 ns at ff) every input bit needed 0.09 to 0.12 ns of hold delay, and
repair spent 5% to 6% of the top's cell area on it against the 2% target.

A ``clkinv_16`` stage at the tree's loads (0.15 to 0.31 pF, the next stage's 0.038 pF input included) and its
own output slew of about 0.27 ns takes 0.26 to 0.34 ns at ss and 0.11 to 0.15 ns at ff, against 0.35 to 0.49 ns
and 0.15 to 0.20 ns for a ``clkbuf_16`` stage. The target insertion follows from six such stages and the tap:

==========================================  =============  =============
Part of the insertion delay                 Target at ss   Target at ff
==========================================  =============  =============
six inverters and wires, pin to the taps    1.8 ns         0.75 ns
partition tap buffer and pin wire           0.4 ns         0.1 ns
partition's own tree                        2.2 ns         0.8 ns
latest register (limit 7.0 ns at ss)        4.75 ns        1.8 ns
==========================================  =============  =============

The top's registers are padded to the partitions' arrival, so the mean arrival is about 4.4 ns at ss and 1.7 ns at
ff, and the derate part of each input bit's hold requirement falls from about 0.20 to 0.17 ns at ff. The rest comes
from the taps' aims. The west strip's taps aim 0.3 ns early at ss, which is about 0.11 ns at ff, since the strip's
delay cells shrink from ss to ff about as much (2.7 to 2.9 times) as the partitions' trees (2.8 times). The logic
column's taps aim 0.15 ns early, since routing makes their gated trees about that much later at ss than the estimate
on which they are balanced. The east region aims at the common arrival. What remains of each bit's need is repaired
bit by bit with one ``clkbuf_1`` at a time after its port buffer (0.05 ns at ff each), timed again before the next,
to a margin of 0.05 ns. From release 2.0 the top's bits are repaired once, in the trim on the routed and extracted
wires, and each path's slack is taken less the time by which the session's reference register arrives after the
one that sign-off takes at that corner (see Speed grade 2.0). The general hold repair runs after it with each input's buffer tree held, from the port to
the first cell that is not a buffer, so that it neither resizes a port buffer nor turns a port cell into a delay
cell. In release 1.1 it had done both, and the port repair then passed over the bits whose buffer had become a clock
buffer: ``scan_in[0]`` into ``u_group0`` kept +0.025 ns at sign-off. The margin is above the other paths' 0.03 ns
because the flow's estimates read the port paths up to 0.02 ns better than sign-off, and a port's hold is what the
chip has for its own wiring to the pin.

The partition takes the same repair at its pins with the same margin, below its other paths' 0.1 ns, since the top's
driver and wire to each pin only add to the pin's hold, and in ``func`` the top's own timing and the flat run judge
every crossing. In ``shift`` the top takes ``rst_n`` and ``ring_rst_n`` straight from its pins as asynchronous
inputs, whose hold is a false path at the top and in the flat run, so there the partition's reset pins rest on the
partition's own removal check with its 0.05 ns margin. For a port buffer that drives a tree, as ``rst_n``'s does,
the cell goes ahead of the buffer. The reset's removal need at ff is then met at the root of its tree in steps of
about 0.05 ns at ff and 0.16 ns at ss. In release 1.1 the general repair had met it with a ``dlygate4sd1`` at the
root and a ``clkdlybuf4s50`` of 0.86 ns at ss on a branch that also fed the term plane, whose registers are clocked
earliest, which left the recovery check at ``u_term_plane.term[4]`` +0.186 ns at ss.

==================================================================  ========
Spread                                                              Budget
==================================================================  ========
partition ``clk`` tap arrivals                                      100 ps
skew at every flop and SRAM clock pin across both levels            0.7 ns
port-path registers against the top's mean arrival                  0.4 ns
port-path registers against the partition's mean arrival            0.25 ns
latest register after the earliest strip register, at ss            0.7 ns
==================================================================  ========

Up to release 1.3 the strip aimed 0.4 ns early, the largest that these budgets leave, and its registers sat 0.34 to
0.41 ns before the top's mean at ss, by build, with the skew at 0.65 to 0.77 ns. From release 2.0 it aims 0.3 ns
early and the trim holds every group within 0.3 ns of the mean. In 1.3 the skew was set by the strip and the latest
gated configuration registers of the logic column, which routing leaves at up to 4.73 ns although their taps aim
early. The two root nets differ in load, so the east branches arrive about 0.13 ns before the west ones, and the
taps' delay cells take up the difference. The paths that start at the strip registers end at the partitions' input
registers, which the flat run gives at least 0.3 ns of hold slack at ff before the change, so 0.1 ns less at ff
leaves them positive.

The local trees of the port-path registers are built to equal depth so that they stay inside the last two budgets.

Balanced on the placement's wire estimate, the groups came out of routing up to 0.25 ns from their aims, either way,
which left 24 ps of the skew and 20 ps of the port-register spread in release 1.0. From release 1.1 a stage after
detailed routing (``8_trim``) extracts the routed top with sign-off's rules, takes each tap group's mean late
arrival at ss with the 5% derates, and moves a group that lies more than 0.05 ns from its aim: a late group loses
the delay cell ahead of its tap that brings it nearest its aim, an early one gains one, each only where that lands
nearer the aim than the group is. A cell is at least 0.17 ns, so a group within half a step stays where it is. The
strip only ever loses a cell, since a later strip needs more hold delay on every input bit after hold repair. From
release 1.3 a move must also keep the group's registers within the earliest and latest register of all groups, since
the checks judge the extremes and not the means: in the first 1.3 builds a cell gained by an east group 0.09 ns
early put its latest output register 0.418 ns after the mean and the skew at 0.771 ns. A group's pins are its
registers and the SRAM clock pins that its leaves feed, the bounds follow each move, and no move takes a pin more
than 0.3 ns before the mean of all groups' pins (the strip's 0.35 ns, from release 3.0.1) or more than 0.15 ns after
it (0.3 ns until release 3.1, below). The partitions' registers
are not among the pins, since the trim knows only their mean. The stage then repairs slew and hold on the extracted
wires, where the estimates had read a few long nets light (0.79 ns against the 0.75 ns limit), with the constraints'
5% derates, and repairs the input bits again, since the moves shift the mean arrival from which their budgets count.
Release 1.1 ran these repairs without the derates, which read each port path about 0.1 ns better than sign-off. The
stage then routes the changed nets again, extracts the result with sign-off's slow rules, and repairs slew once more
where a net comes within 5% of the limit: the nets of cells that the repair had just added had no extracted wires,
and in the first release build one of them left an SRAM address pin at 0.759 ns against the 0.75 ns limit. The
partitions count at their pin's arrival plus the mean latency to their registers that the partition's own trim stage
measures, which came within 0.05 ns of flat timing where the timing view's tree paths did not.

The strip's taps take their delay cells from ``clkdlybuf4s25``, ``clkdlybuf4s15`` and ``clkbuf_1`` only. These give
0.34 to 0.36 ns at ff per ns at ss against 0.40 for ``clkdlybuf4s50``, and the strip's arrival at ff sets the input
bits' hold while its arrival at ss is held by the port-register budget. In the first build with spare cells the
50 variant on the strip left 1,299 port hold cells (2.77%); without it, 827.

Each lockup latch of the partition takes, of the clock leaves within 100 um, the one that opens it nearest the
flip-flops' mean arrival at ss, through its small buffer or straight from the leaf. The nearest leaf alone left the
``scan_out[7]`` latch 0.26 ns late in that build and its output budget 24 ps short. A latch with no leaf of its
clock within 100 um (from release 3.3) gets a ``clkbuf_8`` of its own beside a leaf's driver, on the same net, which
carries the clock to it and opens it at about the mean arrival. Once the scan enable was timed in ``shift`` the
ring node's hop flops moved next to the scan enable's pin on the east edge, away from the ring chain's latches at
the north edge, and a latch taken onto a leaf over 200 um away read 151 to 153 ps at tt after routing, over
sign-off's 150 ps.

``ring_clk`` enters under the logic column and has its own small tree: a trunk from its pin, a root at
(810.2, 1118.3), two branches and one ``clkbuf_8`` tap for each partition pin, and a local tap at the centre of the
top's ring registers. Its four partition pins arrive within 100 ps of each other.

The SRAM macro has a Liberty model for the typical corner only (1.80 V, 25 C). Timing figures for paths into and
out of the macros at ss and ff rest on it and are estimates.

Floorplan
---------

Outline
~~~~~~~

The bank sets the height, 3 x 683.1 + 2 x 120 + 2 x 20 = 2329.3 um, rounded to 2330 um. The trial outline took
four partitions of 545 um with 30 um channels and 30 um at each end, which gave the same 2330 um. At the required
aspect of about 1.3:1 the width is 1.30 x 2330 = 3029 um, rounded to 3030 um. The outline is therefore
3030 x 2330 um (7.06 mm2).

The partition outline was fixed from the placed, scan-inserted partition with taps at 60% utilization. On the
trial outline of 735 x 545 um the placed cell area without taps was 204,147 um2 and taps took 1.67% of the core,
so 60% needs a core of 204,147 / (0.60 - 0.0167) = 349,980 um2. Keeping the trial aspect and snapping to rows and
sites gives a die of 700.58 x 519.52 um, which measured 59.8% at placement and 62.2% after route, under the
70% at which a routed partition is taken as a floorplan fault.

==================  ================  ==========  ==============================================================
Region              x (um)            Width (um)  Contents
==================  ================  ==========  ==============================================================
west strip          0 to 80           80          input stage and ``u_capture_west``, each flop at its pin's depth
                                                  and on its bit's met5 track (2.2)
partition column    80 to 780.6       700.6       ``u_group0`` to ``u_group3``
logic column        780.6 to 1023     242.4       terms, events, sequencer, reset synchronizers, top ring node
                                                  and output stage, timestamp, tag pipeline, read address,
                                                  write registers of the west column, partition clock taps
SRAM bank           1023 to 2572.6    1549.6      nine macros, with write and read registers in the column gaps
east region         2572.6 to 3030    457.4       read registers of the east column, trace output registers,
                                                  ``u_capture_east``
==================  ================  ==========  ==============================================================

The bank is 3 x 416.54 + 2 x 150 = 1549.6 um wide, and the east region takes the rest of the 3030 um. The logic
column offers 0.565 mm2. The top's 20,000 estimated cells at 11.4 um2 would need 0.23 mm2 in all, spread over the
strip, the column, the gaps and the east region. The east region's width follows from the aspect ratio and is
mostly free.

Partitions
~~~~~~~~~~

================  ========  ========  ===========
Instance          x (um)    y (um)    Orientation
================  ========  ========  ===========
``u_group0``      80.04     30.60     R0
``u_group1``      80.04     580.04    R0
``u_group2``      80.04     1129.48   R0
``u_group3``      80.04     1678.92   R0
================  ========  ========  ===========

Each partition is 700.58 x 519.52 um, placed every 549.44 um from y = 30.6. The plain channels between them are
29.92 um wide. Ring and scan hops cross the channels from one partition's north edge to the next one's south edge.

==============  ================================================================================================
Partition edge  Pins
==============  ================================================================================================
west            ``sample_in[63:0]``, ``sample_valid_in``
east            ``term_out[23:0]``, ``sample_out[63:0]``, ``sample_valid_out``, ``clk``, ``ring_clk``,
                ``rst_n``, ``ring_rst_n``, ``cfg_rst_n``, ``scan_en`` (the clocks at its middle)
south           ``ring_in[7:0]``, ``ring_in_valid``, ``scan_in[7:0]``, ``scan_ring_in``
north           ``ring_out[7:0]``, ``ring_out_valid``, ``scan_out[7:0]``, ``scan_ring_out``
==============  ================================================================================================

SRAM bank
~~~~~~~~~

The LEF gives the macro as 683.1 x 416.54 um with its write data (``din0``) on one long edge and its read data
(``dout1``) on the other. Turned R270 (DEF orientation E), it is 416.54 um wide and 683.1 um tall, with ``din0``
facing west and ``dout1`` facing east. Port 0's controls (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``) then face
north into the gap above the macro, and port 1's (``addr1[6:2]``, ``csb1``) face south into the gap below.
``addr1[8:7]`` sit on the west edge and ``addr1[1:0]`` with ``clk1`` on the east edge.

==========  ======================  ======  ======================
Column      x (um)                  Row     y (um)
==========  ======================  ======  ======================
west        1023.0 to 1439.5        south   20.0 to 703.1
gap         1439.5 to 1589.5        gap     703.1 to 823.1
middle      1589.5 to 2006.0        middle  823.1 to 1506.2
gap         2006.0 to 2156.1        gap     1506.2 to 1626.2
east        2156.1 to 2572.6        north   1626.2 to 2309.3
==========  ======================  ======  ======================

The column origins are x = 1023, 1589.5 and 2156.1, giving 150 um column gaps. The row origins are y = 20, 823.1
and 1626.2, giving 120 um row gaps with 20 um clear below the bank and 20.7 um above it for the outer rows'
control pins. The tag macro is in the west column's middle row, next to the tag pipeline in the logic column.
Each partition's slice goes to the nearest row:

==========  ====================  ====================  ====================
Row         West column           Middle column         East column
==========  ====================  ====================  ====================
north       sample 191:160        sample 223:192        sample 255:224
middle      tag                   sample 127:96         sample 159:128
south       sample 31:0           sample 63:32          sample 95:64
==========  ====================  ====================  ====================

The write registers of the middle column sit in the west gap and those of the east column in the east gap. The
read registers of the west column sit in the west gap and those of the middle column in the east gap. The row gaps
hold no cells and serve as routing channels.

Routing layers
~~~~~~~~~~~~~~

=======================================  ===================
Where                                    Layers
=======================================  ===================
inside a partition                       met1 to met4
top, over partitions                     met5 only
top, over the SRAM macros                met5 only
top, elsewhere                           met1 to met5
=======================================  ===================

The capture bus runs east-west on met5. The die height offers 2330 / 3.4 = 685 met5 tracks at the met5 pitch of
3.4 um, and the bus takes 320 of them (47%). The rest carry the top's met5 straps and the clock branch over the
west macro.

Crossing the bank
~~~~~~~~~~~~~~~~~

The write data of the middle and east columns and the read data of the west and middle columns cross the bank in
the row gaps. Every column is crossed by 192 bits:

===============  ===============================================  =====
Column crossed   Bits                                             Total
===============  ===============================================  =====
west             write data of middle and east columns (96 + 96)  192
middle           write data of east column, read data of west     192
                 column (96 + 96)
east             read data of west and middle columns (96 + 96)   192
===============  ===============================================  =====

The track pitches of the technology LEF give these tracks:

=======  ==========  ==========  ==========================  ==============================
Layer    Direction   Pitch (um)  Tracks in a 120 um row gap  Tracks in a 150 um column gap
=======  ==========  ==========  ==========================  ==============================
met1     horizontal  0.34        352                         runs across the gap
met2     vertical    0.46        runs across the gap         326
met3     horizontal  0.68        176                         runs across the gap
met4     vertical    0.92        runs across the gap         163, less the top's straps
=======  ==========  ==========  ==========================  ==============================

A row gap offers 352 + 176 = 528 met1 and met3 tracks, and the two row gaps together 1056. Split over both gaps,
each carries 96 crossing bits, plus the port 0 controls of the row below (30 pins) and the port 1 controls of the
row above (18 pins), which is 144 of 528 tracks (27%). In a column gap met1 and met3 run east-west, so they serve
only the short hops between the gap's registers and the macro pins on either side. A macro's height of 683.1 um
offers 2009 met1 and 1004 met3 tracks for its 32 data pins on each side. North-south runs in a column gap use
met2 and met4, 489 tracks before straps. At most 192 bits run north-south at any cut of a gap (96 write bits of
the column to the east and 96 read bits of the column to the west), which is 39%. The 20 um clear strips above
and below the bank offer 58 met1 and 29 met3 tracks each, for 30 control pins above the north row and 18 below
the south row.

Partition budgets
-----------------

The partition's budgets count from the mean clock arrival at its registers and are derived from the flat paths
at 8.0 ns. For each crossing the flat run gives the path's whole slack, and the partition alone gives the time it
takes behind its pins. The rest is the top's launch or capture and wire, and the slack is shared about evenly:

======================================  ===========  ===========  ==========  ===========  ==========
Pins                                    Budget       Partition    Top         Partition    Top
                                        (outside)    keeps        takes       margin       margin
======================================  ===========  ===========  ==========  ===========  ==========
``sample_in`` (input)                   4.4 ns       3.3 ns       1.2 ns      1.6 ns       3.2 ns
``rst_n`` (input)                       4.4 ns       3.3 ns       3.7 ns      0.7 ns       0.7 ns
``term_out`` (output)                   4.0 ns       3.7 ns       2.0 ns      1.3 ns       2.0 ns
``sample_out`` (output)                 3.9 ns       3.8 ns       2.7 ns      1.3 ns       1.2 ns
``scan_in`` (fall, input)               2.29 ns      1.41 ns      see below   0.3 ns
``scan_out`` (to the next latch)        2.13 ns      1.57 ns      see below   0.3 ns
======================================  ===========  ===========  ==========  ===========  ==========

The usable cycle is the 8.0 ns period less 0.3 ns of setup uncertainty, 7.7 ns. The partition's times and the flat
slacks are those of the 1.3 RTL at 8.0 ns (run 17, build b). ``sample_in`` shares the 4.4 ns input delay of
``rst_n``, whose path takes the most time on both sides, so its own slack is split unevenly. Scan hops between
levels leave through a lockup latch that opens on the falling edge and have half a period less the uncertainty, 3.7
ns: the sending partition keeps 1.57 ns, the wire 0.72 ns and the receiving partition 1.41 ns, each about 0.3 ns
more than it took. The ring and scan-ring ports keep 16 ns outside on each side of their 40 ns period.

Power
-----

==========  ======================================================  ========================================
Level       Grid                                                    Supply pins
==========  ======================================================  ========================================
top         met4 vertical and met5 horizontal straps, only met5     met5 straps
            over partitions and macros
partition   met1 rails and met4 straps                              met4 straps, reached by the top's met5
SRAM        its own met4 ring (``vccd1``, ``vssd1``)                ring, reached by met5 straps laid over
                                                                    its met4 ring segments
==========  ======================================================  ========================================

The static IR drop limit of 3% per rail is split 2% for the top and 1% inside a partition, because their drops
add. At the typical corner's 1.80 V, at which the drop is judged, that is 36 mV for the top and 18 mV for a
partition. Each SRAM is taken at 8 mW or more.

The logic currents below are estimates, to be replaced by the power of the workload run. They assume 60 fJ per
cycle for an ungated flop with its share of the clock tree (the Liberty internal energy of a ``dfxtp_1`` plus
its pin and tree load), about 400 ungated flops in a partition and 2,000 in the top, a quarter of the logic cells
switching at 15 fJ each, and random data on the top's long buses (capture bus, write and read data) at 0.2 fF per
um of wire.

============================  ==========  ==================
Consumer                      Power       Current at 1.80 V
============================  ==========  ==================
one SRAM                      8 mW        4.4 mA
nine SRAMs                    72 mW       40 mA
one partition                 11 mW       6.1 mA
four partitions               44 mW       24 mA
top logic and long buses      55 mW       31 mA
block                         171 mW      95 mA
============================  ==========  ==================

A partition may therefore have at most 18 mV / 6.1 mA = 3.0 ohm of lumped resistance from its met4 pins to its
farthest rail. The top's grid carries 95 mA with 36 mV, or 0.38 ohm from its met5 pins to the partition pins and
SRAM rings.

Measured drop
~~~~~~~~~~~~~

The sign-off command's workload run at 8.0 ns gives 5.3 mW for a partition and 217.7 mW for the block (run 22;
7.1 and 226.1 mW in release 2.0, 202.7 mW at 9.09 ns in run 10). Its ``power.macro_mw`` of 8 mW is added to each SRAM's own power from its typical
Liberty view on the workload (6.9 mW), so each SRAM counts at about 14.9 mW and the nine at 134 mW. That is more
severe than the 8 mW of the requirements, and all SRAM figures are estimates.

The top's supply pins are whole met5 straps, but met5 is the kit's top metal and the block covers it, so the
chip can join a strap only at its ends on the west and east edges. The drop is therefore judged with the feed
points at both ends of each strap, written from the final DEF by ``make power-sources``. A strap is 3,019 um of
1.6 um met5 (about 54 ohm), and the SRAM bank in the middle draws most of the current. Up to release 1.3 each
turned SRAM was reached only through the met5 pair over its lower ring segments, so its whole current entered one
strap per net through single via4 cuts from the met4 straps beside the bank, and at 8.0 ns the worst of those
cuts carried 98% of its limit. From release 2.0 a second met5 pair per bank row lies over the macros' upper ring
segments, starting with ``VDD``, and the regular straps go from 30 to 29 per bank row to keep their spacing, which
leaves 86 ``VDD`` and 87 ``VSS`` straps. The drop then peaks under the bank's middle column at 0.83% on ``VDD`` and
0.87% on ``VSS`` (15.6 mV, run 22), within the top's 2% (1.42% and 1.50% in release 1.3 at 9.09 ns).

A partition's met4 straps are fed where the top's met5 straps cross them. The partition is judged with the
crossings of ``u_group3``, and drops 0.009%, since it draws only a few milliamperes over 25 met4 straps of each
net. Together the levels use 0.88% of the 3%.

The currents of the same runs are held to the technology LEF's average current limits by ``make
power-current``. The largest are 1.40 mA through a single via4 cut at the bank's east edge (limit 2.49 mA
per cut), 1.91 mA/um on met5 (limit 10.17) and 1.05 mA/um on met4 (limit 6.8). Each strap end takes in at most
1.22 mA (0.76 mA/um of its width).

Spare cells and ECOs
--------------------

From release 1.1 both levels carry spare cells for changes in metal only. A change of this design is a
configuration bit with its write enable and read-back, a few gates in the sequencer, event or term logic, or a
buffer for timing, so each cluster holds what one such change takes, beside a tie cell of its own:

==========================  =====  ===================================================
Cell                        Count  Serves
==========================  =====  ===================================================
``dfrtp_1``                 2      a register with the level's reset
``mux2_1``                  1      its write enable
``a21o_1``                  1      its read-back into a read multiplexer
``nand2_1``, ``nor2_1``     2, 2   gates of a changed condition
``a21oi_1``, ``o21ai_1``    1, 1   gates of a changed condition
``inv_2``                   2      polarity
``buf_4``                   1      a buffer for a long or loaded net
``conb_1``                  1      ties the cluster's inputs
==========================  =====  ===================================================

A cluster serves a free bit of an existing register, whose write strobe and read select are already nets; a bit at a
new address needs the address decoded too, which takes a second cluster. A cluster takes 112.6 um2. The partition
has 24 clusters on a 6 x 4 grid over its core, among the units, the term plane and the ring node (2,703 um2, 1.26%
of its cell area). The top has 17 in the logic column, beside the sequencer, event plane, registers and ring node,
and in the middle of the east region (1,914 um2, 1.04%). The west strip and the bank's column gaps get none: their
registers' local clock trees set the skew and the port-register spread, and with clusters there the trim could not
bring the skew back under 0.7 ns (1.003 ns in a trial).

The cells are placed and fixed before the logic. Their inputs are tied, reset inputs high and the rest low, and
their outputs are open, except that the flip-flops' clock pins are on the sample clock, so that sign-off does not
take them for unclocked registers and a change needs no new clock wire. Every spare cell but the flip-flops is held
by ``dont_touch`` through the tree, the repairs and routing. The spares are counted apart: the floorplan check
judges the partition's 60% without them (60.17% placed, 60.94% with them), and the hold-buffer share leaves them out
of the cell area.

The spare flip-flops are not on the scan chains. A change that takes one adds an unscanned register, which the
scan check lists by name, and its input cone loses the coverage of scan test. Scan flip-flops stitched into the
chains with their data input tied would keep full scan through such a change, but in a trial build they changed
every chain's order and the layout moved past the skew, port-register and partition ``scan_out`` budgets (design
review, row D5), so release 1.1 keeps them off. Release 1.2 took one for ``CONTROL.REARM``. From release 1.3 the
re-arm is part of the RTL, its register is a scan flip-flop on a chain, and every spare cell is unused again, so
the scan check lists no unscanned register.

A change is a Tcl file ``eco/NAME/LEVEL.tcl`` of reconnections (``eco_connect``, ``eco_new_net``, with
``eco_expect`` to check a net's driving cell in the base), which ``make eco`` applies to the level's final database
in ``build/eco/NAME/``. In metal mode, the default, a new or resized cell stops the stage, every cell keeps its
master, place and orientation, and only the nets whose pins changed are routed again. The final stage then
extracts and writes the database, DEF and GDS. The ECO's RTL and bench changes are patches in ``eco/NAME/``, applied
to a copy of the sources, and its sign-off configuration holds the result to the base with a ``[frozen]`` table.

Every base that ``make signoff`` builds also runs the stage's two cases, as CI does: the empty change
(``eco/empty``) must give back the base's DEF byte for byte, and a change that needs a new cell must stop in metal
mode. The re-arm's change file of release 1.2 named nets of the 1.1 database, so it is not kept beside the 1.3
sources; release 1.2 is rebuilt from its own commit, as the README gives.

Sizing
------

==========================  ==================================================
Item                        Estimate
==========================  ==================================================
partition                   21,000 cells, about 0.4 mm2 at 60%
top                         20,000 cells
SRAM                        about 0.25 mm2 each (0.285 mm2 from the LEF)
block as placed             about 5 mm2
==========================  ==================================================

On the frozen outline the four partitions take 4 x 700.58 x 519.52 um = 1.46 mm2, the nine macros 2.56 mm2 and the
top's cells about 0.18 mm2 (0.31 mm2 at 60%), which is 4.3 mm2 of the 3030 x 2330 um (7.06 mm2) outline. At
``UNITS`` = 6 a partition keeps half its units and their registers, so the block loses over a third of its cells,
and the throughput does not change.

Measured size
~~~~~~~~~~~~~

The first synthesis at the slow corner, with a 9.09 ns clock and the registers kept, gives these counts. The top
is counted with the partitions as black boxes and without its nine macros.

=================================  ===========  ===========
Level                              Cells        Area (um2)
=================================  ===========  ===========
partition, ``UNITS`` = 6           6,306        79,965
partition, ``UNITS`` = 12          11,404       143,563
partition, ``UNITS`` = 14          13,165       164,958
top                                5,223        not taken
=================================  ===========  ===========

The partition comes out at about 60% of its estimate at ``UNITS`` = 12, so we set ``UNITS`` to 14, the top of the
accepted range and the value nearest 21,000 cells. The top comes out at about a quarter of its estimate. Its
registers (input stage, capture stations, delay-line pipeline and configuration) are all there, and the
estimate overrated the combinational logic around them. The corrected planned sizes are 13,200 cells per
partition and 5,200 for the top, 58,000 for the block, before scan, clock tree and repair. We neither pad nor cut
function to meet the estimate. The floorplan derives the partition outline from the placed, scan-inserted netlist
at 60%, so the partition column shrinks with these numbers, while the bank sets the die height.

Speed grade 2.0
---------------

Release 2.0 runs the sample clock at 125 MHz, 8.0 ns at ss, in the outline, pins and function of release 1.3. The
port budgets keep their share of the period, since the neighbouring blocks run on the same clock: the sample
inputs and trace outputs get 3.17 ns (39.6%), the capture bus in and out, events and trigger 3.96 ns (49.5%). The
ring and shift clocks stay at 25 MHz with their 16 ns port budgets. Every other target stands as at 110 MHz, so
2.0 also serves the 110 MHz part.

Paths at 8.0 ns
~~~~~~~~~~~~~~~

Timed at 8.0 ns, the 1.3 layouts fail sign-off at both levels (run 16). Re-implemented at 8.0 ns with no change,
the same RTL passes (run 17, build a), because synthesis then maps the comparators and multiplexers for the new
period. The paths within 0.6 ns of failing and what 2.0 does about each:

=============================================  =========  =========  =============================================
Class (level)                                  1.3 at     1.3 RTL    2.0
                                               8.0 ns     rebuilt
=============================================  =========  =========  =============================================
ring read crossing (partition)                 -0.308     +0.116     transfer registered in ``clk``, read data
                                                                     registered behind the multiplexer
ring read crossing (top)                       -0.042     +0.645     as in the partition
unit range compare (partition)                 -0.193     +0.300     no change, latency kept
sequencer level to last occurrence (top)       -0.032     +0.657     current level's configuration registered
sequencer level to count (top)                 +0.206     over 0.8   as above
offset to read address (top)                   +0.058     over 0.8   clamped offset registered
released reset to the partitions (top)         +0.198     over 0.8   no change
timestamp counter (top)                        +0.287     over 0.8   no change
=============================================  =========  =========  =============================================

Slacks are in ns at ss in ``func``, the worst of each class on sign-off's parasitics (``make path-classes``).

Ring read. The crossing from the ``ring_clk`` holding registers through the bank's decode and read multiplexer
into the ``clk`` read holding register had one ``clk`` period without clock latency, and ended on an enable
flip-flop with 0.92 ns of setup at ss. The node now loads ``cfg_address`` and ``cfg_data`` from the holding
registers at the edge that raises the strobe, so every crossing is a single register hop qualified by the
synchronized request, and the bank decodes from ``clk`` registers. A write lands at the same edge as before. The
read multiplexer is registered every cycle and the holding register takes that register a cycle later, so a read
captures the same cycle's values as before and its acknowledge rises one ``clk`` cycle later. Frame spacing
covers it (see Frame spacing). Release 2.1 gates these copies and drops ``cfg_data`` and the holding register
(section Release 2.1).

Sequencer. Its state updates every cycle, so it is restructured, not pipelined. The level's masks, count target
and last-level flag were selected by the 3-bit ``level`` through 8-to-1 multiplexers on the event path. The
sequencer now keeps registered copies of the current level's configuration, loaded whenever the level changes from
values that do not depend on the cycle's events: the next level's configuration through a multiplexer on the
registered level, and level 0's. Level registers can only be written while the sequencer is disarmed, and arming
loads the copies, so they are current whenever the sequencer runs.

Offset. The clamp of ``D`` to 6 and the subtraction from the write address were one path. The clamped offset is
now registered, so a new offset takes effect one ``clk`` cycle later, which the interface specification leaves
free (section Requests that meet).

Latency. No path asks for a register between the word and the event register, so the event latency stays at six
edges against the limit of eight, and the two spare edges are kept. The unit's range compare meets 8.0 ns with
0.3 ns to spare once synthesized for it.

Tree, hold and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow read the constraints before the stage's parasitics at global route and in the trim, so the port
  budgets' reference register (the one nearest the mean arrival) was chosen on bare wires. At global route it was
  a spare flip-flop 0.3 ns after the mean at ff, and 431 output ports took hold cells that sign-off does not ask
  for (4.02% of the top's cell area). Each stage now gives its parasitics first.
- The top's input bits were repaired on the placement's estimate and again in the trim, which left them a median
  0.09 ns of hold at sign-off against their 0.05 ns margin. They are now repaired once, in the trim on the routed
  and extracted wires, and checked again on each extraction round at both corners.
- Power and current grow with the clock. Each turned SRAM was reached only through the met5 pair on its bottom
  ring segments, so its whole current entered one strap per net, fed by single via4 cuts from the met4 straps
  beside the bank (98% of the via4 limit at 8.0 ns). A second met5 pair per bank row now lies on the macros' top
  ring segments, starting with VDD, and the regular straps go from 30 to 29 per row to keep their spacing.
- With both corners loaded, the flow's constraints count the port budgets from the register nearest the mean at
  both corners, and sign-off from the one nearest each corner's mean, which at ff arrived up to 0.025 ns earlier.
  The port repair takes each path's slack less that offset, so the bits meet their 0.05 ns margin at sign-off.
- The strip aimed 0.4 ns early, at the port-register limit itself, and the trim never moved it, so an early strip
  stayed early (0.41 ns in one build, with 0.746 ns of skew). It now aims 0.3 ns early, and the trim holds every
  group within 0.3 ns of the mean, moving one that lies beyond whatever its aim. The strip's arrival at ff still
  sets every input bit's hold, about 0.75 cells per bit for each 0.1 ns at ss.
- The west capture station stands 60 um from its pins, so that each port buffer drives that wire and its bits
  take part of their hold delay from it.

Release 2.0 (run 18) has the skew at 0.472 ns, the top's port registers 0.234 ns from the mean and its hold cells
at 1.89% of its cell area, against 0.652 ns, 0.341 ns and 1.96% for release 1.3.

Release 2.1: power and area
---------------------------

Release 2.1 keeps the 8.0 ns clock, the outline, the partition's outline, every pin position, the function, the
ring timing and the scan modes of 2.0.1, and aims at a partition of at most 6.0 mW, a top of at most 219.0 mW and
a partition placed at no more than 60.0% of its core. Release 2.0.1 had 7.108 mW, 226.1 mW and 61.29% (run 19).
Where the power and area go is recorded in run 20. The levers below follow from it, each at its cause.

Ring node ``clk`` side
~~~~~~~~~~~~~~~~~~~~~~

In 2.0 the node copied the held address and data into ``clk`` registers at the strobe edge, registered the
bank's read multiplexer in every cycle and loaded a read holding register one cycle after the read strobe. These
200 flip-flops per node were clocked in every cycle and loaded in under 0.1% of cycles. With their share of the
tree they took 1.81 mW of each partition and 0.82 mW of the top.

- ``cfg_address`` stays, behind a clock gate enabled by the synchronized request's rising edge, so the bank
  still decodes from a ``clk`` register.
- ``cfg_data`` goes. The held data does not change while the request is high, and a write lands one ``clk``
  edge after the strobe rises, so the configuration registers take it straight from the holding register, as in
  1.3. That crossing is qualified by the write strobe and bounded by one ``clk`` period like every other.
- ``read_data`` stays, behind a clock gate enabled by the read strobe, so it loads exactly once per read, at the
  end of the strobe, one edge before 2.0's holding register took the same value.
- ``read_hold`` goes. ``read_data`` now holds its value until the next read strobe, which can only follow the
  next accepted request, so it stands still from a cycle before the acknowledge rises until the ring side has
  taken it. The acknowledge logic is unchanged, so a read still acknowledges one ``clk`` cycle after a write.

The ``ring_clk`` registers that load under an enable (``data``, the ``hold_*`` registers and the ``held_*``
registers) sit behind clock gates on their enables (a valid byte, an accepted frame, a completed read), in place
of enable flip-flops. The address byte and the status byte keep their enable flip-flops, since a gate for eight
flip-flops saves less than it costs.

Each node gets two ``clk`` gates and three ``ring_clk`` gates, each a ``trg_clock_gate`` with ``scan_en`` on its
test enable, and every gated register stays on its chain. Seen at the ports, nothing changes: every write lands
and every read returns the same value at the same ``clk`` edge as in 2.0.1, and the ring's frame timing is the
same edge for edge. Expected saving: about 1.8 mW in each partition and 0.8 mW in the top, and about 5,000 um2 of
each partition's placed cells, 1.43 points. The trial layout of this RTL (run 21) has the partition placed at
59.62% and drawing 5.25 mW.

Capture bus repeaters
~~~~~~~~~~~~~~~~~~~~~

The placement and tree stages estimate every signal wire as met1, so their repairs buffered the capture bus as a
2.9 mm met1 wire: 2,114 repeaters (24.7 mW with the wires they drive), and the router then took only a fifth of it
on met5, 3,536 um a bit. On met5 a bit is about 52 ohm and 0.26 to 0.5 pF from station to station, so its limits
are the 0.75 ns slew limit, the drivers' load limits and the antenna rule, with over 4 ns of setup slack at ss.
Most of its power is the wire's own switching, so the lever is a straight met5 route as much as fewer repeaters.
A met5 stage of about 900 um that ends on a ``buf_6`` input or a flip-flop's ``D`` breaks the antenna rule beyond
what diodes mend (the east station's ``D`` at the end of a 928 um stage reads 14,053 against 3,135), so every long
stage must end on a ``buf_8`` or ``buf_12`` input. Of the 685 met5 tracks across the die, 436 are free of straps,
and the bus needs 320 of them.

Release 2.1 leaves the bus as in 2.0.1. Four trial builds placed one buffer per bit in the logic column and in
each column gap, and later also one ahead of the east station, before global placement (run 21). Left to the
repairs, the bits were buffered again as met1 wires and the top drew 1.3 mW more. Kept from the repairs until global
route, they were buffered again there, 2.8 mW more. Held to met4 and met5 on their whole length, with the via
stacks of neighbouring bits spread along x in the second such build, the bus routed on those layers (90% of its
wire) but detailed routing ended with 27,000 to 34,000 violations, most of them shorts on met4 and met5 at the
repeater columns and in the west strip, and 680 to 715 antenna violations. A working plan needs the bus's own met5
tracks between the straps and room for its via stacks at each column, which is left for a later release. The
power targets are met without it.

Costs and checks
~~~~~~~~~~~~~~~~

- Clock gate enables at 8.0 ns. The enables come straight from registers (``cfg_read``, ``in_valid``) or from a
  few gates on registers (the request's rising edge from two inputs, a completed read from three, an accepted
  frame from six terms that include the status compare and ``cfg_rst_n``). Each must meet setup at its gate's
  latch, whose clock arrives ahead of the leaves. Sign-off times the gating checks.
- Insertion delay and skew. Each gated branch gets a tree of its own from the tree builder, as the configuration
  gates' branches do. The ``ring_clk`` gates are new: the ring's partition pins must stay within 100 ps and its
  falling-edge hops keep their hold. The two ``clk`` gates add two branches to the 66 of the partition's
  configuration registers and to the top's 50.
- The crossing from ``hold_data`` to the configuration registers. It has the whole ``clk`` period, its bound,
  with up to 66 registers per bit in a partition.
- Hold. The configuration registers' data now comes from a ``ring_clk`` register, which has no hold check
  against ``clk``. The gated registers are plain scan flip-flops in place of enable flip-flops, which need more
  hold at ``D`` at ff (about 0.06 ns on a rising input), behind a later clock. The top's hold cells must stay
  under 2% of a cell area that shrinks with the removed registers, so their share rises even where their count
  does not.
- Scan. The gates pass the clock in ``shift``. In capture they follow their functional enables, which are
  registers on the chains. The chains lose 128 flip-flops per partition and 48 at the top, and the eight ``clk``
  chains must stay within 5% of each other.
- Resets. No gated register is reset, as before, and no gate enable depends on a reset other than through the
  registers that 2.0.1 already had. A ``rst_n`` in the middle of a write leaves the held data and the request as
  they were in 2.0.1, and a ``ring_rst_n`` drops the frame and the request as before.

The bench and the reference model are those of 2.0.1, unchanged in this release. What they cannot see is a gated
register that loads in a wrong cycle but whose value is never read in that window. The mutants that sign-off draws
in the changed logic, and those that survive, are recorded in the release's run record with their analysis.

Release 2.2: wires, the capture bus and hold cells
--------------------------------------------------

Release 2.2 keeps the outline, the partition's outline, every pin position and layer, the function, the ring timing,
the scan modes and the 8.0 ns clock of 2.1, and aims at a top of at most 210.0 mW and 175,000 um2 of cells, a
capture bus with at least 80% of its wire on met5 and at most 960 repeaters, top hold cells at most 1.8% of its cell
area, and the two hold figures that fell in 2.1 back at 2.0.1's. Run 23 records where 2.1 stands and what each
lever can save.

Wire estimate
~~~~~~~~~~~~~

Run 23 found the placement estimate off in both directions: it prices a met5 wire at met1's resistance, 50 times
its own, and it reads the average routed wire at 0.51 to 0.82 of the extraction, since vias and the slow corner's
temperature raise the extracted resistance to 2.4 times the layer values at the top. No single value per length
fits both. Two changes follow:

- Each held net is estimated on its own layers, as the repairs keep to them. The capture bus's long stages are held
  to met5 in every stage that estimates or routes.
- The top's other signal wires take values by direction from the layers that run 22's router gave them, scaled to
  sign-off's extraction of the same nets at each corner (at ss 1.008 ohm/um and 0.180 fF/um horizontal, 1.272 ohm/um
  and 0.139 fF/um vertical, against the platform's 0.893 and 0.172 for both). The figures and their source stand in
  the top's settings. The partition keeps the platform's values: its worst endpoints read 0.08 to 0.10 ns
  optimistic, which its sign-off slack covers, and its placed utilization is set with them.

The release build compares the flow's estimate with the extraction again (``make wire-estimate``).

Capture bus
~~~~~~~~~~~

Each of the 320 bits runs straight east on a met5 track of its own, from the west station to the east station, in
two stages of about 1,430 um. On each bit's net, in this order, the west station drives a ``buf_12`` that stands
20 um west of it, which drives the first stage to a ``buf_12`` in the west column gap (aimed at x 1,477 um, at most
40 um from it), which drives the second stage to a ``buf_12`` 100 um ahead of the east station, which drives the
station: three a bit and 960 in all. The stations and repeaters stand on their bit's track, in the row of
global-routing cells that holds it, so that each stage is one straight wire with a via stack at each end.

- Tracks. The placement finds the met5 tracks that keep a wire's spacing to every strap (run 20 counted 436 by
  another rule), leaves out those within
  12 um of the global-route rows of the H-tree's runs (Tree rows), those whose repeaters would stand in the
  bank's blockages and those whose wire lies over a channel between the partitions, and gives each
  bit, in the order of its pins, the track that keeps the total distance from the pins least. The power grid keeps
  them: its met5 straps go from 29 to 22 pairs per bank row, which leaves 491 tracks free of straps against 441, and
  362 for the bus once the tree's rows, the blockages and the channels are left out (374 with the channels, 393
  while the bus kept 12 um from the rows' nominal heights alone, before run 30).
- Channels. The top's nets between the logic column and the west strip run along the channels on met1 and met3:
  the scan enable of the west station, scan hops into it and the repairs' buffer chains. On release 3.0.1's
  layouts (run 33) up to 660 um of them lay under one bus track in the channel above ``u_group0`` and added 12 to
  30 fF to its first stage, about 5% to 10% of its load. Bits 77 and 78 of ``marina_trg`` then read 0.606 and
  0.626 ns of slew at ss and bit 90 of the derivative 0.616 ns, against at most 0.567 ns on the first stages over
  the partitions. Kept off the channels, no bit of either top reads more than 0.588 ns.
- Route. The global router takes no part in the bus: the bus's nets are set aside while it routes, its share of met5
  is taken off the router's capacity along each bit's row, and each stage gets guides of its own, its pins' cells on
  every layer and the run on met5. Detailed routing routes the bus first. A net that crosses the bank and that it
  then finds on a bus track is routed again below met5 from the global route up, round the macros through the row
  gaps and the strips. The floorplan check fails any top wire below met5 over a partition.
- Slew and load. Each long stage is about 300 fF extracted, with the coupling of the neighbouring bits (0.18 fF/um
  against 0.154 for a lone met5 wire), which a ``buf_12`` drives at about 0.6 ns at ss against the 0.75 ns limit.
  The stations drive only their short nets and stay ``sdfxtp_1``, except where the next stage of a station's scan
  chain lies over 100 um off (a chain's end at its lockup latch beside the scan output pins, or a turn of the
  chain's order). Such a station, 23 of 320, takes ``sdfxtp_4`` once the chains are stitched, since the slew repair
  otherwise puts a buffer ahead of both loads and the bus passes a fourth cell.
  The bus report (``make bus-repeaters``) reads each bit's slew at every pin of its chain and counts the built
  chains among the repeater plans that it weighs, so it fails when the bus no longer keeps 20% of the slew limit
  and of each driver's load limit, 1.0 ns of setup slack at ss and 0.1 ns of hold slack at ff.
- Antennas. A long stage ends on a ``buf_12`` input and a diode beside it. Straight, a stage of 1,431 um has
  3,430 um2 of met5 side wall against 3,630 um2 that a ``buf_12`` input behind a ``buf_12`` allows, but the router
  takes some stages up to 120 um past their straight length round other wires (run 24), and it does not cure the
  antennas of held nets; the diode raises the allowance by 4.7%. The trim also checks the routed top with
  OpenROAD's own antenna check, which sign-off uses, and puts a diode beside each pin over its ratio.
- Power grid. Each met5 strap carries 29/22 of its current, which puts run 22's worst via4 (beside the bank's east
  edge) near 1.85 of 2.49 mA and raises the top's static drop from 0.87% towards about 1.2% of its 2% share. Sign-off's
  ``grid`` and ``ir`` checks and ``make power-current`` judge it.

Hold cells
~~~~~~~~~~

The input bits' hold comes from the port repair alone, after the trim has set the mean from which their budgets
count. Two of run 23's causes are mended there:

- The trim times a bit again only on extracted wires: without an estimate the port repair adds one cell per bit and
  round, and the trim extracts its routed result before the next round.
- Stages without the port repair leave those ports' hold out of their checks, so neither the general hold repair
  nor the setup repair, which also sizes for hold, turns port buffers into delay cells.

The strip's aim stays as in 2.1. Aiming its taps from the top's mean would move the port registers' spread, which
has 0.13 ns to spare at ss, and the two mends above reach the 1.8% without it.

The flat run counts the input bits' budgets from the mean arrival over both levels. Timed on the extraction that
sign-off uses, that mean lies within about 0.02 ns of the top's own at ff (0.01 ns earlier on run 25's layout,
0.02 ns later on run 26's), so the flat run's input hold follows the top's margin. Each 0.01 ns of port margin at
ff costs about one ``clkbuf_1`` on half the input bits, since a cell adds only 0.02 to 0.03 ns there: a margin of
0.07 ns took 2.9% to 3.2% of the top's cell area in hold cells (run 26). The port margin therefore stays at
0.05 ns.

The partition's ``ring_rst_n`` removal at ff fell from 2.0.1's +0.073 ns to the pins' margin of 0.05 ns when 2.1
gated the ``ring_clk`` registers, whose branches arrive later. The port repair keeps 0.075 ns on that pin alone,
which costs a few ``clkbuf_1`` at the root of the reset's tree.

Costs and checks
~~~~~~~~~~~~~~~~

- ``func``: the bus is two stations and three buffers a bit, the same two cycles edge to edge. Its setup has over
  4 ns to spare at ss. Its hold at the east station comes from 2,900 um of wire.
- ``shift``: the stations are scan flip-flops on the ``clk`` chains, as before, and the bus's buffers lie on their
  functional path only. The chains are stitched by location after placement as before, so their order follows
  the stations' new places, and the 5% balance is checked again.
- The ports' budgets are as in 2.1. The stations now stand up to 190 um from their pins' heights, which adds wire
  between each ``capture_in`` pin and its station, hold delay that the port repair counts.
- The ECO stage's spare cells are placed before the bus, and the bus's cells avoid them.
- The trim, with its port repair, is a stage of every flow run, CI's included, and the flow gate judges the final
  stage, so the ports' hold is judged after it.
- The partition is rebuilt with the trim's change, and its placed utilization, power and hold are judged again.

Release 3.0: a derivative with a 256-word delay line
----------------------------------------------------

Release 3.0 adds a second top for a lower-cost analyzer, the level ``marina_trg_d256``: the module ``marina_trg``
built with a 256-word delay line on nine ``sky130_sram_1kbyte_1rw1r_32x256_8``, around the released partition as it
is (the same abstract, timing views and GDS), at the same 8.0 ns clock, in an outline of at most 6.25 mm2.
``marina_trg`` stays as released in 2.2 and is built from the same RTL, constraints and flow. Both tops are built
and signed off on the partition views that the hand-off delivers, timed on OpenROAD's extraction of the routed
partition, one corner a session.

Line depth
~~~~~~~~~~

The depth ``N`` is the parameter ``LINE_DEPTH`` of ``marina_trg``, of its register bank and of the delay line. Its
default comes from the define ``TRG_LINE_DEPTH``, which ``designs/marina_trg_d256.json`` and the derivative's
settings set to 256, and which is 512 when no one sets it. With it scale the write and read addresses
(``log2 N`` bits), ``DELAY`` (``log2 N`` bits, 6 to ``N - 1``, reset ``N / 2``), the read depth and fresh-word
count of the deliverable rule (``log2 N + 1`` bits) and the tag macro's address, the low bits of the timestamp.
The tag is still written ``K = 5`` cycles behind its word, so with ``D`` from 6 to 255 the line never reads and
writes one address in a cycle, in the sample or the tag macros, and every tag is written before it is read. The
wrapper ``trg_sram_256x32`` holds the 1 KB macro as ``trg_sram_512x32`` holds the 2 KB one, both chip selects held
off in test mode. The two wrappers sit in branches of one generate block with one name, so that the macros have
one instance path at either depth.

At 512 words synthesis gives 2.2's netlist from 2.2's partition views, but for the nine macros' instance paths,
and the equivalence checker proves 2.2's final netlist (run 26) equal to this RTL. On those views the derivative's
top has 5,472 cells against 5,548 (the locked limit is 10,400): the narrower addresses, offset and counters. On
the hand-off's views, which both tops are now built on, synthesis gives 5,491 and 5,531 cells.

The 1 KB macro
~~~~~~~~~~~~~~

Run 27 measured the macro from its LEF and typical Liberty. Turned R270 (DEF orientation E), it is 397.5 um wide
and 479.78 um high, and its data pins face as the 2 KB macro's do, ``din0`` west and ``dout1`` east. Its controls
do not all follow:

====================  =======  =====================================================
Pins after the turn   Face     Along the face, from the turned macro's lower left
====================  =======  =====================================================
``din0``, ``wmask0``  west     191 to 373 um, 379 to 396 um
``addr0[0]``          west     402 um
``clk0``              west     450 um, 29 um below the north-west corner
``addr1[7:4]``        west     64 to 66 um
``csb0``, ``web0``    north    28 and 36 um
``addr0[7:1]``        north    129 to 171 um
``dout1``             east     145 to 339 um
``clk1``              east     29 um
``addr1[0]``          east     82 um
``addr1[3:1]``        south    68 to 83 um
``csb1``              south    382 um
====================  =======  =====================================================

The 2 KB macro's ``clk0`` faces north. Each ``clk0`` buffer therefore stands west of its macro, at the macro's
height plus 450 um, in the logic column for the west column and in the column gaps for the others, which the tree
script finds from the pin. The floorplan check reads each top's pin-side list from its settings. The supply ring
lies as on the 2 KB macro (``vssd1`` 1.36 um and ``vccd1`` 4.76 um inside the turned macro's south and north
edges, 1.74 um wide), so the straps' offsets carry over. Its read and write power at 8.0 ns is about 4.8 mW from
the typical view. Sign-off's power and IR drop runs add the locked 8 mW to that, so they take each 1 KB macro at
about 12.8 mW (14.9 mW for the 2 KB macro).

Outline
~~~~~~~

The partition column keeps 2.2's pitch of 549.44 um, so four partitions of 519.52 um, the first at y 30.6 once
snapped to the tracks, reach 2,198.44 um, and 31.56 um above them give a height of 2,230 um. From west to east: the west strip to x 80, the partition column
(700.58 um) and the logic column to the bank at x 1,023, the bank of three turned macros and two column gaps of
150 um (1,492.5 um) to x 2,515.5, and an east region of 150 um. The die is 2,665.5 x 2,230 um, 5.944 mm2 against
the goal of 6.25 mm2, at 1.195:1. The first placement of the derivative (run 29) filled 57.1% of the core with
cells, taps and macros, against 60.2% for ``marina_trg``, and the east region of 150 um holds its stations and
trace registers at low density, so the outline stands as computed. It is fixed from that placement, before the
release build's first route.

Bank
~~~~

The bank's origin is (1,023, 110). Its rows span 110 to 589.78, 709.78 to 1,189.56 and 1,309.56 to 1,789.34 um,
with row gaps of 120 um and 20 um strips below and above it that hold no cells. The origin is chosen for the clock
tree. The H-tree's cells stand at the partitions' clock pin heights (290.7, 840.1, 1,389.6 and 1,939.0 um), at
the die's middle (1,115 um) and at its branch points (565.4 and 1,664.3 um), and every one of those heights must
lie beside a macro row or above the bank, since a tree cell cannot stand in a row gap or a strip. At an origin of
255 um, the first figure that the bank's height suggested, the pins at 840.1 and 1,389.6 um would fall in the two
row gaps. Origins from about 85 to 189 um, or 360 to 463 um, keep every height clear; 110 um leaves at least
24 um to each gap and room below the bank for the clock trunk. Above the bank 420 um of the
column stay free of macros.

Power grid and the capture bus's tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is 2.2's, with the met5 straps set per bank row. A 1 KB row is 599.78 um, so 2.2's 22 pairs a row would
put a pair every 27.3 um and leave too few free met5 tracks. At 16 pairs a row the pitch is 37.49 um, near 2.2's
36.5 um, and one more pair a row lies on each macro's top ring pair as before. Run 29's placement found 468 met5
tracks free of straps and 375 of them clear of the tree's rows and the bank's blockages (351 since the bus keeps
clear of the rows' global-route rows, run 30, and 339 since it also keeps off the channels between the
partitions), for the bus's 320 bits
(2.2: 393). Each strap carries about the current of 2.2's, and sign-off's ``grid`` and ``ir`` checks and
``make power-current`` judge the drop and the via current on this grid.

The bus keeps its plan: two stations, three ``buf_12`` a bit, at x 45, 1,458 (the west column gap) and 2,560 um,
which give stages of about 1,410 and 1,100 um, both shorter than 2.2's.

Pins
~~~~

Every pin keeps its edge and order from ``marina_trg``. The west and east pins follow the partitions, which stand
where they stand in 2.2, and the south pins keep their spans under the west strip and the logic column. The clock
pin is at mid-edge, x 1,332.75 um.

Clock tree
~~~~~~~~~~

Mid-edge lies under the bank's west column, where no tree wire can go north (over a macro only met5 is free, and
the tree's vertical runs are on met4). The first trunk inverter stands 22 um above the pin, and the trunk runs east
below the bank to the second, in the west column gap at the south row's middle (1,495.5, 349.9), which drives the
root at the die's centre (1,495.5, 1,115). From the root up, the tree is 2.2's: hubs at equal distance west
(x 901.8, the logic column) and east (x 2,089.2, the east column gap), branches at the partitions' pin heights and
six inverters from pin to tap. The trunk's run below the bank is a tree row that the capture bus's tracks keep
12 um from, as they do from the tree's other rows. The ``clk`` pin of ``u_group2`` (1,389.58 um) lies 0.69 um from
a strap, so its row takes the track at 1,395.7 um, with the ``ring_clk`` row above it.

The tree's nets above the taps are held to met4 and met5 and to their rows through global and detailed routing,
and a report gives each tree net's length per layer and its wire off its row on the routed DEF.

Partition budgets in the new top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is not rebuilt, so its budgets must hold as they are: 4.4 ns of input delay on ``sample_in`` and the
resets, 4.0 ns of output delay on ``term_out`` and 3.9 ns on ``sample_out``, 2.29 and 2.13 ns on the scan pins, and
16 ns on the ring pins. The partitions stand where they stand in 2.2 and the logic column keeps its width, so the
terms' wires to the logic column are 2.2's. ``sample_out`` ends at the write registers beside each macro's
``din0``, and the smaller bank moves those: the longest run from a partition pin to its write register grows from
1,726 um to 2,009 um (``sample_out[255:224]``, from ``u_group3`` to the north-east macro). 2.2 left about 1.6 ns of
the top's share of that path unused at ss, and the derivative's flat timing report gives its figure. The partition
taps are driven as in 2.2 and must again arrive within 100 ps of each other. Flat timing of the derivative with its
four partitions, in both modes and at both corners, judges every crossing.

Checks
~~~~~~

The derivative has its own sign-off configuration (``signoff/marina_trg_d256.toml``), with the locked limits of
``marina_trg`` but for the 1 KB macro's 8 mW and the goal of 6.25 mm2 on the die's area, and every own check of
``marina_trg`` runs on it too: floorplan, scan, reset, clocks, flat timing, hold cells, supply current and the
gate-level stand-in. The bench runs at both depths.

Release 3.0.1
-------------

Release 3.0.1 keeps the function, ports, pins, outlines, straps and partition of 3.0, and changes three things.

- Sign-off's gate-level run ``capture,scan`` failed on ``marina_trg``'s 3.0 netlists through a fault of its
  simulator, which holds a product that two reset bypasses share at its value from time zero (run 32). The
  bypasses are now kit cells (section Resets, Test-mode bypass), and the ``cfg`` bypass takes the ``clk`` domain's
  released reset, so no product is shared and the run passes on both tops.
- The west inputs' port buffers stand at their pins, and the strip's taps have an early bound of their own. Both
  follow from the hold cells of the first 3.0.1 builds, below.
- The bus report anchors its repeater plans on the built chains (section Release 2.2, Capture bus).

Hold cells
~~~~~~~~~~

Every hold cell of a top sits on an input bit of the west edge (``sample_in``, ``sample_valid_in``, ``capture_in``,
577 bits), between its port buffer and its register in the strip, and serves the 0.05 ns port margin at ff. Three
things set their number in a build:

- The strip's arrival at ff against the mean from which the input budgets count. The trim aims the strip's taps
  0.3 ns early at ss and delays a tap by a whole ``clkbuf_1`` (0.17 ns at ss, about 0.06 ns at ff) when one of its
  pins lies beyond the early bound, so each bit behind that tap needs about one more cell.
- Where the port buffer and the cells stand on the 45 to 60 um from the pin to the register. Beside the register,
  the chip's driver takes that wire and each ``clkbuf_1`` gives about 0.045 ns at ff. At the pin, the buffer and
  the cells drive it.
- The step of one cell. The bits behind one tap need nearly the same delay, so a few picoseconds move a whole
  quarter of the strip (about 140 bits) across a step.

==================================================  ==================  ==================
3.0.1 build                                         ``marina_trg``      ``marina_trg_d256``
==================================================  ==================  ==================
first, ``cfg`` bypass from ``rst_n``                1.23% (590)         1.51% (697)
``cfg`` bypass from the released ``clk`` reset      1.01% (477)         2.73% (1,262)
and buffers at the pins (trial)                     1.46% (697)         1.20% (554)
and the strip's early bound                         1.12% (532)         1.06% (491)
and every input buffered (release, run 33)          0.99% (471)         0.99% (453)
==================================================  ==================  ==================

The second build's derivative took 1,261 cells on its inputs: two strip taps had each gained a ``clkbuf_1`` and
its port buffers sat beside their registers, so its bits needed two or three cells. Its strip taps lay up to
0.346 ns before the mean at ss, inside the port-register budget of 0.4 ns, so the strip's early bound is 0.35 ns
(0.05 ns to spare) where the other groups keep 0.3 ns (0.1 ns to spare). The skew that the trim leaves was then at
most 0.65 ns (0.5 ns from release 3.1). With the buffers at the pins alone, three of ``marina_trg``'s four strip taps gained a cell and its
share rose to 1.46%. The release build takes both, and the bypass cells are free while the port buffers go in, so
that ``rst_n``, ``ring_rst_n`` and ``test_mode`` get theirs (run 33). It keeps about 0.8 points below the 1.8% aim
on both tops.

Partition IR drop with the derivative's feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is signed off with the crossings of ``marina_trg``'s met5 straps as its feed points. The derivative's
straps cross it at 16 pairs a bank row, so ``make partition-ir-d256`` runs sign-off's IR group on the partition with
the crossings of the derivative's straps over the instance whose straps end farthest from one (``u_group2``, 31.97
um against 26.33 um). ``make signoff`` runs it. The drop is 0.0094% on ``VDD`` and 0.0073% on ``VSS`` against the
limit of 1% (``marina_trg``'s feed points: 0.0093% and 0.0075%).

Release 3.1
-----------

Release 3.1 keeps the function, ports, pins, outlines, straps, bus plan and partition of 3.0.1. It changes how the
top's routes keep clear of the clock tree, and it mends the capture bus's slew and the top's ``clk`` skew, both of
which grew in 3.0.1.

Tree clearance
~~~~~~~~~~~~~~

The tree's east-west runs lie on met5, which over the partitions and the bank is the only layer that the top's
signal routes have. In 3.0.1 a run was kept clear only by guides: the capture bus's guides keep its bits 12 um from
the tree's rows, and the global router keeps the tree's own rows back. The detailed router keeps a route's layer
but not its row. On the derivative's release build it laid capture-bus bits 112 and 118 one to three tracks off
their rows, to within 3.4 um of a partition feed. Nothing kept the other signal nets off the tree. On the 3.0.1
release builds 34 (``marina_trg``) and 36 (derivative) nets ran on met5 within 3.4 to 10.2 um of the tree's runs
over the bank, most for about 400 um, a macro's width. They are ``sample_out`` write data behind their slew buffers,
crossing the macros of the middle and east columns beside the east local feeds and the root's run.

The tree's runs must therefore be kept clear by something that the detailed router obeys. We weighed three
structures. A tree band is one row's laid runs with 12 um on either side.

============================  ============================  ==================================  ====================
Structure                     Tracks taken at a band        Effect on the tree                  Fault
============================  ============================  ==================================  ====================
Routing blockages on met5     about 6 tracks per run,       less capacitance, since no signal   none found
beside each run (chosen)      all inside the bus's own      wire runs within 12 um
                              clearance, so none of the
                              bus's 320
Non-default rule, met5        the same 6 per run            the same                            9 of 19 runs of
spacing 10.4 um                                                                                 ``marina_trg`` and
                                                                                                13 of 20 of the
                                                                                                derivative lie
                                                                                                within 10.4 um of
                                                                                                a strap
``VSS`` shields on the        2 per run                     more capacitance, since the         a signal wire can
tracks beside each run                                      shields replace the fringe to       lie one track past
                                                            ground (a met5 wire with a wire     a shield, 6.8 um
                                                            on either side reads 0.18 fF/um     from the run
                                                            against 0.154 alone)
============================  ============================  ==================================  ====================

The rule binds against every shape, the straps included. The strap pairs stand every 36.5 um (37.5 um in the
derivative), so most runs could not keep 10.4 um to them. It would also bind at the via stacks at each pin, beside
the taps and the partition pins. Shields cost fewer tracks but give no clearance, and OpenROAD has no shielding
command, so they would be special wires with vias to the ``VSS`` straps drawn by script. Blockages cost no bus track,
and the tree gets less capacitance. In 3.0.1 the tree's nets took 22.8% (``marina_trg``) and 20.5% (derivative) of
their capacitance at ss from signal nets, and the largest single aggressor gave 36 fF to an east local feed from
564 um at 3.4 um.

The blockages are built as follows.

- Each laid run gets routing blockages on met5 along its whole length, reaching 11.2 um from its track on either
  side (the 12 um clearance less half a wire's width). A signal wire that keeps off them has its middle at least
  12 um from the run's, and 13.6 um once it keeps the layer's spacing of 1.6 um.
- The straps are cut out with that spacing, so that no blockage stands nearer a strap than 1.6 um.
- While the tree is routed, each run's own track is cut out with its net's spacing along the run and through the
  global-route cells of its pins, where the router joins the pins to the run. Two runs with one free track
  between them (6.8 um apart) keep a strip of blockage 1.6 um from both, because the router keeps only the layer's
  spacing to a fixed wire, whatever the wire's rule.
- After the last detailed route of a stage the blockages are drawn again with the cuts on the tree's wires as
  routed, so that a run that the trim cut back to the router's joins leaves no free stretch of its track.
- Runs longer than one global-route cell (6.9 um) are laid and blocked. A shorter one is left to the router, and
  the tree-layers report allows a signal wire 20 um beside a tree wire, which is longer than such a run.

Every met5 track lies on a 3.4 um grid, so every bus track, which keeps 12 um from a band's three guide rows, lies
13.6 um or more from any track in them, and keeps 1.6 um from the blockage. The global router keeps met5 back over
the rows that the blockages reach, two global-route rows beyond the guide rows, along each row's runs.

The write-data nets move to met5 tracks that the bus leaves free (42 in ``marina_trg`` and 19 in the derivative,
once the bus also keeps off the channels, below) or below met5 through the row gaps. None of the derivative's free
tracks lies over its middle macro row, where 20 of its 36 such nets ran, so those go through the row gaps, with
146 to 264 um more met4 each. The flat timing report times the ``sample_out`` paths on the new routes.

Where a partition's ``clk`` and ``ring_clk`` pins meet the logic column, the local feed, the partition feed and
the ring tap share one band, and two of them have double spacing (3.2 um on met5). In some bands the strap-free
tracks of the guide rows give no layout with double spacing between all three, and the ring tap lies one track
(1.8 um) from a feed over 11 to 16 um. That is a fault between tree nets, not a signal wire's, and is left as it
is (review M1). The north-south runs on met4 keep the tree's non-default rule of double spacing (0.6 um on met4,
for every tree net but the local feeds), which the router obeys, and get no blockage. No bus wire runs on met4, and
a 12 um blockage beside the logic column's run (x 901.8 um, about 1,650 um long) would take 26 of that column's 226
met4 tracks over its whole height.

The tree-layers report fails on both kinds of fault:

- a laid run with a stretch of more than 20 um where a signal wire's middle could lie within 12 um of the run's,
  from the final DEF's blockages, tree wires and straps, each widened by what keeps a wire off it (a blockage by
  half a wire's width, a tree wire or strap by the layer's spacing and half a wire's width);
- any signal wire, not only the bus, on met5 within 12 um of a tree wire for more than 20 um.

On 3.0.1's release builds it fails every laid run (no blockages), the 34 and 36 nets, and the derivative's two bus
bits. ``make tree-blockage-case`` shows it failing on copies of the final DEF with the blockages beside one run
taken out, and with one of them narrowed by a track on its far side.

On the release build (run 34) the tree nets' capacitance at ss fell from 3,570 to 3,246 fF on ``marina_trg`` and
from 3,440 to 3,150 fF on the derivative, and their coupling to signal nets from 815 to 339 fF and from 705 to
256 fF. The insertion delay fell from 4.655 to 4.411 ns and from 4.481 to 4.412 ns at ss, but most of that is the
trim's late bound (Clock skew, below), so the blockages' own share of it is not separated.

``make tree-coupling`` gives each tree net's capacitance at ss and ff from sign-off's extraction, split into
grounded, coupling to signal nets and coupling to other tree nets, its largest aggressor, and the nearest signal
wire beside it. It judges no figure, but fails where it cannot read one.

Capture bus slew
~~~~~~~~~~~~~~~~

On release 3.0.1's builds three bits read more than the plan's 0.6 ns of slew at ss (bits 77 and 78 of
``marina_trg`` at 0.606 and 0.626 ns, bit 90 of the derivative at 0.616 ns), where 3.0's worst bits read 0.598 and
0.583 ns. Each of their stages was one straight met5 run within 2 um of its straight length, its repeaters stood at
their planned sites, and its ground capacitance and its coupling to the neighbouring bits were 3.0's. All three
tracks lie over the channel between ``u_group0`` and ``u_group1``, along which the top's nets between the logic
column and the west strip run on met1 and met3. 3.0.1's placement put 200 to 660 um of them under those tracks (the
scan enable of the west station and scan hops into it), which added 12 to 30 fF of coupling to the first stage,
about 5% to 9% of its load.

The bus now takes no track whose wire lies over a channel between the partitions (section Release 2.2, Capture
bus). That leaves 362 tracks for the 320 bits in ``marina_trg`` and 339 in the derivative. The stations, the
repeaters and their sites are unchanged.

Clock skew
~~~~~~~~~~

``marina_trg``'s ``clk`` skew at ss rose from 0.425 ns in 3.0 to 0.626 ns in 3.0.1, between the strip's earliest
register (4.029 ns, about 0.33 ns before the mean) and the logic column's latest gated configuration register
(4.655 ns). The tap ``clock_tap_logic_2`` drives 1,081 pins, 913 of them configuration registers behind 57 clock
gates. In 3.0.1 the tree builder gave it one more level of fanout buffers, and routing left its mean 0.237 ns later
than in 3.0. Its latest pin lay 2 ps inside the trim's late bound of 0.3 ns after the mean, and its only delay cell
(0.5 ns) could not be taken out without putting its earliest pin ahead of every other group's. The skew therefore
equalled what the trim's bounds allowed, 0.3 ns late and 0.33 ns early.

Two changes to the trim bring it to at most 0.5 ns:

- No group's pins may lie more than 0.15 ns after the mean (``clock_trim_late_spread``). With the strip's early
  bound of 0.35 ns the trim leaves at most 0.5 ns among its groups.
- A group beyond a bound may have one of its delay cells swapped for another of its region's cells, or the same
  cell at the other drive strength. That gives steps of about 0.01 to 0.3 ns against 0.17 to 0.9 ns for a whole
  cell. Each swap is timed in place at the tap's output and then undone, and swaps compete with whole cells under
  the same rule (the smallest move that brings the group within its bounds).

What bounds the skew from build to build:

- The strip aims 0.3 ns early and may lie up to 0.35 ns before the mean, which sets the earliest pin.
- The latest pin is set by the logic column's gated configuration registers. Their branches behind the clock gates
  route 0.1 to 0.35 ns later than the placement estimate on which their tap is balanced, and their tree's depth
  changes from build to build.
- The trim holds every group's pins within its bounds only in the steps that its cells and swaps give.
- The partitions' own latest registers, about 0.13 ns after their mean, are not among the trim's pins and set a
  floor of about 0.48 ns on the derivative, whose strip lies 0.32 ns early.

Over release 3.1's measured builds (the trim's trial on 3.0.1's layouts, the first release candidate and the
release build, run 34) the skew at ss was 0.420 to 0.469 ns on ``marina_trg`` and 0.476 to 0.478 ns on the
derivative, with the port registers at most 0.291 ns from the mean, the partition taps within 73 ps and the hold
cells at 0.98% to 1.25%.

Smallest hole on met3 and met4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF gives met1 and met2 their smallest enclosed area (0.14 um2) but not met3 and met4, whose
rules m3.7 and m4.7 in the kit's DRC deck ask for 0.2 um2. On the first release candidate of 3.1 the router closed
a hole of about 0.18 um2 in a tree net's met4 between its M4M5 via and a met4 jog beside the derivative's logic
column, and sign-off's DRC failed it. The tops now read a run-time copy of the technology LEF that gives met3 and
met4 that area, so that the router keeps to it. The partition keeps the kit's LEF, and its layout is unchanged.

Release 3.2
-----------

Release 3.2 judges crosstalk and the current in every signal and clock wire, at each level, and mends what the
judgement finds. Three analyses join ``make signoff`` as the project's own checks: crosstalk on timing, glitches on
the clock, reset and latch-enable nets, and electromigration of signal and clock wires and their vias. Each runs on
the partition and on both tops from the routed DEF and the parasitics that ``make check-parasitics`` extracts as
sign-off does, with the coupling capacitances kept (slow rules for ss, fast rules for ff).

Crosstalk on timing
~~~~~~~~~~~~~~~~~~~

Sign-off and the flat run count each coupling capacitance once, as if it were grounded. An aggressor that switches
against its victim while the victim switches adds charge through that capacitance, and one that switches with it
pulls the victim along. Counting the coupling twice on the late side and not at all on the early side is the usual
rule, but it is not a bound where the aggressor is faster than the victim (review N1): a partition net driven by a
buf_2 (25 fF to ground, 20 fF of coupling) reached its receiver's output 0.10 ns later in ngspice than with the
coupling counted twice, and 0.08 ns earlier than with it left out. We therefore count a coupling three times on
the late side and take it off the victim's grounded capacitance once on the early side (minus one times), which
covered both simulated cases. The timing tool reads no negative capacitance, so the early file takes each net's
in-window coupling off its grounded capacitance, spread over its nodes by their share of it and never below zero;
where a net's coupling exceeds its grounded capacitance the remainder is not taken off, and the report counts those
nets. Each side of a check is taken at its own worst: launch clock and data late and capture clock early for setup,
the reverse for hold. The derates (5% OCV, 10% on the SRAMs) and the 300 ps and 50 ps of uncertainty stay as the
constraints give them, and crosstalk is added to them.

Aggressors are left out only by these rules:

- A net that case analysis holds constant in the mode (``test_mode``, ``scan_en`` in ``func``, and what they alone
  drive) does not switch and counts once, as in sign-off.
- An aggressor counts three times or minus once only where it can switch while its victim does. Each net's
  switching window runs from its earliest arrival at its driver, less the whole ramp there, to its latest arrival
  at its loads plus the whole ramp. The whole ramp is the library's 20 to 80% slew divided by 0.6, since a window
  opened at the 50% point misses the first part of the ramp (review N2). The windows are taken from a bound in
  which every coupling counts at its worst, whose windows are the widest, so no iteration is needed. A clock net has
  a window at each edge of its clock. Windows of one clock are compared modulo its period. Nets of different clocks
  always overlap, since ``clk`` and ``ring_clk`` are asynchronous in ``func`` and the bound takes no phase between
  ``scan_clk`` and ``ring_clk`` in ``shift``, and so does a net timed from more than one clock or from none, or
  whose window spans a period. Every other coupling counts once.

The timing tool takes the common clock path's late and early difference out of each check, crosstalk included.
That is right for hold, where launch and capture are one edge. For setup the two edges can meet different
aggressors, so the credit can include the common path's crosstalk. That share is at most the growth of the late
less early arrival at the common pin from the nominal run to the crosstalk run, and the growth only increases along
a clock path, so it is at most the smaller of the growths at the launching and the capturing register's clock pins.
Each setup endpoint's slack less that correction is judged against zero. A path from an input port has no common
path and no correction, and an endpoint whose worst path passes only by its correction is checked again over its
64 worst paths.

The runs are those of the flat timing report (both tops with the partition's netlist under each instance) and of
each level alone (the partition alone, and each top with the partition's timing views), in ``func`` and
``shift`` at ss and ff. Each reports worst setup and hold with crosstalk beside those without, by class of path,
and the worst flip-flop endpoint apart from the lockup latches. In the flat runs the clock figures are taken again
under crosstalk, with the early derate set equal to the late one, as the clock check measures them: each clock
pin's late arrival (in-window couplings three times) and early arrival (in-window couplings minus once), the trunk
up to the tree's root removed as common to all pins. Skew is the latest late arrival less the earliest early one, and the
same for the partition taps; a port register counts the larger of its late and early offsets from its level's mean
nominal arrival. The targets are those of the specification (insertion 7.0 ns, skew 0.7 ns, taps 100 ps, port
registers 0.4 ns at the top and 0.25 ns in the partition), and 3.1's 0.5 ns of skew at ss is reported beside them.
The delta delay of each partition tap and of each top tap's sinks is reported too.

Glitches
~~~~~~~~

A glitch matters where a net must hold its level. The victims are every net of both clock networks in each mode
(from the clock ports through buffers, clock gates and lockup-latch enables to every flip-flop, latch and SRAM
clock pin), every net in the fan-in of an asynchronous reset pin (the reset ports, the synchronizers and their
test-mode bypass cells, ``cfg_rst_n``), and every latch enable. Every net coupled to a victim is an aggressor at
its fastest transition, all switching the same way at once, except the nets held constant in the mode.

The peak on a victim held by its driver is bounded, per aggressor a, by

   Vdd * (R_h * Cc_a / t_a) * (1 - exp(-t_a / (R_h * C_v)))

summed over the aggressors and capped at the charge-sharing bound Vdd * sum(Cc_a) / C_v. Cc_a is the coupling to
the aggressor, C_v the victim's whole capacitance, t_a the aggressor's slew as the library measures it, taken as the
whole ramp (a shorter ramp gives a higher peak), and R_h the holding resistance of the victim's driver, the slope of
its output transition against load in its library table at that corner (about 1.4 times the slope of its RC
time), the weaker of rise and fall, plus the net's
whole wire resistance, since the coupling can sit at the far end of the wire (review N4: a reset net whose coupling
lay behind 732 ohm of wire peaked 0.05 V above the bound with the driver alone).

The threshold of each receiving pin is found at each corner (1.60 V and 100 C at ss, 1.95 V and -40 C at ff) by
a DC sweep in ngspice of the kit's cell netlist, read in place, with the cell's other inputs at the values that
pass the pin: the input level at which the node that the pin's first stage drives has moved by 10% of the supply or
reaches unity gain, whichever comes first, from either rail. Each corner's peaks are judged against that corner's
thresholds in volts (review N5). A fraction of the supply taken at ss would allow too much at ff, and the ss volts
are not safe there either: the SRAM's clock pin switches at 0.80 V rising from ground at ss but at 0.68 V at ff.
The SRAM macros' own netlists in the kit give their pins' thresholds, each followed to its first stage. Each
victim is judged at both corners, held low and held high, against every pin it reaches, with its largest
aggressors in the report.

Electromigration
~~~~~~~~~~~~~~~~

Every routed signal and clock wire and every via at each level is judged against the technology LEF's limits: RMS
current per micrometre of width on wires, average current per micrometre on wires, and average current per cut on
vias. The current in a wire segment comes from the capacitance downstream of it, seen from the net's driver: its
loads' pin capacitance and its share of the net's extracted wire capacitance by routed length, with the coupling
counted twice, since a neighbour switching the other way doubles the charge. A transition carries Q = C V (1.60 V at
ss, 1.95 V at ff) in a triangular pulse as long as the driver's fastest 20 to 80% slew at that same load, timed
with the coupling counted twice (review N3: the slew at the timing load made the pulse too short for its charge and
failed 638 sound capture-bus stages), and a net with n transitions in a period T then has

   I_rms = Q * sqrt(4 n / (3 t T)),   I_avg = Q n / T

where the average counts both directions as one, which bounds the DC limit from above. Clock nets make two
transitions a cycle of their clock (``clk`` 8.0 ns, ``ring_clk`` 40 ns). Data nets make one a cycle of the clock
that launches them, the most that a register's output can make, and no workload activity is read. At the
partition's edge each level sees the other's wire (review N6): the partition loads each output pin with the largest
top net on it over both tops and the four instances, and a top adds the partition's own coupling at each input pin
once more to the pin's capacitance. A net driven from a port takes the slew of the constraints' driving cell.

The LEF gives its limits at a junction temperature of 90 C, and the slow corner is at 100 C. We scale the limits
at ss by Black's equation from 90 C to 100 C, with an activation energy of 0.9 eV and a current exponent of 2,
which gives 0.680. The fast corner (-40 C) takes the LEF's values as they are. The report gives the worst wire
and via of each class (tree trunk and feeds, clock leaves, capture bus, data, scan, reset) with its margin.

Pin wires of strong drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 3.1's layouts every wire over its current limit was a 0.14 um piece of met1 or met2 at the pin of a strong
driver, where the whole charge of its load passes: the capture bus's buf_12 repeaters, each driving about 430 fF
with its coupling counted twice, the repairs' largest buffers at the SRAM pins, and two of the tree's inverters. The
nets of buffers and inverters of strength 12 and 16 therefore carry a non-default rule of double width on met1 and
met2, given before each detailed route. The tree's nets keep their own rule of double spacing: with the same widths
added to it, the ring clock's root laid 20.3 um of met5 off its row (run 35, build b), and their pin pieces lie
inside their vias' pads, which carry their current. The router draws the pieces inside a pin's global-route cell at
the default width whatever the rule, so the check judges a piece that its via pads cover at the pads' width, and the
pieces left bare at the pins of the capture bus's first stages stay open.

Reset net drivers
~~~~~~~~~~~~~~~~~

The reset nets that failed the glitch bound were driven by repair buffers of strength 2 to 12 over long wires beside
switching nets. Before its repairs the trim brings every buffer and inverter on a net that ends at a clear, a preset
or a partition's reset pin, back to the first cell of another kind, to strength 16, so that the holding
resistance falls, and the repairs then time the new drivers. The wire's own resistance, which the bound also counts,
is left as it is.

Where the checks run
~~~~~~~~~~~~~~~~~~~~

========================  ==============================================================  ==========================
Check                     Computed by                                                     In ``make signoff``
========================  ==============================================================  ==========================
``make crosstalk``        the layout tool's timer, two sessions a run, and a script that  after the flat timing runs
                          writes the windowed parasitics
``make glitch``           a timing session per level for slews and drivers, ngspice for   with the own checks
                          the thresholds, a script for the peaks
``make wire-current``     a timing session per level and corner for slews, a script that  with the own checks
                          walks each net's routed wires from the DEF
========================  ==============================================================  ==========================

Each prints its worst items and fails where it cannot run or read its input, and each has a case that shows it
failing on a bad input (``make crosstalk-case``, ``make glitch-case``, ``make wire-current-case``).

Verification
------------

The self-checking top-level testbench runs these tests against a reference model written from the interface
specification:

=======================  ===============================================================================================
Run                      Covers
=======================  ===============================================================================================
``workload``             sustained random traffic at one word per cycle, throughput and event latency, activity for power
``ring``                 frame format, hop counts, every status code, frame spacing, register read-back and reset values
``sequencer``            counts of 0, 1, 2 and 65535, back-to-back occurrences, advance against restart, arming,
                         firing, status read while running
``rearm``                ``REARM``'s read-back, segmented firings with one mark and a one-cycle ``trigger_out`` pulse each,
                         ``STATUS`` and ``OCCURRENCES`` while re-arming, ``ARMED`` refusals, ``CONTROL`` writes landing in
                         the cycle of a firing and of a self re-arm, and each reset alone while re-arming
``control_edge``         ``CONTROL`` written under a stream of advance and store events (arming, disarming, and with
                         ``REARM`` writes, at least one of which meets a firing and one a self re-arm), the store bit of
                         the word at the landing edge, which the marked word or a read of ``OCCURRENCES`` ties to one edge
``delay_align``          mark and store bits on their own word at the smallest, a middle and the largest ``D``, with an
                         irregular valid pattern
``delay_offset``         ``D`` rewritten up, down, unchanged and twice in a row, refused values
``reset_clk``            ``rst_n`` alone in mid-traffic, in each cycle of a ring transfer, at its minimum length, and the
                         first access after it
``reset_ring``           ``ring_rst_n`` alone in the same way
``reset_both``           both resets together from a random start state
``reset_transfer``       both resets together at their minimum length in each ring cycle of a write and of a read request
                         and its crossing, then in each ``clk`` cycle from the request's rise to the ring cycle after it
                         is cleared, at the top's node and the last partition, each followed by a write at the first
                         ring edge served and a read-data frame
``reset_outputs``        each reset alone and both together asserted in a cycle in which every output that they clear is
                         1, the outputs read 0 before the next clock edge, and ``CONTROL`` after each
``capture``              the capture bus delay on every bit, through resets
``qualifier``            equal, in range and out of range at the bounds, every select bit of every term of every
                         partition, bounds differing only in bit 0 over all 64 bits and column copies, invalid words
``random``               random configuration and traffic against the reference model
``slow_clock``           the ring transfer with the sample clock at 20 ns, where the handshake takes longer
``scan``                 a capture with ``test_mode`` high (every event high and low, the sequencer firing), ``rst_n`` and
                         ``ring_rst_n`` without their synchronizers around ring frames, a shift of 5,700 ``clk`` and
                         1,300 ring cycles with random scan inputs, then both resets, reset values and a trigger with the
                         trace checked from timestamp 0
``abort_read``           read-data frames cut after each of bytes 1 to 10 at every node, on and off the held address, the
                         bytes that passed, and a read-data frame, write or read request right after each
``abort_write``          write and read-request frames cut after each of bytes 1 to 10 at every node, each followed with
                         no gap by a read-data frame, write or read request, and the registers and held values after them
``status_order``         frames to which several status conditions apply: operation 3 on level registers while armed,
                         on bad ``DELAY`` data, on read-only, unknown and held addresses and with no gap after a write,
                         read data right after a read request on an unknown or the previously held address, and every
                         kind of frame while ``rst_n`` holds the nodes
``busy_end``             a read request with no gap after a write and after a read request, and operation 3 with no gap
                         after a write, at every node, with the sample clock at 40 ns
``delay_clamp``          ``D`` of 0 to 5 deposited into ``DELAY`` as a scan shift would leave it, the trace at the clamped
                         offset, read-back and refused writes
``time_wrap``            the timestamp counter deposited near its wrap, at the smallest and the largest ``D``
``read_repeat``          every writable register of every node written, then read twice, each read request carrying the
                         complement of the register's value in its data bytes
``reset_last_access``    ``rst_n`` alone while each node's last transfer was a write or a read request of one
                         register (``MASK[6]`` of every partition in the first two rounds), which must read its reset
                         value from the first frame after the reset
``read_spacing``         read data exactly 12 and 13 ring cycles after a read request at every node, over 16 phases of
                         ``clk`` against ``ring_clk``, with the sample clock at 40 ns
``line_wrap``            ``DELAY`` at ``N / 2`` after reset and a write of 256, then a valid word on every cycle for
                         more than two passes of the line at 6, ``N - 1`` and four other offsets, each word in order,
                         and at both limits every refused value of ``DELAY``, a set bit above its width included
=======================  ===============================================================================================

The sign-off bench allows twelve runs, so a run may chain tests, each from a reset of both domains:
``abort_read`` and ``abort_write`` follow ``ring``, ``rearm`` and ``control_edge`` follow ``sequencer``,
``status_order`` and ``delay_offset`` follow ``delay_align``, ``reset_outputs`` follows ``reset_clk``,
``reset_last_access`` and ``read_repeat`` follow ``reset_ring``, ``reset_transfer`` follows ``reset_both``,
``scan`` follows ``capture``, and ``busy_end`` follows ``read_spacing`` in the run with the sample clock at 40 ns.
The bench takes the line depth from ``TRG_LINE_DEPTH``, as the RTL does, and scales its offsets to the line.
``marina_trg_d256`` runs the same list (``designs/marina_trg_d256.json``) with ``line_wrap`` after
``delay_offset``, and ``make -f tb/bench.mk bench BENCH_DEPTH=256`` runs every test on the 256-word line. At 512
``line_wrap`` runs in ``make -f tb/bench.mk bench`` only, so that the top's list stays equal to the partition's.
``make -f tb/bench.mk bench`` runs every test alone in an RTL build that also compiles ``tb/trg_backdoor.sv``.
Only there run ``delay_clamp`` and ``time_wrap``, which deposit values into the design's registers by
hierarchical name. The sign-off bench must not reach inside the design, because it also runs on netlists. So
these two are not part of the sign-off command's coverage and mutants, and CI, which calls only the sign-off
command, does not run them. The RTL build also checks that no SRAM word changes over capture and shift and that
the scan outputs stay 0 in shift. The partition's sign-off configuration runs the same list (``designs/trg_group.json``)
with the partition's netlist under the top's RTL. ``make check-bench-lists`` fails when the two bench sections differ
in their runs, sources or settings, and CI runs it. In release 2.0.1, when the lists were kept equal by hand, the new
runs first reached only the top's list.

In release 1.3 each test added then was seen to fail on a copy of the RTL with the one fault below edited in, built
and run with the bench of that release. Those copies were not kept.

==================  ======================================================================  =================
Test                Fault                                                                   Also failing
==================  ======================================================================  =================
``status_order``    a node decides ``OPCODE`` ahead of ``RESET``                            none
``abort_write``     a node accepts a frame cut after byte 10, in the idle cycle after it    ``ring``
``reset_transfer``  a node keeps its held value through both resets                         ``reset_ring``
``reset_outputs``   ``trace_mark_out`` cleared at the next ``clk`` edge, not at once        none
``control_edge``    the store bit of the word at an arming edge taken from ``armed``        ``reset_outputs``
                    after the edge
``busy_end``        a node decides ``BUSY`` ahead of ``OPCODE``                             ``status_order``
                                                                                            at 40 ns
==================  ======================================================================  =================

Operation 3 is decided at byte 9, ten ring edges after the previous status byte. With the sample clock at 9.09 ns
the node is free again after edge 7, so the frame with no gap in ``status_order`` meets a busy node with ``clk`` at
40 ns but not at 9.09 or 20 ns. From release 2.0.1 the sign-off bench runs ``busy_end`` after ``read_spacing`` at
that clock, so its coverage and mutants see this fault.

The coverage that ``control_edge``, ``reset_transfer`` and ``rearm`` claim is checked in the run, not left to the
seed. ``control_edge`` repeats its ``REARM`` rounds, up to 24, until one write has met a firing and one a self
re-arm. ``reset_transfer`` prints a hit table by ``clk`` cycle and fails on a cycle that no reset fell in. ``rearm``
counts the ``trigger_out`` pulses across ``ring_rst_n`` against the ``clk`` cycles of that window, and spaces its
reads of ``STATUS`` and ``OCCURRENCES`` by a random number of ring cycles beyond the frame spacing, so that the
capture cycle does not lock to the firings (with the spacing alone it did at 13, 16 and 25 ns). It was run and
passes with the sample clock at 6.5, 7.0, 8, 9.09, 10 to 20 in steps of 1 ns, 22, 25, 30, 35 and 40 ns.

``rearm`` fails on release 1.1's RTL at its first ``CONTROL`` read.

The bench takes the sample-clock period from ``+period_ns`` and times every step from it or from ring cycles. The
workload takes its throughput from the ``clk`` edges that it sees and checks one word per cycle as well as
28 Gb/s. ``make signoff`` and CI run it at the design's period from ``design.json``, 8.0 ns from release 2.0.
Every test of ``make -f tb/bench.mk bench`` passes with the 2.0 RTL at 8.0 ns as at 9.09 ns, and passed with the
1.3 RTL at 7.0 ns:

==================================  ===========  ===========  ===========
Figure                              9.09 ns      8.0 ns       7.0 ns
==================================  ===========  ===========  ===========
``event_latency_cycles``            6            6            6
``throughput_gbps``                 28.13        31.98        36.54
valid words per cycle               0.999        0.999        0.999
==================================  ===========  ===========  ===========

The ring clock stays at 40 ns. The model stretches frame spacing and landing windows only for a sample clock
slower than the 9.09 ns at which the interface specification gives them.

The model keeps every outcome that the interface specification leaves free (the cycle at which a ring write
lands, the read at which a new ``D`` takes effect, frames decided near a reset) as a branch until the outputs
decide it. The SRAM is simulated with the project's own model of the kit model's cycle behaviour: inputs
registered on the rising edge, write and read on the falling edge, read data 3 ns later, which holds only for a
sample-clock period above 6 ns. It prints nothing, and it takes its inputs as they stood at the preceding falling
edge, so that a netlist that clocks the macro a few evaluation steps late still sees the values of the edge. In
test mode the model follows ``rst_n`` and ``ring_rst_n`` directly and leaves the trace outputs unchecked until a
reset in functional operation. A deposit into ``DELAY`` enters it as a write that lands within two ``clk`` cycles.

The RTL has no scan chains, since they are stitched after placement, so the ``scan`` test checks what
``test_mode`` and ``scan_en`` do at the ports: a capture works as functional operation, both resets bypass their
synchronizers, the scan outputs are 0 while ``test_mode`` is 0, and functional operation starts correctly after a
shift and a reset of both domains. Nothing is checked during the shift. In gate-level simulation on the final
netlist the same run shifts the stitched chains, so the reset values are then read back from arbitrary flop
contents. Only the scan shift simulation of the netlist shows that each chain shifts at its length without
inversion and that a capture clock captures.

The scan-output check runs in every run of the RTL bench and of the top's sign-off, on the RTL and on both
netlists. On the final netlist it sees the AND with ``test_mode`` that the layout adds behind each chain's exit
latch, fed by the top's own chain-end flops, which carry functional data. The partition's runs build the bench
with ``UNGATED_SCAN_OUTPUTS``, which leaves the check out. They put the partition's netlist under the top's RTL,
which passes the chain ends to the ports without that AND, and the partition's own scan outputs carry no
requirement in ``func``.

The testbench copies the scan outputs into its interface only when they change. With the ports on the interface
directly, the simulator did not converge on the final netlist's AND, because it reruns the logic that reads the
interface on every write of a member that the bench reads, changed or not.

Each mutant discussed below is kept as a patch in ``tests/cases/mutants/`` and run against the bench by
``make mutant-bench MUTANT=tests/cases/mutants/NAME.patch``, which applies it to a copy of ``rtl/`` and runs every
test of ``make -f tb/bench.mk bench`` at the design's period (``MUTANT_RUNS`` and ``MUTANT_ARGS`` select runs and
add plusargs). The results below are from the 2.0.1 bench and RTL (run 19).

====================================  ==========================================  =====================================
Patch                                 Change                                      Result of ``make mutant-bench``
====================================  ==========================================  =====================================
``mask_write_strobe.patch``           write strobe inverted at the mask gate of   ``read_repeat``, ``reset_last_access``
                                      unit 6 in every partition                   and ``read_spacing`` fail, the other
                                                                                  23 tests pass
``request_seen.patch``                ``request_seen`` inverted in the four       ``read_spacing`` fails (``BUSY`` at
                                      partitions' nodes (``READ_WIDTH`` 64)       13 ring cycles), the other 25 pass
``busy_end.patch``                    busy state ends when the request drops,     every test passes
                                      in every node
``term_select_gate_clock.patch``      clock inverted at the gate of               every test passes
                                      ``TERM_SELECT[22]`` in every partition
====================================  ==========================================  =====================================

A mutant that inverts the write strobe at one unit's mask gate clocks that register in every ``clk`` cycle
without a write while the clk-domain copy of the node's held address points at it, and loads the held data. Read
requests load the held address and data too, with the request's data bytes, which the interface specification
lets the host choose. ``read_repeat`` reads every register twice with the complement of its value in the request's
data bytes, so the second read returns the complement. ``reset_last_access`` ends on a write or a read request of
``MASK[6]`` before ``rst_n``, and the mutant reloads the value in the first cycle after the reset, where the
specification asks for the reset value. Both were added for release 2.0.1, and the sign-off command's mutant
check catches this mutant (control mutants 20 of 20 at the partition).

A mutant that inverts the register holding the previous synchronized request (``request_seen``) makes the write or
read strobe of a transfer rise one ``clk`` cycle later and repeat in every cycle until the request has dropped,
and the acknowledge rise one ``clk`` cycle later. The repeats write the value that the register already holds, or
load the read register with the same value. The later acknowledge keeps the node busy one ring cycle
longer, and with ``clk`` at 40 ns that makes a read-data frame sent 13 ring cycles after a read request get
``BUSY``, where the specification asks for ``OK``. ``read_spacing`` sends that frame from release 2.0.1 on, and
the sign-off command's mutant check catches this mutant as well.

A mutant that ends a node's busy state when its request drops, rather than when the acknowledge has returned
low, survives at both levels. It shows only if a later frame of the node is accepted while the acknowledge of the
previous transfer is still high on the ring side, so that the new read copies the old read value. The earliest
such frame follows with no gap and raises its request 12 ring edges after the previous status byte. With the
sample clock at least as fast as ``ring_clk``, as the interface specification assumes, the acknowledge is low
again by then: it rises about 4 ``clk`` periods after the request, passes two ring stages, drops the request,
and falls about 3 ``clk`` periods later, again behind two ring stages. ``busy_end`` at 40 ns therefore sees the
mutant only in the status of the frames with no gap, ``BUSY`` from the design and ``OK`` from the mutant, which
the specification both allows: with seed 3 the design refuses all 30 frames with no gap and the mutant accepts
all 30. ``make mutant-bench MUTANT=tests/cases/mutants/busy_end.patch MUTANT_RUNS=bench-busy_end
MUTANT_ARGS="+clock_ns=C +seed=3"`` fails at C of 45, 50 and 60 ns and passes at 40 ns, and the design passes
``busy_end`` at all four. A sample clock slower than ``ring_clk`` lies outside the range that the specification
covers.

A mutant that inverts the clock at the gate of ``TERM_SELECT[22]`` survives at the partition level. The gate's
latch then opens while ``clk`` is high, so the register loads on the falling ``clk`` edge inside the cycle of the
write strobe rather than on the rising edge that ends it. The write lands half a ``clk`` period earlier with the
same data, and the interface specification (Operations) leaves free the cycle at which a write lands. In a shift
the register loads on every falling edge instead of every rising one, and a shift may leave any value. No port can
show the mutant within the specification.

A mutant that holds ``test_mode`` at 0 at the read chip select (``csb1``) of one sample macro survives at the top
from release 3.0, where the macros' new instance paths moved the draw onto it (sign-off's survivor 12 at
``marina_trg``). It lets that macro read while ``test_mode`` is 1. In test mode the trace outputs are undefined
until the first word taken after the reset leaves (interface specification, section Test mode), no other output
reads the macro, and the RTL has no scan chains that could capture its data, so no port shows the mutant within
the specification. Sign-off's mutant bars are met with it (28 of 30).

No test shows the RTL breaking a rule of the interface specification, so no miss is listed.

The project's own checks cover what the sign-off command does not measure:

- a scan check of every level's stitched chains, in CI and in ``make signoff``: each chain traced in the netlist
  against the flow's record, the eight ``clk`` chains within 5%, every flip-flop but the spares on a chain, one ring
  chain, a lockup latch at every exit from a level, and a shift simulation through all nine chains,
- a four-state reset simulation in which no control output is unknown after reset,
- flat timing of both levels in both modes at both corners, with tap spread and hold on every path between
  instances,
- a clock report with insertion delay, tap spread, skew and port-register spread at ss and ff,
- a floorplan check of utilization, channel widths, pin sides, macro orientation and routing layers, in CI,
- the bench's ``capture,scan`` run on both tops' synthesized and final netlists in the project's simulator, which
  stood in for the sign-off command's gate-level run of it from 2.0 to 3.0, where that simulator held a product
  of the reset bypasses at its value from time zero (run 32), and is kept as a second simulator's reading.

RTL freeze
----------

The RTL is frozen as of the commit that declares it here. The outline frozen with it is the top's die of
3030 x 2330 um (1.30:1) and the partition's die of 700.58 x 519.52 um, which measured 59.8% at placement on the
scan-inserted netlist with taps. From here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit, and CI runs coverage with every landing.
