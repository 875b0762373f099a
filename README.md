# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 110 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of release 1.3 (run 15), drawn by `flow/layout_image.py` from its DEF (registers
orange, logic blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same
picture at full size as `build/marina_trg/9_final.png`.

## Status

**Signed off**, release 1.3 (run 15, commit 10f25a7): `make signoff` from a clean checkout with an empty
build folder gave SIGNOFF PASS at both levels with the record check, every own check passed, and the ECO stage's
two cases passed on the new base. `make handoff` and `make handoff-check` passed on the same build. RTL is frozen
(see the plan, section RTL freeze); release 1.3 takes the automatic re-arm of release 1.2 (`CONTROL.REARM`)
into it.

`signoff/pending` holds no miss: one row on a locked limit that is stricter than the requirements, and one where
the sign-off command cannot judge an empty change (a `tool:` row, tried again with sign-off 1.6d, with the own
check that stands in). The figures below come from run 15.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 28 Gb/s | 28.13 Gb/s (36.54 Gb/s with the bench at 7.0 ns) | bench `workload` | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | partition 0.000 ns (a lockup latch borrowing), top +1.048 ns; without latch endpoints at ss partition +0.550 ns, its `scan_out` +0.082 ns | sign-off, `level-slack` | met |
| Hold, every mode and corner | no negative slack | partition +0.047 ns, top +0.049 ns (`sample_in` at ff; every input pin +0.047 ns or more) | sign-off | met |
| Flat timing of both levels, both modes and corners | no negative slack | met | `check-flat` | met |
| Insertion delay | at most 7.0 ns | latest 4.796 ns at ss, 1.809 ns at ff | `check-clocks` | met |
| Skew across both levels | within 0.7 ns | 0.652 ns at ss | `check-clocks` | met, 48 ps to spare |
| Port registers | 0.4 ns top, 0.25 ns partition | top 0.341 ns, partition 0.199 ns at ss | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | 69 ps at ss, 23 ps at ff | `check-clocks` | met |
| Hold buffers | under 2% of cell area | top 1.96% (961 cells), partition 0.01% | `check-hold-buffers` | met |
| Partition utilization | 60% placed, at most 70% routed | 60.16% placed without spare cells (60.93% with), 63.46% routed with them | `check-floorplan`, sign-off | met |
| Spare cells | 1 to 2% of each level's cell area | partition 24 clusters (1.26%), top 17 (1.04%), all unused | flow | met |
| Outline | about 1.3:1, frozen | 3030 x 2330 um, partition 700.58 x 519.52 um | sign-off goals | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.007%, top 1.50% (`VSS`; `VDD` 1.42%) | sign-off | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | every chain shifts at both levels, `clk` chains 0.21% apart; no register off the chains but the unused spare flip-flops | `check-scan` | met |
| Coverage | 90% of lines and branches | top 99.7% and 98.5%, partition 100% and 100% | sign-off | met |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | sign-off | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off | met |
| Sign-off command | SIGNOFF PASS at every level | both levels | `make signoff`, run 15 | met |

Release 1.3 against release 1.1, whose layouts release 1.2 kept (runs 12, 13 and 15): the top's worst hold went
from +0.008 to +0.049 ns and the partition's worst flip-flop setup at ss from +0.186 to +0.550 ns, with their causes
mended in the flow (run 14). The skew (0.612 to 0.652 ns), the top's port-register
spread (0.282 to 0.341 ns), the partition tap spread (62 to 69 ps) and the top's hold cells (1.67% to 1.96%) grew
within their limits; the partition's `scan_out` setup stayed at +0.082 ns.

Open items and known weaknesses:

- The skew and the port-register spread move from build to build with the same flow: builds of this release gave
  0.652 to 0.771 ns of skew, and the trim, whose steps are at least 0.17 ns, cannot always bring them back. The
  release build has 48 ps of skew and 59 ps of port-register budget to spare.
- The top's hold cells take 1.96% of its cell area against 2%, since every input bit is repaired to 0.05 ns on the
  estimates and again on the extracted wires.
- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns; most exceed it (run 7), since most face the bank's row gaps and strips, which the
  floorplan keeps free of cells.
- The partition's hold is +0.047 ns, on the reset's removal at ff, now held to the pins' 0.05 ns margin. In `shift`
  its reset pins rest on that check alone (design review, row E3).
- Mutants that survive: the busy state's end (both levels), a clock gate's inverted clock and an inverted
  `request_seen` (partition); the plan's section Verification gives what is known of each. A node that checks busy
  ahead of an operation-3 frame is seen only by `busy_end` at 40 ns, which the sign-off bench does not run.
- SRAM timing and power rest on the kit's typical-only view and are estimates. Sign-off counts each SRAM at about
  14.1 mW. The top is fed at the ends of its met5 straps, the partition where the top's straps cross its own.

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
| `make checks` | the project's own checks (floorplan, scan shift, four-state reset, clocks, flat timing, hold buffers, supply current) |
| `make power-sources` | the IR run's feed points from the final layouts, of which `signoff/` holds committed copies |
| `make hold-classes level-slack flat-report` | the reports that the run records quote: hold by path class, each level's slack by endpoint, flat timing by class |
| `make handoff-check` | each hand-off SDC timed alone against sign-off, each GDS against its LEF |
| `make -f tb/bench.mk bench` | every testbench run in the simulator |
| `make ci` | the continuous-integration set (the test command) |
| `make signoff` | every level rebuilt and signed off in full, with the own checks and the ECO stage's two cases, then each ECO that has a sign-off configuration |
| `make eco ECO=NAME LEVEL=LEVEL` | a change file `eco/NAME/LEVEL.tcl` applied to the level's final database, in `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | the ECO's top signed off against its patched RTL and the base, with its bench and the own checks |

The test command is `make ci`.

`make` builds release 1.3 from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage pins, so that a
rebuild gives the same database). Release 1.2, the 1.1 layout with the re-arm made in metal, is rebuilt and signed
off by `make signoff` in a clean checkout of commit 31a048c (run 13), where `make eco ECO=rearm LEVEL=marina_trg`
applies its change file; commit 5307a3d builds release 1.1 alone. The 1.3 sources carry no change file: the ECO
stage keeps its empty change (`eco/empty`) and its two cases, which CI and `make signoff` run.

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
