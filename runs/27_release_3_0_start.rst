Release 3.0 starting point
==========================

The derivative top ``marina_trg_d256`` builds its delay line from nine ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros in place of ``marina_trg``'s nine ``sky130_sram_2kbyte_1rw1r_32x512_8``. This record measures the 1 KB
macro against the 2 KB from the kit's LEF and typical Liberty, without a layout run: its size and pins after the
bank's R270 turn, its supply ring and met4 obstructions, and its timing and power. The pin and ring figures come
from ``make macro-pin-sides`` (``scripts/macro_pin_sides.py``), which prints a kit macro's pins by the edge they
face after a turn. Every timing and power figure rests on the kit's typical-only Liberty (1.80 V, 25 C) and is an
estimate.

Size and the turn
-----------------

=====================  ======================  ======================
                       2 KB (``32x512_8``)     1 KB (``32x256_8``)
=====================  ======================  ======================
LEF size               683.10 x 416.54 um      479.78 x 397.50 um
after R270             416.54 x 683.10 um      397.50 x 479.78 um
area                   284,538 um2             190,713 um2
signal pins            123                     121
address bits per port  9                       8
=====================  ======================  ======================

Both macros keep ``din0`` and ``dout0`` on the south long edge of their own frame and ``dout1`` on the north long
edge. DEF orientation E (R270) maps a point (x, y) of a macro of width w to (y, w - x), so the south edge faces west
and the north edge east, and a pin at x along the south edge lands w - x above the turned macro's south edge. We
checked the turn independently of the script: an OpenROAD session in the layout tool placed one instance of each
macro at R270 at the origin and printed every signal pin's box. All 121 and 123 boxes equal the script's to the
database unit, and in both macros every ``din0`` bit faces west and every ``dout1`` bit east, as the bank needs.

Signal pins after the turn
--------------------------

