/^clkbuf_0_clk\t/d
