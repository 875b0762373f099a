Release 1.0.1 sign-off
======================

Release 1.0.1 corrects two claims of 1.0. The top's static IR drop had been judged with every point of its met5
straps held at the ideal supply, and the check that the scan outputs stay 0 outside test mode had run on the RTL
only. Neither change touches an input of a layout stage, so the layouts are those of runs 7 and 8.

The run is a clean checkout of commit 8bc0fb0 with an empty build folder. Its first ``make signoff`` built both
levels and failed the partition's sign-off at the rebuilt check, because the target did not yet write the IR
run's feed points (``rebuilt.built: there is no file build/trg_group/power_sources.toml``). Commit 47f84c1 added
``power-sources`` to the target (``ci.mk`` only), and ``make signoff`` was run again in the same checkout; it
rebuilt no layout stage.

Feed points
-----------

The top's supply pins are its met5 straps, and met5 is the kit's top metal, which the block covers, so the chip can
join each strap only at its west and east ends. ``make power-sources`` now writes those 172 points per net, and
the 475 crossings of the top's met5 straps over ``u_group3``'s met4 straps for the partition. Sign-off reads the
committed copies in ``signoff/``, and its rebuilt check holds them to the ones written from the layout.

::

    PASS  ir  drop/VDD  1.4222 % (at most 2), 25.6 mV at u_delay_line.sample_bank[1].u_sram.u_macro (1797.81, 361.55)
    PASS  ir  drop/VSS  1.4978 % (at most 2), 27 mV at u_delay_line.sample_bank[1].u_sram.u_macro (1797.81, 361.55)
          note: static, with ideal supplies: VDD at the 172 points of power.sources; VSS at the 172 points of power.sources
    PASS  ir  drop/VDD  0.0078333 % (at most 1), 0.141 mV at clkbuf_0_clk (345, 111.52)          [trg_group]
          note: static, with ideal supplies: VDD at the 475 points of power.sources; VSS at the 475 points of power.sources

The drop peaks under the middle bank column, where most of the current is drawn farthest from both ends. Since
it stays within the top's 2%, the grid was left as it is. The largest currents, from ``make power-current``
against the technology LEF's average limits::

    PASS marina_trg VDD via4: 2.2980 mA/cut (limit 2.49) at (1009.70, 824.16), 2.298 mA over 1.0 cuts
    PASS marina_trg VDD met5: 3.1713 mA/um (limit 10.17) at (2561.95, 25.63)-(2570.52, 25.63), 1.60 um wide
    INFO marina_trg VDD strap ends: west edge 58.96 mA, east edge 53.65 mA, at most 1.427 mA at (6.32, 293.33)
    INFO marina_trg VSS strap ends: west edge 59.26 mA, east edge 53.35 mA, at most 1.439 mA at (6.32, 289.93)

The via4 is a single cut where the last top met4 strap before the bank meets the met5 strap on the middle row's
ring, at 92% of its limit.

Scan outputs
------------

Run 9 found the cause of the non-converging gate-level runs in the simulator and moved the check into every build
of the top's bench. In this run the sign-off command ran it on the top's RTL and both of its netlists (gatesim 24
of 24), and the partition's runs without it.

Result
------

::

    SIGNOFF PASS trg_group: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS marina_trg: 31 passed; not applicable: lock, frozen, faults
    check-floorplan: PASS, check-scan: PASS, check-reset: PASS, check-clocks: PASS, check-flat: PASS,
    check-hold-buffers: PASS, power-current: PASS

===================================  ===========================  ===========================
Figure                               Run 8 (1.0)                  Run 10 (1.0.1)
===================================  ===========================  ===========================
top static IR drop                   0.025%, whole straps fed     1.50% (VSS), strap ends fed
partition static IR drop             0.008%, whole straps fed     0.0078%, crossings fed
top power on the workload            202.7 mW                     202.7 mW
scan-output check                    RTL bench only               top's RTL and netlists
top checks passed                    30                           31 (rebuilt)
every other figure                   as in run 8                  unchanged
===================================  ===========================  ===========================

``make handoff-check`` was not run again, since no layout or hand-off view changed. The ``lock`` check is not
applicable in a checkout without the locked files beside it.
