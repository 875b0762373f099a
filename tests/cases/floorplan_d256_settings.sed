# the 2 KB macro's pin sides given to the 1 KB macro, whose clk0 faces west once turned
s/^set sram_pin_sides .*/set sram_pin_sides {din0[0] west dout1[0] east addr0[0] west clk0 north csb1 south}/
# the bank lowered so that the die's middle falls in the upper row gap
s/^set bank_y 110.0$/set bank_y 20.0/
