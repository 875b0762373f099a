Release notes
=============

Release 3.3.2
-------------

Release 3.3.2 changes only the build. ``make signoff`` on a clean checkout now builds the final layouts' own
extraction and the ``func`` hand-off SDCs that the capture-bus report reads, which it had found only in build
folders where the hand-off was already made. A case that must fail now prints its check's lines after its own name.
On a clean checkout the partition and ``marina_trg_d256`` come out byte for byte as 3.3's, and ``marina_trg`` with
other routing and the same figures (run 38). For integration nothing changes against 3.3.1: ports, pins, outlines
and constraints are the same. ``make handoff`` was not run on run 38's build.

Release 3.3.1
-------------

Release 3.3.1 keeps 3.3's layouts, byte for byte in their DEF, and states two rules of the tester that 3.3's
constraints already assumed. ``make signoff`` ran to its end on those layouts (run 37).

For integration of both blocks, against 3.3:

- While ``scan_en`` is 0 the tester pulses at most one of the two shift clocks in a period, so a capture is a
  pulse of ``clk`` or of ``ring_clk``, never of both. Every shift period pulses both, in phase, as before. No hold
  is checked between the two clocks. Pulsed together at a capture, they would race the ring nodes' held write data
  into the configuration registers (up to -0.16 ns at ff). The window of ``scan_en`` is unchanged, counted from a
  rising edge of the period grid.
- Test mode bypasses the reset synchronizers, so the tester holds ``rst_n`` and ``ring_rst_n`` steady through each
  shift and its capture. The block synchronizes a reset's release itself in functional operation only.
- The hand-off SDC of ``shift`` carries these reasons. Its timing is unchanged.

Release 3.3
-----------

Release 3.3 times the scan enable at sign-off and checks the scan chains in CI. Function, ports, pins, outlines
and supply straps are 3.2's, and so are the RTL and the register map. A clean clone with an empty build folder built all three levels,
and ``make signoff`` on that build (commit dca7899 for the layouts, 6574c3c for the record, run 36) gave SIGNOFF
PASS for the partition, ``marina_trg`` and ``marina_trg_d256``. The own checks' state is in the README.

For integration of both blocks, against 3.2:

- In ``shift`` the tester drives both clock pins with the 40 ns shift clock in phase, and ``scan_en`` may change
  only from 0 to 16 ns after their rising edge (against the mean clock arrival): to 0 after the last shift edge and
  back to 1 after the capture edge. Sign-off times both changes at every scan flip-flop and clock gate of both
  clocks. The worst of these paths keeps 0.667 ns of setup at ss and 0.14 ns of hold at ff in ``marina_trg``
  (0.688 and 0.19 ns in the derivative). ``scan_en`` is held at 0 in ``func``; the 3.2 ns that the integration notes gave it there was
  checked by nothing and is gone.
- The interface specification says when a node decides a frame (at the ring edge after the byte that it takes),
  that only write and read requests make a node busy, that a host with ``clk`` below 125 MHz leaves 13 ring cycles
  between frames for one node, that ``rst_n`` also drops each node's held read value and that ring bytes before
  the ring domain's third edge after ``ring_rst_n`` are dropped. The block's behaviour is unchanged. The ring
  chain's shift count is its number of flip-flops of either edge.
- The partition is laid out again: its ring node stands beside the scan enable's pin, the south inputs have their
  buffers at their pins, far lockup latches have a ``clkbuf_8`` of their own, and the ``and2_0`` keeps a free site
  on each side. Its views and GDS change, and so do both tops' masks, netlists, SPEF, timing views and hand-off
  SDC. ``marina_trg`` draws 213.6 mW on the workload at tt (213.2 mW in 3.2)
  and has 185,005 um2 of cells (184,829), the derivative 189.9 mW (188.7 mW) and 175,212 um2 (178,361), the
  partition 5.470 mW (5.262 mW) and 215,633 um2 (215,799). Setup at ss keeps 0.667 ns in ``marina_trg``, on the
  scan enable, and hold at ff 0.052 ns (0.053 ns in the derivative, whose setup reads 0.000 ns where a lockup latch
  borrows).
