// Delay line of LINE_DEPTH words whose tags are written behind their samples.
module trg_delay_line #(
  parameter int LINE_DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(LINE_DEPTH)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [255:0] sample_in,
  input  logic         sample_valid_in,
  input  logic         mark_in,
  input  logic         store_in,
  input  logic [ADDRESS_BITS-1:0] delay,
  output logic [255:0] trace_data_out,
  output logic [28:0]  trace_time_out,
  output logic         trace_valid_out,
  output logic         trace_mark_out,
  output logic         trace_store_out
);

  localparam logic [ADDRESS_BITS-1:0] DELAY_MIN = ADDRESS_BITS'(6);
  localparam logic [ADDRESS_BITS-1:0] DELAY_RESET = ADDRESS_BITS'(LINE_DEPTH / 2);

  logic [255:0]     sample_write_data;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] write_address_next;
  logic [4:0]       valid_delay;
  logic             tag_valid;
  logic             tag_mark;
  logic             tag_store;
  logic [28:0]      tag_time;
  logic [ADDRESS_BITS-1:0] delay_clamped;
  logic [ADDRESS_BITS-1:0] delay_effective;
  logic [ADDRESS_BITS:0] read_depth;
  logic [ADDRESS_BITS:0] fresh_words;  // words taken since reset and after the newest deliverable one
  logic             deliverable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [2:0]       deliverable_delay;
  logic [8:0][31:0] read_data;
  logic [8:0][31:0] read_data_stage;

  // SAMPLE WRITE
  always_ff @(posedge clk) begin
    sample_write_data <= sample_in;
  end

  // The address counter starts three words back and the tag timestamp eight, so that the first word
  // after reset reaches the sample write register and the tag write register with timestamp 0.
  assign write_address_next = write_address + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= ADDRESS_BITS'(LINE_DEPTH - 3);
    end else begin
      write_address <= write_address_next;
    end
  end

  // TAG WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      tag_valid <= 1'b0;
      tag_mark <= 1'b0;
      tag_store <= 1'b0;
      tag_time <= 29'h1ffffff8;
    end else begin
      valid_delay <= {valid_delay[3:0], sample_valid_in};
      tag_valid <= valid_delay[4];
      tag_mark <= mark_in;
      tag_store <= store_in;
      tag_time <= tag_time + 29'd1;
    end
  end

  // READ ISSUE
  // The clamped offset and the read depth are registered, so a new offset takes effect one cycle after it is
  // written, at one read issue for both the address and the deliverable decision.
  assign delay_clamped = (delay < DELAY_MIN) ? DELAY_MIN : delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_effective <= DELAY_RESET;
      read_depth <= {1'b0, DELAY_RESET} + 2'd2;
    end else begin
      delay_effective <= delay_clamped;
      read_depth <= {1'b0, delay_clamped} + 2'd2;
    end
  end

  // The word read now was taken delay + 2 edges ago. It is deliverable if it lies among the words taken
  // after the newest deliverable one.
  assign deliverable = read_depth <= fresh_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_words <= '0;
    end else if (deliverable) begin
      fresh_words <= read_depth;
    end else if (~&fresh_words) begin
      fresh_words <= fresh_words + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      deliverable_delay <= '0;
    end else begin
      read_address <= write_address_next - delay_effective;
      deliverable_delay <= {deliverable_delay[1:0], deliverable};
    end
  end

  // MACROS
  // The line is nine macros of LINE_DEPTH words, on the kit's 2 KB macro at 512 words and its 1 KB macro at 256.
  // Both branches name their block alike, so the macros keep one instance path at either depth.
  for (genvar i = 0; i < 8; i++) begin : sample_bank
    if (LINE_DEPTH == 512) begin : line_macro
      trg_sram_512x32 u_sram (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_address (write_address),
        .write_data    (sample_write_data[32*i +: 32]),
        .read_address  (read_address),
        .read_data     (read_data[i])
      );
    end else begin : line_macro
      trg_sram_256x32 u_sram (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_address (write_address),
        .write_data    (sample_write_data[32*i +: 32]),
        .read_address  (read_address),
        .read_data     (read_data[i])
      );
    end
  end

  if (LINE_DEPTH == 512) begin : tag_macro
    trg_sram_512x32 u_tag_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_address (tag_time[ADDRESS_BITS-1:0]),
      .write_data    ({tag_valid, tag_mark, tag_store, tag_time}),
      .read_address  (read_address),
      .read_data     (read_data[8])
    );
  end else begin : tag_macro
    trg_sram_256x32 u_tag_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_address (tag_time[ADDRESS_BITS-1:0]),
      .write_data    ({tag_valid, tag_mark, tag_store, tag_time}),
      .read_address  (read_address),
      .read_data     (read_data[8])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_data_stage <= read_data;
  end

  // TRACE OUTPUT
  always_ff @(posedge clk) begin
    trace_data_out <= read_data_stage[7:0];
    trace_time_out <= read_data_stage[8][28:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid_out <= 1'b0;
      trace_mark_out <= 1'b0;
      trace_store_out <= 1'b0;
    end else begin
      trace_valid_out <= deliverable_delay[2] & read_data_stage[8][31];
      trace_mark_out <= deliverable_delay[2] & read_data_stage[8][30];
      trace_store_out <= deliverable_delay[2] & read_data_stage[8][29];
    end
  end

endmodule
