// Marina-TRG trigger qualifier, top level.

// Words in the delay line: 512 for marina_trg, 256 for its derivative marina_trg_d256
`ifndef TRG_LINE_DEPTH
`define TRG_LINE_DEPTH 512
`endif

module marina_trg #(
  parameter int LINE_DEPTH = `TRG_LINE_DEPTH,
  localparam int DELAY_BITS = $clog2(LINE_DEPTH)
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [255:0] sample_in,
  input  logic         sample_valid_in,
  input  logic [319:0] capture_in,
  output logic [319:0] capture_out,
  output logic [255:0] trace_data_out,
  output logic [28:0]  trace_time_out,
  output logic         trace_valid_out,
  output logic         trace_mark_out,
  output logic         trace_store_out,
  output logic [15:0]  event_out,
  output logic         trigger_out,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // verilator lint_off SYNCASYNCNET
  logic              clk_reset_n;  // also the data input of the configuration reset synchronizer
  // verilator lint_on SYNCASYNCNET
  logic              ring_reset_n;
  logic              cfg_reset_sync_n;
  logic              cfg_reset_n;
  logic [255:0]      sample_stage;
  logic              sample_valid_stage;
  logic [319:0]      capture_middle;
  logic [255:0]      group_sample;
  logic              group_sample_valid;
  logic [3:1]        unused_sample_valid;
  logic [3:0][23:0]  partial_terms;
  logic [4:0][7:0]   ring_link;
  logic [4:0]        ring_link_valid;
  logic [4:0][7:0]   scan_link;
  logic [4:0]        scan_ring_link;
  logic [1:0]        frame_op;
  logic [7:0]        frame_address;
  logic [63:0]       frame_data;
  logic [7:0]        bank_status;
  logic              cfg_write;
  logic              unused_cfg_read;
  logic [7:0]        cfg_address;
  logic [23:0]       cfg_data;
  logic [63:24]      unused_cfg_data;
  logic [23:0]       cfg_read_data;
  logic [15:0][23:0] event_mask;
  logic [7:0][15:0]  advance_mask;
  logic [7:0][15:0]  count_target;
  logic [7:0][15:0]  restart_mask;
  logic [7:0][15:0]  store_mask;
  logic [7:0]        last_level;
  logic [DELAY_BITS-1:0] delay;
  logic              arm;
  logic              disarm;
  logic              armed;
  logic [2:0]        level;
  logic [15:0]       count;
  logic              mark;
  logic              store;

  // RESETS
  trg_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_reset_n)
  );

  trg_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The configuration reset follows the released clk reset into the ring domain, so it changes on ring_clk
  // edges and is released after the clk domain. It has no clear, so a ring reset alone leaves it alone.
  trg_sync u_cfg_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_reset_n),
    .q     (cfg_reset_sync_n)
  );

  // In test mode the bypass takes the synchronizer's own input, which is then rst_n
  trg_reset_bypass u_cfg_reset_bypass (
    .test_mode  (test_mode),
    .rst_n      (clk_reset_n),
    .rst_n_sync (cfg_reset_sync_n),
    .rst_n_out  (cfg_reset_n)
  );

  // INPUT STAGE
  always_ff @(posedge clk) begin
    sample_stage <= sample_in;
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      sample_valid_stage <= 1'b0;
    end else begin
      sample_valid_stage <= sample_valid_in;
    end
  end

  // CAPTURE BUS
  trg_capture_station u_capture_west (
    .clk     (clk),
    .bus_in  (capture_in),
    .bus_out (capture_middle)
  );

  trg_capture_station u_capture_east (
    .clk     (clk),
    .bus_in  (capture_middle),
    .bus_out (capture_out)
  );

  // PARTITIONS
  assign scan_link[0] = scan_in;
  assign scan_ring_link[0] = scan_ring_in;

  trg_group u_group0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (clk_reset_n),
    .cfg_rst_n        (cfg_reset_n),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .sample_in        (sample_stage[63:0]),
    .sample_valid_in  (sample_valid_stage),
    .sample_out       (group_sample[63:0]),
    .sample_valid_out (group_sample_valid),
    .term_out         (partial_terms[0]),
    .ring_in          (ring_link[0]),
    .ring_in_valid    (ring_link_valid[0]),
    .ring_out         (ring_link[1]),
    .ring_out_valid   (ring_link_valid[1]),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1]),
    .scan_ring_in     (scan_ring_link[0]),
    .scan_ring_out    (scan_ring_link[1])
  );

  trg_group u_group1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (clk_reset_n),
    .cfg_rst_n        (cfg_reset_n),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .sample_in        (sample_stage[127:64]),
    .sample_valid_in  (sample_valid_stage),
    .sample_out       (group_sample[127:64]),
    .sample_valid_out (unused_sample_valid[1]),
    .term_out         (partial_terms[1]),
    .ring_in          (ring_link[1]),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_out         (ring_link[2]),
    .ring_out_valid   (ring_link_valid[2]),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2]),
    .scan_ring_in     (scan_ring_link[1]),
    .scan_ring_out    (scan_ring_link[2])
  );

  trg_group u_group2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (clk_reset_n),
    .cfg_rst_n        (cfg_reset_n),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .sample_in        (sample_stage[191:128]),
    .sample_valid_in  (sample_valid_stage),
    .sample_out       (group_sample[191:128]),
    .sample_valid_out (unused_sample_valid[2]),
    .term_out         (partial_terms[2]),
    .ring_in          (ring_link[2]),
    .ring_in_valid    (ring_link_valid[2]),
    .ring_out         (ring_link[3]),
    .ring_out_valid   (ring_link_valid[3]),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3]),
    .scan_ring_in     (scan_ring_link[2]),
    .scan_ring_out    (scan_ring_link[3])
  );

  trg_group u_group3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (clk_reset_n),
    .cfg_rst_n        (cfg_reset_n),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .sample_in        (sample_stage[255:192]),
    .sample_valid_in  (sample_valid_stage),
    .sample_out       (group_sample[255:192]),
    .sample_valid_out (unused_sample_valid[3]),
    .term_out         (partial_terms[3]),
    .ring_in          (ring_link[3]),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_out         (ring_link[4]),
    .ring_out_valid   (ring_link_valid[4]),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4]),
    .scan_ring_in     (scan_ring_link[3]),
    .scan_ring_out    (scan_ring_link[4])
  );

  assign scan_out = scan_link[4];
  assign scan_ring_out = scan_ring_link[4];

  // RING
  trg_ring_node #(
    .READ_WIDTH (24)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .cfg_rst_n      (cfg_reset_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_link[0]),
    .ring_out_valid (ring_link_valid[0]),
    .frame_op       (frame_op),
    .frame_address  (frame_address),
    .frame_data     (frame_data),
    .bank_status    (bank_status),
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_read       (unused_cfg_read),
    .cfg_address    (cfg_address),
    .cfg_data       ({unused_cfg_data, cfg_data}),
    .cfg_read_data  (cfg_read_data)
  );

  always_ff @(posedge ring_clk) begin
    ring_out <= ring_link[4];
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_link_valid[4];
    end
  end

  // REGISTERS
  trg_top_regs #(
    .LINE_DEPTH (LINE_DEPTH)
  ) u_regs (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .cfg_read_data (cfg_read_data),
    .frame_op      (frame_op),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .bank_status   (bank_status),
    .armed         (armed),
    .triggered     (trigger_out),
    .level         (level),
    .count         (count),
    .event_mask    (event_mask),
    .advance_mask  (advance_mask),
    .count_target  (count_target),
    .restart_mask  (restart_mask),
    .store_mask    (store_mask),
    .last_level    (last_level),
    .delay         (delay),
    .arm           (arm),
    .disarm        (disarm)
  );

  // EVENTS AND SEQUENCER
  trg_event_plane u_event_plane (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .partial_terms (partial_terms),
    .event_mask    (event_mask),
    .event_out     (event_out)
  );

  trg_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (clk_reset_n),
    .events       (event_out),
    .advance_mask (advance_mask),
    .count_target (count_target),
    .restart_mask (restart_mask),
    .store_mask   (store_mask),
    .last_level   (last_level),
    .arm          (arm),
    .disarm       (disarm),
    .armed        (armed),
    .triggered    (trigger_out),
    .level        (level),
    .count        (count),
    .mark         (mark),
    .store        (store)
  );

  // DELAY LINE
  trg_delay_line #(
    .LINE_DEPTH (LINE_DEPTH)
  ) u_delay_line (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .test_mode       (test_mode),
    .sample_in       (group_sample),
    .sample_valid_in (group_sample_valid),
    .mark_in         (mark),
    .store_in        (store),
    .delay           (delay),
    .trace_data_out  (trace_data_out),
    .trace_time_out  (trace_time_out),
    .trace_valid_out (trace_valid_out),
    .trace_mark_out  (trace_mark_out),
    .trace_store_out (trace_store_out)
  );

endmodule