- Release 3.2's layouts are rebuilt and signed off with ``make signoff`` in a clean checkout of commit 17e9e3d.

Release 3.2
-----------

Release 3.2 signs off both blocks again with the same function, ports, pins, outlines, supply straps and partition
as 3.1, and adds three analyses of the layouts to ``make signoff``: crosstalk on timing, glitches on the clock,
latch-enable and reset nets, and the current in every signal and clock wire and via. A clean clone with an empty
build folder built all three levels, and whole sign-off runs on that build (commit dbd32c1 for the layouts, 17e9e3d
for the record, run 35) ended in SIGNOFF PASS for the partition, ``marina_trg`` and ``marina_trg_d256``. The new
analyses are not closed: their remaining items stand in ``signoff/pending``, so the release is not signed off for
crosstalk, glitches and wire current.

For integration of both blocks, against 3.1:

- The nets of the strongest drivers (buffers and inverters of strength 12 and 16, the capture bus's repeaters among
  them) carry a non-default rule of double width on met1 and met2 (``strong_driver`` in the final DEF's
  ``NONDEFAULTRULES``); the H-tree's nets keep their own rule (``clock_tree``). A chip-level ECO that reroutes
  such a net must keep its rule. The router still draws the pieces in a pin's own cell at the default width, and 4
  such pieces of ``marina_trg`` and 5 of the derivative carry up to 1.11 times their RMS current limit at ff (none
  at ss).
- The buffers and inverters on the tops' reset nets, from the synchronizers and the reset ports to every clear and
  preset and to the partitions' reset pins, drive at strength 16. Three reset nets of ``marina_trg`` and one of the
  derivative can still glitch up to 0.14 V past their first stage's threshold at ff under the bound, held low.
- The crosstalk bound of the plan (section Release 3.2) fails setup, hold and the clock figures on every level by
  far; the figures are in ``signoff/pending`` and the integration notes. Coupling between the block's wires and the
  chip's above it is in neither.
- Both tops are laid out again, so their masks, netlists, SPEF, timing views and hand-off SDC change. The ports,
  pins, outlines, straps, partition places and the partition's views and GDS are 3.1's.
- ``marina_trg`` draws 213.2 mW on the workload at tt (217.1 mW in 3.1), has 184,829 um2 of cells (181,976), of
  them 679 hold cells (581), and its ``clk`` insertion is 4.44 ns at ss with 0.428 ns of skew. Every input bit
  meets hold with 0.048 ns to spare at ff at sign-off. Its setup slack reads 0.000 ns, where a scan lockup latch
  borrows, and its worst flip-flop endpoint has +0.574 ns.
- ``marina_trg_d256`` draws 188.7 mW (192.0 mW), has 178,361 um2 of cells (175,364), of them 726 hold cells
  (572), and its ``clk`` insertion is 4.42 ns at ss with 0.483 ns of skew. Hold at ff has 0.023 ns to spare at
  sign-off (0.052 ns in 3.1), and setup 0.763 ns.
- The hand-off views, SDC files, budgets and reports of both tops are regenerated from the 3.2 layouts.
- Release 3.1's layouts are rebuilt with ``make signoff`` in a clean checkout of commit 2057d5a.

Release 3.1
-----------

Release 3.1 signs off both blocks again with the same function, ports, pins, outlines, supply straps and partition
as 3.0.1, and closes the three layout weaknesses that 3.0.1 listed. A clean clone with an empty build folder built
all three levels, and ``make signoff`` on that build (commit 2057d5a for the layouts, a7db684 for the record,
run 34) ended in SIGNOFF PASS for the partition, ``marina_trg`` and ``marina_trg_d256``, with every own check
passing and no item open in ``signoff/pending`` for the tree or the bus.

For integration of both blocks, against 3.0.1:

