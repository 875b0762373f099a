# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 125 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

The design is built as two blocks from one RTL and one flow. `marina_trg`, the main product, holds a delay line of
512 words on nine 512x32 SRAMs in 3030 x 2330 um. `marina_trg_d256`, the derivative for a lower-cost analyzer,
holds 256 words on nine 256x32 SRAMs in 2665.5 x 2230 um (`TRG_LINE_DEPTH=256`). Both use the same hardened
partition and are the same at their ports, in their registers and in both modes, but for the offset range
(interface specification, section Line depth).

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed `marina_trg` of release 3.3 (run 36), whose layout release 3.3.1 keeps and from which
the clean build of release 3.3.2 differs only in its routing (run 38), drawn by
`flow/layout_image.py` from its DEF (registers orange, logic blue, clock cells red, macros and partitions grey). It
is a generated file, as is the derivative's (`doc/images/marina_trg_d256_routed.png`); `make` draws both at full
size as `build/LEVEL/9_final.png`.

## Status

**Release 3.3.2** (run 38) mends `make signoff` on a clean checkout, which failed on release 3.3.1 in one own check:
the bus report reads the final layouts' own extraction and each top's `func` hand-off SDCs, which only `make
views` and `make handoff` had built, so it could not run in an empty build folder. `make signoff` now builds them
ahead of the checks, and every case that must fail prints its check's lines after its own name, so that a line of
the run that starts with `FAIL` or `Error` is a failure. On another machine, a clean checkout of 8a9c1ec with an
empty build folder failed in that check, and `make signoff` on a29f5c7 in that build, where no layout stage changed,
passed: SIGNOFF PASS for the partition, `marina_trg` and `marina_trg_d256`, the bench at both depths, and every own
check and both ECO cases, crosstalk, glitches and wire current with their items open. The partition and the
derivative came out byte for byte as release 3.3's. `marina_trg` differs from it in its routing, since the
router's time limit is wall time (known weaknesses), and gave the same sign-off, power, area, clock, hold-cell,
crosstalk, glitch and wire-current figures as run 37 to the digits in the table.

Release 3.3.1 (run 37) keeps the layouts of release 3.3, built from a clean clone of dca7899 in run 36, with
their final DEFs byte for byte, and states two rules of the tester that the `shift` constraints assume: a capture
pulses one of the two shift clocks, never both, so no hold is checked between them, and both resets stay steady
through a shift and its capture (integration notes, Scan and test). `make signoff` on commit 5a347d1 with that
build ran to its end: SIGNOFF PASS for the partition, `marina_trg` and `marina_trg_d256`, the partition's IR drop
with the derivative's feed points, the bench at both depths, and every own check and both ECO cases, crosstalk,
glitches and wire current with their items open in `signoff/pending`. A first run on 9dfa0fa had failed only the
crosstalk check's case, whose 0.3 pF of coupling no longer made the check fail on 3.3's partition (it now adds 1
pF). CI (`.ci/run`, empty `HOME`) passed on a clean clone of 9dfa0fa in 63 minutes; the later commits change the
crosstalk case, generated tables, pending rows' text and documents.

Release 3.3 timed the scan enable at sign-off: the `shift` constraints no longer hold `scan_en` by case analysis,
so sign-off times its change before and after a capture, setup and hold, at every scan flip-flop and clock gate of
both clocks, at ss and ff (plan, section Scan enable), and CI runs `make check-scan`, which holds every level's
stitched chains to the scan plan, with a case of three broken chains. The figures below come from run 37, on run
36's layouts.

Release 3.2's own checks stay as they were: crosstalk, glitches and wire current are judged on every level in
`make signoff`, and what they find is only partly closed, so **release 3.3.2 is not signed off for crosstalk,
glitches and wire current**: the items left stand in `signoff/pending` with their figures and attempts.

