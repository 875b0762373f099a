First synthesis and the choice of UNITS
=======================================

The partition was synthesized alone at the slow corner (ss_100C_1v60) with a 9.09 ns clock on ``clk`` and
40 ns on ``ring_clk``, registers kept, at three values of the sizing parameter. The top was synthesized with the
partitions as black boxes.

=========================  ========  ==========  ===========
Level                      Cells     Registers   Area (um2)
=========================  ========  ==========  ===========
trg_group, UNITS = 6       6,306     2,199       79,965
trg_group, UNITS = 12      11,404    3,795       143,563
trg_group, UNITS = 14      13,165    4,327       164,958
marina_trg (top only)      5,223     2,992       not taken
=========================  ========  ==========  ===========

The estimate was 21,000 cells per partition and 20,000 for the top. At 12 units the partition is 46% short, so
we set ``UNITS`` to 14, the largest accepted value and the one nearest the estimate. The top carries every
register the plan names (input stage, capture stations, delay-line pipeline, configuration, ring node); the
estimate overrated its logic. The corrected planned sizes are recorded in the plan, section Measured size. No
function was added or removed to move the counts.

The worst path of the partition ran from a ``MASK`` register through the masking and the 64-bit comparison into
the in-range register, 7.2 ns before wires. Synthesis at 9.09 ns spends spare slack on area, so the flow's
synthesis constraint keeps a margin for placement.
