# the row of the first 1 KB SRAM that the power table lists, found by its cell
0,/\tsky130_sram_1kbyte_1rw1r_32x256_8\t/{/\tsky130_sram_1kbyte_1rw1r_32x256_8\t/d}
