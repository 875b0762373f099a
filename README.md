# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 125 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of release 2.1 (run 22), drawn by `flow/layout_image.py` from its DEF (registers
orange, logic blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same
picture at full size as `build/marina_trg/9_final.png`.

## Status

**Not signed off**, release 2.1 (run 22, commit 8b1df8b): the 125 MHz block of release 2.0.1 with less power and
area, in the same outline, pins, function, ring timing and scan modes. The ring node's `clk`-side copies sit behind
clock gates, its read holding register and the `clk` copy of the held data are gone, and its `ring_clk` enable
registers are gated (plan, section Release 2.1). `make signoff` from a clean checkout with an empty build folder gave
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, with the record check renewed. The top's only open item
is, as in 2.0, a fault of the sign-off command's gate-level simulator: in the bench's `capture,scan` run on the top
netlists it holds the clk reset's test-mode bypass at 0 once `test_mode` rises, so the top sits in reset (runs 17,
19 and 22). The same run passes on the same netlists in the project's simulator, which `make check-gatesim` runs in
its place. Every own check passes, and `make handoff-check` passes on the same build.

Release 2.0.1 (run 19, commit 12f1e94) is rebuilt with `make signoff` in a clean checkout of that commit, and
release 1.3 (run 15, commit 10f25a7), the signed-off 110 MHz release, likewise. The figures below come from run 22.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Partition power on the workload | at most 6.0 mW | 5.262 mW (7.108 in 2.0.1) | sign-off, `power-area` | met |
| Top power on the workload, SRAMs as sign-off counts them | at most 219.0 mW | 217.66 mW (226.08 in 2.0.1) | sign-off, `power-area` | met |
| Throughput | at least 31.9 Gb/s | 31.98 Gb/s | bench `workload` at 8.0 ns | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | 0.000 ns at both levels (lockup latches borrowing); worst flip-flop path +0.732 ns at the top | sign-off | met |
| Hold, every mode and corner | no negative slack | partition +0.055 ns (a reset removal), top +0.058 ns | sign-off | met |
| Flat timing of both levels, both modes and corners | no negative slack | worst hold +0.023 ns at ff at an input port | `check-flat`, `flat-report` | met |
| Insertion delay | at most 7.0 ns | latest 4.616 ns at ss, 1.746 ns at ff | `check-clocks` | met |
| Skew across both levels | within 0.7 ns | 0.462 ns at ss | `check-clocks` | met |
| Port registers | 0.4 ns top, 0.25 ns partition | top 0.267 ns, partition 0.135 ns at ss | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | 52 ps at ss, 16 ps at ff | `check-clocks` | met |
| Hold buffers | under 2% of cell area | top 1.98% (854 cells), partition 0.02% | `check-hold-buffers` | met |
| Partition utilization | 60% placed (59 to 61%), at most 70% routed | 59.62% placed without spare cells (60.39% with), 62.41% routed | `check-floorplan`, sign-off | met |
| Outline | about 1.3:1, frozen | 3030 x 2330 um, partition 700.58 x 519.52 um, as in 1.3 | sign-off goals | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.009% (`VDD`), top 0.87% (`VSS`; `VDD` 0.83%) | sign-off | met |
| Supply current | within the technology LEF's limits | worst via4 cut 1.40 mA of 2.49 mA, met5 1.91 of 10.17 mA/um | `power-current` | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | every chain shifts at both levels, `clk` chains 2,402 to 2,407 (0.21%) | `check-scan` | met |
| Coverage | 90% of lines and branches | top 99.7% and 98.4%, partition 100% and 100% | sign-off | met |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 28 of 30 and 20 of 20 | sign-off | met |
| Gate-level runs of the bench | every run passes | partition 24 of 24; top 22 of 24, `capture,scan` open as a fault of sign-off's simulator, passed by `check-gatesim` | sign-off, `check-gatesim` | open (`tool:`) |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off | met |
| Sign-off command | SIGNOFF PASS at every level | partition PASS, top OPEN | `make signoff`, run 22 | open |

Release 2.1 against release 2.0.1 (runs 19 and 22): the partition's power went from 7.108 to 5.262 mW (clock network
2.844 to 2.378, registers 3.518 to 2.138 mW) and the top's from 226.08 to 217.66 mW, of which 7.38 mW in the four
partitions and 0.63 mW in the top's own registers; the partition's placed utilization from 61.29% to 59.62% and its
routed utilization from 65.0% to 62.41%; the top's cell area from 193,717 to 186,142 um2 and the partition's from
222,289 to 215,793 um2. The skew went from 0.472 to 0.462 ns, the top's port-register spread from 0.234 to 0.267 ns,
the top's hold cells from 1.89% to 1.98%, its sign-off hold from +0.047 to +0.058 ns and the partition's from +0.073
to +0.055 ns. Run 20 gives where the power and area went, run 21 the trial builds, run 22 the release.