| Target | Limit | `marina_trg` | `marina_trg_d256` | Source | State |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS at every level | PASS | PASS (partition PASS) | `make signoff`, runs 37 and 38 | met |
| Setup, every mode and corner | no negative slack | +0.667 ns at ss (the scan enable into `u_group3`'s ring hop flops in `shift`; +0.726 ns in `func`), partition +0.326 ns | 0.000 ns at ss, a lockup latch that borrows | sign-off | met |
| Hold, every mode and corner | no negative slack | +0.052 ns at ff (partition +0.078 ns) | +0.053 ns | sign-off | met |
| Scan enable in `shift`, both changes, both clocks | no negative slack at every scan flip-flop and clock gate, ss and ff | setup +0.667 ns at ss, hold +0.14 ns at ff (3.2's layout: -5.14 ns); partition +2.31 and +0.36 ns | +0.688 and +0.19 ns | sign-off (`report_checks -from scan_en` on its sessions) | met |
| Crosstalk, flat and each level alone, both modes and corners | no negative slack and the clock targets kept under the bound (plan, section Release 3.2) | flat at ss setup -3.747 ns, hold -0.721 ns, `clk` skew 1.695 ns, taps 396 ps (3.2: -3.087 ns, -0.903 ns, 1.732 ns, 515 ps) | -3.769 ns, -1.152 ns, 1.711 ns, 413 ps (3.2: -3.015 ns, -0.751 ns, 1.636 ns, 421 ps) | `crosstalk` | open, every run (`signoff/pending`) |
| Glitches on clock, latch-enable and reset nets, every level | within the receiving pins' thresholds | partition: worst margin +0.142 V; top: two reset nets, worst -0.126 V at ff (3.2: three, -0.118 V) | two reset nets, -0.247 V (3.2: one, -0.137 V) | `glitch` | open for the tops (`signoff/pending`) |
| Current in signal and clock wires and vias, every level | within the technology LEF's limits, scaled to 100 C at ss | partition: none over; top: 2 pin wires of repair buffers at ff, up to 1.03 times their RMS limit (3.2: 4, up to 1.11) | one capture-bus stage, 1.01 times (3.2: 5) | `wire-current` | open for the tops (`signoff/pending`) |
| Flat timing of both levels, both modes and corners | no negative slack | worst hold +0.055 ns at ff (a scan path in the delay line), worst setup +0.259 ns at ss in `shift` | hold +0.075 ns at ff (an input bit), setup 0.000 ns (a lockup latch that borrows) | `check-flat` | met |
| Flat run's worst input hold at ff | back at 2.0.1's +0.059 ns (2.2) | +0.087 ns, `sample_in[116]` (3.2: +0.055) | +0.075 ns (`capture_in[274]`) | `check-flat` | met |
| Insertion delay | at most 7.0 ns | 4.269 ns at ss, 1.612 ns at ff | 4.265 ns, 1.594 ns | `check-clocks` | met |
| Skew across both levels | within 0.7 ns (3.1: 0.5 ns at ss) | `clk` 0.515 ns, `ring_clk` 0.590 ns at ss | 0.533 ns, 0.399 ns | `check-clocks` | met; 3.1's 0.5 ns missed (`signoff/pending`) |
| Port registers | 0.4 ns top, 0.25 ns partition | top 0.257 ns, partition 0.169 ns at ss | 0.235 ns, 0.169 ns | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | `clk` 62 ps at ss, 21 ps at ff; `ring_clk` 84 and 28 ps | 54 and 20 ps; 64 and 23 ps | `check-clocks` | met |
| Hold buffers | top at most 1.8% (2.2), under 2% | 1.64% (800 cells) | 1.20% (555) | `check-hold-buffers` | met |
| Throughput | at least 31.9 Gb/s | 31.98 Gb/s | 31.98 Gb/s | bench `workload` at 8.0 ns | met |
| Event latency | at most 8 cycles | 6 cycles | 6 cycles | bench `workload` | met |
| Outline | `marina_trg` frozen; derivative at most 6.25 mm2, 1.1:1 to 1.3:1 | 3030 x 2330 um (7.06 mm2) | 2665.5 x 2230 um (5.944 mm2, 1.195:1) | sign-off goals, `check-floorplan` | met |
| Channels between partitions | at most 30 um | 29.92 um | 29.92 um | `check-floorplan` | met |
| Top power on the workload, SRAMs as sign-off counts them | at most 210.0 mW (2.2, `marina_trg`) | 213.59 mW (3.2: 213.22) | 189.86 mW | sign-off, `power-area` | missed for `marina_trg` (`signoff/pending`) |
| Partition power on the workload | at most 5.262 mW (2.2) | 5.470 mW, 0.21 mW over, with the partition laid out again around the scan enable (3.2: 5.2625 mW) | the same partition | sign-off | missed by 0.21 mW (`signoff/pending`) |
| Top cell area | at most 175,000 um2 (2.2, `marina_trg`) | 185,005 um2 (3.2: 184,829) | 175,212 um2 | sign-off, `power-area` | missed for `marina_trg` (`signoff/pending`) |
| Capture bus on met5 between its stations | at least 80% of its wire | 95% | 95% | `bus-repeaters` | met |
| Capture bus repeaters | at most three a bit | 960, three a bit | 960, three a bit | `bus-repeaters` | met |
| Capture bus slew and load at ss | within the limits, slew within the plan's 0.6 ns | worst slew 0.534 ns of 0.75, load 33.3 of 102.5 fF (3.2: 0.524 ns) | 0.550 ns, 34.0 fF (0.530 ns) | `bus-repeaters`, sign-off | met |
| H-tree on its layers and rows, clear of signal wires | tree nets on met4 and met5, no signal wire within 12 um of a tree run | blockages beside all 19 laid runs, nearest signal wire 13.6 um | all 20 runs, 13.6 um | `tree-layers` | met |
| Tree nets' coupling to signal nets at ss | reported | 363 fF of 3,288 fF (3.2: 335 fF), largest aggressor 10.8 fF | 356 fF of 3,223 fF (279 fF), 14.1 fF | `tree-coupling` | reported |
| Partition's worst removal from `ring_rst_n` at ff | back at +0.073 ns (2.2) | +0.114 ns (3.3's partition) | the same | sign-off | met |
| Partition utilization | 59.0 to 60.0% placed (2.2), at most 70% routed | 59.67% placed without spare cells, 62.36% routed | the same | `check-floorplan`, sign-off | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.010% (0.010% with the derivative's feed points), top 0.96% | top 0.74% | sign-off, `partition-ir-d256` | met |
| Supply current | within the technology LEF's limits | worst via4 cut 1.38 mA of 2.49 mA | 1.31 mA | `power-current` | met |
| Scan | 8 `clk` chains within 5%, every chain shifts, a lockup latch at every exit from a level | `clk` chains 2,402 to 2,407 (0.21%), ring chain 1,250 | 2,401 to 2,406 (0.21%), 1,250 | `check-scan`, in CI from 3.3 | met |
| Coverage | 90% of lines and branches | 99.7% and 98.4% (partition 100% and 100%) | 99.7% and 98.4% | sign-off | met |
| Mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 (partition 28 of 30, 20 of 20) | 29 of 30 and 20 of 20 | sign-off | met |
| Gate-level runs of the bench | every run passes | 24 of 24 in sign-off | 24 of 24 | sign-off, `check-gatesim` | met |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off | met |
| Own checks and the ECO stage's cases | every one passes | every one passed, crosstalk, glitches and wire current with their items open | the same | `make signoff`, runs 37 and 38 | met, items open (`signoff/pending`) |

`marina_trg` 3.2 against 3.1 (runs 34 and 35): its strongest drivers' nets are wider at their pins and its reset
nets' drivers stronger, and it is laid out again. Its cell area rose by 2,853 um2, with 132 reset drivers brought to
strength 16 and 98 more hold cells, and its power on the workload fell by 3.9 mW; its skew, insertion and taps moved
by a few picoseconds. The derivative's cell area rose by 2,997 um2, its hold cells from 1.24% to 1.55%, and its hold
at sign-off fell from +0.052 to +0.023 ns (a scan path). Run 35 records the release with what the new checks found
on 3.1, its trial builds and a first release candidate.

Open items and known weaknesses:

- Crosstalk: under the plan's bound no level meets setup at ss or hold at either corner, and the `clk` skew, the
  partition taps and the port registers exceed their targets (table above, `signoff/pending`). The bound counts
  87% of the couplings as able to switch against their victims, since the data nets' windows span most of the
  period, and it is far looser than an analysis with the aggressors' slews and per-edge windows, which the project
  does not have. Double spacing on every clock net, a 2.0 ns setup margin in the partition and repairs against the
  bound on the routed databases were tried (run 35); none came near, and a hold repair against the bound would take
  about 15% of the top's cell area in hold cells.
- Wire current: 2 repair buffers of `marina_trg` and one capture-bus stage of the derivative carry up to 1.03 times
  their RMS limit at ff in the 0.14 um wire at their driver's pin, which the router draws at
  the default width whatever the net's rule. Nothing is over at ss or in `shift`.
- Glitches: two reset nets of `marina_trg` and two of the derivative, held low, can peak up to 0.25 V over their
  first stage's threshold at ff under the bound, in which every coupled net switches at once at its fastest slew.
- The `clk` skew at ss misses 3.1's aim of 0.5 ns on this build (0.515 and 0.533 ns; the specification's 0.7 ns
  is met), since the trim's bounds sum to exactly 0.5 ns on its own wires; 3.2's layouts read 0.428 and 0.483 ns
  (runs 35 and 36, `signoff/pending`).
- Coupling between a partition's wires and the top's met5 over it is in neither level's extraction, so none of the
  three new checks sees it.
- Where a partition's `clk` and `ring_clk` pins meet the logic column, the ring tap's laid run lies one track
  (1.8 um) from a feed over 11 to 16.6 um, against the tree's double spacing of 3.2 um: at `u_group0` in
  `marina_trg` and at three partitions in the derivative. The strap-free tracks of those bands hold no layout with
  double spacing between all three runs, and the router does not check two fixed wires against each other (review
  M1, run 34). No signal wire runs there; `make tree-coupling` gives the tree nets' coupling to each other.
- The capture bus keeps off the channels between the partitions by its planned tracks, but the router laid the first
  stage of `marina_trg`'s bit 81 one track below its own (579.7 against 583.1 um) over 820 um, across the edge of the
  channel below `u_group1`. Its slew stays within the plan's 0.6 ns (`make bus-repeaters`), and no check fails a bus
  wire over a channel.
- Missed targets of 2.2 that 3.3 does not reach either, each with its attempts and cause in `signoff/pending`:
  `marina_trg`'s power (213.59 against 210.0 mW), its cell area (185,005 against 175,000 um2) and the partition's
  power (5.470 mW, 0.21 mW over, since 3.3 lays the partition out again around the scan enable). The flat run's
  worst input hold at ff is back above 2.0.1's +0.059 ns (+0.087 ns).
- The top's hold cells move from one build to the next: 1.64% for `marina_trg` and 1.20% for the derivative in
  3.3, 1.39% and 1.55% in 3.2, 0.98% to 1.22% and 1.18% to 1.25% over 3.1's measured builds. The plan (section Release 3.0.1) gives what
  sets the spread.
- Sign-off's gate-level simulator (Verilator 5.046) mis-evaluates a product that two cell expressions share once
  an input changes after time zero (run 32). 3.0.1's and 3.1's netlists do not meet it, and `make check-gatesim`
  still runs `capture,scan` on both tops' netlists in the project's simulator.
- After a scan shift without the reset that test mode asks for, the delay line's write address and timestamp are
  unrelated, so tags can land at other words (review K3). The specification now requires the reset; no test loads
  such a state, since the RTL has no chains.
- The H-tree's met5 leaves its rows in jogs of up to 20 um, and met3 jogs of up to 6.9 um stand away from a pin;
  `make tree-layers` allows jogs of those lengths, and a signal wire beside a tree wire for up to 20 um (the own checks'
  record).
  Runs of one global-route cell (6.9 um) or less are left to the router and get no blockage.
- The tree's north-south runs on met4 keep only the tree's rule of double spacing (0.6 um) from signal wires; no
  blockage keeps them clear (plan, section Release 3.1).
- Mutants that survive: the busy state's end (both levels and both tops), a clock gate's inverted clock
  (partition), and a sample macro's read chip select held in test mode (`marina_trg`). The plan (section
  Verification) shows why none can be seen at the ports within the interface specification.
