===================
Top function checks
===================

top-bench-1: the probe bench
============================

Run top-48 left three mutants of the top's draw alive: the queue-occupied flag of a tile held
high (20), a tile's root gate enable held high (26), and a request FIFO's count cleared every
cycle (99). None of them changes an output of ``rfe_top``. Sign-off's design check fails a
bench that reaches inside the design, so the checks that look inside stand in a second top,
``tb/rfe_probe_tb.sv``, which instantiates the unchanged ``rfe_tb`` and binds its probes to the
clock gate cell and to ``rfe_fetch_xbar``. ``signoff/rfe_top.toml`` names it as an extra bench,
which sign-off runs in its coverage and mutant checks. The idle run now fails unless every
clock gate of the design stays closed over its quiet stretch, and the FIFO counts of the
crossbar and the arbiter are compared at every edge.

The function checks of commit 5f091de (``signoff run signoff/rfe_top.toml --only
lock,design,bench,mutants,coverage -j 4``, 664 s)::

    PASS  design 14 of 14, 8 s | PASS bench 15 of 15, 134 s | PASS coverage 3 of 3, 222 s | PASS mutants 2 of 2, 661 s
    mutants all: 100 % (at least 85), 30 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
      note: all: 93.3% by the design's own bench alone, which is what binds at a release
      note: survivor 99 (control): rtl/top/rfe_fetch_xbar.sv:151: ... rst_n stuck at 0 as the
            condition of 'if (!rst_n) begin', in the logic of u_fetch_xbar.g_queue[5].count
    coverage: lines 812 of 812, branches 335 of 335 (100% by the bench alone as well)

==========================  ========================  ========================
Figure                      top-48                    top-bench-1
==========================  ========================  ========================
Mutants, all modules        28 of 30                  30 of 30 (28 by the bench alone)
Mutants, control logic      19 of 20                  19 of 20
Survivors                   20, 26, 99                99
==========================  ========================  ========================

Mutant 99 survives because sign-off simulates mutants in one flattened netlist of the top,
which has no fetch crossbar module to bind the comparison to. ``make test-bench-probes``
applies each targeted fault to a scratch copy of the RTL and shows the probe bench failing on
it in the simulator, mutant 99 included, with a fourth fault outside the draw, the fetch
crossbar's gate held open. A release run counts the design's own bench alone, which catches
28 of 30 and 19 of 20, above the bars of 26 and 14. The probe bench never runs on the
netlists, where the gates are judged only by the gate-level idle power.
