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

The picture is the routed `marina_trg` of release 3.0.1 (run 33), drawn by `flow/layout_image.py` from its DEF
(registers orange, logic blue, clock cells red, macros and partitions grey). It is a generated file, as is the
derivative's (`doc/images/marina_trg_d256_routed.png`); `make` draws both at full size as
`build/LEVEL/9_final.png`.

## Status

**Release 3.0.1** (run 33; layouts from commit 73719a7, the sign-off record of c840a8d, and `make signoff` on
2f46d0d with the same build). A clean clone with an empty build folder built all three levels, and whole sign-off
runs on that build, with the record renewed and then compared, gave SIGNOFF PASS for the partition, `marina_trg`
and `marina_trg_d256`. `make signoff` passed: every own check on both tops, the partition's IR drop with the
derivative's feed points and both ECO cases, and `make handoff-check` passed for all three levels. One own-check
item stays open under its row in `signoff/pending`: two of the derivative's capture-bus bits run within 3.4 to
10.2 um of the tree's feeds at one row, against 12 um. The partition's layout is 2.2's byte for byte (its GDS but
for date stamps). CI (`.ci/run`) passed from a clean clone of commit 99f2366 with an empty `HOME` in 1,389 s. The
figures below come from run 33.

Release 3.0's one open item, sign-off's gate-level run of `marina_trg`, was traced at settled times to sign-off's
simulator, which held a product that the `clk` and `cfg` reset bypasses shared at its value from time zero
(run 32). The bypasses are now kit cells behind a wrapper, for their own reasons (plan, section Resets), and the
`cfg` bypass takes the `clk` domain's released reset, which shares no product, so the run passes on both tops.