- The sign-off command's frozen check cannot judge an empty change (a `tool:` row, tried again on the 3.3 base in
  run 37);
  `make eco-empty-check` compares the DEF files in its place.
- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macros' 0.04 ns.
- SRAM timing and power rest on the kit's typical-only views and are estimates. Sign-off counts each 2 KB macro at
  about 14.9 mW and each 1 KB macro at about 12.8 mW at 8.0 ns. The tops are fed at the ends of their met5 straps,
  the partition where the top's straps cross its own.
- The flow's wire estimate is within 10% of sign-off's extraction on few nets (runs 23 and 25).
- The bus tracer's repeater plans are not checked against the antenna rule, and its slew for the built chains is
  its own timing session's, since sign-off's slew report lists only pins over their limits.
- CI builds and routes all three levels and runs the derivative's bench, coverage and mutants; its layout is not
  signed off in CI.
- The scan enable is timed in `shift` against a tester that drives both clock pins in phase and changes `scan_en`
  within 16 ns after a rising edge (integration notes, Scan and test). The ring hop flops take the change at
  the next falling edge, so the top keeps 0.67 ns of setup there at ss; a tester that changes it later, or drives
  the two clocks apart, is not covered.
- No hold is checked between the two shift clocks, since a capture pulses only one of them (integration notes,
  Scan and test). A tester that pulses both at one capture races the ring node's held write data into the
  configuration registers: flat timing with that hold check read up to -0.16 ns at ff on both tops (run 37).
