// Configuration registers of the partition and their read path.
module trg_group_regs #(
  parameter int UNITS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_address,
  input  logic [63:0]                cfg_data,
  output logic [63:0]                cfg_read_data,
  input  logic [7:0]                 frame_address,
  output logic [7:0]                 bank_status,
  output logic [UNITS-1:0][63:0]     low,
  output logic [UNITS-1:0][63:0]     high,
  output logic [UNITS-1:0][63:0]     mask,
  output logic [23:0][3*UNITS-1:0]   term_select
);

  localparam int RESULTS = 3 * UNITS;
  localparam logic [7:0] TERM_SELECT_BASE = 8'h40;
  localparam logic [7:0] TERM_SELECT_END = 8'h58;
  localparam logic [7:0] UNIT_END = 8'(4 * UNITS);
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;

  logic [UNITS-1:0] low_hit;
  logic [UNITS-1:0] high_hit;
  logic [UNITS-1:0] mask_hit;
  logic [23:0]      term_select_hit;
  logic             frame_unit_register;
  logic             frame_term_select;

  // ADDRESS DECODE
  for (genvar u = 0; u < UNITS; u++) begin : g_decode
    assign low_hit[u] = cfg_address == 8'(4 * u);
    assign high_hit[u] = cfg_address == 8'(4 * u + 1);
    assign mask_hit[u] = cfg_address == 8'(4 * u + 2);
  end

  for (genvar t = 0; t < 24; t++) begin : g_term_decode
    assign term_select_hit[t] = cfg_address == TERM_SELECT_BASE + 8'(t);
  end

  // UNIT REGISTERS
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic        low_clk;
    logic        high_clk;
    logic        mask_clk;
    logic [63:0] low_value;
    logic [63:0] high_value;
    logic [63:0] mask_value;

    trg_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (cfg_write && low_hit[u]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    trg_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (cfg_write && high_hit[u]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    trg_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (cfg_write && mask_hit[u]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n)
        low_value <= '0;
      else
        low_value <= cfg_data;
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n)
        high_value <= '0;
      else
        high_value <= cfg_data;
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n)
        mask_value <= '0;
      else
        mask_value <= cfg_data;
    end

    assign low[u] = low_value;
    assign high[u] = high_value;
    assign mask[u] = mask_value;
  end

  // TERM SELECT REGISTERS
  for (genvar t = 0; t < 24; t++) begin : g_term
    logic               select_clk;
    logic [RESULTS-1:0] select_value;

    trg_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (cfg_write && term_select_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n)
        select_value <= '0;
      else
        select_value <= cfg_data[RESULTS-1:0];
    end

    assign term_select[t] = select_value;
  end

  // READ PATH
  always_comb begin
    cfg_read_data = '0;
    for (int u = 0; u < UNITS; u++) begin
      cfg_read_data = cfg_read_data | ({64{low_hit[u]}} & low[u]);
      cfg_read_data = cfg_read_data | ({64{high_hit[u]}} & high[u]);
      cfg_read_data = cfg_read_data | ({64{mask_hit[u]}} & mask[u]);
    end
    for (int t = 0; t < 24; t++)
      cfg_read_data = cfg_read_data | ({64{term_select_hit[t]}} & 64'(term_select[t]));
  end

  // STATUS OF THE FRAME UNDER DECISION
  assign frame_unit_register = frame_address < UNIT_END && frame_address[1:0] != 2'd3;
  assign frame_term_select = frame_address >= TERM_SELECT_BASE && frame_address < TERM_SELECT_END;
  assign bank_status = (frame_unit_register || frame_term_select) ? STATUS_OK : STATUS_ADDRESS;

endmodule
