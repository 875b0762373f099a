Release 1.2 sign-off: automatic re-arm in metal
===============================================

Release 1.2 adds ``CONTROL.REARM``, with which the sequencer re-arms itself after each firing, as a change in
metal only on the 1.1 top. The run is a clean checkout of commit 31a048c with an empty build folder and
``make signoff`` at 8 threads, 26 minutes in all. It rebuilt the 1.1 base from committed files (its final DEF is
byte for byte run 12's), signed both levels off with every own check, then applied ``eco/rearm/marina_trg.tcl``
to the base's final database, synthesized the patched RTL for the reference, and signed the changed top off
with ``signoff/marina_trg-rearm.toml``, the bench on the patched sources and the own checks on the changed top.

The change
----------

The RTL change (``eco/rearm/rtl.patch``) gives the register bank a ``rearm`` register, loaded by each write to
``CONTROL``, and makes the sequencer's arm strobe ``control_write ? data[0] : rearm & triggered``. In the
netlist the same is done at the sequencer's inputs, so that its next-state logic is left as synthesized: its
write strobe becomes ``control_write | rearm & triggered`` and its copy of data bit 0 becomes
``data0 | ~control_write``. The stage's record::

    mode metal, changes eco/rearm/marina_trg.tcl
    spare cells taken: 8
      spare_6_inv_2_10 sky130_fd_sc_hd__inv_2
      spare_6_a21oi_1_6 sky130_fd_sc_hd__a21oi_1
      spare_6_inv_2_11 sky130_fd_sc_hd__inv_2
      spare_6_nand2_1_2 sky130_fd_sc_hd__nand2_1
      spare_6_mux2_1_9 sky130_fd_sc_hd__mux2_1
      spare_6_dfrtp_1_0 sky130_fd_sc_hd__dfrtp_1
      spare_6_nor2_1_4 sky130_fd_sc_hd__nor2_1
      spare_6_a21o_1_8 sky130_fd_sc_hd__a21o_1
    cells added or resized: 0
    nets touched: 18

The router changed 27 nets: the 18 that the change touched and 9 beside them.

Result
------

::

    SIGNOFF PASS trg_group: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS marina_trg-rearm: 32 passed; not applicable: lock, faults
    PASS  frozen  ports, placement, base_layers, pins, pin_order, outline: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27
    PASS  equiv   3077 of 3077 registers' next states proved equal to the synthesised netlist
    PASS  rtl     3077 of 3077 registers' next states proved equal to the RTL
    rearm          pass     26764 cycles    0.93 s
    note marina_trg: unscanned register spare_6_dfrtp_1_0, a spare flip-flop taken by a metal-only change

=====================================  ====================  ====================
Figure                                 1.1 base (run 12)     1.2 top (run 13)
=====================================  ====================  ====================
worst setup slack, top                 +1.120 ns             +1.120 ns
worst hold slack, top                  +0.008 ns             +0.008 ns
skew, port registers (sign-off)        0.630, 0.320 ns       0.630, 0.320 ns
skew across both levels (own check)    0.612 ns              0.612 ns
top power on the workload              205.0 mW              205.0 mW
top static IR drop                     1.50%                 1.50%
synthesized cells, top                 5,164                 5,168
coverage, lines and branches           99.7%, 98.4%          99.7%, 98.5%
mutants, all and control               29 of 30, 20 of 20    29 of 30, 20 of 20
unscanned registers                    none                  1 (``REARM``)
=====================================  ====================  ====================

The spare flip-flop that holds ``REARM`` is off the scan chains, so its input cone is not covered by scan test
(design review, row D5). Equivalence compares only with ``scan_en`` at 0.

After the run, ``make handoff`` and ``make handoff-check`` on this build's 1.1 base passed: every hand-off file
present, each hand-off SDC timed alone within 0.026 ns of sign-off at both levels in both modes at three corners
(50 PASS lines, no FAIL), and each GDS matching its LEF. Not run: the hand-off views of the changed top.
