# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 110 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of runs 7 and 8, drawn by `flow/layout_image.py` from its DEF (registers orange, logic
blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same picture at
full size as `build/marina_trg/9_final.png`.

## Status

**Signed off**, release 1.0.1. RTL is frozen (see the plan, section RTL freeze). Run 10 ran `make signoff` from a
clean checkout with an empty build folder, on commit 8bc0fb0 and again on 47f84c1, which only made the target
write the IR run's feed points first (runs/10_release_1_0_1.rst): both levels ended in SIGNOFF PASS with the
record check, and every own check passed. `signoff/pending` holds no miss, only a row on a locked limit that is
stricter than the requirements. The layouts are those of runs 7 and 8, since no later commit changes an input of a
layout stage; the figures below come from runs 7, 8 and 10.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 28 Gb/s | 28.13 Gb/s | bench `workload` | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | partition 0.000 ns (a lockup latch borrowing), top +1.306 ns; without latch endpoints at ss partition +0.473 ns, top +1.178 ns | sign-off and `level-slack`, run 7 | met |
| Hold, every mode and corner | no negative slack | partition +0.090 ns, top +0.041 ns | sign-off, run 7 | met |
| Flat timing of both levels, both modes and corners | no negative slack | worst hold +0.030 ns at ff, between instances at least +0.051 ns | `check-flat`, `flat-report`, run 7 | met |
| Insertion delay | at most 7.0 ns | 4.733 ns at ss, 1.767 ns at ff | `check-clocks`, run 7 | met |
| Partition tap arrivals | within 100 ps | 59 ps at ss, 18 ps at ff | `check-clocks`, run 7 | met |
| Skew across both levels | within 0.7 ns | 0.676 ns at ss, 0.217 ns at ff | `check-clocks`, run 7 | met, 24 ps to spare |
| Port registers | 0.4 ns top, 0.25 ns partition | 0.380 ns, 0.199 ns at ss | `check-clocks`, run 7 | met |
| `ring_clk` partition pins | within 100 ps | 46 ps at ss | `check-clocks`, run 7 | met |
| Hold buffers | under 2% of cell area | top 1.69% (817 cells), partition 0.04% | `check-hold-buffers`, run 7 | met |
| Partition utilization | 60% placed, at most 70% routed | 60.15% placed, 62.92% routed | `check-floorplan`, run 7 | met |
| Outline | about 1.3:1, frozen | 3030 x 2330 um (7,059,900 um2), partition 700.58 x 519.52 um | sign-off goals, run 7 | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.0078%, top 1.50% | sign-off, run 10 | met |
| Supply current density | the technology LEF's average limits | worst via4 cut 2.30 mA (limit 2.49) | `power-current`, run 10 | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | 2,391 to 2,396 flops (0.21%), ring chain 1,250; every chain shifts at both levels | `check-scan`, run 8 | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 98.4% | sign-off, run 8 | met |
| Mutants | 85% of all, 70% of control | partition 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | sign-off, run 7 | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off, run 7 | met |
| Sign-off command | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, with the record check | `make signoff`, run 8 | met |
| Hand-off SDC against sign-off | same worst slack | all 24 within 0.022 ns | `handoff-check`, run 7 | met |

Open items and known weaknesses:

- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns: 162 of 198 exceed it (worst 0.405 ns at tt, `make sram-pin-slew`, run 8). A strong cell beside
  each pin would meet it, but most pins face the bank's row gaps and strips, which the floorplan keeps free of
  cells; a trial with a driver per pin is in runs/07_closure.rst.
- The skew and the top's port-register spread are within 24 ps and 20 ps of their limits, set by the strip's
  early taps and the logic column's gated trees (design review, row C1).
- Mutants that survive: the busy state's end (both levels), a clock gate's inverted clock and an inverted
  `request_seen` (partition); the plan's section Verification gives what is known of each.
- The check that the scan outputs stay 0 outside test mode runs on the RTL and on the top's netlists, not in the
  partition's runs, whose netlist sits under the top's RTL without the top's gate (see the plan, section
  Verification).
- SRAM timing and power rest on the kit's typical-only view and are estimates. Sign-off counts each SRAM at about
  14.1 mW, its own 6.1 mW on the workload plus the 8 mW that the locked limits add, which is more severe than the
  requirements' 8 mW. The top is fed at the ends of its met5 straps, the partition where the top's straps cross
  its own, each with ideal supplies there.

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
| `make signoff` | every level rebuilt and signed off in full, with the own checks |

The test command is `make ci`.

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
