Scan-output check in the gate-level runs
========================================

Run 8 kept the check that ``scan_out`` and ``scan_ring_out`` are 0 while ``test_mode`` is 0 in the RTL bench
only, because every gate-level run of the top's final netlist stopped at its start once the bench read those
outputs. We repeated those runs with the sign-off command's own build line on its flattened netlist of run 8 and
found the cause in the simulator, Verilator 5.046, not in the netlist.

Cause
-----

Built with ``VL_DEBUG`` and run with ``+verilator+debug``, each of the 100 passes of the NBA loop showed the same
two triggers and nothing else::

    'act' region trigger index 448 is active: Internal 'act' trigger - virtual interface member: trg_bench_if.scan_ring_out
    'act' region trigger index 449 is active: Internal 'act' trigger - virtual interface member: trg_bench_if.scan_out

Once the bench reads a member through its virtual interface, every write of that member raises its trigger,
whether the value changed or not. Logic that reads any member of the interface runs again on any of these
triggers. In the final netlist the port ``scan_out[0]`` is ``scan_lockup_0`` ANDed with ``test_mode`` by
``scan_gate_0``, which reads ``test_mode`` from the interface and writes ``scan_out`` into it. Its generated code
raises the trigger at each evaluation and is itself rerun on it, so the loop never ends, with every value
unchanged. The latches, the clock gates and the cell models take no part. The synthesized netlist has no such
gate, and in the partition's runs the ports come from latches, which run only on their own clock and data edges,
so neither looped. Icarus has no such trigger and showed nothing.

A case of about 40 lines without cells shows it: a flop ``q`` and ``assign y = q & a`` on two members of an
interface, with a class that writes ``a`` and reads ``y`` through a virtual interface. It stops with the same
message, and runs once the class no longer reads ``y``. Copying ``y`` through ``assign`` or ``always @(net)``
into the member still loops, since the simulator merges the copy into the AND. A copy that writes the member only
when it differs runs. Verilator's own fix, which raises these triggers only on a change of value, came after
release 5.046.

Fix
---

- The testbench connects the design's scan outputs to its own nets and copies each into the interface only when
  it changes.
- The scan-output checks are compiled into every build again, and the RTL bench no longer defines ``RTL_BENCH``.
- The partition's bench is built with ``UNGATED_SCAN_OUTPUTS``, which leaves the check out of its runs.

Where the check runs
--------------------

==============================  ===================================================  ==========================
Build                           What drives the top's scan ports in ``func``         Check
==============================  ===================================================  ==========================
RTL bench, both levels' RTL     constants of the RTL                                 yes, except the partition
Top, synthesized netlist        the last partition's outputs, 0 in its RTL           yes
Top, final netlist              AND with ``test_mode`` behind the exit latches,      yes
                                partitions as RTL
Partition, synthesized netlist  the partition's netlist under the top's RTL          no
Partition, final netlist        the partition's exit latches, passed ungated by      no
                                the top's RTL
==============================  ===================================================  ==========================

Only the top's ports must be 0 outside test mode. The top's gate makes them 0 whatever reaches it, and on the
final netlist it is exercised by the top's own chain-end flops, which carry functional data.

Results
-------

Each build ran the 12 runs of the sign-off bench, each from all ones and from three random starts (48 runs). The
first column is the bench of run 8 without its ``RTL_BENCH`` guards for the top, and the new bench without
``UNGATED_SCAN_OUTPUTS`` for the partition.

=================================================  ==============================  ==============
Build                                              Check in every build            After the fix
=================================================  ==============================  ==============
Top, final netlist                                 48 stopped, did not converge    48 pass
Top, synthesized netlist                           not run                         48 pass
Top, final netlist without its nine AND gates      not run                         48 fail
Partition, final netlist                           48 fail on ``scan_ring_out``    48 pass
Partition, synthesized netlist                     48 pass                         48 pass
RTL bench (``make -f tb/bench.mk bench``)          17 pass                         17 pass
Sign-off command, top, ``--only gatesim``          not run                         24 of 24 pass
=================================================  ==============================  ==============

The bad input is the flattened top netlist with the AND removed from each output, by
``sed -E 's/= \((n_so[0-9]+) & n_so12\);  \/\/ scan_gate_/= \1;  \/\/ scan_gate_/'``::

    MISMATCH t=165.034 ns run=workload: scan_out while test_mode is 0
      expected: 00
      seen:     2e

With only ``scan_gate_8`` removed, the ring check fails in ``ring,abort_read``::

    MISMATCH t=644.635 ns run=ring,abort_read: scan_ring_out while test_mode is 0
      expected: 0
      seen:     1

Not run: the full sign-off of either level, and the partition's sign-off gate-level simulation, whose results
above come from its own build line with the define added, as the partition's bench defines pass it.
