// Qualifier unit comparing the masked slice against its bounds.
module trg_qualifier_unit (
  input  logic        clk,
  input  logic [63:0] sample,
  input  logic [63:0] low,
  input  logic [63:0] high,
  input  logic [63:0] mask,
  output logic [2:0]  result     // out of range, in range, equal
);

  logic [63:0] masked;
  logic        equal;
  logic        in_range;

  assign masked = sample & mask;

  // UNIT RESULTS
  always_ff @(posedge clk) begin
    equal <= masked == (low & mask);
    in_range <= low <= masked && masked <= high;
  end

  // Out of range is exactly the complement of in range for unsigned bounds, so it needs no register of its own.
  assign result = {!in_range, in_range, equal};

endmodule
