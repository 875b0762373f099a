Marina-TRG interface
====================

Marina-TRG takes one 256-bit state word per sample-clock cycle, qualifies it against programmable ranges and
patterns, steps an eight-level trigger sequencer on the resulting events, and sends the word east through a delay
line that carries its trigger mark and store-qualify bit. A 320-bit capture bus passes through unchanged in two
cycles. All configuration goes over an 8-bit register ring. This document gives what is seen at the ports and in
the registers, fully enough to verify the block from. The plan gives the structure behind it.

Clocks and conventions
----------------------

``clk`` is the sample clock (125 MHz from release 2.0, 110 MHz before). ``ring_clk`` is the ring clock (25 MHz)
and is asynchronous to ``clk``.
Every port is sampled or launched on the rising edge of its clock. Edges are counted as rising edges of ``clk``
unless a ring cycle is named. A word "taken at edge n" is the value on ``sample_in`` and ``sample_valid_in`` that
the input stage samples at edge n.

Ports of ``marina_trg``
-----------------------

=======================  ====  =========  ==========================================================
Port                     Dir   Clock      Function
=======================  ====  =========  ==========================================================
``clk``                  in               sample clock
``ring_clk``             in               ring clock
``rst_n``                in    async      reset of the ``clk`` domain, active low
``ring_rst_n``           in    async      reset of the ``ring_clk`` domain, active low
``sample_in[255:0]``     in    clk        state word
``sample_valid_in``      in    clk        the word is valid
``capture_in[319:0]``    in    clk        capture bus from the west
``capture_out[319:0]``   out   clk        capture bus to the east, two cycles later
``trace_data_out``       out   clk        delayed word, 256 bits
``trace_time_out``       out   clk        its timestamp, 29 bits
``trace_valid_out``      out   clk        the delayed word is valid and delivered for the first time
``trace_mark_out``       out   clk        the delayed word fired the trigger
``trace_store_out``      out   clk        the delayed word is qualified for storage
``event_out[15:0]``      out   clk        event register
``trigger_out``          out   clk        the sequencer has fired and is not re-armed yet
``ring_in[7:0]``         in    ring_clk   ring byte in
``ring_in_valid``        in    ring_clk   ring byte in is valid
``ring_out[7:0]``        out   ring_clk   ring byte out
``ring_out_valid``       out   ring_clk   ring byte out is valid
``scan_en``              in               scan shift enable, 0 in functional operation
``test_mode``            in               test mode, 0 in functional operation
``scan_in[7:0]``         in    clk        scan inputs of the eight ``clk`` chains
``scan_out[7:0]``        out   clk        scan outputs of the eight ``clk`` chains
``scan_ring_in``         in    ring_clk   scan input of the ``ring_clk`` chain
``scan_ring_out``        out   ring_clk   scan output of the ``ring_clk`` chain
=======================  ====  =========  ==========================================================

In functional operation ``scan_en`` and ``test_mode`` are 0. Section Test mode gives what they do.

Ports of ``trg_group``
----------------------

=======================  ====  =========  ==========================================================
Port                     Dir   Clock      Function
=======================  ====  =========  ==========================================================
``clk``                  in               sample clock
``ring_clk``             in               ring clock
``rst_n``                in    clk        released reset of the ``clk`` domain, active low
``cfg_rst_n``            in    ring_clk   copy of ``rst_n`` in the ``ring_clk`` domain, active low
``ring_rst_n``           in    ring_clk   released reset of the ``ring_clk`` domain, active low
``scan_en``              in               scan shift enable
``sample_in[63:0]``      in    clk        slice ``64N+63:64N`` of the word, from the input stage
``sample_valid_in``      in    clk        valid bit, from the input stage
``sample_out[63:0]``     out   clk        the partition input register, for the delay line
``sample_valid_out``     out   clk        its valid bit
``term_out[23:0]``       out   clk        partial terms
``ring_in[7:0]``         in    ring_clk   ring byte from the previous node
``ring_in_valid``        in    ring_clk   its valid bit
``ring_out[7:0]``        out   ring_clk   ring byte to the next node, launched on the falling edge
``ring_out_valid``       out   ring_clk   its valid bit, launched on the falling edge
``scan_in[7:0]``         in    clk        scan inputs
``scan_out[7:0]``        out   clk        scan outputs
``scan_ring_in``         in    ring_clk   scan input of the ``ring_clk`` chain
``scan_ring_out``        out   ring_clk   scan output of the ``ring_clk`` chain
=======================  ====  =========  ==========================================================

