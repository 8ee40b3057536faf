Testbench clocks
================

The bench now simulates ``clk`` at exactly the period that it is given,
and the reset sweep (``reset_transfers``) places every access at the
``clk_cfg`` phase that it wants instead of waiting for it. The sweep runs
at 1.111 ns, at 1.176 ns and at the exact ratios of 10:1 and 8:1 to the
10 ns ``clk_cfg``, and every bench run of the grade uses 1.111 ns. The
RTL is unchanged.

Cause
-----

The bench timed ``clk`` at 1 ps resolution and rounded half a period to
whole ps, so 1.111 ns ran as 1.112 ns while the start line printed
1.112. The reset check bench had the same rounding through its
``--timescale 1ns/1ps`` and printed its ``CLK_PERIOD`` of 1.111 ns while it
simulated 1.112 ns.

The sweep waited at each case for a ``clk_cfg`` edge that drifted into
the wanted half of a ``clk`` cycle. At 1.111 ns the phase moves by 1 ps
per ``clk_cfg`` cycle and at 10:1 or 8:1 it never moves, so the run
stalled on its watchdog (record *Reset sweep at 1.111 ns*). Its run was
therefore given 1.112 ns in make and in the grade's design file.

Fix
---

Both benches have a precision of 1 fs. The top-level bench accepts a
period only when each half is a whole number of fs, measures the first
two ``clk`` rising edges, and fails unless they are exactly that period
apart. The reset check bench measures its ``clk`` the same way and fails
on a mismatch. The scan shift bench runs its 10 ns clock in whole ps and
needed no change.

Before each sweep case the bench stretches one low half of ``clk_cfg``,
by less than one ``clk`` period, so that the edge that samples the access
falls a quarter period into the high half of a ``clk`` cycle (early
phase) or seven eighths into its low half (late phase). The reset is
asserted three quarters into its ``clk`` cycle, after an early edge and
before a late one, and 0.2 ns earlier where a drifted ``clk_cfg`` edge
lies within 0.1 ns. ``clk_cfg`` is only ever slowed, so no cycle is
shorter than 10 ns. The ``STATUS`` cases are placed the same way and now
run in both halves too, because at an exact ratio they would otherwise
keep the random start phase for the whole run.

The offset windows were counted in ``clk`` cycles at 1.176 ns. A probe
outside the bench (a local copy, not kept) printed the internal request
and acknowledge edges of the undisturbed transfers, counted in ``clk``
edges from the sampling edge, or from the row's first word for
``STATUS``. At 1.000 ns the old windows missed the first 4 cycles of the
``LENGTH`` write, the first 3 of the coefficient load and the last
cycle of the ``STATUS`` events, because each transfer waits on
``clk_cfg`` flops. The far end of each window now scales with 1.176 ns
divided by the period and never falls below its 1.176 ns value:

===========================  ===============  ===============  ===============  ===============
Span, early phase            1.250 ns         1.176 ns         1.111 ns         1.000 ns
===========================  ===============  ===============  ===============  ===============
``LENGTH`` request and ack   344 to 371       365 to 394       387 to 417       430 to 463
Window                       338 to 374       362 to 398       383 to 422       425 to 470
Coefficient request and ack  8 to 35          8 to 37          9 to 39          10 to 43
Window                       3 to 39          5 to 41          5 to 44          6 to 49
``STATUS`` request and ack   4 to 47          4 to 50          4 to 53          4 to 59
Window                       0 to 58          0 to 58          0 to 62          0 to 69
===========================  ===============  ===============  ===============  ===============

Make passes ``$(CLOCK_PERIOD_NS)`` to every run, the sweep included, and
``BENCH_SWEEP_PERIOD_NS`` is gone. The grade's design file gives the
sweep's run 1.111 ns. ``make bench-sweep-periods`` runs the sweep at the
four periods.

Runs at four periods
--------------------

``make bench-sweep-periods`` (seed 1, Verilator)::

  bench-sweep-periods: 1.111 ns BENCH PASS, 858 cases, 369355 cycles
  bench-sweep-periods: 1.176 ns BENCH PASS, 798 cases, 331232 cycles
  bench-sweep-periods: 1.000 ns BENCH PASS, 960 cases, 454248 cycles
  bench-sweep-periods: 1.250 ns BENCH PASS, 798 cases, 316498 cycles
  bench-sweep-periods: 0 periods failed

