Second full sign-off after the flow fixes
=========================================

The first full sign-off (run 4) left port buffers, the partition's lockup-latch clocks, the top's clock slew and
the sign-off configuration to mend, and the top's hold buffers at 7.46% of its cell area. This run rebuilt both
levels from the RTL with those fixes and ran the sign-off command in full at both levels with ``--record``, then
the project's own checks.

Changes behind it
-----------------

- Every port has a buffer. The top's scan exits pass an AND with ``test_mode`` and then a port buffer, and the
  flow frees ``test_mode`` while it buffers ports and repairs slew, because with it held constant the nets
  behind it showed no slew (0.03 ns in the flow against 0.93 ns at sign-off).
- The partition's lockup latches hang from tree leaves that clock flip-flops, through one ``clkbuf_1`` because
  the tree passes the falling edge about 0.13 ns sooner than the rising one.
- Both tree builds aim at 0.18 ns of clock slew at ss, and each H-tree hub has its own root buffer.
- At the top, hold repair keeps a 0.05 ns margin, the input-station taps arrive 0.1 ns early and the
  output-station taps 0.2 ns late.
- The chains enter the first partition straight from the scan inputs and pass the top's flops after the last
  partition, so that equivalence sees the partitions' scan inputs as the RTL drives them. No segment of a chain
  ends on a synchronizer's first stage.

Sign-off
--------

Both levels ended in SIGNOFF PASS: the partition with 27 checks passed and the top with 30, each run with
``--record``, which wrote the figures in ``runs/signoff.csv``.

==========================  ===================  ===================
Figure (sign-off)           trg_group            marina_trg
==========================  ===================  ===================
setup slack, worst          0.000 ns             0.000 ns
hold slack, worst           +0.150 ns            +0.040 ns
clock latency / skew        2.40 / 0.30 ns       5.29 / 0.54 ns
port-register spread        0.180 ns             0.266 ns
clock-pin slew at tt        147.2 ps             113.9 ps
static IR drop              0.008%               0.025%
power (workload)            5.30 mW              203.1 mW
lines / branches covered    100% / 100%          99.7% / 96.9%
mutants, all / control      28 of 30 / 19 of 20  29 of 30 / 20 of 20
==========================  ===================  ===================

The closing lines of the top's run read::

    PASS  mutants      2 of 2 items passed, 370 s
    PASS  drc          3 of 3 items passed, 552 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS marina_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

and the partition's::

    SIGNOFF PASS trg_group: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

``make signoff`` on the committed tree then repeated both runs with the record check against
``runs/signoff.csv`` and the own checks::

    SIGNOFF PASS trg_group: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS marina_trg: 31 passed; not applicable: frozen, rebuilt, faults

It ended with exit 2 on the one own check that fails, the top's hold-buffer area.

The zero setup slack is a lockup latch that borrows time. The IR drop is judged with ideal supplies on the
level's own pins (met4 in the partition, the top's met5 straps), so it does not include the chip grid above the
block. The SRAM timing and power rest on a typical-only model and are estimates.

Own checks on this build
------------------------

=====================  ======  ============================================================================
Check                  Result  Figures
=====================  ======  ============================================================================
check-floorplan        pass    partition 60.2% placed, 62.8% routed; channels 29.92 um; macros in E
check-scan             pass    clk chains 2,391 to 2,396 (0.21%), ring chain 1,250; partition 509/510, 255
check-reset            pass    no unknown control output after both resets
check-clocks           pass    ss: insertion 5.887 ns, skew 0.591 ns, clk taps 67 ps, ring_clk taps 64 ps
check-flat             pass    hold between instances at least 0.138 ns (ff, scan input to ``u_group0``)
check-hold-buffers     fail    top 5.98% (1,787 cells, 11,256 um2), partition 0.05%
=====================  ======  ============================================================================

Lines of the flat timing and clock checks::

    PASS func ff_n40C_1v95 top to partition, scan hop: 9 pins, worst hold 0.138 ns scan_ring_in -> u_group0/u_ring_node.in_valid$_DFF_PN0_/SCD, worst setup 4.196 ns
    PASS func ff_n40C_1v95 partition to top: 371 pins, worst hold 0.286 ns u_group1/u_term_plane.term[4]$_DFF_PN0_/Q -> u_event_plane.terms[4]$_DFF_PP0_/D, worst setup 3.274 ns
    PASS func ss_100C_1v60 partition to partition, ring hop: 27 pins, worst hold 20.820 ns u_group0/u_ring_node.ring_out[1]$_DFF_NN0_/Q -> u_group1/u_ring_node.in_byte[1]$_DFF_PN0_/D, worst setup 17.742 ns
    PASS func ss_100C_1v60 clk insertion: 19168 clock pins, latest 5.887 ns at u_regs.level_bank[17].value[6]$_DFF_PP0_/CLK (at most 7.0)
    PASS func ss_100C_1v60 clk tap spread: 67 ps (u_group0 3.409, u_group1 3.428, u_group2 3.367, u_group3 3.361 ns; at most 100 ps)
    FAIL marina_trg hold buffers: 1787 cells (...), 11256 um2 of 188193 um2 of cells in 9_final, 5.98% (under 2%)

The top's hold-buffer share moved between 4.28% and 5.98% over the last three builds, as the placement of the
top's flops changed with the scan order. Every input bit of the west edge needs about 0.20 ns of hold delay at
ff, from the 5% derates on a 2.0 ns tree with no common-path credit against the mean arrival, and one delay cell
per bit for 576 bits is 3.1% alone.
