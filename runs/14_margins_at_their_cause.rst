Margins of release 1.1 at their cause
=====================================

Release 1.1 left the top's worst hold at +0.008 ns (``scan_ring_in`` into ``u_group0``, ``func``, ff) against
+0.041 ns in 1.0, and the partition's worst flip-flop setup at +0.186 ns at ss (the reset's recovery at
``u_term_plane.term[4]``) against +0.473 ns. These builds found the causes and took the re-arm into the RTL.
Each ran the flow at 8 threads in the project's build folder or a scratch checkout. Slack figures come from
sign-off runs with ``--only slack`` on each build, skew and spreads from ``make check-clocks``, the partition's
flip-flop and ``scan_out`` setup from ``make level-slack``. Release 1.0 was rebuilt from commit 47f84c1 for the
comparison, and its layouts gave the figures of run 8 again.

Top hold
--------

The worst paths move from build to build. Each was an input port whose hold rests on the port repair::

    1.1    scan_ring_in -> u_group0 (ring_clk)                       0.0077 slack (MET)
    a      scan_in[0] -> u_group0 (clk), port buffer clkbuf_1         0.0254 slack (MET)
    1.0    ring_in_valid -> u_ring_node.in_valid, one hold cell       0.0413 slack (MET)

Three causes were read off the paths and the stage logs:

- The trim stage (``8_trim``) repaired hold on the extracted wires after setting the derates to 1.0. Without the
  5% derates the timer reads each port path about 0.1 ns better than sign-off, since a port's budget counts from
  the mean arrival with no common clock path. The trim had also moved the mean, and the input bits were never
  repaired again.
- The general hold repair resized some port buffers from ``buf_2`` to ``clkbuf_1`` at the tree stage. The port
  repair only took ``buf_*`` cells as port buffers, so it passed over those bits. ``scan_in[0]`` was one.
- With the held input trees of build f the flow's estimates read port paths up to 0.02 ns better than sign-off
  (flow +0.054 ns at ff where sign-off gave +0.033 ns).

Partition setup
---------------

The recovery path in 1.1 against the same endpoint rebuilt from 1.0::

    1.1   rst_n (in)                                   0.021    8.116
          hold1572/X (sky130_fd_sc_hd__dlygate4sd1_1)  0.508    8.624
          hold1623/X (sky130_fd_sc_hd__clkdlybuf4s50_1) 0.858  10.106
          ...                                                  0.186 slack (MET)
    1.0   rst_n (in)                                   0.114    8.113
          hold1606/X (sky130_fd_sc_hd__clkbuf_1)       0.306    8.419
          ...                                                  0.868 slack (MET)

``rst_n`` has 0 ns of minimum input delay from the mean, so the registers behind clock gates, clocked about
0.125 ns after the mean at ff, need removal delay on the reset. The general repair met it with a ``dlygate4sd1``
at the root and, at global route, a ``clkdlybuf4s50`` on a branch that also feeds the term plane, whose registers
are clocked earliest. In 1.0 the same need was met with a ``clkbuf_1`` and a ``buf_8``, because its global-route
estimate happened to read the removal above the 0.1 ns margin (+0.094 ns at the final layout). No spare cell was
in the reset's way.

Builds
------

=====  ==================================================  =========  ========  ========  ===========  =================
Build  Change                                              Top hold   Hold      Skew      Partition    Own checks
                                                                      cells               setup ss
=====  ==================================================  =========  ========  ========  ===========  =================
1.1    run 12                                              +0.008     1.67%     0.612     +0.186       pass
a      ``REARM`` in the RTL                                +0.025     not run   not run   +0.186       not run
b      a, port repair takes clock buffers, cell ahead of   +0.045     2.24%     not run   +0.281       not run
       a tree's port buffer, trim keeps the derates and
       repairs ports to 0.045 ns, partition pins repaired
