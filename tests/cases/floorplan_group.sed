# clk moved to the west edge
/^    - clk + NET clk /,/;/ s/+ FIXED ( [0-9]* /+ FIXED ( 400 /
# the top 37 rows removed, which raises utilization to about 75%
/^ROW ROW_1[5-8][0-9] /d
# the first met4 power strap raised to met5
0,/NEW met4 1600 + SHAPE STRIPE/ s/NEW met4 1600 + SHAPE STRIPE/NEW met5 1600 + SHAPE STRIPE/
