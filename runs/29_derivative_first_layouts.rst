Release 3.0 derivative: first layouts
=====================================

The derivative ``marina_trg_d256`` is ``marina_trg``'s RTL at a line depth of 256 words on nine 1 KB macros, in an
outline of 2,665.5 x 2,230 um with the bank at (1,023, 110), 16 met5 strap pairs per bank row and the clock pin at
mid-edge (plan, section Release 3.0). This run records its first two layouts, both built with ``make final
LEVEL=marina_trg_d256`` at 8 threads beside ``marina_trg`` in one build folder:

- Build a, on release 2.2's partition views (the layout tool's extraction) and the tree's guides as the global
  router gave them. The partition's stages were held at run 26's database (``make -o``).
- Build b, after the tops moved to the hand-off's partition views and the H-tree's nets were held to met4 and met5
  (run 28). ``make route-all`` reran the partition, whose final DEF came out byte for byte run 26's, and both tops
  from synthesis, since the macros' instance paths changed with the depth parameter.

Each stage of the derivative took under two minutes. The whole derivative, from synthesis to GDS, took 257 s of
stage time in build b, against 354 s for ``marina_trg`` in the same build.

Figures
-------

==============================================  ====================  ====================  =====================
Figure                                          build a               build b               ``marina_trg`` b
==============================================  ====================  ====================  =====================
synthesized top cells                           5,472                 5,491                 5,531
placed utilization of the core (with macros)    57.08%                57.07%                60.16%
met5 tracks free of straps, clear for the bus   468, 375              468, 375              491, 393
global route overflow                           none                  none                  none
flow's setup at ss, hold at ff (final)          +0.670, +0.005 ns     +0.725, +0.033 ns     +0.604, +0.029 ns
detailed route and antenna violations           0, 0                  0, 0                  0, 0
sign-off setup at ss, hold at ff                +0.725, +0.035 ns     +0.795, +0.034 ns     +0.473, +0.041 ns
sign-off cell area                              174,400 um2           173,301 um2           n/a
sign-off power on the workload                  n/a                   171.28 mW             n/a
sign-off IR drop (VDD, VSS)                     n/a                   0.73%, 0.72%          n/a
==============================================  ====================  ====================  =====================

Build a's sign-off ran every layout and timing group with ``--only`` (19 passed). Its power, IR and goals stopped
because the 1 KB macro's simulation model was not yet in the tree. The project's own checks on build a gave a
``clk`` skew of 0.633 ns at ss, the top's port registers 0.364 ns from the mean, the flat run's worst hold +0.028 ns
at ff (``sample_in[20]``), hold cells 1.17% of the top's cell area and ``clk`` chains of 2,401 to 2,406 flops.

Build b's whole sign-off run gave 29 passes. Three checks failed, none on the design: ``lvs`` and ``levels`` need
the partition's own sign-off run on the rebuilt partition's GDS, which the release run makes first, and ``record``
needs a first ``--record`` run for the new level. Among the passes are DRC, the bench at 31.98 Gb/s and 6 cycles
of event latency, coverage (99.7% of lines, 98.4% of branches), mutants (29 of 30, control 20 of 20, the survivor
being the ring node's known busy-end mutant), every gate-level run, the die's area against the 6.25 mm2 goal, and
the clocks check (``clk`` skew of the top's own registers 0.595 ns, port registers 0.300 ns from their mean at
ss). Power is 171.28 mW, of which the nine macros as sign-off counts them take 115.29 mW (each at its typical
power plus the locked 8 mW).

The sign-off log of build b::

    PASS  drc          3 of 3 items passed, 547 s
    PASS  ir           2 of 2 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 370 s
    ERROR lvs          11 of 12 items passed, 248 s
            error inside/trg_group: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL marina_trg_d256 (not signed off): 29 passed; failed: lvs, levels, record; not applicable: frozen, faults

The tree script's placement report gives each cell's point (trunk inverters at (1,332.8, 22.0) and
(1,495.5, 349.9), root at (1,495.5, 1,115.0), hubs at x 901.8 and 2,089.2, taps at the partitions' pin heights).
Read against the floorplan, every point lies in the strip, the logic column, a column gap, the east region or
below or above the bank, none on a macro, in a row gap or in a strip. The script balanced its groups to within
0.150 ns of their aims at ss.

The tree's rows
---------------

A reading of the plan's section on build b's routed layout found that the tree's met5 runs did not keep to the
rows that the capture bus keeps clear (design review, K1). ``u_group2``'s clock pin row, 1,389.58 um, lies 0.69 um
from a VDD strap's centre, so no met5 wire can run there, and the router ran the west branch's run to the strip
and logic taps at 1,378.7 um, 3.4 um from ``capture_bus_190_0`` for 702 um. The tree's guides followed the global
router's own route, lifted to the tree's layers, and other runs left their rows by up to 94 um. ``marina_trg``'s
layout had one such run. The next build takes the tree's rows from one definition shared by the bus plan and the
tree's routing (run 30).

What was not checked here: the partition's IR drop with the derivative's feed points (the partition's sign-off
takes ``marina_trg``'s), and the reports of power by group, cell area by class and flat timing by class, which the
release run gives.
