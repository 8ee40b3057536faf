Reset sweep at 1.111 ns
=======================

The first sign-off of the grade's top (``grade_top_signoff_1``) failed the
bench, and with it coverage, mutants and the netlist simulation, on one
run::

    fail run/test=reset_transfers,seed=12: BENCH FAIL, after: [21962.6 ns] no progress for 6000 cycles:
      event 258, words released 12 sent 12 accepted 12, input credits 8, output 12 of 12, output credits 1,
      register requests 269 of 270

Diagnosis
---------

The run stalled in the settings sweep with ``rst_n`` alone, at offset 390,
after the four offsets before it had passed. A monitor on the register
file and the settings banks (a local copy of the bench, not kept) showed
both idle for the whole stall: the register file never saw request 270,
because the bench never issued it.

The sweep places each access at a clk_cfg edge that falls in a chosen
half of a clk cycle, and it finds that edge by the phase of clk_cfg
against the clk period that it was given, which drifts from one clk_cfg
edge to the next. With 1.111 ns, 10 ns is 9.0009 periods, so the computed
phase moves by 1 ps a clk_cfg cycle and reaching the other half can take
556 clk_cfg cycles, about 5,000 clk cycles, which with the transfer passes
the bench's 6,000-cycle watchdog. At exact ratios it never moves. The bench
also rounds half a clk period to whole ps, so at 1.111 ns it actually
simulates clk at 1.112 ns, and it prints that period; against 1.112 ns the
phase moves by 8 ps a cycle:

==================================  ==========================================
Period given                        ``reset_transfers`` (seeds 1, 2, 3 and 12)
==================================  ==========================================
1.176 ns (release 1.2)              passes, 627 cases
1.112 ns, 1.113 ns                  passes
1.111 ns                            stalls at every seed
1.000 ns and 1.250 ns (10:1, 8:1)   stalls at every seed
==================================  ==========================================

Release 1.2's RTL stalls the same way at 1.111 ns, so the cause lies in
the bench, which is locked, and not in the grade's netlist.

Fix
---

The reset sweep's run is given the period that the bench simulates, twice
the half period rounded to whole ps: 1.112 ns for the grade and 1.176 ns,
unchanged, for release 1.2. Its search then follows the clock that it
sees. The grade's design file sets it on that run
alone, and make's bench targets derive it from the grade file
(``BENCH_SWEEP_PERIOD_NS``). Every other run keeps 1.111 ns and, like the
sweep, simulates 1.112 ns. With it the bench passed 16 of 16 items,
coverage 3 of 3 and the netlist simulation 24 of 24 (``--only`` run on
the same layout), and ``make grade-bench`` passed all 13 runs with 621
reset cases.

What is left open
-----------------

The sweep cannot run at a clock ratio that is an exact fraction such as
9:1 (900 MHz against a 100 MHz clk_cfg from the same source), because it
waits for clk_cfg edges in both halves of a clk cycle. The register file
and settings handshakes are levels through two-flop synchronizers and do
not depend on the phase, but no run covers a fixed phase.
