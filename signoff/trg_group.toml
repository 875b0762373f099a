include = ["signoff/trg_group.limits.toml", "signoff/trg_group.sources.toml"]
design = "designs/trg_group.json"

[files]
synth = "build/trg_group/1_synth.v"
def = "build/trg_group/final.def"
gds = "build/trg_group/final.gds"

# The top's bench tests the partition where it stands, and the top's delay line needs the SRAM's model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/trg_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_group_shift.sdc"]

# PORT BUDGETS
# Derived from the flat paths at 8.0 ns (plan, Partition budgets): inputs due 4.4 ns after the clock, term_out
# 4.0 ns and sample_out 3.9 ns before the next edge. Scan hops leave a lockup latch that opens on the falling edge,
# so the receiving partition gets 2.29 ns of the half period after that edge and the sending one 2.13 ns before the
# next rising edge. Ring pins get 16 ns on each side of the falling-edge hop, as the top's ring ports do.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.29]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.13]

[[timing.port]]
name = ["sample_in*", "sample_valid_in", "rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["term_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["sample_out*", "sample_valid_out"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_chain_*_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, at every chain end that leaves the level and between a rising-edge and a following falling-edge flop of the ring chain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase request and acknowledge of the ring node, each through a two-flop trg_sync"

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
committed = "signoff/trg_group.sources.toml"
built = "build/trg_group/power_sources.toml"
