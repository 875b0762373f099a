// Product-term plane forming the partial terms of one partition.
module trg_term_plane #(
  parameter int UNITS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       valid,
  input  logic [3*UNITS-1:0]         results,
  input  logic [23:0][3*UNITS-1:0]   select,
  output logic [23:0]                term
);

  logic [23:0] term_next;

  // PARTIAL TERMS
  always_comb begin
    for (int t = 0; t < 24; t++)
      term_next[t] = valid && &(results | ~select[t]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term <= '0;
    else
      term <= term_next;
  end

endmodule