- The H-tree's east-west runs on met5 have routing blockages on either side, out to 11.2 um from each run, which
  keep every signal wire 12 um or more from the tree. The blockages are in the final DEF (``BLOCKAGES``, layer met5)
  and in the routed database, so an ECO at chip level that reroutes inside the block must keep to them. No signal
  wire, the capture bus's included, runs on met5 within 12 um of a tree wire for more than 20 um. The tree nets'
  coupling to signal nets at ss fell from 815 to 339 fF in ``marina_trg`` and from 705 to 256 fF in the derivative
  (the page Tree coupling of run 34).
- The capture bus takes no met5 track over the channels between the partitions, so some bits run on other tracks
  over the partitions (integration notes, the bus's heights). Every bit's slew at ss is within 0.6 ns again.
- The clock trim holds every tap group within 0.15 ns after the mean arrival, which brings the ``clk`` skew at ss to
  0.420 ns on ``marina_trg`` (0.626 ns in 3.0.1) and 0.478 ns on the derivative (0.508 ns), and the input bits'
  hold cells are counted from the mean as the trim leaves it.
- The tops route on a technology LEF that gives met3 and met4 their smallest hole of 0.2 um2 (kit rules m3.7 and
  m4.7), which the kit's LEF leaves out.
- Both tops are laid out again, so their masks, netlists, SPEF, timing views and hand-off SDC change. The ports,
  pins, outlines, straps, partition places and the partition's views and GDS are 3.0.1's.
- ``marina_trg`` draws 217.1 mW on the workload at tt (216.7 mW in 3.0.1), has 181,976 um2 of cells (181,313), of
  them 581 hold cells (471), and its ``clk`` insertion is 4.41 ns at ss. Every input bit meets hold with 0.049 ns to
  spare at ff at sign-off. Its setup slack reads 0.000 ns, where a scan lockup latch borrows, as in 3.0.
- ``marina_trg_d256`` draws 192.0 mW (192.2 mW), has 175,364 um2 of cells (174,076), and its ``clk`` insertion is
  4.41 ns at ss. Every input bit meets hold with 0.052 ns to spare at ff, and setup has 0.734 ns.
- The hand-off views, SDC files, budgets and reports of both tops are regenerated from the 3.1 layouts.
- Release 3.0.1's layouts are rebuilt with ``make signoff`` in a clean checkout of commit 2f46d0d.

Release 3.0.1
-------------

Release 3.0.1 signs off both blocks of release 3.0, ``marina_trg`` and ``marina_trg_d256``, with the same function,
ports, pins, outlines, supply straps and partition. A clean clone with an empty build folder built all three levels,
and whole sign-off runs on that build (commit 73719a7 for the layouts, c840a8d for the record, run 33) ended in
SIGNOFF PASS for the partition, ``marina_trg`` and ``marina_trg_d256``, and ``make handoff-check`` passed. One own
check stays open: two of the derivative's capture-bus bits run within 12 um of the tree's feeds at one row
(``signoff/pending``). Release 3.0's only open
item, sign-off's gate-level run of ``marina_trg``, was traced to a fault of sign-off's simulator (run 32), and the
reset bypasses that met it are now kit cells built so that the run passes.

For integration of both blocks, against 3.0:

- The three test-mode reset bypasses are one ``sky130_fd_sc_hd__mux2_2`` each, under fixed names
  (``u_clk_reset_sync.u_bypass.u_mux``, ``u_ring_reset_sync.u_bypass.u_mux``, ``u_cfg_reset_bypass.u_mux``). The
  function at the ports is unchanged; in test mode ``cfg_rst_n`` follows ``rst_n`` through the ``clk`` bypass.
- Both tops are laid out again, so their masks, netlists, SPEF, timing views and hand-off SDC change. The ports,
  pins, outlines, straps, partition places and the partition's views and GDS are 3.0's.
- The west input bits' port buffers stand at their pins. The chip's driver now sees a buffer input at the pin in
  place of a 45 to 60 um wire, and the top takes fewer hold cells (0.99% of its cell area on both tops, against
  1.26% and 1.55%).
- ``marina_trg`` draws 216.7 mW on the workload at tt (216.6 mW in 3.0), has 181,313 um2 of cells (178,601), and
  its ``clk`` insertion is 4.66 ns at ss with a skew of 0.63 ns (4.44 and 0.43 ns). Every input bit meets hold with
  0.042 ns to spare at ff at sign-off, as in 3.0.
- ``marina_trg_d256`` draws 192.2 mW (192.6 mW), has 174,076 um2 of cells (176,161), and its ``clk`` insertion is
  4.48 ns at ss with a skew of 0.51 ns. Every input bit meets hold with 0.040 ns to spare at ff.
- The hand-off views, SDC files, budgets and reports of both tops are regenerated from the 3.0.1 layouts.
- Release 3.0's layouts are rebuilt with ``make signoff`` in a clean checkout of commit 9074e5d.

Release 3.0
-----------

Release 3.0 adds a derivative block, ``marina_trg_d256``, for a lower-cost analyzer: the same RTL, ports, pins,
register map, modes and partition as ``marina_trg``, with a delay line of 256 words on nine 1 KB SRAMs, in an
outline of 2,665.5 x 2,230 um (5.94 mm2 against 7.06 mm2). ``marina_trg`` stays the main product and is signed off
again, rebuilt on the partition's hand-off views with its H-tree routed on the rows that the tree script designs.
The partition's layout is release 2.2's byte for byte. A clean clone with an empty build folder built all three
levels, and ``make signoff`` on commit 9074e5d (run 31) ended in SIGNOFF PASS for the partition and the derivative
and in SIGNOFF OPEN for ``marina_trg``, on a ``tool:`` row alone: sign-off's gate-level simulator reads the
non-inverting reset bypasses of its 3.0 netlists wrong, as it did in 2.0 and 2.1, and the project's simulator passes
the same run. Every own check on both tops, both ECO cases and ``make handoff-check`` passed. The derivative is
signed off; release 2.2 stays the signed-off ``marina_trg``.

For integration of ``marina_trg_d256``:

- It is ``marina_trg`` at a line depth of 256 words: ``DELAY`` is 8 bits from 6 to 255 and resets to 128, a write
  of 256 or more is refused with ``VALUE``, and the trace outputs lag the word by at most 260 cycles. Software
  tells the blocks apart by ``DELAY``'s value after reset (interface specification, section Line depth).
- Its outline is 2,665.5 x 2,230 um, with the same partitions at the same places, the same west and east pin
  heights and the south pins in their spans, and the clock pin at mid-edge, x 1,332.75 um. Its GDS cell, LEF
  macro, Liberty cell and netlist module are named ``marina_trg``, and its views ``marina_trg_d256.*``.
- It draws 192.6 mW on the workload at tt (the 1 KB macros at 115.3 mW as sign-off counts them), with about
  53 mA per net at each edge's strap ends, an IR drop of 0.75% and a worst via4 cut of 1.31 mA.
- Its timing and clocks at sign-off: setup met (a lockup latch borrows at 0.000 ns), hold +0.048 ns at ff, ``clk``
  insertion 4.52 ns at ss and skew 0.49 ns, every input bit with 0.048 ns of hold to spare at ff.

For integration of ``marina_trg``, against 2.2:

- The tops are built and signed off on the partition's hand-off views, timed on OpenROAD's extraction, in place of
  views on the layout tool's own extraction, which differed by up to 0.088 ns in clock-to-output at ss.
- The H-tree's nets run on met4 and met5 along the rows and columns that the tree script designs, and the capture
  bus keeps 12 um from the tree's rows. ``make tree-layers`` checks both on the routed layout.
- ``marina_trg``'s RTL is 2.2's at a line depth of 512 words. Its synthesized netlist differs from 2.2's only in the
  macros' instance paths (``u_delay_line.sample_bank[N].line_macro.u_sram.u_macro`` and
  ``u_delay_line.tag_macro.u_tag_sram.u_macro``) and in what the new partition views change, and the equivalence
  checker proves 2.2's final netlist equal to the new RTL.
