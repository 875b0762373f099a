include = "signoff/trg_group.limits.toml"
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
# The partition keeps 3.29 ns behind each sample-clock pin (inputs due 5.5 ns after the clock, outputs 5.5 ns
# before the next edge). Scan hops leave a lockup latch that opens on the falling edge, so the receiving partition
# gets 2.5 ns of the half period and the sending one 3.0 ns. Ring pins get 16 ns on each side of the falling-edge
# hop, as the top's ring ports do.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["sample_in*", "sample_valid_in", "rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["term_out*", "sample_out*", "sample_valid_out"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
