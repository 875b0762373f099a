// Delay-line memory of 256 words of 32 bits, written on port 0 and read on port 1.
module trg_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port0_data;

  // Both chip selects are held off in test mode, because scan shift drives the addresses at random.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (test_mode),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (test_mode),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