``rst_n`` and ``ring_rst_n`` of the partition come from the top's reset synchronizers. They are asserted
asynchronously and released synchronously to their clock, so the partition uses them as asynchronous clears.
``cfg_rst_n`` is asserted and released synchronously to ``ring_clk``, and the ring nodes use it as a synchronous
condition.

Qualification
-------------

Each partition serves one 64-bit slice with ``UNITS`` qualifier units (14 in this design). Unit ``u`` holds
``LOW``, ``HIGH`` and ``MASK`` and compares the slice ``x`` as unsigned numbers:

=========  ==============================================
Result     Value
=========  ==============================================
equal      ``(x & MASK) == (LOW & MASK)``
in range   ``LOW <= (x & MASK) && (x & MASK) <= HIGH``
out range  ``(x & MASK) < LOW || (x & MASK) > HIGH``
=========  ==============================================

The results of unit ``u`` are bits ``3u`` (equal), ``3u+1`` (in range) and ``3u+2`` (out of range) of the
partition's result vector. Partial term ``t`` is the AND of the result bits that ``TERM_SELECT[t]`` selects, and is 1
when it selects none. Every partial term is 0 for an invalid word.

In the top, term ``t`` is the AND of partial term ``t`` of the four partitions, and event ``e`` is the OR of the
terms that ``EVENT_MASK[e]`` selects (0 when it selects none). An invalid word therefore gives no event.

Latency
-------

=====================================================  =====================================
Output                                                 For the word taken at edge n
=====================================================  =====================================
``event_out``                                          after edge n + 5
``trigger_out`` rises, when the word fires             after edge n + 6
``trigger_out`` falls, when the word fires, REARM = 1  after edge n + 7
``trace_*_out`` carry the word                         after edge n + D + 5
``capture_out`` carries ``capture_in`` of edge n       after edge n + 1
=====================================================  =====================================

The event latency counted from the word at the pins to ``event_out`` is six clock edges (limit eight). ``D`` is
the delay offset register.

Sequencer
---------

The sequencer has eight levels. Each level ``L`` has ``ADVANCE_MASK[L]``, ``COUNT[L]``, ``RESTART_MASK[L]`` and
``STORE_MASK[L]``, and ``LAST_LEVEL`` has one flag per level. Its state is ``armed``, ``triggered``, ``level``
(3 bits) and ``count`` (16 bits).

At every edge, with ``E`` the value of ``event_out`` before the edge, ``adv = |(ADVANCE_MASK[level] & E)`` and
``restart = |(RESTART_MASK[level] & E)``, the sequencer does the first of these that applies:

1. Not armed, or triggered: nothing.
2. ``adv`` and ``count + 1 >= max(COUNT[level], 1)``: the level completes. If ``LAST_LEVEL[level]`` is set or
   ``level`` is 7, the sequencer fires: ``triggered`` is set, ``count`` becomes ``count + 1`` and the word is
   marked. Otherwise ``level`` moves to ``level + 1`` and ``count`` to 0.
3. ``restart``: ``level`` and ``count`` return to 0.
4. ``adv``: ``count`` increments.

So completing a level beats a restart on the same word, and a count of 0 acts as 1. ``trigger_out`` is
``triggered``. After firing, level and count stay frozen and no word is marked again until the sequencer is
re-armed, while the store-qualify bit still follows the last level's mask.

The word whose events are ``E`` gets the store-qualify bit ``armed & |(STORE_MASK[level] & E)``, with ``level`` taken
before the edge, and the mark bit 1 exactly when it fires the sequencer. While not armed, no word is marked or
qualified.

A reset leaves the sequencer disarmed at level 0 with count 0. A write of 1 to ``CONTROL.ARM`` arms or re-arms it:
``level`` and ``count`` return to 0 and ``triggered`` is cleared. A write of 0 disarms it and clears
``triggered``. While armed, a write to a level register or ``LAST_LEVEL`` is refused with status ``ARMED``, so a
level's target cannot change under a running count.

