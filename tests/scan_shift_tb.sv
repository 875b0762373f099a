// Shifts known bits through every scan chain of a netlist, captures on each clock in turn and unloads.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN = 64;  // bits that must match behind each chain
  localparam int LONGEST = 8192;
  localparam int DEPTH = LONGEST + 2 * PATTERN;

  // CLOCKS
  // Both clocks run on one 40 ns period grid and in phase, each chain on its own clock. A shift period pulses both,
  // and a capture period only one of them, as the tester does.
  logic period = 1'b0;
  always #20 period = ~period;

  logic clk_on = 1'b1;
  logic ring_on = 1'b1;
  wire  clk = period & clk_on;
  wire  ring_clk = period & ring_on;

  // STIMULUS AND RESPONSE
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         scan_ring_in;
  wire  [7:0]   scan_out;
  wire          scan_ring_out;
  wire  [CHAINS-1:0] chain_out = {scan_ring_out, scan_out};

  // DESIGN
`ifdef SCAN_TOP
  logic test_mode;
  marina_trg dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .sample_in       ('0),
    .sample_valid_in (1'b0),
    .capture_in      ('0),
    .capture_out     (),
    .trace_data_out  (),
    .trace_time_out  (),
    .trace_valid_out (),
    .trace_mark_out  (),
    .trace_store_out (),
    .event_out       (),
    .trigger_out     (),
    .ring_in         ('0),
    .ring_in_valid   (1'b0),
    .ring_out        (),
    .ring_out_valid  (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_ring_in    (scan_ring_in),
    .scan_ring_out   (scan_ring_out)
  );
`else
  trg_group dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (1'b1),
    .cfg_rst_n        (1'b1),
    .ring_rst_n       (1'b1),
    .scan_en          (scan_en),
    .sample_in        ('0),
    .sample_valid_in  (1'b0),
    .sample_out       (),
    .sample_valid_out (),
    .term_out         (),
    .ring_in          ('0),
    .ring_in_valid    (1'b0),
    .ring_out         (),
    .ring_out_valid   (),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_ring_in     (scan_ring_in),
    .scan_ring_out    (scan_ring_out)
  );
`endif

  // PATTERNS
  // Each chain gets its own LFSR sequence, so that no window of 64 bits matches the sequence at another shift
  bit   loaded   [CHAINS][DEPTH];
  bit   unloaded [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  logic seen     [CHAINS][DEPTH];
  int   length   [CHAINS];
  int   cycles;
  int   failures = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      automatic logic [31:0] first = 32'h1 + 32'h9e37_79b9 * (c + 1);
      automatic logic [31:0] second = 32'h5 + 32'h7f4a_7c15 * (c + 1);
      for (int i = 0; i < DEPTH; i++) begin
        first = {first[30:0], first[31] ^ first[21] ^ first[1] ^ first[0]};
        second = {second[30:0], second[31] ^ second[21] ^ second[1] ^ second[0]};
        loaded[c][i] = first[0];
        unloaded[c][i] = second[0];
      end
    end
  end

  // One shift clock: the inputs change after the falling edge, and the outputs are read before the rising edge
  task automatic drive(bit [CHAINS-1:0] bits);
    @(negedge period);
    #5;
    clk_on = 1'b1;
    ring_on = 1'b1;
    scan_en = 1'b1;
    scan_in = bits[7:0];
    scan_ring_in = bits[8];
    #10;
  endtask

  function automatic bit [CHAINS-1:0] column(bit unload, int index);
    bit [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      bits[c] = unload ? unloaded[c][index] : loaded[c][index];
    end
    return bits;
  endfunction

  // The output read before rising edge i carries the bit put in before rising edge i - L
  function automatic int find_length(int c, bit unload, output bit inverted);
    for (int d = 1; d + PATTERN <= cycles; d++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int j = 0; j < PATTERN && match; j++) begin
          logic out_bit = unload ? seen[c][d + j] : observed[c][d + j];
          bit in_bit = unload ? unloaded[c][j] : loaded[c][j];
          if (out_bit !== (in_bit ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return d;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;
    bit inverted;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $fatal(1, "no +length%0d given", c);
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    if (longest > LONGEST) begin
      $fatal(1, "a chain of %0d exceeds the bench's %0d", longest, LONGEST);
    end
    cycles = longest + 2 * PATTERN;

    scan_en = 1'b1;
    scan_in = '0;
    scan_ring_in = 1'b0;
`ifdef SCAN_TOP
    test_mode = 1'b1;
`endif

    // LOAD
    for (int i = 0; i < cycles; i++) begin
      drive(column(1'b0, i));
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][i] = chain_out[c];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      automatic int found = find_length(c, 1'b0, inverted);
      $display("chain %0d shift length %0d expected %0d%s", c, found, length[c], inverted ? " inverted" : "");
      if (found != length[c] || inverted) begin
        failures++;
      end
    end

    // CAPTURE
    // clk captures in the first period and ring_clk in the second
    @(negedge period);
    #5;
    scan_en = 1'b0;
    ring_on = 1'b0;
    @(negedge period);
    #5;
    clk_on = 1'b0;
    ring_on = 1'b1;

    // UNLOAD
    // The captured bits leave first, and the next pattern follows exactly one chain length behind them
    for (int i = 0; i < cycles; i++) begin
      drive(column(1'b1, i));
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][i] = chain_out[c];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      automatic int changed = 0;
      automatic int unknown = 0;
      automatic int shifted = 0;
      automatic int found = find_length(c, 1'b1, inverted);
      for (int j = 0; j < length[c]; j++) begin
        if ($isunknown(seen[c][j])) begin
          unknown++;
        end else if (seen[c][j] !== loaded[c][cycles - length[c] + j]) begin
          changed++;
        end
        shifted += seen[c][j] === loaded[c][j + 1 < length[c] ? cycles - length[c] + j + 1 : cycles - 1];
      end
      // A capture clock that shifted moves the loaded bits one place on, behind a copy of the last scan input
      $display("chain %0d capture: %0d of %0d bits changed, %0d unknown, %0d as if shifted, next pattern after %0d", c,
               changed, length[c], unknown, shifted, found);
      if (found != length[c] || inverted || changed == 0 || shifted == length[c]) begin
        failures++;
      end
    end

    $display("scan shift: %0d failures", failures);
    $finish;
  end

endmodule
