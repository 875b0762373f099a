Design review
=============

The plan was read against the requirements before design work, by working concrete cases through it and
recomputing its budgets. Each finding below comes with the case that fails (R1 to R13). A second reading of the
revised plan added S1 to S4, a reading of the inverter clock tree C1 to C4, a reading of the spare cells, the
clock trim after routing and the automatic re-arm of release 1.2 D1 to D9, and a reading of release 1.3 (the
re-arm in the RTL, the port and reset hold repair, the trim's bounds, the scan order and the new tests) E1 to E7,
and a reading of the 2.0 speed grade at 125 MHz (the plan's section Speed grade 2.0, the frame spacing, the
partition budgets and the RTL changes) F1 to F3. Release 2.0.1 changes no design and adds the test that covers
F2. A reading of release 2.1 (the plan's section Release 2.1, the ring node's clock gating, the dropped copies and
the capture bus's planned repeaters) added G1 to G8. A reading of release 2.2 (the plan's section Release 2.2,
the capture bus on its own met5 tracks, the wire estimate and the hold mends) added H1 to H6. A first reading of
the derivative of release 3.0 (outline, straps, clock trunk and the 1 KB macro's pins) added J1 to J3, and a reading of the plan's
section Release 3.0 as written, K1 to K6. A reading of release 3.0.1's test-mode bypass (the plan's section
Test-mode bypass, the wrapper and the flow's kept cells) added L1 to L4, a reading of release 3.1's tree
clearance (the plan's section Release 3.1, Tree clearance, before its first build) M1 to M6, and a reading of
release 3.2's analyses of crosstalk, glitches and wire current (the plan's section Release 3.2, before its first
build) N1 to N6.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``D`` = 4 and valid words on even cycles, the sample followed the offset but its mark and store bit
       left at a fixed latency. The mark landed on an invalid word, and only one offset of 511 aligned.
     - serious
     - The tag macro holds valid, mark, store-qualify and timestamp and is written a fixed number of cycles after
       the sample at the same address, so the bits stay with their word at every offset.
     - ``delay_align``
   * - R2
     - After a reset at ``D`` = 3, the three reads already in the read pipeline came from entries written before
       the reset and left marked valid. Rewriting ``D`` with its own value lost three fresh words.
     - serious
     - Validity is decided when the read address is issued and travels with the data.
     - ``delay_offset``, ``reset_clk``
   * - R3
     - A term select mask written before a reset pulse kept its value, because its clock gate was off during the
       reset. Random power-up values survived into gate-level runs the same way.
     - serious
     - Every configuration register has an asynchronous clear.
     - ``reset_both``, ``reset_clk``
   * - R4
     - ``rst_n`` fell just after a write frame was accepted. The ring side still held the request, so the write
       landed after the reset with old data, or landed twice.
     - serious
     - ``cfg_rst_n`` drops every ring node's request and busy state and makes the nodes answer ``RESET``, and it
       is released after the ``clk`` domain.
     - ``reset_clk``
   * - R5
     - The offset arrives in two bytes, so a write of 0x0200 stored 0. A scan shift can also leave any value.
     - serious
     - A write outside the offset's range is refused with ``VALUE``, and the read address logic clamps the
       offset.
     - ``delay_offset`` for the writes; ``delay_clamp`` in the RTL bench for the clamp after a scan shift
   * - R6
     - With a target of 2 and an event every cycle, a flag computed from the current count advanced after three
       occurrences, and a stale flag on level entry fired the next level on its first event.
     - serious
     - The last-occurrence flag is prepared from next-state values, and a target of 0 acts as 1.
     - ``sequencer``
   * - R7
     - In the first floorplan the channels between SRAM rows offered about 122 tracks for 192 bits, met5 over the
       bank also had to carry the capture bus, and the corridor's west end had 539 signals for 422 tracks.
     - serious
     - Partitions stacked in a west column, macros turned to write west and read east, row and column gaps sized
       for the crossing traffic, and met5 over partitions and bank kept for the capture bus.
     - global route of the top with its congestion map
   * - R8
     - The skew budget alone let the west and east port registers sit on either side of the mean arrival by more
       than sign-off allows for port-path registers.
     - serious
     - Separate port-register budgets for the top and the partition, with equal-depth local trees for those
       registers.
     - clock report at ss and ff
   * - R9
     - Utilization of 60% taken on the synthesized netlist grew to 72 to 75% once scan, taps, repair and the clock
       tree were in, above what routed clean on met1 to met4.
     - serious
     - 60% is measured at placement on the scan-inserted netlist with taps, and a routed partition above 70% is
       a floorplan fault.
     - floorplan check on the placed and routed partition
   * - R10
     - A status register behind a write-strobe clock gate was never clocked and read back its reset value.
     - minor
     - Status registers are not gated and are captured at the read request.
     - ``sequencer``
   * - R11
     - The macro's read port has pins on three edges, so a plan with read pins on one side could not reach them
       all.
     - minor
     - With the R270 turn, port 0's controls face the row gap above and port 1's the gap below, and clear strips
       are kept above and below the bank.
     - pin access at detailed route
   * - R12
     - The ring hop from ``u_group2`` to ``u_group3`` had about 0.25 ns of data path at ff, and the ``ring_clk``
       tree had no spread budget.
     - minor
     - Every hop between ring nodes is launched on the falling edge, and the ``ring_clk`` partition pins are
       balanced.
     - flat hold at ff on every ring hop
   * - R13
     - The ``clk`` chains hold at least 1,584 flops each and the ring chain a few hundred, so a 5% balance across
       all nine chains cannot hold.
     - minor
     - The balance applies to the eight ``clk`` chains, and the check reports the ring chain's length.
     - scan shift simulation through all nine chains
   * - S1
     - ``cfg_rst_n`` asserted asynchronously into running ring logic could corrupt a frame in flight or leave a
       node stalled.
     - serious
     - ``cfg_rst_n`` is asserted and released on ``ring_clk`` edges through a two-flop synchronizer of the
       released ``clk`` reset, and the minimum length of ``rst_n`` includes that delay.
     - ``reset_clk`` with the assertion swept across every cycle of a ring write transfer, and the crossing check
   * - S2
     - The last-occurrence flag went stale when the sequencer was configured, because it loaded only on advance,
       restart or occurrence. A target changed while running could hang it.
     - serious
     - The sequencer is disarmed after reset. Arming enters level 0, clears the count and loads the flag from
       level 0's target, and level writes are refused with ``ARMED`` while armed.
     - ``sequencer``
   * - S3
     - Restart on the firing word, and any word after it, had no defined outcome.
     - minor
     - Completion beats restart on the same word. Firing freezes level and count and blocks further marks until
       the sequencer is re-armed, and the last level's store mask stays in use.
     - ``sequencer``
   * - S4
     - When the offset changed twice before the line caught up, the rules for repeated and skipped words
       conflicted. Old words were marked valid out of order, or new words were discarded.
     - serious
     - A read is deliverable only if its word was taken since reset and is newer than the newest word delivered,
       tracked as a position.
     - ``delay_offset``
   * - C1
     - The inverter tree's plan put the latest register at 4.8 ns and the strip registers 0.38 ns before a 4.4 ns
       mean, at 4.02 ns, which is 0.78 ns of skew against 0.7 ns. The trial build met it only because the latest
       gated configuration register stayed at 4.73 ns, 24 ps inside the limit, and no budget bounded it.
     - serious
     - The plan now bounds the latest register at 0.7 ns after the earliest strip register and gives the
       measured margin. Bringing the logic column's gated trees in closer would widen it and is left open.
     - ``check-clocks`` at ss and ff on the closure build
   * - C2
     - The plan gave 0.20 to 0.26 ns per ``clkinv_16`` stage at ss. At the stages' own 0.27 ns slew the kit's
       Liberty gives 0.33 to 0.34 ns at 0.25 pF, and the six stages took 1.81 ns against 1.5 ns. The two root
       nets differ (0.314 and 0.259 pF), so the east branches arrive 0.13 ns before the west ones.
     - minor
     - The stage figures are corrected. The taps' delay cells absorb the difference between the root nets.
     - ``check-clocks`` insertion and tap spread
   * - C3
     - Delay cells and the partition's tree do not shrink alike from ss to ff (by 2.4 and 2.8 times), so the strip
       is 0.12 ns early at ff, not 0.15 ns, and the partition pin spread quoted for the old tree was stale.
     - minor
     - The figures are restated from the trial build. Strip-to-partition hold at ff stays at 0.26 ns.
     - flat hold at ff between instances
   * - C4
     - Each partition's ring chain ends on a falling-edge flop followed by its exit lockup latch, which opens on
       the same edge and always borrows, so every setup report shows 0.00 ns at that latch and hides the worst
       real path.
     - minor
     - None in the layout now: the latch is harmless to function and shift. The worst setup slack of paths that
       end at flip-flops, macros and ports is reported per level, mode and corner without latch endpoints.
     - ``make level-slack``
   * - D1
     - The trim leaves a group up to 0.05 ns off its aim, while the strip had 20 ps of the port-register budget
       and 20 ps of skew in release 1.0. A strip group 0.04 ns early is left there: 0.42 ns before the mean and
       0.72 ns of skew.
     - serious
     - The trim aims at the measured margins of the routed build, not at 1.0's: in the 1.1 build the skew is
       0.612 ns and the strip 0.282 ns before the mean. The stage does not judge the budgets; the clock check
       does, and fails the build.
     - ``check-clocks`` at ss and ff on the release build
   * - D2
     - A delay cell of 0.19 ns or more cannot bring a group within 0.05 ns: a group 0.06 ns late would land 0.13 ns
       early, and a second pass would move it back.
     - serious
     - A group moves only where the move lands nearer its aim than it is, so a group within half a step stays
       and no move repeats. Finer steps by swapping delay cells in place are not taken.
     - the trim's log in the release build
   * - D3
     - A cell added ahead of a strip tap after hold repair makes its input bits later to capture by up to 0.065 ns
       at ff, more than one repair buffer, so each of about 144 bits would need another cell, over the hold-buffer
       target's headroom.
     - serious
     - The trim never adds a cell to the strip, and the hold repair runs again after it.
     - ``check-hold-buffers`` on the release build
   * - D4
     - The plan said the strip's 0.4 ns at ss is 0.12 ns at ff because delay cells shrink less than the trees. The
       strip's cells now shrink about as much (2.7 to 2.9 times), so it is about 0.15 ns early at ff.
     - minor
     - The figure and its reason are corrected.
     - flat hold at ff between instances
   * - D5
     - Spare flip-flops off the chains make every change that takes one an unscanned register. Scan spare
       flip-flops stitched into the chains with their data input tied would keep full scan through a
       metal-only change.
     - serious
     - Not taken in 1.1. With the spare flip-flops on the chains every chain order changed, and the trial build
       missed the skew (0.826 ns), the port-register budget (0.436 ns) and the partition's ``scan_out`` budget
       (-0.064 ns). A change that takes a spare flip-flop adds one unscanned register, which the scan check
       lists and the plan gives.
     - ``check-scan`` (flip-flops off the chains)
   * - D6
     - One cluster's logic gates cannot decode a new 8-bit register address and still change the sequencer.
     - minor
     - The plan says that a cluster serves a free bit of an existing register, whose decode and read select exist
       as nets, and that a new address takes two clusters.
     - the 1.2 change (REARM in ``CONTROL``)
   * - D7
     - With ``REARM`` = 1 and ``COUNT[0]`` = 5 the completion flag, left at 1 by the firing, would complete level 0
       after one occurrence if the self re-arm did not reload it.
     - serious
     - The specification says that the self re-arm is an arming in every respect, the flag included, and the
       RTL makes it through the arming path.
     - bench ``rearm``
   * - D8
     - The specification left open the level and count after a disarm that lands on a firing edge, the count after
       an arm that lands on an advance, and which ``armed`` and level the store-qualify bit uses when a write to
       ``CONTROL`` lands on the word's edge.
     - minor
     - The specification states that a write to ``CONTROL`` replaces rules 1 to 4 at its edge, that a disarm keeps
       level and count, and that the store-qualify bit uses the state before the edge.
     - bench ``rearm``, ``sequencer`` and ``control_edge``
   * - D9
     - Host software for 1.1, where bits above ``CONTROL``'s width are ignored, may arm with 0x03 and set
       ``REARM`` on 1.2.
     - minor
     - The specification tells hosts to write the bits above ``ARM`` as 0 and notes the change from 1.1.
     - none; a host requirement
   * - E1
     - The scan order's mending passes left a synchronizer's first stage at a segment end in orders such as
       rising, first stage, first stage, falling (the second moved back behind the first), a chain ending rising,
       first stage, first stage, and falling, first stage, falling, rising (no rising flip-flop before it). The
       top's ring chain of release 1.3 starts with two first stages, one placement swap from the first case.
     - serious
     - The last pass repeats until no first stage stands at an end or ahead of a falling-edge flip-flop, moving
       each ahead of the nearest plain rising-edge flip-flop before it or, where none is, after it. The stage
       stops with an error on an order that it cannot mend. The four orders were worked through the procedure.
     - ``check-scan`` (segment ends) on the release build
   * - E2
     - The trim's bounds were the extremes before any move, never updated, so a gain could be admitted against a
       latest register that a later move took away. They left out the SRAM clock pins and had no tie to the
       port-register budget: a gap register at the mean + 0.42 ns would admit an east output group's move to the
       mean + 0.42 ns.
     - serious
     - The bounds follow each move and take in the SRAM clock pins of each group, and no move takes a pin more than
       0.35 ns from the mean of all groups' pins. The partitions' registers stay outside the bounds, since the
       trim knows only their mean; the clock check judges them.
     - ``check-clocks`` at ss and ff on the release build; the trim's log
   * - E3
     - The plan said that the top's own timing and the flat run judge every partition crossing, which is why the
       partition's pins take a 0.05 ns hold margin. In ``shift`` the top times ``rst_n`` and ``ring_rst_n`` as
       asynchronous inputs with their hold a false path, so the flat report shows no hold at the partitions'
       reset pins in ``shift``.
     - minor
     - The plan now says that in ``shift`` the partition's reset pins rest on its own removal check, with the
       0.05 ns margin.
     - partition sign-off, ``shift`` at ff
   * - E4
     - ``rearm`` counted ``trigger_out`` pulses over a ring reset of 320 ns and 30 cycles, at least 20, which fewer
       than 20 firings fill once the sample clock is slower than about 10.6 ns, and its ``STATUS`` reads while
       re-arming always fell on one phase at 16 ns.
     - minor
     - The test counts over the clock edges that it sees and requires a third of them less one, and each read
       waits a random 0 to 3 ring cycles more. It passes from 6.5 ns to 40 ns.
     - ``rearm`` at 7.0, 9.09, 12, 16 and 20 ns
   * - E5
     - ``control_edge`` never required a ``CONTROL`` write that meets a firing or a self re-arm, and no test sent
       operation 3 to a busy node: a node that checks busy ahead of the operation passed every test.
     - minor
     - ``control_edge`` runs until it has met each at least once and fails otherwise. ``status_order`` and
       ``busy_end`` send operation 3 with no gap after a write; the fault shows only with the sample clock at
       40 ns, so only ``busy_end`` of the RTL bench sees it, and the sign-off bench does not.
     - ``control_edge``; ``busy_end`` in ``make -f tb/bench.mk bench``
   * - E6
     - ``reset_transfer`` stepped whole ring cycles with one random phase, so it met about one of the three
       ``clk`` cycles of the crossing in each transfer.
     - minor
     - The test also resets in each ``clk`` cycle from the ring edge that raises the request through five ring
       cycles, for a write and a read at the top's node and the last partition's, and prints which cycles it met.
     - ``reset_transfer``
   * - E7
     - The README still built release 1.2 with ``make eco ECO=rearm``, which fails once the change file is gone,
       and on the new base nothing in ``make signoff`` runs a reconnecting change.
     - minor
     - The README names the commit from which release 1.2 is rebuilt. A reconnecting change with a sign-off of its
       own on the 1.3 base is not added: the stage's two cases run, and release 1.2 from its commit is the
       signed-off case of a metal-only change.
     - ``make eco-case eco-empty-check`` in ``make signoff``
   * - F1
     - The partition's sign-off configuration still asked for 1.3's outside delays (5.5 ns on the sample-clock
       pins, 2.5 and 3.0 ns on the scan pins) while its 8.0 ns constraints set 4.4, 4.0, 3.9, 2.29 and 2.13 ns, so
       the constraints check failed on the partition, also in CI's early run. Keeping 5.5 ns would leave the
       partition 2.2 ns, less than the 2.38 to 2.64 ns that its paths behind ``term_out``, ``sample_out`` and
       ``rst_n`` take.
     - serious
     - The configuration takes the plan's values.
     - ``signoff run signoff/trg_group.toml --only sdc``; CI's early run; release run
   * - F2
     - With ``clk`` at 40 ns, the slowest clock the specification names, a read-data frame sent 12 ring cycles
       after a read request's status byte can get ``BUSY``: the read's extra ``clk`` cycle ends the busy state at
       ring edge 15, and the frame's address byte is decided on the state left by edge 14. At 125 MHz the node is
       free after edge 8.
     - minor
     - The interface specification states that its 12-cycle spacing holds at the nominal frequencies, that a
       read-data frame after a read request needs 13 ring cycles when ``clk`` is slower than ``ring_clk``, and
       that at 12 cycles it gets ``OK`` or ``BUSY`` depending on the clocks' phase, a ``BUSY`` frame having no
       effect. Raising the acknowledge from the read strobe, as in 1.3, and loading the holding register a cycle
       later would keep 12 cycles there, but makes the crossing rest on the synchronizers' latency, and was not
       taken.
     - ``read_spacing`` at 40 ns in the sign-off bench (``BUSY`` at 12 cycles only with the clock edges
       coinciding, ``OK`` at 13 in all 16 phases) and at 8.0 and 9.09 ns in ``make -f tb/bench.mk bench``
   * - F3
     - The partition budget table put ``rst_n`` in the row of ``sample_in``. From the same build, the partition
       takes 2.64 ns behind ``rst_n`` and the top 3.74 ns, 0.66 ns of margin on each side, not 1.6 and 3.2 ns.
     - minor
     - ``rst_n`` has its own row, and the plan says that ``sample_in`` shares the 4.4 ns input delay unevenly.
     - ``make level-slack`` and ``make flat-report`` on the release build
   * - G1
     - The planned capture-bus repeaters (logic column and both column gaps) leave met5 stages of 830 and 928 um.
       The first ends on a ``buf_6`` input at an antenna ratio of 4,036 against 2,772 and loads the west station's
       ``sdfxtp_1`` with 82 to 135 fF against 102.5 fF; the last ends on the east station's ``D`` at 14,053 against
       3,135, above what diodes can mend. The flow's antenna check at global route does not see it.
     - serious
     - Every long stage ends on a ``buf_8`` or ``buf_12`` input and a buffer stands ahead of the east station. In
       the trial builds the plan then failed detailed routing for want of met5 tracks and via room, and release
       2.1 leaves the bus as in 2.0.1.
     - Run 21, builds e to h (antenna and router violations); the flow gate's antenna item and sign-off's antenna
       check in the release run
   * - G2
     - The top's hold cells are shared over a cell area that the plan shrinks (bus repeaters and ring-node
       registers) without removing hold cells: 3,620 um2 of 175,455 um2 is 2.06%, over the 2% target.
     - serious
     - The share is measured on every trial build and the release build. Without the bus plan the cell area
       shrinks by about 4,700 um2 (run 21, build d).
     - ``make check-hold-buffers`` on the release build; run 21 (1.73% in build d, 2.65% and 4.33% in two bus
       builds)
   * - G3
     - Both sign-off crossing lists name ``u_ring_node.read_hold``, which the change removes. A name that matches
       nothing fails the crossings check, and the new crossing from ``read_data`` to ``held_data`` is not listed.
     - serious
     - The entry names ``read_data``, and both reasons describe the new transfer.
     - Sign-off's crossings check at both levels in the release run
   * - G4
     - The plan's 5,000 um2 is 1.43 points of the partition's core, which gives 59.86%, and the only trial it
       cites was at 60.32%, over the 60.0% aim.
     - serious
     - The 60.32% trial still had ``cfg_data``. With it dropped the trial placed at 59.62%, and the plan gives
       that figure.
     - ``make check-floorplan`` on the release build
   * - G5
     - The blockage rule put bit 0's column-gap repeaters below the core (y = -2.72 um), stacked up to 19
       repeaters on one point, and put the gap-1 column on the clock trunk's line (x = 1515).
     - minor
     - Repeaters move only to edges inside the core, along the row when a place is taken, and 25 um off the
       gaps' middle. The plan was not taken in the end (G1).
     - Run 21, builds g and h
   * - G6
     - Only 192 met5 tracks free of straps lie at the capture pins' heights, for 320 bits planned at their own
       heights.
     - minor
     - The trial builds held the bus to met4 and met5 so that bits could jog on met4. Detailed routing failed
       there (G1).
     - Run 21, builds g and h
   * - G7
     - The plan said that no new path is shorter than one it replaces. A plain scan flip-flop behind a gate needs
       more hold at ``D`` at ff than the enable flip-flop it replaces (-0.037 against -0.101 ns on a rising input),
       at 169 endpoints of the top and 209 of each partition.
     - minor
     - The plan states the extra hold need and counts it in the top's hold-cell share (G2).
     - Hold at ff in the release run at both levels and flat
   * - G8
     - The plan's text had ``read_data`` loading at the edge of 2.0's holding register (it loads one edge
       earlier with the same value), five ``clk`` branches (two ``clk`` and three ``ring_clk`` gates per node),
       met2 for the flow's wire estimate (met1), and two-input gate enables (the accepted frame has six terms).
     - minor
     - Corrected in the plan.
     - Reading
   * - H1
     - The section put the first ``buf_12`` "20 um west of the west station" without the order of the netlist. Read
       as the buffer ahead of the east station is, it stands between the pin and the station, and the station's
       ``sdfxtp_1`` drives the whole 1,410 um first stage: about 0.27 pF against its 0.1025 pF limit, 3.8 ns of
       slew, and 3,384 um2 of met5 side wall against the 2,744 um2 that its output diffusion allows.
     - serious
     - The plan states the order (station, then the buffer beside it on the station's output, then the stage). The
       placement inserts the buffers on the station's output net, which it checks drives the east station alone.
     - Sign-off's electrical and antenna checks on the release build; the bus tracer's table of drivers
   * - H2
     - "Routed again below met5" cannot hold over the partitions and the macros, 69% of a bit's length, where the
       top has only met5. Such a net would stay unrouted or put met1 to met4 over a partition.
     - minor
     - Only nets that cross the bank are routed again. Below met5 they go round the macros through the row gaps and
       the strips, and the floorplan check fails any top wire below met5 over a partition.
     - The route's own report (no violation, no unrouted net) and ``make check-floorplan`` on the release build
   * - H3
     - Nothing bounded the west gap's buffer in x. A ``buf_12`` behind a ``buf_12`` allows a stage of at most
       1,513 um of met5 (3,632 um2), so the buffer must stand at x <= 1,555 um.
     - minor
     - The buffer aims at x 1,477 um and takes the nearest free place within 40 um, so the longest first stage is
       under 1,470 um. The plan gives the stages' lengths from the release layout.
     - Sign-off's antenna check; the bus tracer's stage lengths on the release build
   * - H4
     - A station up to 190 um from its pin's height loads the weakest drivers: the east station's ``sdfxtp_1``
       reaches 0.75 ns at about 49 fF, and a ``clkbuf_1`` hold cell after a ``capture_in`` port buffer drives
       about 39 fF (0.73 ns at ss).
     - minor
     - The slew repairs of the trim and sign-off's electrical check judge each net. The release build's worst
       slews are given in its run record.
     - Sign-off's electrical check and ``make check-clocks`` on the release build
   * - H5
     - No stage before the trim repairs the ports' hold, so a check after detailed routing alone would see most
       input bits at negative hold at ff.
     - minor
     - The trim is a stage of every flow run, CI's included, and the flow gate judges the final stage. The plan
       says so.
     - The flow gate in CI and in the release run
   * - H6
     - The section contradicted earlier ones: repeaters "only in the logic column and the column gaps", each
       capture station "next to its pin", scan chains said not to change while the stations move; 436 against 441
       free tracks; the worst via4 put "at a feed point", where no via4 is.
     - minor
     - The earlier sections say what 2.2 changes, the track counts name their rule (a wire's spacing to every
       strap), and the via4 is the one next to the bank's east edge.
     - Reading; ``make check-floorplan`` and ``make check-scan`` on the release build
   * - J1
     - With 2.2's 22 met5 strap pairs per bank row, the derivative's rows of 599.78 um give a pair every 27.3 um,
       84 over the die's height and about 410 strap-free tracks. After the tree rows' 12 um clearance and a keep-out
       above the bank reaching the die's edge, as in 2.2, about 245 remain for the bus's 320 bits.
     - serious
     - The derivative takes 16 pairs per row (37.49 um, near 2.2's 36.5 um), and its bank's keep-outs are 20 um
       strips above and below it. The bus plan then finds 468 tracks free of straps and 375 clear of the tree and
       the blockages.
     - The bus plan's track count in the placement log; sign-off's ``grid`` and ``ir`` checks and
       ``make power-current`` on the derivative's release build
   * - J2
     - The mid-edge clock pin (x 1,332.75 um) lies under the west macro column, where 2.2's straight trunk cannot
       run north, and with the bank at y 20 the root at the die's centre and the east hub fall in a row gap, a
       keep-out.
     - serious
     - The first trunk inverter stands above the pin, and the trunk runs east below the bank to the second, in the
       west column gap. The bank's origin (1,023, 110) keeps the root, the hubs, the branch points and the taps
       beside macro rows or above the bank, and the trunk's run below the bank is a row that the bus keeps clear.
     - The tree script's placement report (every cell at its point, none on a macro or in a keep-out) and
       ``make check-clocks`` at ss and ff on the derivative's release build
   * - J3
     - The 1 KB macro's ``clk0`` is on the south long edge of its own frame, so after the R270 turn it faces west
       29 um below the north-west corner, not north as on the 2 KB macro; ``addr1[7:4]`` face the write side and only
       ``addr1[0]`` is beside ``clk1``. The floorplan check, written for the 2 KB macro, fails on all nine macros.
     - serious
     - The plan gives the 1 KB macro's own pin table after the turn, each top's settings give its macro's pin-side
       list, which the floorplan check reads, and each ``clk0`` buffer stands in the gap west of its pin.
     - ``make check-floorplan`` and its case on the derivative's settings; sign-off's routing check (pin access of
       every macro pin) on the release build
   * - K1
     - A met5 strap pair can lie on a tree row: in the derivative ``u_group2``'s clock pin row (1,389.58 um) is
       0.69 um from a VDD strap's centre, so the router ran that row's met5 wire at 1,378.7 um, 3.4 um from a
       capture bus bit for 702 um. The tree's guides came from the global router's own route, and other runs left
       their rows by up to 94 um. The bus's 12 um from the nominal rows kept nothing clear. ``marina_trg`` had one
       such run.
     - serious
     - The tree's rows are shared by the bus plan and the tree's routing: each nominal row takes the strap-free met5
       track nearest it, the tree's nets get guides along the routes that the tree script designs (a run along
       the driver's row, then up or down the load's column), and the bus keeps 12 um from the whole guide row.
     - ``make tree-layers`` (tree wire off its row, bus wire within 12 um of a tree wire) and ``make tree-rows-case``
       on both tops' layouts (run 30)
   * - K2
     - The section gave the partition's budgets as 5.5 ns, 1.3's figure, and claimed the same wires as in 2.2. The
       budgets are 4.4 ns in, 4.0 and 3.9 ns out, and ``sample_out`` runs to the write registers beside the
       smaller bank's macros, up to 2,009 um against 1,726 um.
     - minor
     - The section states the budgets and the longer runs.
     - The derivative's flat timing report, ``sample_out`` paths at ss against 2.2's
   * - K3
     - After a shift without the reset that test mode asks for, the write address and the timestamp are unrelated
       scan registers. With ``write_address`` 0x40, ``tag_time`` 0 and ``D`` = 64, the tag macro is written and read
       at one address in every cycle, and every tag lands on another word. The specification promised the delay
       line's rules without the reset.
     - minor
     - The specification now promises them only from the reset after test mode, which it already required. The
       RTL is frozen for what the derivative does not need, and is not changed.
     - None: the RTL bench has no scan chains to load such a state. Listed in the README as a known weakness.
   * - K4
     - The section said the IR drop run takes each macro at 8 mW. Sign-off adds the locked 8 mW to the macro's
       own power, about 12.8 mW for the 1 KB macro.
     - minor
     - The wording.
     - Sign-off's ``power`` and ``ir`` on the derivative's release build
   * - K5
     - The first placement's figures were cited to a run that did not hold them.
     - minor
     - Run 29 records the derivative's first layouts.
     - Reading
   * - K6
     - The tree's heights were the partitions' nominal places, not their places on the tracks (290.7 against
       289.8 um and so on), which put a branch point 24.4 um from a gap against the 25 um claimed, and the cell
       counts were from the views before the hand-off's.
     - minor
     - The figures come from the layout and the release build.
     - Reading; the tree script's placement report
   * - L1
     - The section gave every bypass output as the root of an asynchronous reset tree, but ``cfg_rst_n`` is
       sampled on ring edges only. With the ``clk`` and ``cfg`` bypasses both kit ``mux2`` cells reading
       ``rst_n`` and ``test_mode``, sign-off's simulator failed ``capture,scan`` on both tops from every start by
       the fault of run 32, so the derivative, signed off in 3.0, would no longer pass.
     - serious
     - The section states how ``cfg_rst_n`` is used. The ``cfg`` bypass takes the ``clk`` domain's released reset,
       its synchronizer's own input, which is ``rst_n`` in test mode, so the function is the same and no product
       is shared.
     - Sign-off's bench, gate-level runs and crossings on both tops, the equivalence checker (run 33)
   * - L2
     - The floorplan stage marked whatever cells matched ``*bypass.u_mux`` and went on with none, so a renamed
       wrapper or another hierarchy separator would leave the bypasses free for repair.
     - minor
     - The stage stops unless a top holds three such cells and the partition none.
     - The floorplan logs (3, 3 and 0 cells), and the stage seen to stop on a netlist with one bypass renamed
       (run 33)
   * - L3
     - The section said that ``test_mode`` changes with both data inputs high at every entry and exit. After a
       shift the synchronizers hold what the chains left, so at the exit ``A0`` may be 0 and the bypass output
       falls cleanly.
     - minor
     - The section says so. The interface specification asks for a reset after test mode.
     - Reading
   * - L4
     - The plan and the pending list cited run 33 before it had a record.
     - minor
     - Run 33 records the release.
     - Reading
   * - M1
     - Where a partition's ``clk`` and ``ring_clk`` pins meet the logic column, the local feed, the partition feed
       and the ring tap share one band, and two of them have double spacing (3.2 um on met5), which needs five
       tracks. In ``marina_trg``'s ``u_group0`` and ``u_group3`` bands and three of the derivative's, the strap-free
       tracks in the guide rows give no such layout, and 3.0.1 laid the ring tap one track (1.8 um) from both
       feeds. The router does not check two fixed wires against each other.
     - serious
     - None in this release. The faults are between tree nets, over the ring tap's 11 to 16 um beside the partition
       feed, and give no signal net room. Two more guide rows at these bands would take about four bus tracks a
       band, more than the derivative's spare. Listed in the README with the coupling figures.
     - ``make tree-coupling`` (coupling between tree nets) on both tops' release builds
   * - M2
     - Each run's cut at its net's spacing (4.0 um from the track) opens the track between two double-spaced runs
       with one free track between them (``marina_trg``, feed at 848.3 um and ring tap at 855.1 um leave 851.7 um
       free over 14 um), and the router keeps only the layer's 1.6 um to a fixed wire, whatever its rule.
     - minor
     - Such a gap keeps a strip of blockage 1.6 um from both wires, less any other run's cut. The report widens
       fixed tree wires by the layer's spacing only.
     - ``make tree-layers`` on every build of run 34
   * - M3
     - The tree's rule gives 0.6 um of spacing on met4, not the 1.24 um that the section stated (the tree
       builder's rule), and ``marina_trg`` has 1,908 um of signal met4 at a 0.93 um edge gap beside tree met4.
     - minor
     - The section gives 0.6 um.
     - ``make tree-coupling`` (nearest signal wire on met4 and its coupling)
   * - M4
     - The derivative's ``u_group2`` ring tap run is 13.5 um long, under two cells, so it is neither laid nor cut
       out, and its track lies inside the feeds' blockages. The Tree rows section and this one also gave
       different thresholds.
     - minor
     - Runs longer than one global-route cell are laid and cut out. One threshold is stated.
     - ``make tree-layers`` on the derivative's builds of run 34
   * - M5
     - The displaced write-data nets cannot all take spare met5 tracks beside their rows. None of the derivative's
       spare tracks lies over the middle macro row, where 20 of its 36 such nets ran, so they must go through the
       row gaps, with 146 to 264 um more met4 each.
     - minor
     - The section says so. The flat timing report times the ``sample_out`` paths on the new routes.
     - ``make flat-report`` and sign-off's timing on both tops' release builds (run 34)
   * - M6
     - ``make tree-blockage-case`` takes out every blockage beside one run, which a check for any blockage at all
       would also find.
     - minor
     - A second copy narrows one blockage by a track on its far side, which only the report's stretch test finds.
     - ``make tree-blockage-case``
   * - N1
     - Counting a coupling twice on the late side and not at all on the early side is not a bound. A partition net
       driven by a buf_2 (25 fF to ground, 20 fF of coupling, an inv_1 load) reached its receiver's output at
       1.838 ns in ngspice with a clkbuf_8 aggressor switching against it at the worst moment, against 1.742 ns
       with the coupling counted twice. An aggressor switching with it gave 1.389 ns against 1.469 ns with the
       coupling left out, 0.08 ns past the early side, more than the 50 ps of hold uncertainty.
     - serious
     - A coupling in the victim's window counts three times on the late side and minus once on the early side
       (1.871 ns and 1.329 ns in the same case). The timing tool reads no negative capacitance, so the early file
       takes the coupling off the net's grounded capacitance, never below zero, and the report counts the nets
       where it could not.
     - ``make crosstalk`` on the 3.1 release build and on every build of release 3.2
   * - N2
     - The switching window opened at the net's earliest arrival, its 50% point, and missed the first part of the
       ramp. On the same net the victim's 20% point lies at 1.320 ns and its 50% point at 1.486 ns, while an
       aggressor launched at 0.90 ns finished by 1.16 ns. The coupling counted once, yet the receiver moved from
       1.609 to 1.714 ns.
     - serious
     - Windows open at the earliest arrival less the whole ramp (the 20 to 80% slew divided by 0.6) and close at
       the latest arrival plus the whole ramp.
     - ``make crosstalk``
   * - N3
     - The pulse of the RMS current took the driver's slew at the timing load, where coupling counts once, but its
       charge counted the coupling twice. ``capture_bus_298_0`` (buf_12, 569 fF so counted) read 1.32 mA on its
       0.14 um met2 pin wire at ff against 0.854 mA, and 638 capture-bus stages failed, where ngspice with the same
       charge gave 0.674 mA.
     - serious
     - The slew is timed at the load whose charge is counted, with the coupling grounded twice. The stage then
       reads 0.928 mA on the fastest (falling) slew, still over, so the check keeps that item.
     - ``make wire-current``
   * - N4
     - The glitch bound took only the driver's holding resistance. A top reset net (buf_12, 1.21 kohm) has 732 ohm
       of wire ahead of the node that carries 55 of its 56 fF of coupling, beside a ``RESET_B`` pin. The bound gave
       0.451 V, and ngspice 0.499 V.
     - minor
     - The victim's resistance is its driver's plus the net's whole wire resistance (0.619 V in this case).
     - ``make glitch``
   * - N5
     - The thresholds were swept at ss only, and the section did not say how they serve ff. Taken as a fraction of
       the supply, a clock pin's 0.736 V at ss (46%) would allow 0.90 V at ff, where the pin switches at 0.752 V.
     - minor
     - Each corner has its own sweep, and its peaks are judged against its thresholds in volts. The sweeps then
       showed that ss volts would not serve ff either: the SRAM's clock pin switches at 0.80 V rising at ss and
       at 0.68 V at ff.
     - ``make glitch``
   * - N6
     - Currents were under-counted at the partition's edge. The partition's walk saw 6.8 fF on ``term_out[0]``,
       where the top adds 42.6 fF of wire (24.5 fF of it coupling) and a clkbuf_4 pin. At the top, a partition input
       pin counted its internal coupling once (19.5 fF of the 94.9 fF on ``clk``), and a net driven from a port had no
       driver slew.
     - minor
     - The partition loads each output pin with the largest top net on it over both tops and the four instances,
       a top adds the partition's coupling at each input pin once more, and a port's net takes the slew of the
       constraints' driving cell.
     - ``make wire-current``
