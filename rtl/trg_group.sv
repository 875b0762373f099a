// Qualifier partition serving one 64-bit slice of the state word.
module trg_group #(
  parameter int UNITS = 14
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [63:0] sample_in,
  input  logic        sample_valid_in,
  output logic [63:0] sample_out,
  output logic        sample_valid_out,
  output logic [23:0] term_out,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  localparam int COLUMNS = 4;
  localparam int RESULTS = 3 * UNITS;

  logic [COLUMNS-1:0][63:0]     sample_copy;
  logic                         sample_valid;
  logic [RESULTS-1:0]           results;
  logic                         results_valid;
  logic [UNITS-1:0][63:0]       low;
  logic [UNITS-1:0][63:0]       high;
  logic [UNITS-1:0][63:0]       mask;
  logic [23:0][RESULTS-1:0]     term_select;
  logic [7:0]                   frame_address;
  logic [7:0]                   bank_status;
  logic                         cfg_write;
  logic [7:0]                   cfg_address;
  logic [63:0]                  cfg_data;
  logic [63:0]                  cfg_read_data;

  // INPUT REGISTER
  // One copy per column of units so that no input bit drives every comparator from one flop. The last copy is also
  // the registered sample for the delay line.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *) logic [63:0] sample_register;

    always_ff @(posedge clk) begin
      sample_register <= sample_in;
    end

    assign sample_copy[c] = sample_register;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= sample_valid_in;
  end

  assign sample_out = sample_copy[COLUMNS-1];
  assign sample_valid_out = sample_valid;

  // QUALIFIER UNITS
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    trg_qualifier_unit u_unit (
      .clk    (clk),
      .sample (sample_copy[u * COLUMNS / UNITS]),
      .low    (low[u]),
      .high   (high[u]),
      .mask   (mask[u]),
      .result (results[3*u +: 3])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      results_valid <= 1'b0;
    else
      results_valid <= sample_valid;
  end

  // PARTIAL TERMS
  trg_term_plane #(
    .UNITS (UNITS)
  ) u_term_plane (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (results_valid),
    .results (results),
    .select  (term_select),
    .term    (term_out)
  );

  // CONFIGURATION
  trg_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .frame_op       (),
    .frame_address  (frame_address),
    .frame_data     (),
    .bank_status    (bank_status),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_read       (),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .cfg_read_data  (cfg_read_data)
  );

  trg_group_regs #(
    .UNITS (UNITS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .cfg_read_data (cfg_read_data),
    .frame_address (frame_address),
    .bank_status   (bank_status),
    .low           (low),
    .high          (high),
    .mask          (mask),
    .term_select   (term_select)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 8'h00;
  assign scan_ring_out = 1'b0;

endmodule
