# The clk reset's test-mode bypass multiplexer takes 0 in place of rst_n, so that test mode holds the clk domain in reset
/A0(\\u_clk_reset_sync\.sync_second )/{n;s/\.A1([^)]*)/.A1(1'b0)/;}
