// Reset synchronizer with a scan bypass.
module trg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  trg_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_n_sync (sync_second),
    .rst_n_out  (rst_n_out)
  );

endmodule