Each log starts with the period and its measured edges, for example::

  test reset_transfers, seed 1, clk period 1.111 ns, clk_cfg phase 1.137 ns
  [1.7 ns] clk rising edges 1.111000 ns apart

==========  ==========  =====  =========  =======================================
Period      To clk_cfg  Cases  Before     Seeds 2, 3 and 12; four-state (seed 1)
==========  ==========  =====  =========  =======================================
1.111 ns    9.0009:1    858    stalled    pass, 858 cases
1.176 ns    8.503:1     798    621        pass, 798 cases
1.000 ns    10:1        960    stalled    pass, 960 cases
1.250 ns    8:1         798    stalled    pass, 798 cases
==========  ==========  =====  =========  =======================================

The old bench, given the same periods on da47d33 (seed 1), stopped on
its watchdog at 1.111, 1.000 and 1.250 ns::

  [28769.1 ns] no progress for 6000 cycles: event 258, words released 16 sent 16 accepted 16, ...

Every case at every period passed, so no miss of the RTL at a fixed
phase is listed. At 1.000 ns the wider windows reach the outcomes that
the old windows could not, such as a ``LENGTH`` write dropped under
``rst_cfg_n`` before the row used it (12 cases) and a coefficient load
dropped with the old word kept (9). Counts by outcome at 1.176 ns
are within one case of the old run for the settings and coefficient
sweeps, and doubled for ``STATUS``.

Before and after
----------------

The old figures are from the same runs on a clean copy of da47d33.

==================================  =====================================  =====================================
Run                                 Before                                 After
==================================  =====================================  =====================================
``make bench`` (1.176 ns)           13 of 13 pass, 621 sweep cases         13 of 13 pass, 798 sweep cases
``make eco1-bench`` (1.176 ns)      13 of 13 pass, 621 sweep cases         13 of 13 pass, 798 sweep cases
``make grade-bench`` (1.111 ns)     13 of 13 pass, simulated at 1.112 ns,  13 of 13 pass at 1.111 ns,
                                    621 sweep cases in 474,865 cycles      858 sweep cases in 369,355 cycles
``make reset-check``                PASS                                   PASS, edges 1.176000 ns apart
``make grade-reset-check``          PASS, simulated at 1.112 ns,           PASS, edges 1.111000 ns apart,
                                    3,591 clk cycles checked               3,594 clk cycles checked
==================================  =====================================  =====================================

Outside the sweep every run at 1.176 ns gave the same figures as before.
At 1.111 ns the grade's runs moved by a few cycles, for example the
workload from 12,734 to 12,743 cycles, because they no longer run at
1.112 ns.

Sign-off's function checks ran on each top before and after the change
(``--only design,bench,mutants,coverage``, and ``lock`` after it, which
passed). Coverage, the mutants caught and the survivors are the same,
and so are the lines and branches left uncovered:

=====================  ===========  ===============  ================  ===============  ===============
Level                  Runs passed  Lines            Branches          Mutants caught   Run time, CPU
=====================  ===========  ===============  ================  ===============  ===============
``cashel_sfu``         12, 12       99.65%, 99.65%   99.09%, 99.09%    27/30 and 19/20  9.9 s, 11.2 s
                                                                       both times
``cashel_sfu_eco1``    12, 12       99.65%, 99.65%   99.09%, 99.09%    27/30 and 19/20  15.6 s, 14.8 s
                                                                       both times
``cashel_sfu_900mhz``  12, 12       99.65%, 99.65%   99.09%, 99.09%    27/30 and 19/20  23.3 s, 16.4 s
                                                                       both times
=====================  ===========  ===============  ================  ===============  ===============

The tile levels, ``sfu_tile`` and ``sfu_tile_900mhz``, have no sweep in
their runs and kept 100% of lines, 99.08% of branches and 29 of 30 and
20 of 20 mutants caught, with 14 of 14 bench items passed at each level.

Sign-off now reads ``clk`` at 1.111 ns in the grade's runs, where it read
1.112 ns before, and ``clk_cfg`` at 10.0 ns, or 10.01 to 10.02 ns on
average in the sweep's run with its stretched cycles.