Automatic re-arm
~~~~~~~~~~~~~~~~

``CONTROL.REARM`` (bit 1) exists from release 1.2 on. Earlier releases have ``CONTROL.ARM`` alone and behave as
with REARM at 0. With REARM at 0 the sequencer works as described above, and ``trigger_out`` stays 1 after a
firing until the host re-arms or disarms it over the ring.

Hosts write the bits of ``CONTROL`` above ``ARM`` as 0. Release 1.1 ignored them, so a host that armed with
0x03 or all ones there sets REARM from release 1.2 on. Every write to ``CONTROL`` sets both bits at the edge where
it lands. So 0x03 arms with REARM set, 0x02 disarms
and sets REARM, 0x01 arms and clears REARM, and 0x00 disarms and clears it. REARM reads back as written, and on
its own it neither arms nor disarms: after 0x02 the sequencer stays disarmed, and level writes are accepted.

With REARM at 1 the sequencer re-arms itself after every firing, so it captures one segment per firing without
the host. The firing itself is unchanged: the word is marked, ``triggered`` is set and ``count`` becomes
``count + 1``. At the next edge ``triggered`` is 1, so rule 1 applies and the word after the firing word is not
evaluated. At that same edge the sequencer re-arms as a write of 1 to ``CONTROL.ARM`` does: ``level`` and
``count`` return to 0, ``triggered`` is cleared and ``armed`` stays 1. For word ``n`` firing at level ``L`` with
``count`` = ``c`` before its edge:

=========  ========  ================================================  ======================================
Edge       Word      Outcome for the word                              State after the edge
=========  ========  ================================================  ======================================
n + 6      n         fires, marked, store bit from ``STORE_MASK[L]``   armed 1, triggered 1, level ``L``,
                                                                       count ``c + 1``
n + 7      n + 1     not evaluated, not marked, store bit from         armed 1, triggered 0, level 0, count 0
                     ``STORE_MASK[L]``, because ``level`` is still
                     ``L`` before this edge
n + 8      n + 2     evaluated at level 0 with count 0 by rules 1
                     to 4
=========  ========  ================================================  ======================================

So ``trigger_out`` is 1 for exactly one ``clk`` cycle per firing, from edge n + 6 to edge n + 7. Each later
firing is marked too and gives its own pulse. The sequencer fires at most on every second word, because the word
after a firing word is never evaluated, whatever its events. With level 0 completing on one occurrence
(``COUNT[0]`` of 0 or 1) and ``LAST_LEVEL[0]`` set, a run of words that each carry an advance event fires on
words n, n + 2, n + 4 and so on.

``STATUS`` and ``OCCURRENCES`` show the firing state for one cycle only. A read request captures its register in
one ``clk`` cycle, which the host cannot choose to the cycle, so while the sequencer fires and re-arms the value
read is that of the cycle of the capture:

- in the cycle after edge n + 6: armed 1, triggered 1, level ``L``, ``OCCURRENCES`` = ``c + 1``,
- in the cycle after edge n + 7: armed 1, triggered 0, level 0, ``OCCURRENCES`` = 0,
- in any other cycle: the state that rules 1 to 4 give.

``STATUS`` and ``OCCURRENCES`` are read by separate requests, so the two values can come from different cycles.
``CONTROL`` reads 0x03 throughout, since ``armed`` stays 1.

While REARM is 1 the sequencer stays armed through every firing, so writes to a level register or ``LAST_LEVEL``
are refused with ``ARMED`` for as long as it runs. The host writes ``CONTROL`` = 0x00 (disarm and clear REARM)
before it changes the levels. Event latency and throughput do not depend on REARM.

Delay line
----------

Every word taken by the input stage, valid or not, is written into the delay line together with its timestamp,
its valid bit, its mark and its store-qualify bit. The timestamp counts words taken since the last reset,
modulo 2\ :sup:`29`, so the first word taken after a reset has timestamp 0.

