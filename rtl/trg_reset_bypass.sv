// Test-mode bypass of a released reset, on one kit multiplexer.
module trg_reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_n_sync,
  output logic rst_n_out
);

  // The output is an asynchronous reset, so the multiplexer is a kit cell that synthesis and repair keep as it is.
  // Inside it the select reaches the output through one complex gate whose pull-up is off while both data inputs
  // are high, so a test_mode change in that state gives no low pulse. A multiplexer built from gates could.
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (rst_n_sync),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
