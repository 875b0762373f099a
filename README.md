# Marina-TRG

Marina-TRG is the trigger path of a 256-channel state analyzer in sky130hd at 110 MHz. Every sample-clock cycle
it takes a 256-bit state word, qualifies it in four copies of one hardened partition (`trg_group`, 14 qualifier
units and a product-term plane each), combines the partial terms into 16 events and steps an eight-level trigger
sequencer. The word leaves east through a delay line of nine 512x32 SRAMs that carries its trigger mark and
store-qualify bit, and a 320-bit capture bus passes through in two cycles. Configuration goes over an 8-bit
register ring on its own clock.

![Routed top level: the partition column in the west, the logic column, the SRAM bank and the east region](doc/images/marina_trg_routed.png)

The picture is the routed top of run 5, drawn by `flow/layout_image.py` from its DEF (registers orange, logic
blue, clock cells red, macros and partitions grey). It is a generated file; `make` draws the same picture at
full size as `build/marina_trg/9_final.png`.

## Status

**Not signed off yet.** RTL is frozen (see the plan, section RTL freeze). Both levels are built at full size from
the RTL to routed, filled databases and GDS, and the top's GDS holds its four partitions and nine macros. The
sign-off command ended in SIGNOFF PASS at both levels in run 5 of `runs/`, and every own check passes except the
hold-buffer check at the top, which stands in `signoff/pending` with its figure and cause. The figures below come
from run 5, whose layouts were built from commit 420500d (later commits leave the layouts unchanged), and from
the own checks on that build.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 28 Gb/s | 28.13 Gb/s | bench `workload` | met |
| Event latency | at most 8 cycles | 6 cycles | bench `workload` | met |
| Setup, every mode and corner | no negative slack | 0.00 ns at both levels (a lockup latch borrowing time) | sign-off, run 5 | met |
| Hold, every mode and corner | no negative slack | partition +0.150 ns, top +0.040 ns | sign-off, run 5 | met |
| Flat timing of both levels | no negative slack | hold between instances at least +0.138 ns at ff | `check-flat`, run 5 | met |
| Insertion delay | at most 7.0 ns | 5.887 ns at ss | `check-clocks`, run 5 | met |
| Partition tap arrivals | within 100 ps | 67 ps at ss, 18 ps at ff | `check-clocks`, run 5 | met |
| Skew across both levels | within 0.7 ns | 0.591 ns at ss | `check-clocks`, run 5 | met |
| Port registers | 0.4 ns top, 0.25 ns partition | 0.257 ns, 0.198 ns at ss | `check-clocks`, run 5 | met |
| `ring_clk` partition pins | within 100 ps | 64 ps at ss | `check-clocks`, run 5 | met |
| Hold buffers | under 2% of cell area | partition 0.05%, top 5.98%, block 1.1% | `check-hold-buffers`, run 5 | open at the top |
| Partition utilization | 60% placed, at most 70% routed | 60.2% placed, 62.8% routed | `check-floorplan`, run 5 | met |
| Static IR drop | 1% partition, 2% top | partition 0.008%, top 0.025% | sign-off, run 5 | met |
| Scan | 8 `clk` chains within 5%, every chain shifts | 2,391 to 2,396 flops (0.21%), ring chain 1,250 | `check-scan`, run 5 | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 96.9% | sign-off, run 5 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 28 and 19, top 29 and 20 | sign-off, run 5 | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off, run 5 | met |
| Sign-off command | SIGNOFF PASS at every level | SIGNOFF PASS at both levels | sign-off, run 5 | met |

Known weaknesses of the bench are listed in the plan, section Verification.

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
| `make checks` | the project's own checks (floorplan, scan shift, four-state reset, clocks, flat timing, hold buffers) |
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
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