The read side delivers, after edge ``t + D + 5``, the word taken at edge ``t``, where ``D`` is read when that
word's read address is issued. The tag (valid, mark, store-qualify, timestamp) is written ``K = 5`` cycles after
the word's sample bits at the same address, and ``D`` is held to ``K + 1 = 6`` to ``N - 1``, so the tag is always
written before it is read and no address is read and written in the same cycle. ``N`` is the line's depth in
words (section Line depth).

A delivered word is flagged as deliverable when its read address is issued if both of these hold:

- the word was taken after the last ``clk``-domain reset, and
- it is newer than the newest word delivered as deliverable so far.

``trace_valid_out`` is the deliverable flag AND the word's own valid bit. ``trace_mark_out`` and
``trace_store_out`` are the word's bits AND the deliverable flag. ``trace_data_out`` and ``trace_time_out`` carry
the word's data and timestamp and are undefined while the deliverable flag is 0.

The consequences of rewriting ``D`` while the line runs follow from the rule:

- ``D`` unchanged (rewritten with its own value): nothing changes.
- ``D`` grows from ``D1`` to ``D2``: the next ``D2 - D1`` reads return words that were already delivered, and
  they are not deliverable. No word is lost or repeated.
- ``D`` shrinks from ``D1`` to ``D2``: the words taken in the ``D1 - D2`` cycles skipped over are never delivered.
  Later words are delivered in order.
- ``D`` changes twice before the line catches up: a word is delivered only if it is newer than every word
  delivered before, so the output never goes back in time and never repeats a word.

The timestamps of words with ``trace_valid_out`` high therefore strictly increase until the next reset, counted
modulo 2\ :sup:`29`: the word after timestamp 2\ :sup:`29` - 1 has timestamp 0. After a ``clk``-domain reset,
nothing is deliverable until the first word taken after the reset leaves, ``D + 5`` edges after it was taken.

``D`` resets to ``N / 2``. A scan shift can leave any value of the register's width in it, and the read address
logic uses 6 where ``D`` is below 6. ``DELAY`` still reads back the value held, and a write outside 6 to ``N - 1``
is still refused. The rules above hold only from the reset that section Test mode asks for: a shift also leaves the
write address and the timestamp, whose low bits address the tag, in any relation to each other, so without that
reset a tag can be written at another word's address and a read can meet a write of the tag macro.

Line depth
~~~~~~~~~~

The block is built at one of two line depths. Everything else at the ports, in the register map and in both modes
is the same in both.

=====================  =====  ============  ==========  ===========  =======================================
Level                  ``N``  ``DELAY``     ``D``       ``D`` after  Longest lag of ``trace_*_out``
                              width         range       reset        behind the word taken
=====================  =====  ============  ==========  ===========  =======================================
``marina_trg``         512    9             6 to 511    256          516 edges
``marina_trg_d256``    256    8             6 to 255    128          260 edges
=====================  =====  ============  ==========  ===========  =======================================

The write address wraps from ``N - 1`` to 0, so the line holds the last ``N`` words taken, and the word read at
offset ``D`` was written ``D`` cycles before. A write to ``DELAY`` of 256 to 511 is accepted by ``marina_trg``
and refused with ``VALUE`` by ``marina_trg_d256``.

Software tells the two apart by reading ``DELAY`` after a ``clk``-domain reset and before writing it: it reads
0x100 on ``marina_trg`` and 0x080 on ``marina_trg_d256``. Where ``DELAY`` has been written since, a write of 256
tells them apart by its status, and the host then writes the offset that it wants.

Capture bus
-----------

``capture_out`` is ``capture_in`` delayed by exactly two ``clk`` cycles, every bit. The capture stations are not
reset and pass the bus in every cycle, so a reset of the block does not disturb the bus.

Register ring
-------------

The ring is 8 data bits and a valid bit on ``ring_clk``. Its nodes are, in order, the top's node (node 0) and
``u_group0`` to ``u_group3`` (nodes 1 to 4). A byte sampled at ``ring_in`` at ring edge ``r`` leaves on
``ring_out`` after ring edge ``r + 5``. Every byte passes every node, one ring cycle each.

Frame format
~~~~~~~~~~~~