Open items and known weaknesses:

- The top's gate-level `capture,scan` run in sign-off's simulator, a `tool:` row that names the reset bypass
  cells of the failing and passing netlists (runs 17, 19 and 22); `make check-gatesim` stands in.
- The top's hold cells take 1.98% of its cell area against 2%. The ring node's change shrank the cell area by 4%
  while the input bits' hold cells stayed at about 3,600 um2. The 2.1 builds gave 1.65% to 4.33% (runs 21 and 22),
  those with the release's RTL and 2.0.1's capture bus 1.73% (build d) and 1.98% (build i, the release). A small
  layout change can take it over.
- Hold margins that fell: the partition's worst removal (`ring_rst_n`) from +0.073 to +0.055 ns and the flat run's
  worst input hold at ff from +0.059 to +0.023 ns. Both pass, and the flow's hold margins are unchanged.
- The capture bus keeps 2.0.1's repeaters (24.7 mW with its wires on run 19's build). Four trial plans of planned
  repeaters on met5 drew more power or failed detailed routing (run 21); the plan gives what a working one needs.
- Mutants that survive: the busy state's end (both levels) and a clock gate's inverted clock (partition), as in
  2.0.1. The plan (section Verification) shows why neither can be seen at the ports within the interface
  specification, and `make mutant-bench` runs each against the bench from its patch in `tests/cases/mutants/`. No
  mutant drawn in the changed logic survived.
- The sign-off command's frozen check cannot judge an empty change (a `tool:` row); `make eco-empty-check`
  compares the DEF files in its place.
- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns.
- SRAM timing and power rest on the kit's typical-only view and are estimates. Sign-off counts each SRAM at about
  14.9 mW at 8.0 ns, 62% of the top's 217.7 mW (`make power-area`, run 22). The top is fed at the ends of its met5
  straps, the partition where the top's straps cross its own.

## Building

The flow needs the installed tools named in the tool notes in `tools/`, the sky130A kit in `$PDK_ROOT` and the
OpenROAD flow scripts' sky130hd platform in `$FLOW_HOME`. `build/` is created by the flow; it may be a link to a
cache folder.

| Command | Result |
|---|---|
| `make` | both levels from RTL to routed databases, GDS and pictures |
| `make place-all` | both levels to placement |
| `make views` | the partition's abstract and timing views for the top |
| `make handoff` | the hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make equiv` | the flow's last netlist proved equal to the RTL at each level |
| `make checks` | the project's own checks (floorplan, scan shift, four-state reset, clocks, flat timing, hold buffers, supply current, the bench's `capture,scan` on the top's netlists) |
| `make power-sources` | the IR run's feed points from the final layouts, of which `signoff/` holds committed copies |
| `make hold-classes level-slack flat-report path-classes power-area` | the reports that the run records quote: hold by path class, each level's slack by endpoint, flat timing by class, the worst path of each class of register pair, power and cell area by group |
| `make mutant-bench MUTANT=tests/cases/mutants/NAME.patch` | one mutant applied to a copy of the RTL and run against the bench |
| `make handoff-check` | each hand-off SDC timed alone against sign-off, each GDS against its LEF |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=8.0` | every testbench run in the simulator, at the design's period (the bench's own default is 9.09 ns; `make signoff` and CI pass the period from `design.json`) |
| `make ci` | the continuous-integration set (the test command) |
| `make signoff` | every level rebuilt and signed off in full, with the own checks and the ECO stage's two cases, then each ECO that has a sign-off configuration |
| `make eco ECO=NAME LEVEL=LEVEL` | a change file `eco/NAME/LEVEL.tcl` applied to the level's final database, in `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | the ECO's top signed off against its patched RTL and the base, with its bench and the own checks |

The test command is `make ci`.

`make` builds release 2.1 from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage pins, so that a
rebuild gives the same database). Release 2.0.1 is rebuilt and signed off by `make signoff` in a clean checkout of
commit 12f1e94 (run 19), and release 1.3 in one of commit 10f25a7 (run 15). Release 1.2, the 1.1 layout with the re-arm made in metal, is rebuilt and signed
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
