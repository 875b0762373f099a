# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 125 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of release 2.2 (run 26), drawn by `flow/layout_image.py` from its DEF (registers
orange, logic blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same
picture at full size as `build/marina_trg/9_final.png`.

## Status

**Signed off**, release 2.2 (run 26, commit 2d852cf): release 2.1 with the capture bus on met5 tracks of its own,
in the same outline, pins, function, ring timing and scan modes. Each bit runs straight east on its own track with
three repeaters; the wire estimate of the top follows its layers and sign-off's extraction; the input bits' hold
cells are mended at two causes (plan, section Release 2.2). A clean clone with an empty build folder built both
levels, and `make signoff` on that build, with the record check renewed, gave SIGNOFF PASS for both levels, and
every own check and both ECO cases passed. On this top netlist sign-off's gate-level simulator ran the bench's
`capture,scan` test right: synthesis built the reset bypasses from inverting multiplexers, which the simulator reads
right, where releases 2.0 to run 25 had the non-inverting kind that it reads wrong (runs 17, 22 and 25). The
simulator's fault is not mended, and `make check-gatesim` still runs that test in the project's simulator. Three of
2.2's own targets are missed (below and in `signoff/pending`).

Release 2.1 (run 22, commit 8b1df8b) is rebuilt with `make signoff` in a clean checkout of that commit, as are
release 2.0.1 (run 19, commit 12f1e94) and release 1.3 (run 15, commit 10f25a7), the signed-off 110 MHz release.
The figures below come from run 26.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Top power on the workload, SRAMs as sign-off counts them | at most 210.0 mW (2.2) | 217.19 mW (217.66 in 2.1) | sign-off, `power-area` | missed (`signoff/pending`) |
| Partition power on the workload | at most 5.262 mW (2.2) | 5.2625 mW, 0.0005 mW over the target (5.2623 in 2.1); the six hold cells on the `ring_rst_n` removal paths that 2.2 added | sign-off | missed by 0.0005 mW (`signoff/pending`) |
| Capture bus on met5 between its stations | at least 80% of its wire | 95% (21% in 2.1) | `bus_repeaters.py` | met |
| Capture bus repeaters | at most 960 | 960, three a bit (2,114 in 2.1) | `bus_repeaters.py` | met |
| Capture bus slew and load at ss | within the limits and the plan's margins | worst slew 0.619 ns of 0.75, load 35.6 of 102.5 fF at a station | `bus_repeaters.py`, sign-off | met |
| Top cell area | at most 175,000 um2 (2.2) | 182,161 um2 (186,142 in 2.1) | `power-area` | missed (`signoff/pending`) |
| Hold buffers | top at most 1.8% (2.2), under 2% | top 1.70% (816 cells; 2.2's other full builds 1.25% to 1.71%), partition 0.02% | `check-hold-buffers` | met |
| Partition's worst removal from `ring_rst_n` at ff | back at +0.073 ns (2.2) | +0.114 ns (+0.055 in 2.1) | sign-off | met |
| Flat run's worst input hold at ff | back at 2.0.1's +0.059 ns (2.2) | +0.063 ns on sign-off's extraction (2.0.1: +0.070); +0.023 ns on the layout database's, on which 2.0.1 read +0.059 | `check-flat` | missed (`signoff/pending`) |
| Throughput | at least 31.9 Gb/s | 31.98 Gb/s | bench `workload` at 8.0 ns | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | partition 0.000 ns (lockup latches borrowing), top +0.377 ns | sign-off | met |
| Hold, every mode and corner | no negative slack | partition +0.070 ns, top +0.036 ns | sign-off | met |
| Flat timing of both levels, both modes and corners | no negative slack | worst hold +0.039 ns at ff, at an SRAM `din0` pin | `check-flat`, `flat-report` | met |
| Insertion delay | at most 7.0 ns | latest 4.594 ns at ss, 1.736 ns at ff | `check-clocks` | met |
| Skew across both levels | within 0.7 ns | `clk` 0.464 ns, `ring_clk` 0.616 ns at ss | `check-clocks` | met |
| Port registers | 0.4 ns top, 0.25 ns partition | top 0.255 ns, partition 0.135 ns at ss | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | 46 ps at ss, 14 ps at ff | `check-clocks` | met |
| Partition utilization | 59.0 to 60.0% placed (2.2), at most 70% routed | 59.62% placed without spare cells, 62.41% routed | `check-floorplan`, sign-off | met |
| Outline | about 1.3:1, frozen | 3030 x 2330 um, partition 700.58 x 519.52 um | sign-off goals | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.009%, top 0.96% (`VSS`; `VDD` 0.93%) | sign-off | met |
| Supply current | within the technology LEF's limits | worst via4 cut 1.39 mA of 2.49 mA | `power-current` | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | every chain shifts at both levels, `clk` chains 2,402 to 2,407 (0.21%) | `check-scan` | met |
| Coverage | 90% of lines and branches | top 99.7% and 98.4%, partition 100% and 100% | sign-off | met |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 28 of 30 and 20 of 20 | sign-off | met |
| Gate-level runs of the bench | every run passes | 24 of 24 at each level | sign-off, `check-gatesim` | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off | met |
| Sign-off command | SIGNOFF PASS at every level | PASS at both levels | `make signoff`, run 26 | met |
| Own checks and the ECO stage's cases | every one passes | every one passes | `make signoff`, run 26 | met |

Release 2.2 against release 2.1 (runs 22 and 26): the top's power went from 217.66 to 217.19 mW, of which the capture
bus with its repeaters 22.53 mW (24.72 mW in run 20); its cell area from 186,142 to 182,161 um2; its hold cells from
1.98% to 1.70% of its cell area; the capture bus from 2,114 repeaters and 21% of its wire on met5 to 960 and 95%,
and the `sample_out` and trace buses from 897 and 1,210 repeaters to 767 and 794. The partition's reset removal went
from +0.055 to +0.114 ns. The own checks read the routed levels on sign-off's extraction from run 26 on, so their
clock and flat figures are not comparable with 2.1's. Run 23 gives where 2.1 stood, run 24 the trial builds, run 25
the first release run and run 26 the release.

Open items and known weaknesses:

- Missed targets of 2.2, each with its attempts and cause in `signoff/pending` and runs 24 and 26: the top's power
  (217.19 against 210.0 mW; the SRAMs as sign-off counts them, the partitions and the capture bus's wire take most
  of it), the top's cell area (182,161 against 175,000 um2; the bus's repeaters and the repairs' buffers on the
  final places) and the flat run's worst input hold at ff (below 2.0.1's on either extraction; more input margin
  costs a hold cell on about half the input bits for each 0.01 ns).