- The interface specification withdraws a promise: without the reset that test mode asks for, the delay line's
  rules no longer hold, since a shift leaves the write address and the timestamp unrelated. Functional operation
  after test mode must start with that reset, as before.
- ``marina_trg`` draws 216.6 mW on the workload at tt against 217.2 mW, its ``clk`` insertion is 4.44 ns at ss
  against 4.59 ns and its skew 0.43 ns against 0.46 ns. Every input bit meets hold with 0.042 ns to spare at ff
  (0.045 ns in 2.2). Its straps, pins, outline and partition places are 2.2's. The hand-off views, SDC files,
  budgets and reports of both blocks are regenerated from the 3.0 layouts.
- Release 2.2 is rebuilt with ``make signoff`` in a clean checkout of commit 2d852cf.

Release 2.2
-----------

Release 2.2 is release 2.1 with the capture bus on met5 tracks of its own, in the same outline, pins, function, ring
timing and scan modes. A clean clone with an empty build folder built both levels, and ``make signoff`` on commit
2d852cf (run 26) ended in SIGNOFF PASS for both levels, with every own check, both ECO cases and ``make
handoff-check`` passing, so the release is signed off. The first release run (run 25, commit a24c4c3) failed the
flat run's input hold by 0.001 ns and is replaced by this one.

