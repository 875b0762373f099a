`timescale 1ns/1ps

// Deposits into the design's registers, for runs that stand for a scan shift or a long count in RTL.
module trg_backdoor;
  import trg_model_pkg::*;
  import trg_bench_pkg::*;

  initial begin
    #1;
    marina_trg_tb.port.backdoor_present = 1'b1;
  end

  // Each deposit lands just after a rising clk edge, before the SRAM model samples its inputs at the falling
  // edge, so that the tag written at the next rising edge already carries a deposited timestamp.
  always @(marina_trg_tb.port.backdoor_request) begin
    @(posedge marina_trg_tb.port.clk);
    #0.5;
    case (marina_trg_tb.port.backdoor_target)
      BACKDOOR_DELAY: begin
        marina_trg_tb.port.backdoor_seen = 64'(marina_trg_tb.dut.u_regs.delay);
        marina_trg_tb.dut.u_regs.delay = marina_trg_tb.port.backdoor_value[DELAY_BITS-1:0];
      end
      BACKDOOR_TIME: begin
        marina_trg_tb.port.backdoor_seen = 64'(marina_trg_tb.dut.u_delay_line.tag_time);
        marina_trg_tb.dut.u_delay_line.tag_time[28:9] = marina_trg_tb.port.backdoor_value[28:9];
      end
      BACKDOOR_MEMORY: marina_trg_tb.port.backdoor_seen = memory_sum();
      default: marina_trg_tb.port.backdoor_seen = '1;
    endcase
    marina_trg_tb.port.backdoor_done = marina_trg_tb.port.backdoor_request;
  end

  // SRAM CONTENTS
  function automatic bit [63:0] fold(bit [63:0] sum, bit [31:0] word, int index);
    return {sum[62:0], sum[63]} ^ {word, 32'(index)};
  endfunction

  function automatic bit [63:0] memory_sum();
    bit [63:0] sum;
    sum = '0;
    for (int a = 0; a < LINE_DEPTH; a++) begin
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[0].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[1].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[2].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[3].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[4].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[5].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[6].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.sample_bank[7].line_macro.u_sram.u_macro.memory[a], a);
      sum = fold(sum, marina_trg_tb.dut.u_delay_line.tag_macro.u_tag_sram.u_macro.memory[a], a);
    end
    return sum;
  endfunction
endmodule

bind marina_trg_tb trg_backdoor u_backdoor ();
