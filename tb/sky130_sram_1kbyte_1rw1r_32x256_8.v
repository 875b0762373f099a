// Quiet simulation model of the delay line's 1 KB SRAM macro with the kit model's cycle behaviour.
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  // The kit's model registers its inputs on the rising edge, writes and reads on the falling edge and gives read
  // data 3 ns after it. Inputs are taken here as they stood at the preceding falling edge. A netlist without
  // delays may clock the macro a few evaluation steps after the registers that drive it, and the value of the
  // preceding falling edge is the one that such a register held up to the rising edge.
  localparam real READ_DELAY = 3.0;

  reg [31:0] memory [0:255];

  reg        csb0_early;
  reg        web0_early;
  reg [3:0]  wmask0_early;
  reg [7:0]  addr0_early;
  reg [31:0] din0_early;
  reg        csb0_held;
  reg        web0_held;
  reg [3:0]  wmask0_held;
  reg [7:0]  addr0_held;
  reg [31:0] din0_held;
  reg        csb1_early;
  reg [7:0]  addr1_early;
  reg        csb1_held;
  reg [7:0]  addr1_held;

  // PORT 0
  always @(posedge clk0) begin
    csb0_held <= csb0_early;
    web0_held <= web0_early;
    wmask0_held <= wmask0_early;
    addr0_held <= addr0_early;
    din0_held <= din0_early;
  end

  always @(negedge clk0) begin
    if (!csb0_held && !web0_held) begin
      if (wmask0_held[0]) memory[addr0_held][7:0] <= din0_held[7:0];
      if (wmask0_held[1]) memory[addr0_held][15:8] <= din0_held[15:8];
      if (wmask0_held[2]) memory[addr0_held][23:16] <= din0_held[23:16];
      if (wmask0_held[3]) memory[addr0_held][31:24] <= din0_held[31:24];
    end
    if (!csb0_held && web0_held) dout0 <= #(READ_DELAY) memory[addr0_held];
    csb0_early <= csb0;
    web0_early <= web0;
    wmask0_early <= wmask0;
    addr0_early <= addr0;
    din0_early <= din0;
  end

  // PORT 1
  always @(posedge clk1) begin
    csb1_held <= csb1_early;
    addr1_held <= addr1_early;
  end

  always @(negedge clk1) begin
    if (!csb1_held) dout1 <= #(READ_DELAY) memory[addr1_held];
    csb1_early <= csb1;
    addr1_early <= addr1;
  end

endmodule