- Sign-off's gate-level simulator reads non-inverting reset bypass multiplexers wrong once `test_mode` rises (runs
  17, 22 and 25). This netlist has inverting ones and passes; a later netlist may not. `make check-gatesim` runs the
  same test in the project's simulator on every release.
- The `ring_clk` skew is 0.616 ns at ss against 0.7 ns, set by the top ring node's gated branch, which the tree
  builder places without a trim.
- The top's hold cells and cell area move by about 0.45 points and 3,000 um2 from one placement to the next (2.2's
  builds); the release's 1.70% has 0.1 points to the 1.8% target.
- The H-tree's nets keep met4 and met5 through routing from run 28 on, with guides of their own, and `make
  tree-layers` fails where one leaves them away from its pins. In 2.2 the global router gave them runs on met1 to
  met3, and two nets kept met3 jogs of 10.5 and 3.7 um in the release layout (run 28). From run 30 on they are
  routed on the tree's own rows, from which the capture bus keeps 12 um.
- The flow's wire estimate is within 10% of sign-off's extraction on few nets: no value per length fits both the
  long met5 stages and the short nets (runs 23 and 25).
- Mutants that survive: the busy state's end (both levels) and a clock gate's inverted clock (partition), as in
  2.1. The plan (section Verification) shows why neither can be seen at the ports within the interface
  specification, and `make mutant-bench` runs each against the bench from its patch in `tests/cases/mutants/`.
- The sign-off command's frozen check cannot judge an empty change (a `tool:` row, tried again in run 26); `make
  eco-empty-check` compares the DEF files in its place.
- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns.
- SRAM timing and power rest on the kit's typical-only view and are estimates. Sign-off counts each SRAM at about
  14.9 mW at 8.0 ns. The top is fed at the ends of its met5 straps, the partition where the top's straps cross its
  own.

## Building

The flow needs the installed tools named in the tool notes in `tools/`, the sky130A kit in `$PDK_ROOT` and the
OpenROAD flow scripts' sky130hd platform in `$FLOW_HOME`. `build/` is created by the flow; it may be a link to a
cache folder.

| Command | Result |
|---|---|
| `make` | both levels from RTL to routed databases, GDS and pictures |
| `make place-all` | both levels to placement |
| `make views` | the partition's abstract and timing views, on which the tops are built and which the hand-off delivers |
| `make handoff` | the hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make equiv` | the flow's last netlist proved equal to the RTL at each level |
| `make checks` | the project's own checks on both tops and the partition (floorplan, scan shift, four-state reset, clocks, flat timing, hold buffers, supply current, the bench's `capture,scan` on each top's netlists, bench lists, the H-tree's layers) |
| `make power-sources` | the IR run's feed points from the final layouts, of which `signoff/` holds committed copies |
| `make hold-classes level-slack flat-report path-classes power-area bus-repeaters` | the reports that the run records quote, on both tops: hold by path class, each level's slack by endpoint, flat timing by class, the worst path of each class of register pair, power and cell area by group with the tops side by side, the long buses' repeaters; `SIGNOFF_RUNS="LEVEL=FOLDER ..."` names a level's sign-off run where it is not in `build/signoff/LEVEL` |
| `make tree-layers` | each top's H-tree nets by routed layer and row, failing on wire off the tree's layers away from its pins, on met5 off the tree's rows, and on a capture-bus wire within 12 um of a tree wire |
| `make wire-estimate` | the flow's wire estimates against sign-off's extraction, on each top's long buses and each level's worst endpoints, and the repeaters that each stage added |
| `make mutant-bench MUTANT=tests/cases/mutants/NAME.patch` | one mutant applied to a copy of the RTL and run against the bench |
| `make handoff-check` | each hand-off SDC timed alone against sign-off, each GDS against its LEF |
| `make macro-pin-sides` | a kit macro's pins by the face they take after a turn, its supply segments and open met4 (the 1 KB SRAM at R270 unless `MACRO_LEF` and `MACRO_ORIENT` say otherwise) |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=8.0` | every testbench run in the simulator, at the design's period (the bench's own default is 9.09 ns; `make signoff` and CI pass the period from `design.json`); `BENCH_DEPTH=256` runs them on the 256-word line of `marina_trg_d256` |
| `make bench` | every testbench run at both line depths, 512 words in `build/bench` and 256 in `build/bench_d256` |
| `make ci` | the continuous-integration set (the test command) |
| `make signoff` | every level rebuilt and signed off in full, with the own checks and the ECO stage's two cases, then each ECO that has a sign-off configuration |
| `make eco ECO=NAME LEVEL=LEVEL` | a change file `eco/NAME/LEVEL.tcl` applied to the level's final database, in `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | the ECO's top signed off against its patched RTL and the base, with its bench and the own checks |

The test command is `make ci`.

`make` builds release 2.2 from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage pins, so that a
rebuild gives the same database). Release 2.1 is rebuilt and signed off by `make signoff` in a clean checkout of commit
8b1df8b (run 22), release 2.0.1 in one of commit 12f1e94 (run 19), and release 1.3 in one of commit 10f25a7 (run 15). Release 1.2, the 1.1 layout with the re-arm made in metal, is rebuilt and signed
off by `make signoff` in a clean checkout of commit 31a048c (run 13), where `make eco ECO=rearm LEVEL=marina_trg`
applies its change file; commit 5307a3d builds release 1.1 alone. The sources carry no change file since 1.3: the
ECO stage keeps its empty change (`eco/empty`) and its two cases, which CI and `make signoff` run.

## Sign-off

The project needs the installed `signoff` command; only its verdict SIGNOFF PASS is a sign-off. Each level is
configured in `signoff/` (`trg_group.toml`, `marina_trg.toml`, each including its locked limits), and open items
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
