# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 110 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of release 1.1, drawn by `flow/layout_image.py` from its DEF (registers orange,
logic blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same picture at
full size as `build/marina_trg/9_final.png`.

## Status

**Signed off**, release 1.2. RTL of the base is frozen (see the plan, section RTL freeze). Release 1.2 is release
1.1's layout with one metal-only change, the sequencer's automatic re-arm (`CONTROL.REARM`), made from spare cells.

- Release 1.1 (run 12, commit 5307a3d): `make signoff` from a clean checkout gave SIGNOFF PASS at both levels with
  the record check, and every own check passed. It adds spare cells to both levels, a clock trim after routing
  and the ECO stage.
- Release 1.2 (run 13, commit 31a048c): `make signoff` from a clean checkout rebuilt the 1.1 base from committed
  files at 8 threads, signed it off, made the change with `make eco ECO=rearm` on its final database and signed
  that off with `signoff/marina_trg-rearm.toml`: SIGNOFF PASS, the frozen check against the 1.1 base passing
  (0 cells added, removed, resized or moved), and every own check passing on the changed top.

`signoff/pending` holds no miss: one row on a locked limit that is stricter than the requirements, and one where
the sign-off command cannot judge an empty change (a `tool:` row, with the own check that stands in). The figures
below come from runs 12 and 13.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 28 Gb/s | 28.13 Gb/s | bench `workload` | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | partition 0.000 ns (a lockup latch borrowing), top +1.120 ns; without latch endpoints at ss partition +0.186 ns, its `scan_out` +0.082 ns | sign-off, `level-slack` | met |
| Hold, every mode and corner | no negative slack | partition +0.123 ns, top +0.008 ns (`scan_ring_in` at ff) | sign-off | met |
| Flat timing of both levels, both modes and corners | no negative slack | met | `check-flat` | met |
| Insertion delay | at most 7.0 ns | latest 4.797 ns at ss, 1.782 ns at ff | `check-clocks` | met |
| Skew across both levels | within 0.7 ns | 0.612 ns at ss | `check-clocks` | met, 88 ps to spare |
| Port registers | 0.4 ns top, 0.25 ns partition | 0.282 ns at ss | `check-clocks` | met |
| Partition tap arrivals | within 100 ps | 62 ps at ss, 24 ps at ff | `check-clocks` | met |
| Hold buffers | under 2% of cell area | top 1.67% (818 cells), partition 0.03% | `check-hold-buffers` | met |
| Partition utilization | 60% placed, at most 70% routed | 60.17% placed without spare cells (60.94% with), 63.75% routed with them | `check-floorplan`, sign-off | met |
| Spare cells | 1 to 2% of each level's cell area | partition 24 clusters (1.26%), top 17 (1.04%) | flow | met |
| Outline | about 1.3:1, frozen | 3030 x 2330 um, partition 700.58 x 519.52 um | sign-off goals | met |
| Static IR drop, fed where the chip joins | 1% partition, 2% top | partition 0.007%, top 1.50% | sign-off | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | every chain shifts at both levels; the 1.2 top has one unscanned register, the spare flip-flop holding `REARM` | `check-scan` | met, listed |
| Coverage | 90% of lines and branches | top 99.7% and 98.5% (1.2), partition 100% and 100% | sign-off | met |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | sign-off | met |
| DRC, LVS, antennas, routing | clean | clean at both levels and on the changed top | sign-off | met |
| Metal-only change | every base cell kept | 0 cells added, removed, resized or moved; 8 spare cells taken; 27 nets rerouted | sign-off `frozen`, run 13 | met |
| Sign-off command | SIGNOFF PASS at every level | both levels, and the changed top | `make signoff`, runs 12 and 13 | met |

Open items and known weaknesses:

- The SRAM address and mask pins are held to the design's 0.75 ns slew limit under a listed exception, not to the
  macro's 0.04 ns; most exceed it (runs/07_closure.rst), since most face the bank's row gaps and strips, which the
  floorplan keeps free of cells.
- The top's hold slack is +8 ps at ff, on the scan input of the ring chain into the first partition in `func`.
- The spare flip-flops are off the scan chains, so the change of release 1.2 leaves one unscanned register
  (design review, row D5).
- The clock trim judges the taps' register groups, not the SRAM clock buffers, and its tolerance rests on the
  routed builds at hand (design review, rows D1 and D2).
- The hand-off views (`make handoff`, checked by `make handoff-check` in run 13) are those of the 1.1 base; the
  changed top's were not built.
- Mutants that survive: the busy state's end (both levels), a clock gate's inverted clock and an inverted
  `request_seen` (partition); the plan's section Verification gives what is known of each.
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
| `make signoff` | every level rebuilt and signed off in full, with the own checks, then each ECO on that base |
| `make eco ECO=NAME LEVEL=LEVEL` | a change file `eco/NAME/LEVEL.tcl` applied to the level's final database, in `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | the ECO's top signed off against its patched RTL and the base, with its bench and the own checks |

The test command is `make ci`.

Release 1.1 is the base: `make` builds it from the RTL in `rtl/`, at 8 threads (`THREADS`, which every stage
pins, so that a rebuild gives the same database). Release 1.2 is made on it by `make eco ECO=rearm
LEVEL=marina_trg`, which applies `eco/rearm/marina_trg.tcl` to `build/marina_trg/9_final.odb`; the RTL and bench
changes of the re-arm are the patches in `eco/rearm/`, applied to a copy of the sources in `build/eco/rearm/src`.
Commit 5307a3d builds release 1.1 alone.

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