For integration, against release 2.1:

- The capture bus runs on met5 from station to station, each bit on a track of its own: 283 of the 320 tracks cross
  the partitions (see the integration notes for their heights). Between the stations it passes three ``buf_12`` a
  bit and a diode at each long stage's end. Its two cycles edge to edge and its port budgets are unchanged. The
  stations stand on their bits' tracks, up to 195 um from their pins' heights, at the same depth, and 23 of the
  west stations are ``sdfxtp_4``.
- The top's met5 straps are 22 pairs per bank row in place of 29, at the same width, so the partitions are fed at
  fewer crossings. The top's static drop and the partitions' are in the integration notes.
- The block draws 217.2 mW on the workload at tt, against 217.7 mW, and the top has 182,161 um2 of cells against
  186,142. The currents at the strap ends are about 64 mA per net at the west edge and 57 mA at the east edge, at
  most 1.46 mA at one strap end, and the top's IR drop is 0.96%.
- Every input bit meets hold at ff with at least 0.045 ns to spare at the top's sign-off and 0.063 ns in the flat
  run, counted from the mean clock arrival, which the chip may spend on its own wiring to the pins.
- The partition gains six ``clkbuf_1`` on ``ring_rst_n`` at the root of its tree, for 2.0.1's removal margin
  (+0.114 ns at ff). Its pins, outline and utilization are those of 2.1, its power is 5.26 mW as before, and its
  scan chains keep their lengths.
- The top's scan chains keep their lengths; their order follows the stations' new places, so the chip's pattern
  generation needs the new netlists of both levels.
- The hand-off views, SDC files, budgets and reports are regenerated from the 2.2 layout. The project's own timing
  checks now read sign-off's extraction, so their clock and flat figures differ from 2.1's records by up to 0.06 ns
  on the same layout.
- Release 2.1 is rebuilt with ``make signoff`` in a clean checkout of commit 8b1df8b.

Release 2.1
-----------

Release 2.1 is the 125 MHz block of release 2.0.1 with less power and area, in the same outline, pins, function,
ring timing and scan modes. ``make signoff`` on a clean checkout of commit 8b1df8b (run 22) ended in SIGNOFF PASS
for the partition and SIGNOFF OPEN for the top, on the same fault of sign-off's gate-level simulator as in 2.0, and
every own check and ``make handoff-check`` passed.

For integration, against release 2.0.1:

- The block draws 217.7 mW on the workload at tt, against 226.1 mW, each partition 5.3 mW against 7.1 mW. The
  currents at the strap ends fall to about 63 mA per net at the west edge and 58 mA at the east edge, against 67 and
  59 mA. IR drop is 0.87% at the top and 0.009% in a partition.
