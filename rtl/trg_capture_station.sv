// One pipeline station of the capture bus.
module trg_capture_station (
  input  logic         clk,
  input  logic [319:0] bus_in,
  output logic [319:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