A frame is exactly 11 bytes with ``valid`` high in consecutive ring cycles. Frames may follow each other with no
gap. A gap in ``valid`` before the eleventh byte aborts the frame, and the next valid byte starts a new frame. An
aborted frame is not accepted. It changes no register, held value or busy state, and the next frame needs no
spacing after it. The bytes that passed a node before the gap leave as the node made them: the header with
``done`` set or ``hop`` reduced and, in a read-data frame that the node has decided ``OK``, the held value in
place of the data bytes.

====  ===================  ===================================================================
Byte  Field                Meaning
====  ===================  ===================================================================
0     header               bit 7 ``done``, bits 6:5 ``op``, bit 4 reserved (0), bits 3:0 ``hop``
1     address              register address in the node
2-9   data                 64-bit data, least significant byte first
10    status               0 from the host, set by the node that acts on the frame
====  ===================  ===================================================================

``op`` is 0 for a write, 1 for a read request, 2 for read data, and 3 is not defined.

A node acts on a frame whose header arrives with ``done`` = 0 and ``hop`` = 0. It forwards that header with
``done`` = 1, and writes the status byte. A header with ``done`` = 0 and ``hop`` above 0 is forwarded with ``hop``
reduced by one. A frame with ``done`` = 1 is forwarded unchanged. So ``hop`` = 0 addresses the top's node and
``hop`` = 1 to 4 address ``u_group0`` to ``u_group3``. A frame with ``hop`` of 5 or more leaves ``ring_out`` with
``done`` = 0, ``hop`` reduced by 5 and its status byte as sent, which lets rings be chained.

Operations
~~~~~~~~~~

A **write** frame carries the address and the data. The node that accepts it answers ``OK`` and writes the
register in the ``clk`` domain a few ``clk`` cycles later. ``OK`` means accepted: a ``clk``-domain reset that
begins before the write lands cancels it.

A **read request** frame carries the address; its data bytes pass unchanged. The node that accepts it answers
``OK`` and captures the register's current value in the ``clk`` domain into its read holding register. Status
registers are captured at that moment.

A **read data** frame carries the address of the last accepted read request to that node. The node replaces the
data bytes with the held value and answers ``OK``. The held value stays available, so a second read-data frame
returns it again.

Status codes
~~~~~~~~~~~~

A node decides a write or read request at the ring edge after the one at which it takes the last data byte
(byte 9), and a read-data frame at the ring edge after the one at which it takes the address byte (byte 1), from
the reset and busy state just before that edge. The first refusal of this list that applies is returned, and
``OK`` when none applies:

=====  ===========  ==================================================================================
Code   Name         Condition
=====  ===========  ==================================================================================
0x05   ``RESET``    the node is held by ``cfg_rst_n`` (the ``clk`` domain is in reset)
0x08   ``OPCODE``   ``op`` = 3
0x02   ``BUSY``     a transfer of this node to the ``clk`` domain is still under way
0x03   ``ADDRESS``  no register at this address, or a write to a read-only register
0x06   ``ARMED``    a write to a level register or ``LAST_LEVEL`` while the sequencer is armed
0x04   ``VALUE``    a write to ``DELAY`` with data outside 6 to ``N - 1`` (all 64 bits count)
0x07   ``NO_DATA``  read data with no held value, or for another address than the held one
0x01   ``OK``       accepted
=====  ===========  ==================================================================================

A refused frame has no effect. Bits of write data above a register's width are ignored, and read back as 0.

Frame spacing
~~~~~~~~~~~~~

A node is busy from a write or read request that it accepts until its transfer to the ``clk`` domain has
completed, at most 12 ring cycles after that frame's status byte with both clocks running at their nominal
frequencies. A read-data frame makes no transfer and leaves the node free. The host leaves at least 12 ring cycles
between the status byte of an accepted frame and the first byte of the next frame for the same node. A read-data
frame that follows an accepted write or read request of its node with no gap is decided while the node is busy and
always gets ``BUSY``. A write or read request that follows with no gap is decided at the edge after its byte 9,
eleven ring cycles after the previous status byte, and gets ``BUSY`` only if the transfer has not completed by
then. Frames for other nodes need no spacing. With ``clk`` below 125 MHz, down to 25 MHz, the transfer takes
longer and the host leaves 13 ring cycles. Sent 12 ring cycles after a read request with ``clk`` at 25 MHz, a
read-data frame gets either ``OK`` with the held value or ``BUSY``, depending on the phase of ``clk`` against
``ring_clk``. A read-data frame refused with ``BUSY`` passes its data bytes unchanged and has no effect, so the
register, the held value and the busy state stay as they were, and a later read-data frame returns the register's
value.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write and a read of one register in consecutive frames, spaced as above: the read returns the written value.
  Without the spacing the second frame may get ``BUSY``, and then has no effect.
