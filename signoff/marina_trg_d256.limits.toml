kind = "block"
kit = "sky130hd"
cells = 10400

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["sample_in*", "sample_valid_in"]
modes = ["func"]
input_ns = [0.0, 3.17]

[[timing.port]]
name = ["capture_in*"]
modes = ["func"]
input_ns = [0.0, 3.96]

[[timing.port]]
name = ["capture_out*"]
modes = ["func"]
output_ns = [0.0, 3.96]

[[timing.port]]
name = ["trace_*"]
modes = ["func"]
output_ns = [0.0, 3.17]

[[timing.port]]
name = ["event_out*", "trigger_out"]
modes = ["func"]
output_ns = [0.0, 3.96]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_throughput_gbps"
min = 31.9

[[goal]]
figure = "bench_event_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 6250000