The report on the 1 KB macro at R270 (``make macro-pin-sides``, the kit's 1 KB LEF by default)::

    sky130_sram_1kbyte_1rw1r_32x256_8 at R270 (DEF E): 397.50 x 479.78 um, 479.78 x 397.50 um in its own frame
    Spans along an edge count from the lower left corner of the placed outline.

    edge   pins           bits  layer         from       to
    west   addr1[7:4]        4  met4         63.92    66.34
    west   dout0[31:0]      32  met4        145.52   340.38
    west   din0[31:0]       32  met4        191.08   373.02
    west   wmask0[3:0]       4  met4        378.76   396.14
    west   addr0[0]          1  met4        401.88   402.26
    west   clk0              1  met4        450.16   450.54
    north  csb0              1  met3         27.88    28.26
    north  web0              1  met3         36.04    36.42
    north  addr0[7:1]        7  met3        128.52   171.06
    east   clk1              1  met4         29.24    29.62
    east   addr1[0]          1  met4         82.28    82.66
    east   dout1[31:0]      32  met4        144.84   339.02
    south  addr1[3:1]        3  met3         68.00    83.34
    south  csb1              1  met3        382.16   382.54

    supply layer runs        along  offset  width     from       to
    vssd1  met3  north-south west     1.36   1.74     1.36   478.42
    vccd1  met3  north-south west     4.76   1.74     4.76   475.02
    vssd1  met3  north-south east     1.36   1.74     1.36   478.42
    vccd1  met3  north-south east     4.76   1.74     4.76   475.02
    vssd1  met4  east-west   north    1.36   1.74     1.36   396.14
    vccd1  met4  east-west   north    4.76   1.74     4.76   392.74
    vssd1  met4  east-west   south    1.36   1.74     1.36   396.14
    vccd1  met4  east-west   south    4.76   1.74     4.76   392.74

    met4 obstructions cover 96.9% of the outline; open regions of at least 2 um each way:
      x    0.76 to  396.74, y    0.76 to    3.70  vssd1
      x    4.16 to  393.34, y    4.16 to    7.10  vccd1
      x    4.16 to  393.34, y  472.68 to  475.62  vccd1
      x    0.76 to  396.74, y  476.08 to  479.02  vssd1

The table below sets the same groups of both macros side by side after R270. Spans run along the face from the
turned macro's lower left corner, in um (y on the west and east faces, x on the north and south faces).

=====================  ==========  ===============  ================  ===========  ===============  ================
Group                  1 KB face   1 KB pins        1 KB span         2 KB face    2 KB pins        2 KB span
=====================  ==========  ===============  ================  ===========  ===============  ================
write data             west        ``din0[31:0]``   191.08 to 373.02  west         ``din0[31:0]``   386.92 to 567.50
write mask             west        ``wmask0[3:0]``  378.76 to 396.14  west         ``wmask0[3:0]``  573.92 to 591.98
port 0 read data       west        ``dout0[31:0]``  145.52 to 340.38  west         ``dout0[31:0]``  153.00 to 541.66
port 0 address, low    west        ``addr0[0]``     401.88 to 402.26  west         ``addr0[1:0]``   597.04 to 602.86
port 0 clock           west, met4  ``clk0``         450.16 to 450.54  north, met3  ``clk0``         41.48 to 41.86
port 0 select          north       ``csb0``         27.88 to 28.26    north        ``csb0``         40.12 to 40.50
port 0 write enable    north       ``web0``         36.04 to 36.42    north        ``web0``         49.64 to 50.02
port 0 address, high   north       ``addr0[7:1]``   128.52 to 171.06  north        ``addr0[8:2]``   140.76 to 184.66
read data              east        ``dout1[31:0]``  144.84 to 339.02  east         ``dout1[31:0]``  152.32 to 539.62
port 1 clock           east        ``clk1``         29.24 to 29.62    east         ``clk1``         28.56 to 28.94
port 1 address, east   east        ``addr1[0]``     82.28 to 82.66    east         ``addr1[1:0]``   84.32 to 90.82
port 1 address, south  south       ``addr1[3:1]``   68.00 to 83.34    south        ``addr1[6:2]``   68.00 to 96.94
port 1 select          south       ``csb1``         382.16 to 382.54  south        ``csb1``         395.76 to 396.14
port 1 address, west   west        ``addr1[7:4]``   63.92 to 66.34    west         ``addr1[8:7]``   65.96 to 67.02
=====================  ==========  ===============  ================  ===========  ===============  ================

In both macros the pins on the west and east faces are on met4 and those on the north and south faces on met3.
The read data of the 1 KB macro is twice as dense, 32 pins in 194 um (about 6.3 um apart) against 387 um (about
12.5 um) on the 2 KB.

The design review's pin findings, checked
-----------------------------------------

The design review of the derivative read the 1 KB LEF and named four pin positions, each checked here.

- ``clk0`` lies on the south long edge near x 29. Confirmed: met4 at x 29.24 to 29.62, y 0 to 1.06 of the 1 KB LEF.
  The 2 KB macro has it on met3 on its west short edge (y 41.48 to 41.86), which the turn brings to the north.
- After R270 it faces west about 29 um below the north-west corner. Confirmed: y 450.16 to 450.54 of 479.78, so
  its upper edge is 29.24 um below the corner, and the layout tool's placement gives the same box.
- ``addr1[7:4]`` sit on the write side. Confirmed: met4 at x 413.44 to 415.86 on the south long edge, which turns
  to the west face at y 63.92 to 66.34, 79 um below the lowest ``dout0`` pin and 125 um below ``din0``. The bits
  are not in order along the edge (from the south: 4, 7, 6, 5 at a 0.68 um pitch).
- Only ``addr1[0]`` sits beside ``clk1``. Confirmed: ``addr1[0]`` is on the north long edge at x 397.12 to 397.50
  and turns to the east face at y 82.28 to 82.66, 52.7 um above ``clk1``. ``addr1[3:1]`` and ``csb1`` are on the
  east short edge and face south after the turn.

The design review does not mention that ``addr0[0]`` is on the write side as well (west face, y 401.88), where the
2 KB macro has ``addr0[1:0]``, so port 0's address reaches two faces on both macros.

Supply ring and met4
--------------------

Both rings have the same form and the same offsets. In the macro's own frame ``vssd1`` and ``vccd1`` each have a
met4 segment along the west and east short edges and a met3 segment along the south and north long edges, all
1.74 um wide. ``vssd1`` lies 1.36 um and ``vccd1`` 4.76 um in from the edge. After R270 the met4 segments run
east-west along the south and north faces, where the top's met5 straps are laid over them.

============================  ========================  ======================  ======================
Segment (met4, 1.74 um wide)  Own frame                 1 KB after R270         2 KB after R270
============================  ========================  ======================  ======================
``vssd1``, south face         east edge, 1.36 um in     y 1.36 to 3.10          y 1.36 to 3.10
``vccd1``, south face         east edge, 4.76 um in     y 4.76 to 6.50          y 4.76 to 6.50
``vccd1``, north face         west edge, 4.76 um in     y 473.28 to 475.02      y 676.60 to 678.34
``vssd1``, north face         west edge, 1.36 um in     y 476.68 to 478.42      y 680.00 to 681.74
``vssd1`` length              along the short edge      x 1.36 to 396.14        x 1.36 to 415.18
``vccd1`` length              along the short edge      x 4.76 to 392.74        x 4.76 to 411.78
============================  ========================  ======================  ======================

The centres of each pair lie 2.23 um and 5.63 um from the face, 3.40 um apart, which is exactly the pitch of 2.2's
met5 pair (1.6 um straps, 1.8 um between them). The strap offsets of ``flow/marina_trg.tcl`` (the bottom pair's
``vssd1`` centre at ``bank_y + 1.36 + 0.87`` and the top pair's ``vccd1`` centre at ``sram_height - 4.76 - 0.87``)
therefore serve the 1 KB macro with its height of 479.78 um. The met3 segments run north-south along the west and
east faces after the turn, at the same offsets.

======  ==========================================  ==============================
Layer   1 KB                                        2 KB
======  ==========================================  ==============================
met1    one rectangle, the outline less 0.62 um     the same
met2    one rectangle, the outline less 0.62 um     the same
met3    59 rectangles, 96.5% of the outline         61 rectangles, 96.7%
met4    136 rectangles, 96.9% of the outline        143 rectangles, 97.8%
met5    none                                        none
======  ==========================================  ==============================

On met4 the only open regions of 2 um or more are the four ring channels, 2.94 um wide, each holding its own
segment. The rest of met4 is open only in the 0.62 um margin of the outline and in the notches at the pins. The
top can therefore cross a macro on met5 alone, as in 2.2, and reach the ring only over its own met4 segments.

Liberty
-------

The two Liberty files differ only in the address width, the area, leakage, clock-to-output, the clock pins'
internal energy and the minimum period and pulse width. Every constraint table is flat over its slew axes (0.00125
to 0.04 ns), and clock-to-output does not depend on the clock's slew, so the point nearest the design's slews gives
the same value as any other.

=================================================  ======================  ======================
Figure (typical only, estimates)                   2 KB                    1 KB
=================================================  ======================  ======================
``dout1``, ``dout0`` from the clock's falling      0.383, 0.412, 0.529 ns  0.339, 0.368, 0.484 ns
edge, at 1.72, 6.89 and 27.56 fF
at 3.0 fF (interpolated)                           0.390 ns                0.346 ns
output transition at the same loads                0.002, 0.005, 0.016 ns  the same
setup of ``addr``, ``din``, ``csb``, ``web``,      0.103 ns                0.103 ns
``wmask``, every slew
hold of the same pins, every slew                  -0.056 ns               -0.056 ns
minimum period, minimum pulse width                1.956 ns, 0.978 ns      1.791 ns, 0.8955 ns
input pin capacitance (every input and clock)      6.89 fF                 6.89 fF
``max_transition`` on ``addr0``, ``addr1``,        0.04 ns                 0.04 ns
``wmask0``
``max_transition`` on other pins (library          0.5 ns                  0.5 ns
default)
``max_capacitance``, ``min_capacitance`` on        27.56 fF, 1.72 fF       27.56 fF, 1.72 fF
``dout0``, ``dout1``
leakage                                            17.73 uW                9.52 uW
=================================================  ======================  ======================

The load of 3.0 fF is 2.2's: in run 26's final extraction at ss each ``dout1`` net holds 1.00 to 2.49 fF of wire
(median 1.42 fF) to one ``sdfxtp_1`` read register, whose D pin takes 1.62 fF. At that load the 1 KB macro's
read data arrives 0.044 ns earlier. The inputs' capacitance and slew limits are the 2 KB macro's, so
``scripts/macro_pin_slew.py --load-ff 6.89`` gives the same result as for 2.2 (best 0.024 ns at ss from a
``clkinv_16``) and the listed exception for the address and mask pins carries over.

Power
~~~~~

The Liberty declares no energy unit. With volts and picofarads its internal energies read in picojoules, and the
2 KB macro read that way gives the 6.9 mW per macro that sign-off reported on the 2.2 workload (plan, section
Measured drop), so that reading is used here. Each clock pin has one energy for every ``when`` condition (selected,
deselected, read or write) and charges it on both the rising and the falling edge. One write (``clk0``,
``!csb0 & !web0``) and one read (``clk1``, ``!csb1``) per 8.0 ns cycle therefore give:

====================================================  ================  ================
Step                                                  2 KB              1 KB
====================================================  ================  ================
energy per clock edge                                 13.8084 pJ        9.5895 pJ
one port, one cycle (rise and fall)                   27.617 pJ         19.179 pJ
one write and one read (two ports)                    55.234 pJ         38.358 pJ
divided by 8.0 ns                                     6.904 mW          4.795 mW
with leakage                                          6.922 mW          4.804 mW
against the locked 8 mW per macro                     87%               60%
nine macros                                           62.3 mW           43.2 mW
====================================================  ================  ================

For the 1 KB macro the sum is 2 x 9.589466 pJ x 2 ports = 38.357864 pJ, and 38.357864 pJ / 8.0 ns = 4.7947 mW,
plus 0.0095 mW of leakage, 4.80 mW. The locked 8 mW per macro that the IR drop is judged with stays above the
Liberty figure by 3.2 mW. Sign-off adds its 8 mW to the Liberty power of each macro (plan, section Measured drop),
so it will count a 1 KB macro at about 12.8 mW and the nine at 115 mW, where 2.2 counted 14.9 and 134 mW.

Consequences for the bank
-------------------------

The derivative's bank keeps 2.2's form with the 1 KB macro: three columns 397.5 um wide with 150 um gaps from
x 1023, three rows 479.78 um tall with 120 um row gaps, 20 um strips above and below, and every macro at R270.

- Port 0's controls that face the row gap above a macro are ``csb0``, ``web0`` and ``addr0[7:1]``, all on met3
  within 27.88 to 171.06 um of the macro's west side. ``clk0`` no longer enters that gap. Each row gap takes 27
  pins from the row below (30 in 2.2), and the strip above the bank 27 from the north row.
- Port 1's controls that face the row gap below are ``addr1[3:1]`` and ``csb1`` (met3, 68.00 to 83.34 um and
  382.16 um from the west side). Each row gap takes 12 pins from the row above (18 in 2.2), and the strip below the
  bank 12 from the south row.
- The read address reaches three faces of every macro: ``addr1[7:4]`` on the west face 64 um above its south
  corner, ``addr1[3:1]`` on the south face and ``addr1[0]`` on the east face beside ``clk1``. In the middle and
  east columns the west face lies in the column gap to the west, so four read address bits of each such macro
  are routed to the gap on its write side.
- Each ``clk0`` buffer must stand on the macro's west face, 29.4 um below its north-west corner (pin centre
  y = macro y + 450.35). With the tree script's rule (the face nearer the pin, 5 um off it, at the pin's height)
  that is x = 1018 in the logic column for the west column, x = 1565.5 in the west column gap for the middle
  column and x = 2113 in the east column gap for the east column. ``flow/htree.tcl`` finds this side from the pin,
  so it needs no change for the 1 KB macro. In 2.2 the same rule put the buffer at the macro's north-west corner
  and its wire turned onto the north face.
