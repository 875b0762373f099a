include = ["signoff/marina_trg_d256.limits.toml", "signoff/marina_trg_d256.sources.toml"]
design = "designs/marina_trg_d256.json"
patience = 3

[files]
synth = "build/marina_trg_d256/1_synth.v"
def = "build/marina_trg_d256/final.def"
gds = "build/marina_trg_d256/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marina_trg_d256_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marina_trg_d256_shift.sdc"]

# The LEF is the flow's run-time copy with an antenna gate area on every input, which the kit's LEF lacks
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "trg_group"
lef = "build/trg_group/trg_group.lef"
gds = "build/trg_group/final.gds"
lib = { slow = "build/trg_group/trg_group_ss_100C_1v60.lib", typical = "build/trg_group/trg_group_tt_025C_1v80.lib", fast = "build/trg_group/trg_group_ff_n40C_1v95.lib" }


# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_chain_*_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, at every chain end that leaves a level and between a rising-edge and a following falling-edge flop of the ring chain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched by location after placement"

# MACRO PINS
[[timing.macro_pin]]
name = ["u_delay_line.*.u_macro/addr*", "u_delay_line.*.u_macro/wmask*"]
reason = "the SRAM's typical-only Liberty limits the slew on its address and mask pins to 0.04 ns; at the pins' own 6.9 fF the strongest buffers of the kit reach 0.03 ns at tt and ff but 0.05 ns at ss, and only a clkinv_16 with an edge under 0.1 ns reaches it at ss (scripts/macro_pin_slew.py); the nets as repaired by the flow do not, so the SDC's design limit of 0.75 ns holds them, and driving each pin with such a cell is an open item of the README"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two-flop trg_reset_sync of the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two-flop trg_reset_sync of the ring_clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so in shift and capture each reset reaches its domain's clears, the partitions' reset pins and the logic behind the released resets at once; the tester holds both resets steady through a shift and its capture, and the shift constraints bound their paths to one shift period with no hold check"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.sync_second"]
to = ["u_cfg_reset_sync.sync_first"]
reason = "cfg_rst_n is the released clk-domain reset taken into the ring_clk domain through a two-flop synchronizer, asserted and released on ring_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_sequencer.armed"]
reason = "four-phase request and acknowledge of the top's ring node, and the armed state for the ring-side ARMED check, each through a two-flop trg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_op", "u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "ring-side holding registers, loaded only when a frame is accepted and stable while the request is high; the clk side copies the address at the edge that raises the synchronized strobe, and the configuration registers take the data at the next edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.held_data"]
reason = "clk-side read register, loaded at the end of the read strobe and stable from before the acknowledge rises until the next read strobe, which follows only a new request; the ring side loads it only when the synchronized acknowledge rises"

# GENERATED FILES
# The IR drop run's feed points, written by make power-sources from the final layouts
[[rebuilt]]
committed = "signoff/marina_trg_d256.sources.toml"
built = "build/marina_trg_d256/power_sources.toml"
