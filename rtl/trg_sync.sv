// Two-flop synchronizer with asynchronous clear.
module trg_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= d;
      sync_second <= sync_first;
    end
  end

  assign q = sync_second;

endmodule
