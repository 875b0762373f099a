# OUTLINE
# The outline fixed at RTL freeze from the partitions at 60% utilization
set die_width 3030.0
set die_height 2330.0

# BANK
# Nine 2 KB macros, each 416.54 um wide and 683.1 um high once turned. The strips below and above the bank reach
# the die's edges.
set sram_size {416.54 683.1}
set bank_x 1023.0
set bank_y 20.0
set bank_strips {die die}
set sram_pin_sides {din0[0] west dout1[0] east addr0[0] west clk0 north csb1 south}

# POWER GRID
# At 22 strap pairs per bank row a strap keeps 13 um from the top ring pair. The capture bus takes 320 met5 tracks
# across the die, and the nets that cross the bank need more between the straps than the 441 free tracks of 29
# straps a row (runs 23 and 24): 22 leave 499. Each strap then carries 29/22 of the current, which puts run 22's
# worst via4 at a feed point (1.40 mA) near 1.85 mA against the technology's 2.49 mA. The rounded pitch leaves the
# north row's straps 0.02 um off the centre of its bottom ring.
set straps_per_row 22

# PINS
# The clock pin at mid-edge is also the foot of the bank's west column gap
set clock_pin_x 1515.0

# SPARE CELLS
# Spare clusters stand in the logic column, beside the sequencer, event plane, registers and ring node, and in the
# middle of the east region. The west strip and the bank's column gaps get none: their registers' local clock trees
# set the skew and the port-register spread, and a fixed cluster among them moved both past their limits.
set spare_sites {
    850 300  960 300  850 420  960 420  850 540  960 540  850 660  960 660  850 780  960 780  850 900  960 900
    900 1100
    2790 300  2790 800  2790 1400  2790 2000
}

source flow/top.tcl

# CLOCK TRUNK
# Straight up the west column gap from the clock pin, with an inverter just above the bank's lower keep-out and one
# in the middle of the south row, which drives the root at the die centre. The trunk adds no row that the capture
# bus must keep clear of.
set clock_trunk_points [list \
    [list $clock_pin_x [expr {$bank_y + 2.0}]] \
    [list $clock_pin_x [expr {$bank_y + $sram_height / 2}]]]
set clock_trunk_rows {}
