# DELAY-LINE MACRO
# The derivative's line is 256 words deep, on the kit's 1 KB macro, which also comes as run-time copies
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lib $::env(BUILD_ROOT)/kit/$sram_cell.lib
set sram_lef $::env(BUILD_ROOT)/kit/$sram_cell.lef
set sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_cell.gds

# SYNTHESIS
# The derivative is marina_trg's RTL with the line depth set by its define
set design_top marina_trg
set synth_defines {TRG_LINE_DEPTH=256}

# OUTLINE
# The partition column keeps marina_trg's pitch, which sets the height. The width is the west strip, the partition
# column, the logic column, the bank and an east region of 150 um.
set die_width 2665.5
set die_height 2230.0

# BANK
# Nine 1 KB macros, each 397.5 um wide and 479.78 um high once turned. The bank's origin keeps every height at which
# the H-tree reaches across the bank (the partitions' clock pins at 289.8, 839.2, 1388.6 and 1938.1 um, the die's
# middle and the branch points at 564.5 and 1663.3 um) beside a macro row or above the bank, never in a row gap
# or a strip. Below the bank the clock trunk runs east to the west column gap.
set sram_size {397.5 479.78}
set bank_x 1023.0
set bank_y 110.0
set bank_strips {20.0 20.0}
# After the turn clk0 faces west near the macro's top, and only addr0[0] of the write address faces west
set sram_pin_sides {din0[0] west dout1[0] east addr0[0] west addr0[1] north clk0 west clk1 east csb1 south}

# POWER GRID
# A bank row is 599.78 um, so 22 strap pairs a row would put a pair every 27.3 um and leave too few met5 tracks for
# the capture bus. At 16 pairs a row the pitch is 37.49 um, as near marina_trg's 36.5 um as a whole number of pairs
# allows, so that the bus finds as many free tracks per micron of height.
set straps_per_row 16

# PINS
set clock_pin_x [expr {$die_width / 2}]

# SPARE CELLS
# Spare clusters stand in the logic column, as in marina_trg, and in the middle of the east region
set spare_sites {
    850 300  960 300  850 420  960 420  850 540  960 540  850 660  960 660  850 780  960 780  850 900  960 900
    900 1100
    2590 300  2590 800  2590 1400  2590 2000
}

source flow/top.tcl

# CLOCK TRUNK
# The clock pin lies under the west macro column, where no tree wire can go north. The first inverter stands just
# above the pin, and the trunk runs east below the bank to the second, in the west column gap beside the south row,
# which drives the root at the die centre. The trunk's run below the bank is a row that the capture bus keeps clear.
set clock_trunk_points [list \
    [list $clock_pin_x 22.0] \
    [list [expr {$bank_x + $sram_width + $sram_column_gap / 2}] [expr {$bank_y + $sram_height / 2}]]]
set clock_trunk_rows {22.0}
