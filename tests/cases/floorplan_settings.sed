# the partition allowed to route on met5
s/^set signal_layers met1-met4$/set signal_layers met1-met5/
# the top's clock pin moved east of the column gap
s/^lappend pin_groups {south 1515.0 1515.0 clk}$/lappend pin_groups {south 1600.0 1600.0 clk}/
# the sample macros left unturned
s/\[list \$sram_cell \* R270 /[list $sram_cell * R0 /
# a 40 um channel between partitions
s/^set group_channel 30.0$/set group_channel 40.0/
# scan_en moved to the partition's north edge
s/^lappend pin_groups \[list east \[expr {\$middle + 12.0}\] \[expr {\$middle + 12.0}\] scan_en\]$/lappend pin_groups [list north 300.0 300.0 scan_en]/
