`timescale 1ns/1ps

module marina_trg_tb;
  import trg_bench_pkg::*;

  trg_bench_if port ();
  trg_bench bench;
  wire [7:0] scan_out;
  wire scan_ring_out;

  marina_trg dut (
    .clk(port.clk),
    .ring_clk(port.ring_clk),
    .rst_n(port.rst_n),
    .ring_rst_n(port.ring_rst_n),
    .sample_in(port.sample_in),
    .sample_valid_in(port.sample_valid_in),
    .capture_in(port.capture_in),
    .capture_out(port.capture_out),
    .trace_data_out(port.trace_data_out),
    .trace_time_out(port.trace_time_out),
    .trace_valid_out(port.trace_valid_out),
    .trace_mark_out(port.trace_mark_out),
    .trace_store_out(port.trace_store_out),
    .event_out(port.event_out),
    .trigger_out(port.trigger_out),
    .ring_in(port.ring_in),
    .ring_in_valid(port.ring_in_valid),
    .ring_out(port.ring_out),
    .ring_out_valid(port.ring_out_valid),
    .scan_en(port.scan_en),
    .test_mode(port.test_mode),
    .scan_in(port.scan_in),
    .scan_out(scan_out),
    .scan_ring_in(port.scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  // SCAN OUTPUTS
  // The simulator raises a virtual interface trigger on every write to a member, changed or not, and on any such
  // trigger reruns all logic that reads the interface. The final netlist's AND of the chain ends with test_mode
  // reads it, so with the ports on the members directly the simulation never settled. Each member is written here
  // only when it changes.
  always @(scan_out) if (port.scan_out !== scan_out) port.scan_out = scan_out;
  always @(scan_ring_out) if (port.scan_ring_out !== scan_ring_out) port.scan_ring_out = scan_ring_out;

  // CLOCKS
  // The clocks are driven from this module and not through the bench's virtual interface, because the simulator
  // was seen to stop updating logic between such a clock and a clock gate's latch.
  task automatic clk_generator();
    real next_time;
    port.clk = 0;
    for (longint n = 0; ; n++) begin
      next_time = bench.clk_phase + n * bench.clk_period;
      #(next_time - $realtime);
      port.clk = 1;
      #(bench.clk_period / 2);
      port.clk = 0;
    end
  endtask

  task automatic ring_generator();
    real next_time;
    port.ring_clk = 0;
    for (longint n = 0; ; n++) begin
      next_time = bench.ring_phase + n * bench.ring_period;
      #(next_time - $realtime);
      port.ring_clk = 1;
      #(bench.ring_period / 2);
      port.ring_clk = 0;
    end
  endtask

  initial begin
    bench = new(port);
    bench.configure();
    fork
      clk_generator();
      ring_generator();
    join_none
    bench.run();
  end
endmodule