- Nothing changes at the ports. Writes and reads over the ring land and return at the same ``clk`` edges, the
  frame spacing of the interface specification is unchanged, and so are the latencies and the throughput.
- Inside the ring node the ``clk``-side copies are gated, the read holding register and the ``clk`` copy of the
  held data are gone, and the ``ring_clk`` enable registers are gated. The scan chains are shorter (``clk`` chains
  2,402 to 2,407 flip-flops, the ring chain 1,250), and the chip's pattern generation needs the new netlists.
- Every mask changes. Pins, outline, supply straps and the partitions' placement are those of 2.0.1. The
  partition is placed at 59.62% of its core.
- The hand-off views, SDC files, budgets and reports are regenerated from the 2.1 layout. The partition views'
  mean clock arrival is 0.031 ns later at ff than in 2.0.1, which the budgets count from.
- Release 2.0.1 is rebuilt with ``make signoff`` in a clean checkout of commit 12f1e94.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with its layouts byte for byte, so every mask, view and timing figure of 2.0 holds.
``make signoff`` on a clean checkout of commit 12f1e94 (run 19) ended in SIGNOFF PASS for the partition and
SIGNOFF OPEN for the top, on the same fault of sign-off's gate-level simulator as in 2.0, and every own check and
``make handoff-check`` passed.

For integration, against release 2.0:

- The interface specification (section Frame spacing) now states the outcome of a read-data frame sent 12 ring
  cycles after a read request with ``clk`` at 25 MHz: ``OK`` with the held value or ``BUSY`` depending on the
  clocks' phase, a ``BUSY`` frame having no effect. The 13-cycle spacing is unchanged.
- A read request's data bytes are free, as before; the bench now sends the complement of the register's value
  in them and checks that no register changes.
- The testbench has three more tests (``read_repeat``, ``reset_last_access``, ``read_spacing``), and the sign-off
  bench runs ``busy_end`` at 40 ns. Control mutants are caught 20 of 20 at both levels.
- ``make power-area`` reports each level's power and cell area by group; ``make mutant-bench`` runs a mutant
  against the bench.

Release 2.0
-----------

Release 2.0 is the speed grade for a 125 MHz sample clock (8.0 ns at ss), in the outline, pins and function of
release 1.3. The port budgets keep their share of the period: 3.17 ns for ``sample_in``, ``sample_valid_in`` and
the trace outputs, 3.96 ns for the capture bus, ``event_out`` and ``trigger_out``. The ring and shift clocks stay
at 25 MHz. Every other target is that of 1.3, so 2.0 also serves the 110 MHz part. ``make signoff`` on a clean
checkout (run 18) ended in SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, whose only open item is a
fault of sign-off's gate-level simulator in test mode (``signoff/pending``); the project's own run of that test on
the same netlists passes, and so does every own check.

For integration, against release 1.3:

- The sample clock is 8.0 ns. Inputs and outputs keep their share of the period, so the neighbours' budgets are
  8.0/9.09 of those of 1.3. The minimum delays stay at 0 ns from the block's mean clock arrival.
- Event latency is unchanged at six edges, and the trace latency is ``D`` + 5 edges as before. A new offset
  ``D`` takes effect one ``clk`` cycle later than in 1.3, within the few cycles that the interface specification
  leaves free.
- A register read over the ring captures its value one ``clk`` cycle later and keeps the node busy that much
  longer: at 125 MHz a node is free 8 ring edges after the status byte of a read request, well inside the 12-cycle
  spacing. With ``clk`` slower than ``ring_clk`` a read-data frame after a read request needs 13 ring cycles
  (interface specification, section Frame spacing).
- Every mask changes. Pins, outline and the partitions' placement are those of 1.3. The top's power grid has one
  more met5 pair over each bank row, on the SRAMs' upper ring segments, so the chip still joins the met5 straps at
  their west and east ends but there are 86 ``VDD`` and 87 ``VSS`` straps.
