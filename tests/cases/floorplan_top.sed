# one SRAM left unturned
s/\(sample_bank\\\[4\\\]\.u_sram\.u_macro [^ ]* + FIXED ( [0-9]* [0-9]* )\) E ;/\1 N ;/
# u_group2 moved 20 um north, which widens the channel below it to about 50 um
s/- u_group2 trg_group + FIXED ( \([0-9]*\) [0-9]* )/- u_group2 trg_group + FIXED ( \1 1149480 )/
# a flip-flop placed in the lower row gap of the bank
s/^\(    - u_delay_line\.fresh_words\\\[0\\\]\$_DFF_PP0_ [^ ]* + PLACED\) ( [0-9]* [0-9]* )/\1 ( 1500000 761600 )/
# clk moved 85 um east of the column gap
/^    - clk + NET clk /,/;/ s/+ FIXED ( [0-9]* /+ FIXED ( 1600010 /
# the met5 straps at y 1.9 mm, over u_group3, lowered to met4
s/NEW met5 \([0-9]* + SHAPE STRIPE ( [0-9]* 19[0-9]\{5\} )\)/NEW met4 \1/
