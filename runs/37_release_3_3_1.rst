Release 3.3.1: the sign-off of 3.3's layouts run to its end, and a capture rule for the two shift clocks
=========================================================================================================

Release 3.3 landed while ``make signoff`` was still in its crosstalk check and the ECO stage's cases, so its
verdict was not known, crosstalk had not been read on the new layouts, and the generated timing tables were run
35's. Both ``shift`` constraint files also dropped hold between ``scan_clk`` and ``ring_clk`` as "asynchronous",
although the same files and the integration notes had the tester drive the two clocks in phase. Release 3.3.1
keeps 3.3's layouts, states the tester's rule that makes that exception true, and runs ``make signoff`` to its end.

Hold between the two shift clocks
---------------------------------

With the clocks in phase, a path from a register of one clock to a register of the other is launched and captured
by one tester edge whenever both clocks pulse at a capture. To see what such a capture would need, both tops were
timed flat in ``shift`` on release 3.3's build (run 36) with the two false-hold lines taken out of a copy of the
constraints, in the layout tool's flat session of ``make check-flat`` (each level's own extraction, minimum wires
at ff and maximum at ss):

=============================  ===================  ===================  ===================  ===================
Paths, worst hold              ``marina_trg`` ss    ``marina_trg`` ff    ``d256`` ss          ``d256`` ff
=============================  ===================  ===================  ===================  ===================
``ring_clk`` to ``scan_clk``   -0.014 ns, 7 of      -0.158 ns, 754 of    -0.057 ns, 1 of      -0.154 ns, 525 of
                               35,403 endpoints     35,403 endpoints     35,396 endpoints     35,396 endpoints
``scan_clk`` to ``ring_clk``   +0.716 ns            +0.250 ns            +0.694 ns            +0.238 ns
=============================  ===================  ===================  ===================  ===================

The 754 endpoints of ``marina_trg`` at ff are the ring nodes' held write data into the configuration registers
(643 in the partitions, 66 at the top), their held address into ``cfg_address`` (38), the request into the first
stage of its synchronizer (5) and the held operation (2). The worst path::

    u_ring_node.hold_data[6]$_DFF_P_/CLK    1.07 ns   (ring_clk through the ring node's hold gate)
    u_ring_node.hold_data[6]$_DFF_P_/Q      1.30 ns
    u_regs.level_bank[26].value[6]$_DFF_PN0_/CLK   1.47 ns   (clk through the level bank's gate)
    hold time -0.06, uncertainty 0.05:      required 1.45 ns, slack -0.16 ns

In functional operation these are qualified crossings (the held data is stable while the request is high), and in
shift every flip-flop takes its chain input. Only a capture that pulses both clocks makes them race. Meeting the
hold would need delay on the held data's fan-out to every configuration register of every level, so the rule went
to the tester instead: every shift period pulses both clocks, in phase, and while ``scan_en`` is 0 the tester
pulses at most one of them in a period. The integration notes (Scan and test) state it together with the reset
rule that the tops' test-mode crossing entry had assumed (both resets held steady through a shift and its
capture), and both ``shift`` constraint files give it as the reason for the false hold between the clocks. The
window of ``scan_en`` is counted from a rising edge of the period grid, so it is unchanged.

The scan shift simulation had both clocks pulse at its one capture. It now gates both from one period grid and
captures ``clk`` in one period and ``ring_clk`` in the next. ``make check-scan`` passed on run 36's build at every
level (14 s), with the same captured-bit counts but for one bit of the derivative's ring chain (163 against 164
changed), and ``make check-scan-case`` passed its three broken chains. A scratch copy of the bench that leaves out
the ring clock's capture pulse failed the partition's ring chain::

    FAIL trg_group chain 8 capture: 0 of 255 captured bits differ from the loaded ones, 0 unknown, 121 as if the capture clock had shifted, next pattern after 255

The build
---------

The release build of run 36 (a clean clone of dca7899) was copied into a clone of this release's first commit
(9dfa0fa) at the same path, and ``make route-all`` ran the stages whose inputs had changed in content: the final
stage at every level (the ``shift`` constraints, which it reads for names that match nothing), and the routed
extraction and clock trim at every level, since the clone's files were newer than the copied extraction and the
new extraction's date line changed the trim's stamp. The partition's and the derivative's final DEF came out byte
for byte as in run 36. ``marina_trg``'s did not: its trim, run twice on the same routed database and extraction,
gave two results that differ from run 36's and from each other. In both, the met5 run of ``capture_bus_254_0``
and its via stack start 3.1 um further east (x 52.735 against 49.660 um), and in the first the four port hold
buffers ``hold_port_028000`` to ``028003`` have their names in another order. The trim's own outputs from run 36
were then put back and the final stage run again, which gave run 36's final DEF at every level:

::

    8117a1f674599df7c9cf1b5fcf0ee36e25c72ed740673fc73fff6c0ef2abdba9  build/marina_trg/final.def
    0cfd3f0123994f202364f561b77129d0fbf7843e1a475e14a169a57f5915a649  build/marina_trg_d256/final.def
    32e46113cde3107308be6631ba961909ffa38a3f8bef2853f2a310eacbd35cc9  build/trg_group/final.def

CI's clean build of 9dfa0fa, whose flow inputs up to the final stage are 3.3's, gave the partition's final DEF
byte for byte as well, and both tops' DEFs identical to the release's up to global routing but different from
detailed routing on (326,594 against 326,612 components in ``marina_trg``). Run 36 had seen two builds of one
commit give different tops. No cause inside the router or the trim was looked for.

Sign-off
--------