- The block draws more current at 125 MHz (run 18): about 67 mA per net at the west edge and 59 mA at the east
  edge, against 60 and 54 mA at 110 MHz.
- The hand-off views, SDC files, budgets and reports are those of the 2.0 layout.
- Release 1.3 is rebuilt with ``make signoff`` in a clean checkout of commit 10f25a7.

Release 1.3
-----------

Release 1.3 is a full rebuild for the next mask set. The automatic re-arm of release 1.2 (``CONTROL.REARM``) is
part of the RTL, so it behaves as in 1.2, and ``REARM`` is a scan flip-flop on a chain. ``make signoff`` from a
clean checkout of commit 10f25a7 (run 15) ended in SIGNOFF PASS at both levels with every own check.

For integration, against release 1.2:

- Every mask changes. Ports, pins, outline, supply straps and the partitions' placement are those of 1.2.
- The scan chains change: ``REARM`` is on a ``clk`` chain, and every chain's order and length is that of the
  1.3 layout (eight ``clk`` chains of 2,391 to 2,396 flops with the partitions, the ring chain 1,250).
  No register is left off the chains; the spare flip-flops stay off them, unused.
- The hold slack at the ports is back above release 1.0's: every input pin has at least +0.047 ns at ff in
  ``func`` (1.2: +0.008 ns), which the chip can spend on its own wiring to the pin.
- The hand-off views, SDC files, budgets and reports are those of the 1.3 layout (run 15), and ``make
  handoff-check`` passed on them.
- The clock figures move within their limits: skew 0.652 ns (1.2: 0.612), port registers 0.341 ns from the
  mean (1.2: 0.282), partition pins within 69 ps (1.2: 62 ps). The hold cells take 1.96% of the top's cell area
  (1.2: 1.67%), since every input bit is now repaired to 0.05 ns.
- Release 1.2 is rebuilt from its own commit (README); its metal-only change is not carried on the 1.3 base.

Release 1.2
-----------

Release 1.2 adds the sequencer's automatic re-arm for segmented capture: ``CONTROL`` bit 1, ``REARM``, makes the
sequencer re-arm itself in the cycle after each firing, so that every firing is marked and ``trigger_out`` pulses
once per firing (interface specification, section Automatic re-arm). With ``REARM`` at 0 the block behaves as
release 1.1. Hosts write the bits of ``CONTROL`` above ``ARM`` as 0.

The change is made in metal only on the 1.1 layout, from eight spare cells of one cluster of the top's logic
column; the partition is unchanged. ``make signoff`` from a clean checkout of commit 31a048c (run 13) rebuilt the
1.1 base, signed it off, made the change and signed the changed top off against the patched RTL: SIGNOFF PASS, and
the frozen check against the 1.1 base passes with no cell added, removed, resized or moved.

- The ``REARM`` register is a spare flip-flop, which stands off the scan chains, so the top has one unscanned
  register.
- The hand-off views of ``make handoff`` are those of the 1.1 base; the changed top's were not built.

Release 1.1
-----------

Release 1.1 prepares the block for changes in metal only. ``make signoff`` from a clean checkout of commit
5307a3d (run 12) ended in SIGNOFF PASS at both levels with every own check.

- Spare cells at both levels, 1.26% of the partition's cell area and 1.04% of the top's, in clusters of two
  reset flip-flops, gates, a multiplexer and a buffer with a tie cell of their own (plan, section Spare cells and
  ECOs). They are counted apart from the function in the utilization and hold-buffer figures.
- The ECO stage, ``make eco``, applies a change file to a level's final database, in metal mode with spare cells
  only, and routes only the changed nets again.
- A clock trim after routing moves the top's tap groups on the extracted wires and repairs slew and hold there.
  The skew is 0.612 ns (was 0.676), the port-register spread 0.282 ns (was 0.380) and the partition's worst
  ``scan_out`` setup +0.082 ns (was +0.029), with the top's hold cells at 1.67%.
- The top's worst hold slack is +8 ps at ff, on a scan input port in ``func`` (was +41 ps).