- Each ``clk1`` buffer stands on the east face 29.4 um above the south-east corner, as in 2.2 (28.8 um there).
- 2.2's pin-side list for the floorplan (``din0[0] west dout1[0] east addr0[0] west clk0 north csb1 south``)
  holds for the 1 KB macro in four of its five entries and stops on ``clk0``, which faces west. The 1 KB list is
  ``din0[0] west dout1[0] east addr0[0] west clk0 west clk1 east addr0[1] north csb0 north addr1[7] west
  addr1[0] east addr1[1] south csb1 south``, one pin of every group in the table above.
- The met5 strap pair lands on each ring pair as in 2.2, at the same offsets from each face. Only the height of
  the row changes the strap pitch, as the plan's power grid for the derivative chooses it.

What was run
------------

::

    make macro-pin-sides                                   the 1 KB macro at R270, shown above
    make macro-pin-sides MACRO_LEF=<kit>/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    python3 scripts/macro_pin_sides.py <kit LEF> --layer met3   (and met5, which has no obstruction)
    make macro-pin-sides-case                              macro-pin-sides-case: PASS
    python3 scripts/macro_pin_slew.py --load-ff 6.89
    python3 scripts/check_floorplan.py on run 26's placed and routed build   check-floorplan: PASS

The case copies the kit's 1 KB LEF under ``build/`` with ``clk0`` moved 10 um inside the outline
(``tests/cases/macro_pin_off_edge.sed``), and the report stops with
``macro-pin-sides: FAIL, pin clk0 reaches no edge of the outline``. The floorplan check ran again on run 26's
build because the LEF reader now keeps each pin's use and each macro's obstructions. The turn was cross-checked in
the layout tool (an OpenROAD session with ``odb::dbInst_create`` at R270 and each terminal's ``getBBox``). The
Liberty figures were read from the two files' tables, and the ``dout1`` loads from run 26's
``final_ss_100C_1v60.spef``.

Not measured
------------

- Timing and power at ss and ff. The kit has typical views only for both macros. Its
  ``sram_1rw1r_32_256_8_sky130`` files with ss and ff names are another macro (376.48 x 446.235 um), all at 25 C,
  and were not used.
- The macros' power on a real workload. The Liberty charges every clock edge alike, so a deselected cycle costs as
  much as an access, and the figures above hold for any activity at 8.0 ns with both clocks running.
- Pin access at detailed route, the wires and slews to the new ``clk0`` buffer sites, and the IR drop and via
  current of the derivative's grid. These need the derivative's floorplan and first route.
- The GDS against the LEF. The pins and obstructions here are the LEF's only.
