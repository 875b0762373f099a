# The ring inputs' hold budget counts from the clock edge, with the clock arrival left out
s/^\(set_input_delay -clock ring_clk -min\) [-0-9.]*/\1 0.0/
