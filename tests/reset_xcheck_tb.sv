// Resets the synthesized netlist from an unknown state and looks for unknown control outputs.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_HALF = 4.545;
  localparam real RING_HALF = 20.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CLK_CYCLES = 700;  // past the first words that the delay line delivers at the reset offset

  // CLOCKS
  // The ring clock starts out of phase with the sample clock, since the two are asynchronous
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #3.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n;
  logic         ring_rst_n;
  logic [255:0] sample_in;
  logic         sample_valid_in;
  logic [319:0] capture_in;
  logic [7:0]   ring_in;
  logic         ring_in_valid;
  logic [7:0]   scan_in;
  logic         scan_ring_in;
  wire  [319:0] capture_out;
  wire  [255:0] trace_data_out;
  wire  [28:0]  trace_time_out;
  wire          trace_valid_out;
  wire          trace_mark_out;
  wire          trace_store_out;
  wire  [15:0]  event_out;
  wire          trigger_out;
  wire  [7:0]   ring_out;
  wire          ring_out_valid;
  wire  [7:0]   scan_out;
  wire          scan_ring_out;

  marina_trg dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .sample_in       (sample_in),
    .sample_valid_in (sample_valid_in),
    .capture_in      (capture_in),
    .capture_out     (capture_out),
    .trace_data_out  (trace_data_out),
    .trace_time_out  (trace_time_out),
    .trace_valid_out (trace_valid_out),
    .trace_mark_out  (trace_mark_out),
    .trace_store_out (trace_store_out),
    .event_out       (event_out),
    .trigger_out     (trigger_out),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_ring_in    (scan_ring_in),
    .scan_ring_out   (scan_ring_out)
  );

  // STIMULUS
  // Known random data on every input, changed after each falling edge of its clock
  always @(negedge clk) begin
    sample_in <= {8{$urandom}};
    sample_valid_in <= $urandom;
    capture_in <= {10{$urandom}};
    scan_in <= $urandom;
    scan_ring_in <= $urandom;
  end

  // A read request to the top's node, sent once the ring domain has left reset, so that ring_out carries a frame
  logic [7:0] frame [11] = '{8'h20, 8'h48, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  logic       frame_due = 1'b0;
  initial begin
    ring_in = '0;
    ring_in_valid = 1'b0;
    wait (frame_due);
    for (int i = 0; i < 11; i++) begin
      @(negedge ring_clk);
      ring_in = frame[i];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  // CHECKS
  // Each control output is read just before every rising edge of its own clock
  logic checking = 1'b0;
  int   unknown_clk [string];
  int   unknown_ring [string];
  int   clk_reads = 0;
  int   ring_reads = 0;
  int   frame_bytes = 0;
  time  first_unknown = 0;

  function automatic void note(ref int counts [string], input string name, input bit unknown);
    if (!counts.exists(name)) begin
      counts[name] = 0;
    end
    if (unknown) begin
      counts[name]++;
      if (first_unknown == 0) begin
        first_unknown = $time;
        $display("first unknown: %s at %0t ps", name, $time);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_reads++;
      note(unknown_clk, "event_out", $isunknown(event_out));
      note(unknown_clk, "trigger_out", $isunknown(trigger_out));
      note(unknown_clk, "trace_valid_out", $isunknown(trace_valid_out));
      note(unknown_clk, "trace_mark_out", $isunknown(trace_mark_out));
      note(unknown_clk, "trace_store_out", $isunknown(trace_store_out));
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_reads++;
      note(unknown_ring, "ring_out_valid", $isunknown(ring_out_valid));
      note(unknown_ring, "ring_out", ring_out_valid === 1'b1 && $isunknown(ring_out));
      frame_bytes += ring_out_valid === 1'b1;
    end
  end

  initial begin
    int failures = 0;
    int valid_words = 0;

    // Both clocks run for two ring cycles with every register unknown, then both resets are asserted together
    // for their minimum length
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #7.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    checking = 1'b1;
    #(RESET_RING_CYCLES * 2 * RING_HALF - 1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset released at %0t ps after %0d ring cycles", $time, RESET_RING_CYCLES);

    repeat (4) @(posedge ring_clk);
    frame_due = 1'b1;
    for (int i = 0; i < RUN_CLK_CYCLES; i++) begin
      @(posedge clk);
      valid_words += trace_valid_out === 1'b1;
    end
    checking = 1'b0;

    foreach (unknown_clk[name]) begin
      $display("%-16s unknown in %0d of %0d clk cycles", name, unknown_clk[name], clk_reads);
      failures += unknown_clk[name] != 0;
    end
    foreach (unknown_ring[name]) begin
      $display("%-16s unknown in %0d of %0d ring cycles", name, unknown_ring[name], ring_reads);
      failures += unknown_ring[name] != 0;
    end
    $display("ring_out carried %0d valid bytes, trace_valid_out was high in %0d cycles", frame_bytes, valid_words);
    if (frame_bytes != 11) begin
      $display("the frame did not come round the ring");
      failures++;
    end
    if (failures) begin
      $display("reset check: FAIL, %0d failures", failures);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("reset check: PASS");
    $finish;
  end

endmodule