- The tops' layouts do not repeat exactly from one build to the next, because the detailed router's time limit
  (5 minutes) is wall time: both tops' first routes end on it, and the clock trim's routes after them can. Where
  they stop depends on the machine's speed and load. Builds of 3.3's flow inputs gave the partition byte for byte
  every time, and the tops identical up to global routing but not always from detailed routing on (runs 36 to 38).
  Run 38's clean build gave the derivative byte for byte and `marina_trg` with other routing and the same figures.
  Without the limit, `marina_trg`'s route ran 22 minutes instead of 5 and gave the same DEF twice (run 38,
  `tools/logs/route_time_limit.txt`); it stays in 3.3.2, since taking it out lays both tops out again. The
  figures of 3.3.1 come from the release's own build (run 37) and match run 38's where compared.

## Building

The flow needs the installed tools named in the tool notes in `tools/`, the sky130A kit in `$PDK_ROOT` and the
OpenROAD flow scripts' sky130hd platform in `$FLOW_HOME`. `build/` is created by the flow; it may be a link to a
cache folder.

| Command | Result |
|---|---|
| `make` | every level (the partition and both tops) from RTL to routed databases, GDS and pictures |
| `make place-all` | every level to placement |
| `make views` | the partition's abstract and timing views, on which the tops are built and which the hand-off delivers |
| `make handoff` | the hand-off views of every level: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make equiv` | the flow's last netlist proved equal to the RTL at each level |
| `make checks` | the project's own checks on both tops and the partition (floorplan, scan shift, four-state reset, clocks, flat timing, hold buffers, supply current, the bench's `capture,scan` on each top's netlists, bench lists, the H-tree's layers, wire current, glitches, crosstalk) |
| `make crosstalk crosstalk-case` | flat and level-alone timing of every level under the crosstalk bound, both modes and corners, with the clock figures, and the check failing on a copy of the partition's extraction with one coupling added |
| `make glitch glitch-case` | the glitch bound on every clock, latch-enable and reset net against its receivers' thresholds from ngspice sweeps, and the check failing on a copy with a clock leaf's couplings scaled up |
| `make wire-current wire-current-case` | every routed signal and clock wire and via of each level against the LEF's RMS and average current limits, and the check failing on a copy of the top's DEF with a tree wire narrowed |
| `make power-sources` | the IR run's feed points from the final layouts, of which `signoff/` holds committed copies |
| `make partition-ir-d256` | sign-off's IR group on the partition with the derivative's straps as its feed points, in `build/signoff/trg_group_d256_feed` (also run by `make signoff`) |
| `make hold-classes level-slack flat-report path-classes power-area bus-repeaters` | the reports that the run records quote, on both tops: hold by path class, each level's slack by endpoint, flat timing by class, the worst path of each class of register pair, power and cell area by group with the tops side by side, the long buses' repeaters; `SIGNOFF_RUNS="LEVEL=FOLDER ..."` names a level's sign-off run where it is not in `build/signoff/LEVEL` |
| `make tree-layers` | each top's H-tree nets by routed layer and row, failing on wire off the tree's layers away from its pins, on met5 off the tree's rows, on any signal wire within 12 um of a tree wire, and on a laid run without blockages beside it |
| `make tree-blockage-case` | the tree report on copies of `marina_trg`'s final DEF with one run's blockages taken out and narrowed, which must fail |
| `make tree-coupling tree-coupling-case` | each tree net's capacitance, coupling to signal and tree nets and largest aggressor from sign-off's extraction, and the report failing on two broken copies of the extraction |
| `make tree-coupling-page TREE_COUPLING_BEFORE=FOLDER` | the run record's page of two builds' tree coupling side by side |
| `make bus-repeaters-case` | the bus report on `marina_trg` with 90% of the slew limit kept free, which must fail |
| `make wire-estimate` | the flow's wire estimates against sign-off's extraction, on each top's long buses and each level's worst endpoints, and the repeaters that each stage added |
| `make mutant-bench MUTANT=tests/cases/mutants/NAME.patch` | one mutant applied to a copy of the RTL and run against the bench |
| `make handoff-check` | each hand-off SDC timed alone against sign-off, each GDS against its LEF |
| `make macro-pin-sides` | a kit macro's pins by the face they take after a turn, its supply segments and open met4 (the 1 KB SRAM at R270 unless `MACRO_LEF` and `MACRO_ORIENT` say otherwise) |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=8.0` | every testbench run in the simulator, at the design's period (the bench's own default is 9.09 ns; `make signoff` and CI pass the period from `design.json`); `BENCH_DEPTH=256` runs them on the 256-word line of `marina_trg_d256` |
| `make bench` | every testbench run at both line depths, 512 words in `build/bench` and 256 in `build/bench_d256` |
| `make ci` | the continuous-integration set (the test command) |
| `make signoff` | every level rebuilt and signed off in full, with the final extraction and `func` hand-off SDCs that the bus report reads, the bench at both depths, the own checks on both tops and the ECO stage's two cases, then each ECO that has a sign-off configuration |
| `make eco ECO=NAME LEVEL=LEVEL` | a change file `eco/NAME/LEVEL.tcl` applied to the level's final database, in `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | the ECO's top signed off against its patched RTL and the base, with its bench and the own checks |