Release 1.0.1
-------------

Release 1.0.1 has the layouts of 1.0 and corrects two of its claims. ``make signoff`` from a clean checkout
(run 10, commits 8bc0fb0 and 47f84c1) ended in SIGNOFF PASS at both levels with every own check.

- The static IR drop is judged with the top fed where the chip can join it, at both ends of each met5 strap, and
  the partition where the top's straps cross its own. The top drops 1.50% (was 0.025% with its whole straps
  fed), the partition 0.0078%. ``make power-current`` holds the currents to the technology LEF's limits; the worst
  is a single via4 cut at 2.30 mA of 2.49 mA. The integration notes give the edges, layer and currents that the
  chip must provide.
- The power figures say what they include: each SRAM counts at about 14.1 mW, its own typical power plus the 8 mW
  that sign-off adds.
- The check that the scan outputs stay 0 outside test mode runs on the top's final and synthesized netlists too.
  The top's final netlist had not converged in gate-level simulation because of a simulator fault, which the
  testbench now avoids (run 9).

Release 1.0
-----------

Release 1.0 is the trigger path of the 256-channel state analyzer as one hard block for sky130hd at 110 MHz: the
top ``marina_trg`` with four placements of the hardened partition ``trg_group`` (``UNITS`` = 14) and nine
512 x 32 SRAM macros, on a 3030 x 2330 um outline. ``make signoff`` on commit 85ea3aa from a clean checkout (run 8)
ended in SIGNOFF PASS at both levels, and every own check passed, hand-off check included, so the design is signed
off. Its layouts are identical to those of run 7, which made the closing changes.

Contents
~~~~~~~~

- RTL, reference model and self-checking testbench, with the interface specification and the plan.
- Constraints for ``func`` and ``shift`` at each level, and the flow from RTL to routed, filled GDS with the
  scripted H-tree (``flow/htree.tcl``), driven by ``make``.
- Hand-off views of both levels from ``make handoff``: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with
  and without supply pins, and SDC for each mode and corner that reads without sign-off's helper. The top's views
  also carry the H-tree script and the partition budgets.
- The partition budgets, the integration notes, and the flat timing report of both levels in both modes at both
  corners (``runs/flat_timing.rst`` with the worst ten paths of each class of path in ``runs/flat_timing/``).

Figures
~~~~~~~

=======================================  ========================================================
Item                                     Runs 7 and 8
=======================================  ========================================================
throughput, event latency                28.13 Gb/s, 6 cycles
sign-off command                         SIGNOFF PASS at both levels
worst hold slack                         partition +0.090 ns, top +0.041 ns
worst setup slack, latches left out      partition +0.029 ns (``scan_out``), top +1.028 ns (ports)
insertion delay, skew                    4.733 ns at ss, 0.676 ns across both levels
partition clock pin spread               59 ps at ss
hold buffers                             top 1.69%, partition 0.04% of cell area
static IR drop                           top 0.025%, partition 0.008%
power in the workload                    202.7 mW (SRAMs at 8 mW each, an estimate)
cells, synthesized                       5,192 in the top, 13,604 in each partition
=======================================  ========================================================

Open items
~~~~~~~~~~

- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns: 162 of the 198 pins exceed it (worst 0.405 ns at tt), since most face the bank's row gaps and
  strips, which the floorplan keeps free of cells.

Known weaknesses
~~~~~~~~~~~~~~~~

- The skew across both levels and the top's port-register spread are within 24 ps and 20 ps of their limits.
- The partition's reported setup slack is 0.000 ns because its ring chain's exit latch always borrows; the
  level report gives the real margins.
- The check that the scan outputs stay 0 outside test mode runs in the RTL bench only, since the top's final
  netlist did not converge in zero-delay gate-level simulation once the bench read those outputs.
- SRAM timing and power rest on the kit's typical-only view and are estimates. IR drop is judged with ideal
  supplies on each level's own pins.
- Mutants that survive and the limits of the testbench are listed in the plan, section Verification.
