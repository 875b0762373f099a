# CLOCKS
set clk_period 8.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Functional operation keeps the scan enable low
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_n cfg_rst_n ring_rst_n scan_en sample_in* sample_valid_in ring_in* scan_in* scan_ring_in}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE CLOCK INTERFACE
# Derived from the flat paths at 8.0 ns, where each crossing's slack is shared between the two levels (plan,
# Partition budgets). Inputs are due 4.4 ns after the clock, term_out 4.0 ns and sample_out 3.9 ns before the next
# edge, of the 7.7 ns that the setup uncertainty leaves.
set clk_edge [at_mean_arrival clk]
set clk_inputs [get_ports {sample_in* sample_valid_in rst_n scan_en}]
set_input_delay {*}$clk_edge -max 4.4 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 4.0 [get_ports term_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports term_out*]
set_output_delay {*}$clk_edge -max 3.9 [get_ports {sample_out* sample_valid_out}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {sample_out* sample_valid_out}]

# Scan hops between levels leave through a lockup latch that opens on the falling edge, which gives them half a
# period less the uncertainty (3.7 ns). The receiving partition keeps 1.41 ns for its wire and the scan data
# setup time, the sending one 1.57 ns for the latch, and the wire between them gets 0.72 ns.
set_input_delay {*}$clk_edge -clock_fall -max 2.29 [get_ports scan_in*]
set_input_delay {*}$clk_edge -clock_fall -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 2.13 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# RING CLOCK INTERFACE
# Ring and scan hops are launched on the falling edge and captured on the next rising one. With 16 ns counted
# outside on each side, the partition keeps 3.7 ns behind each pin and the wire between nodes 12.3 ns.
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* scan_ring_in}]
set ring_outputs [get_ports {ring_out* scan_ring_out}]
set_input_delay {*}$ring_edge -clock_fall -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -clock_fall -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# The released ring resets come from rising-edge synchronizers in the top and get 40% of the ring period
set_input_delay {*}$ring_edge -max 16.0 [get_ports {cfg_rst_n ring_rst_n}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {cfg_rst_n ring_rst_n}]

# CROSSINGS
# The ring node hands address and data to the clk side by a synchronized four-phase handshake, and reads back
# through a holding register loaded from the synchronized acknowledge. One sample-clock period bounds the skew
# between these bits, which the synchronizers absorb.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
