# u_group2 takes its clock straight from the clock pin, past the tree
/^ trg_group u_group2 /,/);/ s/\.clk([^)]*)/.clk(clk)/