Each new check was seen to fail once. With 1 ps precision at 1.111 ns
the bench stopped at ``clk rising edges are 1.112000 ns apart, not the
1.111000 ns given``, and the reset check bench at ``reset: clk runs at
1.112000 ns, not at the 1.111000 ns set, FAIL``. Given 1.1111111 ns, the
bench stopped at ``period_ns 1.111111100 is not a whole number of fs in
each half`` and ``make bench-sweep-periods`` failed.

ECO 1's patch
-------------

The old patch no longer applies to the new bench (hunk 15 fails and 15
of the others move by 3 to 70 lines), so it was made again by merging its
changes onto the new bench. ECO 1's added and removed lines are
identical. Only the hunk offsets move, and one context line, the start
line, follows the bench. ``make eco1-copy`` applies it with no offset.
The difference between the old and the new patch::

  --- eco/eco1/tb.patch (old)
  +++ eco/eco1/tb.patch (new)
  @@ -11 +11 @@
  -@@ -203,6 +204,7 @@
  +@@ -206,6 +207,7 @@
  @@ -19 +19 @@
  -@@ -369,6 +371,7 @@
  +@@ -372,6 +374,7 @@
  @@ -27 +27 @@
  -@@ -591,6 +594,15 @@
  +@@ -639,6 +642,15 @@
  @@ -43 +43 @@
  -@@ -675,6 +687,16 @@
  +@@ -723,6 +735,16 @@
  @@ -60 +60 @@
  -@@ -689,6 +711,9 @@
  +@@ -737,6 +759,9 @@
  @@ -70 +70 @@
  -@@ -718,6 +743,13 @@
  +@@ -766,6 +791,13 @@
  @@ -84 +84 @@
  -@@ -1666,7 +1698,7 @@
  +@@ -1714,7 +1746,7 @@
  @@ -93 +93 @@
  -@@ -1856,6 +1888,7 @@
  +@@ -1913,6 +1945,7 @@
  @@ -101 +101 @@
  -@@ -2863,6 +2896,88 @@
  +@@ -2928,6 +2961,88 @@
  @@ -190 +190 @@
  -@@ -2932,6 +3047,7 @@
  +@@ -2997,6 +3112,7 @@
  @@ -198 +198 @@
  -@@ -2992,6 +3108,13 @@
  +@@ -3057,6 +3173,13 @@
  @@ -212 +212 @@
  -@@ -3045,9 +3168,10 @@
  +@@ -3110,9 +3233,10 @@
  @@ -225 +225 @@
  -@@ -3056,7 +3180,7 @@
  +@@ -3121,7 +3245,7 @@
  @@ -234 +234 @@
  -@@ -3166,6 +3290,11 @@
  +@@ -3236,6 +3360,11 @@
  @@ -243 +243 @@
  -     $display("test %s, seed %0d, clk period %0.3f ns, clk_cfg phase %0.3f ns", test_name, seed, 2.0 * clk_half_ns,
  +     $display("test %s, seed %0d, clk period %s ns, clk_cfg phase %0.3f ns", test_name, seed, time_text(period_ns),
  @@ -246 +246 @@
  -@@ -3190,7 +3319,6 @@
  +@@ -3260,7 +3389,6 @@
  @@ -254 +254 @@
  -@@ -3216,6 +3344,18 @@
  +@@ -3286,6 +3414,18 @@

Not run
-------

The netlist simulations (``gatesim``) and the full sign-off of the five
levels were not run, because the top layouts were not built in this
checkout. The figure ``bench_reset_cases`` that sign-off records for the
three tops is still 621, so its ``record`` check will fail on the new
counts until the bench figures are recorded again. The release's and
ECO 1's credit and random-reset seeds at 1.176 ns were not rerun. The
four-state lists passed 13 of 13 (``make bench-4state`` and
``make grade-bench-4state``), and at 1.111 ns the grade passed all 8
credit seeds and all 8 random-reset seeds, with no start state repeated.

To repeat::

  make bench-sweep-periods
  make bench eco1-bench grade-bench reset-check grade-reset-check
  signoff run signoff/cashel_sfu_900mhz.toml --only lock,design,bench,mutants,coverage --out build/signoff/NAME -j 4