c      b, trim port margin 0.03 ns                         +0.045     1.90%     not run   +0.281       not run
d      b, trim port margin 0.035 ns                        +0.045     1.94%     not run   +0.281       not run
e      c, partition pin margin 0.05 ns                     +0.036     1.54%     not run   +0.246 (1)   not run
f      e, general repair with the input trees held         +0.033     0.82%     not run   +0.550       not run
g      f, top pin margin 0.05 ns                           +0.047     1.41%     1.113     +0.550       scan, clocks fail
h      g, scan stitch order fixed                          +0.052     not run   0.978     +0.550       clocks fail
i      h, SRAM clock buffers on leaf nets only             not run    not run   0.771     +0.550       clocks fail
j      i, trim keeps groups within the extremes            +0.049     1.96%     0.652     +0.550       pass
k      j, top pins at 0.03 ns on the estimates             not run    1.79%     0.761     not run      clocks fail
l      j, trim bounds follow each move, SRAM pins,         +0.049     1.96%     0.652     +0.550       not run
       0.35 ns from the mean, scan order mended
m      l, slew repaired again on the layout tool's         +0.049     1.96%     0.652     +0.550       pass
       extraction
n      l, slew repaired again on OpenROAD's extraction     +0.049     1.96%     0.652     +0.550       pass
=====  ==================================================  =========  ========  ========  ===========  =================

Partition setup is the worst flip-flop or macro endpoint at ss without latch endpoints; (1) is the reset's recovery
path alone. From build f it is ``u_ring_node.read_hold[41]``, and the reset's recovery has +0.66 ns. In build e the general
repair turned the partition's root port cell into a ``clkdlybuf4s50`` (0.912 ns at ss) to reach its own 0.1 ns
margin, which is why the input trees are now held. Build f took the top's hold cells to 0.82% but left input bits
at +0.033 ns.

Builds g to i failed the own checks on faults that the new placement brought out:

- The top's ring chain put ``u_ring_reset_sync.sync_first`` second in its segment, ahead of a falling-edge
  flip-flop, so the segment ended on it before its lockup latch. The stitcher's swap started at the third
  flip-flop.
- ``sample_bank[0]``'s write port hung on a copy of the first buffer of a logic-column tap, which also drives the
  clock gates, and arrived 0.8 ns ahead of the mean: skew 1.113 ns at ss. With buffer-only nets left out it took a
  leaf ahead of the gates (build h, 0.978 ns); leaf nets that feed clock gates are left out too from build i.
- In build i the trim gave ``clock_tap_east_0``, 0.089 ns early, a 0.17 ns cell, which put its latest output
  register 0.418 ns after the mean and the skew at 0.771 ns. From build j a move must keep the group's registers
  within the earliest and latest register of all groups.

Build j (commit 8ecf23f) passed every own check: top hold +0.049 ns at ff with every input
at +0.047 ns or more, partition flip-flop setup +0.550 ns at ss (``u_ring_node.read_hold[41]``), reset recovery
+0.66 ns, partition hold +0.047 ns (the removal at ff, now held to the pins' 0.05 ns margin), ``scan_out``
+0.082 ns. Build k, which repaired the top's pins to 0.03 ns on the estimates and to 0.05 ns only after the trim,
used fewer hold cells but left a logic-column register early enough for 0.761 ns of skew, so it was not taken.
The skew of these builds ranges from 0.65 to 0.77 ns with the same flow, which the README lists as open.

A design review of these changes (rows E1 to E7) found that the scan order's passes could still leave a first
stage at a segment end in other orders, and that the trim's bounds did not follow its moves nor include the SRAM
clock pins. Build l mends both and takes the same two moves as j, with the same layouts.

A sign-off of build j with ``--record`` failed electrical::

    fail slew/func/ss_100C_1v60: 1 pins over; worst u_delay_line.sample_bank[0].u_sram.u_macro/addr0[1] 0.7588 ns (at most 0.75)

The net is driven by ``load_slew11790``, a buffer that the trim's repair had added; the stage had timed it
without wires, since its extracted wires came from before the trim. Build m extracted the routed stage with the
layout tool and repaired slew again, but that extraction without ``-for_timing`` left timing without wires, and
with it the tool read the next net 11% lighter than sign-off (0.680 against 0.762 ns, no coupling), so sign-off
still failed electrical on four pins. Build n writes the routed stage out, extracts it with OpenROAD's extractor
and sign-off's slow rules, and repairs slew with a 2% margin, in rounds until one changes nothing (two cells,
then none). Sign-off's electrical and slack checks then pass. Build n is commit 33c628b and the layouts of run 15.

Not run: sign-off in full, the hand-off and the power checks on any of these builds; that is run 15.