- Two writes of one register: the later accepted one stays.
- A frame while ``cfg_rst_n`` is asserted: ``RESET`` for frames that the node would act on, the rest are forwarded.
- A frame decided in the 3 ring cycles after ``rst_n`` falls, before ``cfg_rst_n`` reaches the nodes: it may be
  answered ``OK``, and the reset then cancels it or clears its effect. Either way the register holds its reset
  value after the reset.
- A write to ``DELAY`` while the line runs: the new offset takes effect at some read-address issue within a few
  ``clk`` cycles of the write landing. Which read is first to use it is free; the rules of the delay line hold
  from that read on.
- The delay line reads and writes different addresses in every cycle, because ``D`` is never 0 or ``K``.
- A write to ``CONTROL`` takes the place of rules 1 to 4 at the edge where it lands, whatever the word's events:
  with ARM = 1 ``level`` and ``count`` return to 0, with ARM = 0 they keep their values. The word of that edge
  gets its store-qualify bit from ``armed`` and ``level`` before the edge.
- A write to ``CONTROL`` in the same cycle as the sequencer would fire: the write wins. Arming returns to level 0
  and clears ``triggered``; disarming clears ``triggered``. The word is not marked and, with REARM at 1, gives no
  ``trigger_out`` pulse.
- A write to ``CONTROL`` in the same cycle as a self re-arm (REARM at 1 and ``triggered`` at 1, the cycle after a
  firing): the write wins. A write with ARM = 1 arms, which gives the same state as the re-arm. A write with
  ARM = 0 disarms and clears ``triggered``, no re-arm follows, and ``level`` and ``count`` keep the firing level
  and the count after the firing, as after any disarm. In both cases REARM takes bit 1 of the write at that edge,
  and the firing word stays marked.
- A write to a level register or ``LAST_LEVEL`` while REARM is 1 and the sequencer is armed: ``ARMED``, however
  often it fires and re-arms, because ``armed`` never drops in between.

Resets
------

==============  ==================  ====================================================================
Reset           Minimum length      Effect
==============  ==================  ====================================================================
``rst_n``       8 ring cycles       ``clk`` domain: configuration, pipeline, sequencer, write pointer,
                                    timestamp, deliverable tracking; the ring nodes answer ``RESET`` and
                                    drop their held read values
``ring_rst_n``  8 ring cycles       ``ring_clk`` domain: frames in flight, requests, held-read flags
==============  ==================  ====================================================================

The minimum lengths hold with both clocks running, and assume ``clk`` is at least as fast as ``ring_clk``. Both
resets are asserted asynchronously and released through two-stage synchronizers.

``rst_n``. Every configuration register returns to its reset value, also behind a clock gate that is off, and
``CONTROL.REARM`` is cleared with them. The sequencer is disarmed at level 0 with count 0. The outputs go to 0 at
once: ``event_out``, ``trigger_out``, ``trace_valid_out``, ``trace_mark_out`` and ``trace_store_out``. The ``clk``
domain leaves reset after the second rising ``clk`` edge at which ``rst_n`` is high, and the input stage takes its
first word, with timestamp 0, at the third. Inside 3 ring cycles after ``rst_n`` falls, ``cfg_rst_n`` reaches
every ring node, which then drops any request to the ``clk`` domain, its busy state and its held read value, and
answers ``RESET``. ``cfg_rst_n`` is released at the second or third rising ``ring_clk`` edge after the ``clk``
domain leaves reset, so no write lands before the ``clk`` domain is out of reset, and none lands twice. A write
frame whose first byte arrives at ``ring_in`` in the first ring cycle after ``rst_n`` rises is accepted and lands.

