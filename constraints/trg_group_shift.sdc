# CLOCKS
# The tester drives a 40 ns shift clock on each clock pin
create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {scan_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk ring_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_n cfg_rst_n ring_rst_n scan_en sample_in* sample_valid_in ring_in* scan_in* scan_ring_in}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# SHIFT CLOCK INTERFACE
# Every port gets 40% of its clock's period outside
set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {sample_in* sample_valid_in rst_n scan_en}]
set scan_outputs [get_ports {term_out* sample_out* sample_valid_out scan_out*}]
set_input_delay {*}$scan_edge -max 16.0 $scan_inputs
set_input_delay {*}$scan_edge -min 0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 16.0 $scan_outputs
set_output_delay {*}$scan_edge -min 0.0 $scan_outputs

# Scan inputs come from the previous level's lockup latch, which opens on the falling edge
set_input_delay {*}$scan_edge -clock_fall -max 16.0 [get_ports scan_in*]
set_input_delay {*}$scan_edge -clock_fall -min 0.0 [get_ports scan_in*]

# RING CLOCK INTERFACE
# Ring and scan hops are launched on the falling edge and captured on the next rising one
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* scan_ring_in}]
set ring_outputs [get_ports {ring_out* scan_ring_out}]
set_input_delay {*}$ring_edge -clock_fall -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -clock_fall -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs
set_input_delay {*}$ring_edge -max 16.0 [get_ports {cfg_rst_n ring_rst_n}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {cfg_rst_n ring_rst_n}]

# SCAN ENABLE
# The scan enable changes within the same share of the period after a rising edge of the shift clocks, which run on
# one period grid. It is timed against each clock's edge at that clock's registers and clock gates, setup and hold,
# and the crossing bounds below take its paths against the other clock.
set_input_delay {*}$ring_edge -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0.0 -add_delay [get_ports scan_en]

# CROSSINGS
# Functional paths between the two domains stay in the netlist during shift. One shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ring_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk]
# While the scan enable is 1 every flip-flop takes its chain input, and while it is 0 the tester pulses at most one
# of the two clocks in a period, so no edge captures what the other clock launched at the same edge. Hold between
# the two clocks therefore has no meaning.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk]
