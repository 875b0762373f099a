# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 125 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of release 2.0 (run 18), drawn by `flow/layout_image.py` from its DEF (registers
orange, logic blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same
picture at full size as `build/marina_trg/9_final.png`.

## Status

**Not signed off**, release 2.0.1 (run 19, commit 12f1e94): the speed grade for a 125 MHz sample clock (8.0 ns
at ss) of release 2.0, with its layouts byte for byte, three more tests and records that match the release build.
`make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for the partition and SIGNOFF
OPEN for the top. The top's only open item is a fault of the sign-off command's gate-level simulator: in the
bench's `capture,scan` run on the 8.0 ns top netlists it holds the clk reset's test-mode bypass (a `mux2_2`) at 0
once `test_mode` rises, with its three inputs at 1 in the same simulation, so the top sits in reset (runs 17 and
19). The same run passes on the same netlists in the project's simulator, which `make check-gatesim` runs in its
place. Of the own checks, the floorplan check holds the partition's placed utilization open, 61.29% against 59 to
61%, since the 2.0 RTL adds 136 registers to each partition inside the frozen outline; routing is clean at 65.0%.
Every other own check passes, and `make handoff-check` passes on the same build. Both misses stand in
`signoff/pending` with the other open rows.

Release 1.3 (run 15, commit 10f25a7) is the signed-off 110 MHz release; `make signoff` in a clean checkout of
that commit rebuilds it. The layout figures below come from run 18 and hold for run 19, whose layouts are the
same; the bench, coverage and mutant figures come from run 19.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 31.9 Gb/s | 31.98 Gb/s | bench `workload` at 8.0 ns | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | partition 0.000 ns (a lockup latch borrowing), top +0.597 ns | sign-off | met |
| Hold, every mode and corner | no negative slack | partition +0.073 ns, top +0.047 ns | sign-off | met |
| Flat timing of both levels, both modes and corners | no negative slack | worst hold +0.051 ns at ff inside the top, +0.059 ns at an input port | `check-flat`, `flat-report` | met |
| Insertion delay | at most 7.0 ns | latest 4.449 ns at ss, 1.679 ns at ff | `check-clocks` | met |
| Skew across both levels | within 0.7 ns | 0.472 ns at ss | `check-clocks` | met |
| Port registers | 0.4 ns top, 0.25 ns partition | top 0.234 ns, partition 0.200 ns at ss | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | 51 ps at ss, 16 ps at ff | `check-clocks` | met |
| Hold buffers | under 2% of cell area | top 1.89% (922 cells), partition 0.01% | `check-hold-buffers` | met |
| Partition utilization | 60% placed, at most 70% routed | 61.29% placed without spare cells (62.06% with), 65.0% routed | `check-floorplan`, sign-off | open (`signoff/pending`) |
| Outline | about 1.3:1, frozen | 3030 x 2330 um, partition 700.58 x 519.52 um, as in 1.3 | sign-off goals | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.017% (`VSS`), top 0.88% (`VSS`; `VDD` 0.84%) | sign-off | met |
| Supply current | within the technology LEF's limits | worst via4 cut 1.41 mA of 2.49 mA, met5 1.92 of 10.17 mA/um | `power-current` | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | every chain shifts at both levels, `clk` chains 2,472 to 2,477 (0.20%) | `check-scan` | met |
| Coverage | 90% of lines and branches | top 99.7% and 98.5%, partition 100% and 100% | sign-off | met |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 28 of 30 and 20 of 20 | sign-off | met |
| Gate-level runs of the bench | every run passes | partition 24 of 24; top 22 of 24, `capture,scan` open as a fault of sign-off's simulator, passed by `check-gatesim` | sign-off, `check-gatesim` | open (`tool:`) |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off | met |
| Sign-off command | SIGNOFF PASS at every level | partition PASS, top OPEN | `make signoff`, run 19 | open |

Release 2.0 against release 1.3 (runs 15 and 18), at 8.0 ns against 9.09 ns: the top's worst setup went from
+1.048 to +0.597 ns and its hold from +0.049 to +0.047 ns, the partition's hold from +0.047 to +0.073 ns; the
skew from 0.652 to 0.472 ns, the top's port-register spread from 0.341 to 0.234 ns and the partition tap spread
from 69 to 51 ps; the top's hold cells from 1.96% to 1.89%; the top's power on the workload from 204.9 to
226.1 mW with its worst via4 cut from 2.30 to 1.41 mA and its drop from 1.50% to 0.88%. Run 16 gives where 1.3
failed at 8.0 ns, run 17 the builds and causes of each change, run 18 the release.

Open items and known weaknesses:

- The top's gate-level `capture,scan` run in sign-off's simulator, a `tool:` row that names the reset bypass
  cells of the failing and passing netlists (runs 17 and 19); `make check-gatesim` stands in.
- The partition's placed utilization is 61.29%, over the floorplan check's 59 to 61%, with the outline frozen.
- The top's hold cells take 1.89% of its cell area against 2%, which the check passes with little room. The
  strip's arrival at ff sets every input bit's hold and its arrival at ss the port-register spread and the skew,
  and the 5% derates on the clock paths, which share no common path with the budgets' reference register, leave
  each bit about 0.05 ns short (run 17). The builds with the final trim rules gave 1.84% to 2.07% with the skew at
  0.47 to 0.58 ns, so a small layout change can take it over.
- Mutants that survive: the busy state's end (both levels) and a clock gate's inverted clock (partition). The
  plan (section Verification) shows why neither can be seen at the ports within the interface specification, and
  `make mutant-bench` runs each against the bench from its patch in `tests/cases/mutants/`.
- The sign-off command's frozen check cannot judge an empty change (a `tool:` row); `make eco-empty-check`
  compares the DEF files in its place.
- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns.
- SRAM timing and power rest on the kit's typical-only view and are estimates. Sign-off counts each SRAM at about
  14.9 mW at 8.0 ns, 59% of the top's 226.1 mW (`make power-area`, run 19). The top is fed at the ends of its met5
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

`make` builds release 2.0.1 (whose layouts are those of 2.0) from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage pins, so that a
rebuild gives the same database). Release 1.3 is rebuilt and signed off by `make signoff` in a clean checkout of
commit 10f25a7 (run 15). Release 1.2, the 1.1 layout with the re-arm made in metal, is rebuilt and signed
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