| Target | Limit | `marina_trg` | `marina_trg_d256` | Source | State |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS at every level | PASS | PASS (partition PASS) | `make signoff`, run 33 | met |
| Setup, every mode and corner | no negative slack | +0.186 ns at ss | +0.377 ns | sign-off | met |
| Hold, every mode and corner | no negative slack | +0.042 ns at ff | +0.040 ns | sign-off | met |
| Flat timing of both levels, both modes and corners | no negative slack | worst hold +0.033 ns at ff (an input bit) | +0.053 ns at ff (an input bit) | `check-flat`, `flat-report` | met |
| Flat run's worst input hold at ff | back at 2.0.1's +0.059 ns (2.2) | +0.033 ns (3.0: +0.052) | +0.053 ns | `check-flat` | missed for `marina_trg` (`signoff/pending`) |
| Insertion delay | at most 7.0 ns | 4.655 ns at ss, 1.727 ns at ff | 4.481 ns, 1.680 ns | `check-clocks` | met |
| Skew across both levels | within 0.7 ns | `clk` 0.626 ns, `ring_clk` 0.272 ns at ss | 0.508 ns, 0.232 ns | `check-clocks` | met |
| Port registers | 0.4 ns top, 0.25 ns partition | top 0.311 ns, partition 0.135 ns at ss | 0.300 ns, 0.135 ns | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | `clk` 65 ps at ss, 23 ps at ff; `ring_clk` 69 and 24 ps | 52 and 19 ps; 56 and 20 ps | `check-clocks` | met |
| Hold buffers | top at most 1.8% (2.2), under 2% | 0.99% (471 cells; 0.99% to 1.46% over 3.0.1's builds) | 0.99% (453; 0.99% to 2.73%) | `check-hold-buffers` | met |
| Throughput | at least 31.9 Gb/s | 31.98 Gb/s | 31.98 Gb/s | bench `workload` at 8.0 ns | met |
| Event latency | at most 8 cycles | 6 cycles | 6 cycles | bench `workload` | met |
| Outline | `marina_trg` frozen; derivative at most 6.25 mm2, 1.1:1 to 1.3:1 | 3030 x 2330 um (7.06 mm2) | 2665.5 x 2230 um (5.944 mm2, 1.195:1) | sign-off goals, `check-floorplan` | met |
| Channels between partitions | at most 30 um | 29.92 um | 29.92 um | `check-floorplan` | met |
| Top power on the workload, SRAMs as sign-off counts them | at most 210.0 mW (2.2, `marina_trg`) | 216.70 mW (3.0: 216.62) | 192.20 mW | sign-off, `power-area` | missed for `marina_trg` (`signoff/pending`) |
| Partition power on the workload | at most 5.262 mW (2.2) | 5.2625 mW, 0.0005 mW over, from the six hold cells on the `ring_rst_n` removal paths that 2.2 added | the same partition | sign-off | missed by 0.0005 mW (`signoff/pending`) |
| Top cell area | at most 175,000 um2 (2.2, `marina_trg`) | 181,313 um2 (3.0: 178,601) | 174,076 um2 | `power-area` | missed for `marina_trg` (`signoff/pending`) |
| Capture bus on met5 between its stations | at least 80% of its wire | 95% | 95% | `bus-repeaters` | met |
| Capture bus repeaters | at most three a bit | 960, three a bit | 960, three a bit | `bus-repeaters` | met |
| Capture bus slew and load at ss | within the limits | worst slew 0.626 ns of 0.75, load 35.3 of 102.5 fF | 0.616 ns, 35.8 fF | `bus-repeaters`, sign-off | met; 2 and 1 bits above the plan's 0.6 ns |
| H-tree on its layers and rows | tree nets on met4 and met5, the bus 12 um clear | met5 off the rows only in jogs of at most 20 um, nearest bus wire 17.0 um | two bus bits 3.4 to 10.2 um from the tree's feeds at one row | `tree-layers` | met; open for the derivative (`signoff/pending`) |
| Partition's worst removal from `ring_rst_n` at ff | back at +0.073 ns (2.2) | +0.114 ns (2.2's partition) | the same | sign-off | met |
| Partition utilization | 59.0 to 60.0% placed (2.2), at most 70% routed | 59.62% placed without spare cells, 62.41% routed | the same | `check-floorplan`, sign-off | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.009% (0.009% with the derivative's feed points), top 0.96% (`VSS`) | top 0.75% (`VDD`) | sign-off, `partition-ir-d256` | met |
| Supply current | within the technology LEF's limits | worst via4 cut 1.39 mA of 2.49 mA | 1.31 mA | `power-current` | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | `clk` chains 2,402 to 2,407 (0.21%), ring chain 1,250 | 2,401 to 2,406 (0.21%), 1,250 | `check-scan` | met |
| Coverage | 90% of lines and branches | 99.7% and 98.4% (partition 100% and 100%) | 99.7% and 98.4% | sign-off | met |
| Mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 (partition 28 of 30, 20 of 20) | 29 of 30 and 20 of 20 | sign-off | met |
| Gate-level runs of the bench | every run passes | 24 of 24 in sign-off | 24 of 24 | sign-off, `check-gatesim` | met |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off | met |
| Own checks and the ECO stage's cases | every one passes | every one passes | every one passes, `tree-layers` with its item open | `make signoff`, run 33 | met; one item open for the derivative |

`marina_trg` 3.0.1 against 3.0 (runs 31 and 33): its reset bypasses are kit cells, its west port buffers stand at
their pins, and it is laid out again. Its hold cells fell from 1.26% to 0.99%, its setup rose from the lockup
latch's 0.000 ns to +0.186 ns, and its power is 216.70 mW against 216.62 mW. Its cell area rose by 2,712 um2 (the
port buffers keep `buf_2` at their pins, where 3.0's repair had made most of them `clkbuf_1`), its `clk` skew from
0.425 to 0.626 ns and its flat input hold fell from +0.052 to +0.033 ns. The derivative's hold cells fell from 1.55%
to 0.99%, its power from 192.57 to 192.20 mW and its cell area from 176,161 to 174,076 um2. Run 32 traces the
gate-level fault and run 33 records the release with its five builds.

Open items and known weaknesses:

- The derivative's capture bus: bits 112 and 118 run within 3.4 um of the tree's partition feed and 10.2 um of
  its local feed at `u_group1`'s `clk` row, against the 12 um of review K1. Their guides keep them clear, but the
  detailed router laid them and two neighbours off their rows. The flow does not hold the router to a bus bit's
  track (`signoff/pending`, run 33). Sign-off's timing passes; no check judges the coupling.
- The capture bus keeps its 0.75 ns slew limit, but two bits of `marina_trg` (0.626 ns) and one of the
  derivative's (0.616 ns) exceed the plan's 0.6 ns, so `make bus-repeaters` fails on the bus as built on both
  tops (run 33), where 3.0 kept 0.598 and 0.583 ns.
- Missed targets of 2.2 that 3.0.1 does not reach either, each with its attempts and cause in `signoff/pending`:
  `marina_trg`'s power (216.70 against 210.0 mW), its cell area (181,313 against 175,000 um2), the flat run's worst
  input hold at ff (+0.033 against 2.0.1's +0.059 ns, lower than 3.0's +0.052) and the partition's power
  (0.0005 mW over).
- The top's hold cells move from one build to the next: 0.99% to 1.46% for `marina_trg` and 0.99% to 2.73% for the
  derivative over 3.0.1's builds (plan, section Release 3.0.1, which gives what sets the spread).
- Sign-off's gate-level simulator (Verilator 5.046) mis-evaluates a product that two cell expressions share once
  an input changes after time zero (run 32). 3.0.1's netlists no longer meet it, and `make check-gatesim` still
  runs `capture,scan` on both tops' netlists in the project's simulator.
- After a scan shift without the reset that test mode asks for, the delay line's write address and timestamp are
  unrelated, so tags can land at other words (review K3). The specification now requires the reset; no test loads
  such a state, since the RTL has no chains.
- The H-tree's met5 leaves its rows in jogs of up to 20 um, and `marina_trg` keeps met3 jogs of up to 6.9 um away
  from a pin; `make tree-layers` allows jogs of those lengths (runs/checks.rst).
- Mutants that survive: the busy state's end (both levels and both tops), a clock gate's inverted clock
  (partition), and a sample macro's read chip select held in test mode (`marina_trg`). The plan (section
  Verification) shows why none can be seen at the ports within the interface specification.
