Release 3.3.2: make signoff from a clean checkout, with the views that the bus report reads
==========================================================================================

``make signoff`` on a clean checkout of 8a9c1ec (release 3.3.1), with an empty build folder on a machine other
than the one that built 3.3 (15 cores), took 134 minutes and failed. Every level gave SIGNOFF PASS, and so did
``partition-ir-d256``, the bench at both depths and every own check but one::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    marina_trg FAIL inputs: build/marina_trg/final_ss_100C_1v60.spef is missing
    marina_trg FAIL inputs: build/handoff/marina_trg/marina_trg_func_ss_100C_1v60.sdc is missing
    ...
    marina_trg bus-repeaters: FAIL, 5 failures
    marina_trg_d256 bus-repeaters: FAIL, 5 failures
    make[1]: *** [checks.mk:25: checks] Error 1
    make signoff: FAIL, see the steps above

Cause and fix
-------------

The bus report times each top on the final layout's own extraction (``final_CORNER.spef``) with the ``func``
hand-off SDC of each corner. Only ``make views`` and ``make handoff`` build those, and the own checks build
nothing, so the report can run only in a build folder that already holds them. It joined ``make signoff`` in
release 3.1 (run 34) and passed there and in runs 35 to 37, whose build folders therefore held those files from an
earlier ``make views`` or ``make handoff``. CI does not run the report. On a clean checkout it did what a check must
do when it cannot read its inputs, and failed.

``make signoff`` now has those files as prerequisites (``BUS_REPEATERS_INPUTS`` in ``checks.mk``): three
extractions and two SDC files per top, 55 s on this machine. With them in place the report passed on both tops,
and its case failed as it must.

The output of a passing run also held lines that read as failures: the ``FAIL`` lines that the pending-row case
prints from its checks, which must fail on rows under which nothing fails, the ECO case's ``Error:`` line from the
metal-only stage, which must refuse a new cell, and the ``OPEN`` lines of crosstalk, which are items listed in
``signoff/pending``. Every case that prints its check's lines on a broken input now puts its own target name ahead
of each line (``pending-rows-analysis-case, from the check: FAIL ...``), so a line that starts with ``FAIL`` or
``Error`` is a failure of the run. The CI-only cases (floorplan, pending rows, bench lists, tree layers, rows and
blockages, macro pin sides, flow gate) were run on this build with the new output and passed.

The build
---------

The partition's and the derivative's final DEFs came out byte for byte as release 3.3's (run 36, sha256 in run
37's record). ``marina_trg``'s did not::

    2d39b4d0aee61380c77306bf67600dee4e1b7ef568049964641e1f865f8404cf  build/marina_trg/final.def   (run 38)
    8117a1f674599df7c9cf1b5fcf0ee36e25c72ed740673fc73fff6c0ef2abdba9  build/marina_trg/final.def   (run 36)

It has the same 326,612 components, and the figures that we compared with run 37 came out the same to the digit
given: setup +0.667 ns and hold +0.052 ns at sign-off, 213.59 mW and 185,005 um2, ``clk`` skew 0.515 ns, 800 hold
cells (1.64%), under crosstalk -3.747 ns setup, -0.721 ns hold and 1.695 ns of skew, the two reset nets at -0.126
and -0.119 V, and the two pin wires at margins 0.969 and 0.986.

The tops' first detailed route ends on the router's time limit of 300 s in wall time, with four violations left
for the next call (``tools/logs/route_time_limit.txt``), so where it stops depends on the machine's speed and load.
The clock trim's routes of the changed nets also run up to the limit. This run's trim on ``marina_trg``, repeated
on the same routed database and extraction while sign-off ran beside it, made the same trim decisions but routed
nine nets differently (four of them the delay line's write data). Without the limit the route of ``marina_trg``
ran to its own end in 1,352 s and again in 1,264 s under another load, and gave the same DEF both times, against
330 s with the limit. The wall-time limit therefore accounts for the differences between builds that runs 36 and
37 saw. It stays in this release, since leaving it out lays both tops out again, and the README lists it.

Sign-off
--------

``make signoff`` then ran on a29f5c7 in the same build, where no layout stage had changed, and passed in 139
minutes::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    partition-ir-d256: PASS
    marina_trg bus-repeaters: PASS, 0 failures
    marina_trg_d256 bus-repeaters: PASS, 0 failures
    wire-current: PASS
    glitch: PASS
    crosstalk: PASS, 20 runs with items open in signoff/pending
    pending-rows-analysis-case, from the check: FAIL pending row crosstalk_insertion: nothing fails under it, so it must be removed
    pending-rows-analysis-case: PASS, each check failed on its row under which nothing fails
    eco-case, from the check: Error: eco.tcl, 142 metal-only change: eco_case_buffer needs a new cell (sky130_fd_sc_hd__buf_2); take a spare cell
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

The bench passed every run at both depths (31.98 Gb/s, 6 cycles to the event register), and every own check passed
with the figures of the first run. The crosstalk case still printed its check's ``crosstalk: FAIL, 1 of 1 runs
failed`` bare, as did the other cases that ff7422c changed. That commit changes only those printed lines; on the
same build the crosstalk case (the only one of them in ``make signoff``) and the empty-ECO case passed with the
new lines, and the flat and level slack cases were not run again.

Not run in this release: ``make handoff`` and ``make handoff-check`` on this build (only the files that the bus
report reads were made), ``make equiv`` on this build (sign-off's ``rtl`` and ``equiv`` groups passed at every
level), and CI on a clean clone. The later commits change only the output of the cases, the tool notes and the
documents.
