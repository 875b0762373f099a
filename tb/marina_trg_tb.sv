`timescale 1ns/1ps

module marina_trg_tb;
  import trg_bench_pkg::*;

  trg_bench_if port ();
  trg_bench bench;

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
    .scan_out(port.scan_out),
    .scan_ring_in(port.scan_ring_in),
    .scan_ring_out(port.scan_ring_out)
  );

  initial begin
    bench = new(port);
    bench.run();
  end
endmodule
