First full sign-off at both levels
==================================

The sign-off command ran in full on the routed partition and then on the routed top (about 5 minutes and
11 minutes). Neither level was signed off.

Partition: 20 checks passed, among them slack, gate simulation, DRC, LVS, IR drop and power (5.06 mW). The top:
22 passed, among them slack, gate simulation, DRC, LVS, IR drop and power (204 mW with the SRAMs at 8 mW each).

Failures and what followed
--------------------------

==============  =================================================================  ==================================
Check           Seen                                                               Fix
==============  =================================================================  ==================================
rtl, equiv,     a cell and a net both named ``scan_chain_8_lockup_246``, which     nets created by the flow get
structure,      the netlist reader refuses                                         names of their own
crossings
structure       lockup latches not listed                                          listed under ``[[allow]]``
rtl, equiv      every register differs: scan inserted after synthesis              ``[[inserted]]`` with scan_en at 0
rtl             ``"sync": true, but rst_n resets registers only asynchronously``   the partition's JSON corrected
crossings       handshake, holding registers, reset synchronizers unlisted         ``[[crossing]]`` entries
electrical      54 partition ports and the top's scan outputs without a buffer     flow change
clocks          partition lockup latch 0.365 ns from the mean (at most 0.3)        flow change
clocks          top clock-pin slew 161.93 ps at tt (at most 150)                   flow change
electrical      SRAM address pins over the Liberty's 0.04 ns                       ``[[timing.macro_pin]]``
mutants         the run with no mutant on fails on the RTL as Yosys reads it       see below
==============  =================================================================  ==================================

The mutant runs first failed because the kit's SRAM model prints every access (over 200 MB for one run, past
the harness's file limit) and samples its inputs in a race with the registers that drive it. The project now
simulates the macro with its own quiet model of the same cycle behaviour. The top's baseline run then still
failed: the macro whose ``clk1`` passed through a mutant's gate (off) read nothing. With that gate removed by
hand from the harness's netlist, the same build passed. The SRAM wrapper, which is only pin wiring, is kept
unmutated. The top's draw then caught 19 of 30 mutants and 20 of 20 control mutants; the survivors went to the
testbench for better tests. The partition's baseline run fails on an event mismatch at word 3554 of the workload,
which is under investigation.
