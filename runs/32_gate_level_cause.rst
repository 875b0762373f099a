Release 3.0.1: the gate-level failure of marina_trg at its cause
=================================================================

Since 2.0 the sign-off command's gate-level run ``capture,scan`` has failed on the top's netlists whenever both
the ``clk`` and the ``cfg_rst_n`` test-mode bypasses were non-inverting multiplexers, and passed in the project's
simulator. The row in ``signoff/pending`` rested on a probe that read one multiplexer in the time step in which
``test_mode`` rises (runs 17, 22 and 25), where a value can still be the one before the step settles. This run
traced the failure in sign-off's own simulation of release 3.0's netlists (run 31's build), reading every value at
a falling ``clk`` edge, half a period after the last change.

What the bench checks
---------------------

Each start (all ones and the three random starts) was repeated from the command file beside its log and failed as
in run 31, at the same place::

    MISMATCH t=86969.413 ns run=capture,scan: clk outputs after edge 10871 (word 8823 of this reset)
      expected: event_out=0030 trigger_out=0 trace_valid=0 mark=0 store=0 time=8788 ...
      seen:     event_out=0000 trigger_out=0 trace_valid=0 mark=0 store=0 time=8780 ... (the trace data seen is that of word 8780)

The bench raises ``test_mode`` at 86,882 ns, between edges 10861 and 10862, with ``scan_en`` low, and from there
checks the ``clk`` outputs at every edge against the model, for which a capture works as functional operation.
Edge 10871 is the first at which the model's events are not 0. The event register that drives ``event_out`` has
its clear on the net of the ``clk`` bypass ``_03389_``, and so have all 1,141 clears and sets of the top's ``clk``
domain. The partitions' ``rst_n`` is the same net, and their ``cfg_rst_n`` is the output of the ``cfg`` bypass
``_03390_``.

The first difference
--------------------

A copy of sign-off's gate-level model, built with its own command, got a check at every falling ``clk`` edge from
edge 100 on: each continuous assignment of the simulated netlist (3,588, for the cell outputs and the ports) against
its expression, and each register whose clear is asserted (1,116) against its cleared value. The first and only
differences, in all four starts, are these two cells, from the falling edge after the rise of ``test_mode``
(86,886 ns, edge 10861) to the end of the run:

======================  ==========  ==============================================  ================  ================
Cell                    Kit cell    Inputs at a falling edge                        Output in sign-   Output in the
                                                                                    off's simulation  project's
                                                                                                      simulator
======================  ==========  ==============================================  ================  ================
``_03389_`` (``clk``)   ``mux2_2``  A0 ``u_clk_reset_sync.sync_second`` = 1, A1     X = 0             X = 1
                                    ``rst_n`` = 1, S ``test_mode`` = 1
``_03390_`` (``cfg``)   ``mux2_2``  A0 ``u_cfg_reset_sync.sync_second`` = 1, A1     X = 0             X = 1
                                    ``rst_n`` = 1, S ``test_mode`` = 1
``_03391_`` (ring)      ``mux2_1``  A0 ``u_ring_reset_sync.sync_second`` = 1, A1    X = 1             X = 1
                                    ``ring_rst_n`` = 1, S ``test_mode`` = 1
======================  ==========  ==============================================  ================  ================

Both simulators ran the same netlist (sign-off's copy of the final netlist) and the same bench from all ones, and
``test_mode`` rose at 86,882 ns in both. The project's simulator read the three cells as in the last column at
every falling edge from 10861 to 10872 and passed the run (30,540 cycles). The synthesized netlist gave the same
two differences at the same edge. The same reading on the netlists that pass:

===============================  ======================================  ===========================================
Netlist                          ``clk`` and ``cfg`` bypasses            At a falling edge after ``test_mode`` rises
===============================  ======================================  ===========================================
``marina_trg_d256`` 3.0, final   ``_03355_`` mux2, ``_03356_`` mux2i     inputs 1, 1, 1; X = 1 and Y = 0, as their
                                                                         functions give; run passes from all starts
``marina_trg`` 2.2, final        ``_03406_`` mux2i, ``_03410_`` mux2     inputs 1, 1, 1; Y = 0 and X = 1, as their
(run 26)                                                                 functions give; run passes from all starts
===============================  ======================================  ===========================================

Cause
-----

Sign-off's model writes each cell as an expression of its inputs. In 3.0's ``marina_trg`` both bypasses read
``rst_n & test_mode``. Verilator 5.046, which the command runs, gives a product that two expressions share a
temporary of its own, and in the C++ that it generated for this run the temporary is assigned only in its
initial settle function (``Vbench___024root__0__Slow.cpp`` of sign-off's build folder), never when ``test_mode``
changes. Both multiplexers then take the product at its time-zero value of 0 and give 0 with every input at 1,
which clears the ``clk`` domain and the partitions for as long as ``test_mode`` stays high. In the netlists that
pass one of the two bypasses is inverting and reads ``!rst_n & test_mode``, so no product is shared. The same
model built with the same command and the simulator's data-flow optimization turned off (``-fno-dfg``) passes the
run from all ones.

The fault is the simulator's, not the design's or the bench's: no net of the design has a settled value other
than its driver's function in the project's simulator, and the bench changes ``test_mode`` clear of every clock
edge. The pending row's reason now gives this evidence, and ``make check-gatesim``, which runs ``capture,scan`` on
both netlists of both tops in the project's simulator, stands in for it. The tracing model and its checks were
built for this run in a scratch folder and are not kept.

Not done
--------

The reading was not repeated for the three random starts in the project's simulator, which starts every register
of the netlist's top from one random value of its own and not from sign-off's. The bypass's structure changes in
this release on its own grounds (the plan's section Test-mode bypass, run 33).
