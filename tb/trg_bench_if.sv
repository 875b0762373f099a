`timescale 1ns/1ps

interface trg_bench_if;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [255:0] sample_in;
  logic sample_valid_in;
  logic [319:0] capture_in;
  logic [319:0] capture_out;
  logic [255:0] trace_data_out;
  logic [28:0] trace_time_out;
  logic trace_valid_out;
  logic trace_mark_out;
  logic trace_store_out;
  logic [15:0] event_out;
  logic trigger_out;
  logic [7:0] ring_in;
  logic ring_in_valid;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_ring_in;
  logic scan_ring_out;

  // DEPOSITS
  // Served by tb/trg_backdoor.sv, which only the RTL build of tb/bench.mk compiles in.
  logic backdoor_present;
  int backdoor_request;
  int backdoor_done;
  int backdoor_target;
  logic [63:0] backdoor_value;
  logic [63:0] backdoor_seen;
endinterface