``ring_rst_n``. ``ring_out_valid`` goes to 0 at once and frames in flight are dropped. The request to the ``clk``
domain drops. The address and data holding registers are not reset, so a write that was under way completes with
its own data or not at all. The ring domain leaves reset after the second rising ``ring_clk`` edge at which
``ring_rst_n`` is high. A frame whose first byte is sampled at the third such edge or later is served. In
functional operation, bytes before that edge are dropped, and the first valid byte from that edge on starts a
frame.
``ring_rst_n`` alone changes no register of the ``clk`` domain: ``CONTROL.REARM`` keeps its value, and the
sequencer goes on firing and re-arming.

Both resets together act as each alone.

Test mode
---------

``test_mode`` is 1 in both scan modes. ``scan_en`` is 1 while the chains shift and 0 for a capture. While
``test_mode`` is 1:

- ``rst_n`` and ``ring_rst_n`` act without their synchronizers. The ``clk`` domain and ``cfg_rst_n`` follow
  ``rst_n`` at once, so a frame that a node decides while ``rst_n`` is low is answered ``RESET``, and one decided
  after ``rst_n`` has risen is served and its write lands. A frame whose first byte is sampled at the first ring
  edge after ``ring_rst_n`` rises is served.
- The delay line neither writes nor reads its memory, and the trace outputs are undefined.
- In a capture, qualification, events, sequencer, ring and capture bus work as in functional operation.
- In a shift, every output is undefined, and the shift can leave any value in any register.

``scan_out`` and ``scan_ring_out`` are 0 while ``test_mode`` is 0. In the RTL they are always 0, because the
chains are stitched after placement.

Functional operation after test mode starts with a reset of both domains, at least at the minimum lengths. The
outputs are undefined from the first shift until that reset, and the trace outputs from the rise of
``test_mode`` until the first word taken after the reset leaves.

Registers
---------

Every register resets to the value given and reads back what was written, limited to its width.

Top node (``hop`` = 0)
~~~~~~~~~~~~~~~~~~~~~~

==================  ===================  =====  =======  ======  ===================================================
Address             Name                 Width  Reset    Access  Function
==================  ===================  =====  =======  ======  ===================================================
0x00 + e            ``EVENT_MASK[e]``    24     0        RW      terms ORed into event ``e`` (e = 0 to 15)
0x20 + 4L           ``ADVANCE_MASK[L]``  16     0        RW      events that count on level ``L`` (L = 0 to 7)
0x21 + 4L           ``COUNT[L]``         16     0        RW      occurrences to complete level ``L``; 0 acts as 1
0x22 + 4L           ``RESTART_MASK[L]``  16     0        RW      events that return to level 0
0x23 + 4L           ``STORE_MASK[L]``    16     0        RW      events that qualify a word for storage
0x40                ``LAST_LEVEL``       8      0        RW      bit ``L``: level ``L`` fires the trigger
0x41                ``CONTROL``          2      0        RW      bit 0 ``ARM``: 1 arms or re-arms, 0 disarms;
                                                                 reads the armed state. Bit 1 ``REARM``: 1
                                                                 re-arms after every firing, reads as written
0x42                ``DELAY``            9 (8)  256      RW      delay offset ``D``, 6 to ``N - 1``; 8 bits and
                                                  (128)            reset 128 in ``marina_trg_d256``
0x48                ``STATUS``           5      0        R       bit 0 armed, bit 1 triggered, bits 4:2 level
0x49                ``OCCURRENCES``      16     0        R       count of the active level
==================  ===================  =====  =======  ======  ===================================================

Partition nodes (``hop`` = 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====================  ===========  =====  ======  ================================================
Address             Name                   Width        Reset  Access  Function
==================  =====================  ===========  =====  ======  ================================================
0x00 + 4u           ``LOW[u]``             64           0      RW      lower bound and pattern of unit ``u``
0x01 + 4u           ``HIGH[u]``            64           0      RW      upper bound of unit ``u``
0x02 + 4u           ``MASK[u]``            64           0      RW      bits of the slice that unit ``u`` compares
0x40 + t            ``TERM_SELECT[t]``     3 x UNITS    0      RW      result bits ANDed into partial term ``t``
==================  =====================  ===========  =====  ======  ================================================

``u`` runs from 0 to ``UNITS - 1`` and ``t`` from 0 to 23. Other addresses answer ``ADDRESS``.