The test command is `make ci`.

`make` builds release 3.3.2 from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage pins, so that a
rebuild gives the same database up to the tops' detailed routing, see the known weaknesses); `make LEVEL=marina_trg_d256 final` builds the derivative alone, and every stage
target takes `LEVEL`. Release 3.3's layouts come from a clean checkout of commit dca7899 (run 36), release 3.2 is rebuilt and signed off by `make signoff` in a clean checkout of commit 17e9e3d (run 35), release 3.1 in one of commit 2057d5a (run 34), release 3.0.1 in one of 2f46d0d (run 33), release 3.0 in one of commit 9074e5d (run 31), release 2.2
in one of commit 2d852cf (run 26). With that build in `OLD`, `make equiv-marina_trg EQUIV_STAGE=9_final BUILD=OLD -o OLD/marina_trg/9_final.odb
-o OLD/marina_trg/1_synth.v` proves 2.2's final netlist equal to this RTL at 512 words (run 31). Release 2.1 is
rebuilt in a clean checkout of commit 8b1df8b (run 22), release 2.0.1 in one of 12f1e94 (run 19) and release 1.3 in
one of 10f25a7 (run 15), the signed-off 110 MHz release. Release 1.2, the 1.1 layout with the re-arm made in metal,
is rebuilt and signed off by `make signoff` in a clean checkout of commit 31a048c (run 13), where `make eco
ECO=rearm LEVEL=marina_trg` applies its change file; commit 5307a3d builds release 1.1 alone. The sources carry no
change file since 1.3: the ECO stage keeps its empty change (`eco/empty`) and its two cases, which CI and `make
signoff` run.

## Sign-off

The project needs the installed `signoff` command; only its verdict SIGNOFF PASS is a sign-off. Each level is
configured in `signoff/` (`trg_group.toml`, `marina_trg.toml`, `marina_trg_d256.toml`, each including its locked
limits), and open items
stand in `signoff/pending` with their reasons. The project's own scripts in `scripts/` cover what the command
does not measure, as the plan lists in its section Verification.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, SRAM simulation model |
| `constraints/` | SDC per level and mode, and the flow's SDC |
| `flow/` | one Tcl script per stage, per-level settings, picture scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/` | the own checks and their benches and bad inputs |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface specification, design review, integration notes, partition budgets, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