- The sign-off command's frozen check cannot judge an empty change (a `tool:` row, tried again on the 3.0.1 base);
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
| `make checks` | the project's own checks on both tops and the partition (floorplan, scan shift, four-state reset, clocks, flat timing, hold buffers, supply current, the bench's `capture,scan` on each top's netlists, bench lists, the H-tree's layers) |
| `make power-sources` | the IR run's feed points from the final layouts, of which `signoff/` holds committed copies |
| `make partition-ir-d256` | sign-off's IR group on the partition with the derivative's straps as its feed points, in `build/signoff/trg_group_d256_feed` (also run by `make signoff`) |
| `make hold-classes level-slack flat-report path-classes power-area bus-repeaters` | the reports that the run records quote, on both tops: hold by path class, each level's slack by endpoint, flat timing by class, the worst path of each class of register pair, power and cell area by group with the tops side by side, the long buses' repeaters; `SIGNOFF_RUNS="LEVEL=FOLDER ..."` names a level's sign-off run where it is not in `build/signoff/LEVEL` |
| `make tree-layers` | each top's H-tree nets by routed layer and row, failing on wire off the tree's layers away from its pins, on met5 off the tree's rows, and on a capture-bus wire within 12 um of a tree wire |
| `make bus-repeaters-case` | the bus report on `marina_trg` with 90% of the slew limit kept free, which must fail |
| `make wire-estimate` | the flow's wire estimates against sign-off's extraction, on each top's long buses and each level's worst endpoints, and the repeaters that each stage added |
| `make mutant-bench MUTANT=tests/cases/mutants/NAME.patch` | one mutant applied to a copy of the RTL and run against the bench |
| `make handoff-check` | each hand-off SDC timed alone against sign-off, each GDS against its LEF |
| `make macro-pin-sides` | a kit macro's pins by the face they take after a turn, its supply segments and open met4 (the 1 KB SRAM at R270 unless `MACRO_LEF` and `MACRO_ORIENT` say otherwise) |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=8.0` | every testbench run in the simulator, at the design's period (the bench's own default is 9.09 ns; `make signoff` and CI pass the period from `design.json`); `BENCH_DEPTH=256` runs them on the 256-word line of `marina_trg_d256` |
| `make bench` | every testbench run at both line depths, 512 words in `build/bench` and 256 in `build/bench_d256` |
| `make ci` | the continuous-integration set (the test command) |
| `make signoff` | every level rebuilt and signed off in full, the bench at both depths, the own checks on both tops and the ECO stage's two cases, then each ECO that has a sign-off configuration |
| `make eco ECO=NAME LEVEL=LEVEL` | a change file `eco/NAME/LEVEL.tcl` applied to the level's final database, in `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | the ECO's top signed off against its patched RTL and the base, with its bench and the own checks |

The test command is `make ci`.

`make` builds release 3.0.1 from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage pins, so that a
rebuild gives the same database); `make LEVEL=marina_trg_d256 final` builds the derivative alone, and every stage
target takes `LEVEL`. Release 3.0 is rebuilt and signed off by `make signoff` in a clean checkout of commit 9074e5d (run 31), release 2.2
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