``make signoff`` on 9dfa0fa with this build took 113 minutes and ended in FAIL on one step, the crosstalk check's
case::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    crosstalk: PASS, 20 runs with items open in signoff/pending
    crosstalk trg_group shift ff_n40C_1v95: FAIL, setup PASS +1.357 ns at u_ring_node.ring_out[1]$_DFF_NN0_/RESET_B (...)
    crosstalk-case: FAIL, the check ended with 1
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: FAIL, see the steps above

Every other step passed: ``partition-ir-d256``, the bench at both depths and every own check with its case, with
the figures of run 36 to the last digit (clocks, flat timing, hold buffers, supply current, the gate-level runs,
the tree's layers and coupling, the capture bus, wire current and glitches with their items open). The case gives
the net into the partition's least-slack flip-flop in ``shift`` at ff a coupling to a net timed from both clocks,
and the check must then fail setup at that flip-flop. On 3.3's partition that flip-flop is a ring hop flop's
``RESET_B`` (+3.032 ns), on a strongly driven reset net, and 0.3 pF took it only to +1.357 ns; on 3.2's it had
been an ``SCD`` net, which the same coupling took from +3.114 to -2.643 ns. The case now adds 1 pF (c334224), and
fails the check at -2.527 ns on the same endpoint.

``make signoff`` then ran again on 5a347d1 with the same build (the case at 1 pF, the crosstalk rows with their
new figures) and passed in 120 minutes::

    SIGNOFF PASS trg_group: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS marina_trg_d256: 32 passed; not applicable: frozen, faults
    partition-ir-d256: PASS
    crosstalk: PASS, 20 runs with items open in signoff/pending
    crosstalk-case: PASS, the check failed on u_ring_node.ring_out[1]$_DFF_NN0_/RESET_B (windowed setup +3.032 ns on the unchanged parasitics), whose net net1390 was coupled to scan_en
    pending-rows-analysis-case: PASS, each check failed on its row under which nothing fails
    eco-case: PASS, the metal-only stage refused the new cell
    eco-empty-check: PASS, the empty change gave back the base DEF byte for byte
    make signoff: PASS

The sign-off figures equal run 36's: setup +0.667 ns at ss in ``marina_trg`` (the scan enable in ``shift``),
0.000 ns in the derivative (a lockup latch that borrows) and +0.326 ns in the partition; hold +0.052, +0.053 and
+0.078 ns at ff; 213.59, 189.86 and 5.470 mW on the workload; 185,005, 175,212 and 215,633 um2 of cells. Crosstalk,
glitches and wire current keep their items open in ``signoff/pending``, so the release is not signed off for them.

Crosstalk on release 3.3
------------------------

The crosstalk check read 3.3's layouts for the first time in this run. Every one of its 20 runs stays open, as on
3.2, and both tops now also fail setup in ``shift`` under the bound, at the path from ``scan_en`` that release 3.3
began to time (flat ``marina_trg`` -1.583 ns at the ring hop flops' ``SCE``, +0.259 ns without crosstalk). The
rows of ``signoff/pending`` carry the new figures.

=======================================  ==========================  ==========================
Flat, under the bound, at ss             ``marina_trg`` 3.2 / 3.3    ``marina_trg_d256`` 3.2 / 3.3
=======================================  ==========================  ==========================
setup, corrected, ``func``               -3.087 / -3.747 ns          -3.015 / -3.769 ns
setup, corrected, ``shift``              -0.216 / -1.583 ns          pass / -1.401 ns
hold at ss, at ff                        -0.903, -0.459 /            -0.751, -0.401 /
                                         -0.721, -0.357 ns           -1.152, -0.491 ns
``clk`` skew, ``ring_clk`` skew          1.732, 0.844 /              1.636, 1.057 /
                                         1.695, 1.301 ns             1.711, 1.283 ns
partition taps ``clk``, ``ring_clk``     515, 363 / 396, 438 ps      421, 388 / 413, 535 ps
=======================================  ==========================  ==========================

The worst setup path is still a partition's term plane, whose +1.342 ns on the nominal parasitics becomes -2.458
ns under the bound and -3.747 ns after the common path's correction. The ``ring_clk`` skew without crosstalk had
already risen from 0.202 to 0.590 ns in 3.3 (run 36), with the partitions' ring hop flops beside the scan enable's
pin.

The frozen check and the tables
-------------------------------

Sign-off's frozen check, tried again on this base with a configuration that names the empty change's final DEF and
the base's (``--only frozen``), stopped as before with ``frozen.start is the final layout itself``; the
``tool:`` row stays and ``make eco-empty-check`` stands in. ``make flat-report level-slack REPORT_RUN="run 37"``
wrote the generated tables and the budgets' tables from this build. ``scan_en`` now has figures in ``shift``: flat
+0.259 ns of setup at ss and +0.628 ns of hold at ff, and the partition alone +2.310 and +0.361 ns.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 9dfa0fa in 63 minutes, the scan check and its
case included; its tops differed from the release's (see the build above), the partition did not.

``make handoff`` and ``make handoff-check`` passed on this build after the second sign-off: every hand-off SDC's
worst slack within 0.074 ns of sign-off's, as in run 36 (the largest again ``marina_trg``'s setup in ``shift`` at
ss, 0.593 against 0.667 ns), every GDS against its LEF. The ``shift`` hand-off SDC now carries the capture rule as
its reason for the false hold between the clocks.

Not run: ``make equiv`` on this build (CI's clean build of 9dfa0fa proved all three final netlists equal to the
RTL, and sign-off's own equivalence check passed at every level), and no search for the cause of the tops'
differences inside the router or the trim.
