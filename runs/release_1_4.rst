Release 1.4
===========

Release 1.4 is release 1.2 and the 900 MHz grade, with spare cells in the
base layers of both grade levels for changes in metal alone, and a
testbench that simulates the period it is given exactly. The grade's
function, RTL, outline, pins, pin order and ports are release 1.3's.
Release 1.2's three levels are built from the same checkout, unchanged.

``RELEASE=1 make signoff`` ran once, as one command, on a clean checkout
of a3c0b2c beside the locked limits (54 minutes; CI ran beside its first
27). It built all five levels to GDS, ran the spare check on both grade
levels, signed off the two tiles, then the three tops side by side, under
the release bars, and ran every own step on each level. All five levels
ended SIGNOFF PASS, with ``lock``, the record check and, at the grade's
levels, ``frozen`` on outline, pins, pin order and ports, and every own
step passed, so release 1.4 is signed off at a3c0b2c::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 58 s
  PASS  slack        30 of 30 items passed, 105 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 37 s
  PASS  equiv        5 of 5 items passed, 48 s
  PASS  slack        30 of 30 items passed, 149 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile_900mhz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  slack        42 of 42 items passed, 448 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  slack        42 of 42 items passed, 277 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  frozen       4 of 4 items passed, 123 s
  PASS  slack        42 of 42 items passed, 272 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_900mhz: 31 passed; not applicable: antenna, rebuilt, faults

  signoff: step build passed in 192 s
  signoff: step eco1_build passed in 53 s
  signoff: step grade_build passed in 208 s
  signoff: step grade_spares passed in 3 s
  signoff: step flat_timing passed in 24 s
  signoff: step eco1_flat_timing passed in 29 s
  signoff: step grade_flat_timing passed in 37 s
  signoff: step scan passed in 5 s
  signoff: step eco1_scan passed in 3 s
  signoff: step grade_scan passed in 2 s
  signoff: step reset_check passed in 1 s
  signoff: step eco1_reset_check passed in 0 s
  signoff: step grade_reset_check passed in 1 s
  signoff: step floorplan passed in 1 s
  signoff: step eco1_floorplan passed in 5 s
  signoff: step grade_floorplan passed in 1 s
  signoff: step slvt passed in 0 s
  signoff: step eco1_slvt passed in 1 s
  signoff: step grade_slvt passed in 0 s
  signoff: step handoff passed in 23 s
  signoff: step eco1_handoff passed in 23 s
  signoff: step grade_handoff passed in 28 s
  signoff: step hold_trace passed in 4 s
  signoff: step eco1_hold_trace passed in 4 s
  signoff: step grade_hold_trace passed in 5 s
  signoff: step tile passed in 420 s
  signoff: step grade_tile passed in 0 s
  signoff: step top passed in 1781 s
  signoff: step eco1 passed in 40 s
  signoff: step grade_top passed in 40 s
  signoff: step power passed in 3 s
  signoff: step eco1_power passed in 3 s
  signoff: step grade_power passed in 3 s
  signoff: 33 passed, 0 open, 0 failed

The record run before it, ``make signoff`` on a clean checkout of 9c16931
beside the locked limits (``record_1_4``, 50 minutes), gave SIGNOFF PASS
at all five levels (27, 28, 29, 30 and 30 passed) and 33 own steps
passed, 0 open and 0 failed. Its lines are in ``make_signoff.txt``, the
grade levels' verdict lines in ``sfu_tile_900mhz_signoff.txt`` and
``cashel_sfu_900mhz_signoff.txt``, and its figures in ``signoff.csv``
(a3c0b2c).

Routed DEFs
-----------

=============================================  ================================================================
DEF                                            SHA-256 in both runs of release 1.4
=============================================  ================================================================
``build/sfu_tile/sfu_tile.def``                fcc90fb54aa4bec3e2e6087c42cc14e148cc5d671340f5773a91b72b109360a4
``build/cashel_sfu/cashel_sfu.def``            eecee996d8d722952e1a48de8944555f6ac90cacb978281ada0efbcd68bc2b40
``build/cashel_sfu_eco1/cashel_sfu_eco1.def``  ec3399a72659ec9def8a9a1e03e98fb2861f80f23a230c2fa5896d058319ae8b
``build/sfu_tile_900mhz/sfu_tile.def``         e8901a2a58f272ab2a73bf325a0a1d37d96c2ceb7650f8698d8cbd375d4d45b6
``build/cashel_sfu_900mhz/cashel_sfu.def``     3eab1ecaa0b25ed438e562ec243f0378fe00aee47624853aa116e9be5113368f
=============================================  ================================================================

The first three are release 1.2's. The grade's two DEFs change with the
spares. Release 1.3's grade, without spares, stays buildable from b71bbdc:
``make grade-top`` on a clean checkout of it gave its routed DEFs again,
3fb42221042c (tile) and 1f1aa771370c (top), the sums of its release
record.

The grade with spares against release 1.3
-----------------------------------------

Slacks are sign-off's at 1.111 ns, flat figures ``make flat-timing``'s,
in ps. Release 1.3's figures are those of its record run (8dead1b), release
1.4's those of ``record_1_4``.

==========================================  =================  =================  =================  =================
Figure                                      Tile, 1.3          Tile, 1.4          Top, 1.3           Top, 1.4
==========================================  =================  =================  =================  =================
Cells synthesized                           12,103             12,103             19,855             20,042
Cells routed, with spares                   13,181             13,528             26,196             28,313
Cells routed, without spares                13,181             13,186             26,196             27,800
Spare cells, groups                                            342, 24                               513, 36
Hold cells                                  117                128                931                1,913
Cell area, routed                           2,252.9 um2        2,290.5 um2        4,236.7 um2        4,404.5 um2
Spare area, share of the other cells                           39.7 um2, 1.76%                       59.6 um2, 1.37%
Largest distance to a spare group                              12.0 um                               24.3 um
Starting utilization (target 60%, 54%)      60.3%              61.5% (60.3%)      54.0%              54.1%
Placed utilization, with (without) spares   62.6%              63.7% (62.6%)      58.4%              58.9% (58.6%)
Setup at SS                                 +26.4              +27.5              +28.5              +33.1
Hold at FF                                  +1.3               +3.6               +3.8               +3.0
Flat setup at SS, hold at FF                                                      +20.4, +4.2        +20.6, +4.2
Skew at SS, flat spread                     11.9               13.1               37.8, 56.3         53.7, 74.7
Port skew                                   5.9                6.9                13.9               19.3
SLVT share                                  4.0%               4.1%               10.9%              11.5%
Power at TT, bench workload                 0.870 mW           0.900 mW           32.976 mW          33.183 mW
Leakage of the spare cells                                     0.4 uW                                0.6 uW
Static IR drop, VDD / VSS                   0.09% / 0.09%      0.06% / 0.06%      0.73% / 0.65%      0.78% / 0.66%
Scan chains                                 16 of 179 to 180   16 of 179 to 180   13 of 400 to 401,  13 of 400 to 401,
                                                                                  1 of 286           1 of 286
==========================================  =================  =================  =================  =================

Both levels keep the die, 48.708 x 77.220 um and 276.426 x 186.300 um, and
``frozen`` passed on outline, pins, pin order and ports at both. The
tile's starting utilization is the floorplan's, with the planned spare
area counted against the 65% stop, and release 1.3's figure in
parentheses. The top's spares are placed after its floorplan, so its
starting figure has none. The top's synthesized netlist is drawn from the
tile's timing view, which changed with the tile's spares, and came out
187 cells larger. Its placed cells then left 0.33 points under the 58.9%
at which the top's placement takes region groups out again, and the 36
groups took 0.31. The top has twice release 1.3's hold cells: its clock
tree came out with 53.7 ps of skew at the top's own registers against
37.8 ps, and the outputs are now held 40 ps inside their hold budget,
because with 25 ps ``out_data[12]`` missed hold by 1.9 ps in flat timing
(run record *Spare cells in the 900 MHz grade*). The flat spread, 74.7 ps,
is within the 100 ps budget. The spares' leakage is the ``spare cells``
group of ``make grade-power``. Coverage (99.65% of lines, 99.09% of
branches at the top), mutants (27 of 30 and 19 of 20 at the top, 29 of 30
and 20 of 20 in the tile), equivalence, throughput (256.00 cycles a row)
and latency (49 cycles) are release 1.3's, and ``structure`` and
``equiv`` passed with the spares in the netlists, with no entry for them.

Spare maps
----------

``make grade-handoff`` wrote ``sfu_tile_spare_map.txt`` and
``cashel_sfu_spare_map.txt`` among the grade's hand-off views, from the
spare check on the routed DEFs (``make grade-spares``, which passed its
eleven items at each level):

=========  =====  =====  =====  ======  ======  =====  =====  =====  =====  =====  =====  ====  ======
Level      INV    NAND2  NOR2   AOI22   OAI22   XOR2   AO22   BUF    SDFH   TIELO  TIEHI  ICG   Groups
=========  =====  =====  =====  ======  ======  =====  =====  =====  =====  =====  =====  ====  ======
Tile       48     48     48     24      24      24     24     24     24     24     24     6     24
Top        72     72     72     36      36      36     36     36     36     36     36     9     36
=========  =====  =====  =====  ======  ======  =====  =====  =====  =====  =====  =====  ====  ======

In the tile 714 spare inputs are on their group's ties and the farthest
cell, ``u_pass1.u_accumulator._2623_``, is 11.98 um from a group's
centre. At the top 1,071 inputs are tied, and the farthest cell is the
clock buffer ``clock_u_gamma_u_macro`` beside ``u_gamma``, 24.29 um from
a group. No spare is in a chain or on the clock tree at either level.

Slack for a fix through a spare
-------------------------------

The table is the specification's, written by ``make grade-slack-table``
from ``record_1_4``'s flat timing at SS in functional mode. 35 of the 50
units have 60 ps or more on every register input and take a fix through a
spare anywhere. The tile's datapath units have +20.6 to +58.8 ps at their
worst, the top's reduction, moments unit and Newton unit +20.9 to
+23.2 ps, the replay +41.4 ps and the gamma store's inputs +60.0 ps with
one of them just under 60 ps. These take a fix only on their paths with
that much slack.

.. include:: ../doc/spare_slack.rst

Reset sweep at four periods
---------------------------

``make bench-sweep-periods`` on 648b558, the bench's own sweep at seed 1
(run record *Testbench clocks*)::

  bench-sweep-periods: 1.111 ns BENCH PASS, 858 cases, 369355 cycles
  bench-sweep-periods: 1.176 ns BENCH PASS, 798 cases, 331232 cycles
  bench-sweep-periods: 1.000 ns BENCH PASS, 960 cases, 454248 cycles
  bench-sweep-periods: 1.250 ns BENCH PASS, 798 cases, 316498 cycles
  bench-sweep-periods: 0 periods failed

Sign-off's bench ran the sweep at each level's period in both runs: 798
cases at 1.176 ns at release 1.2's tops and 858 at 1.111 ns at the
grade's. The old bench ran 621 cases, at 1.112 ns in the grade. ECO 1's
testbench patch was made again on the new bench; its added and removed
lines are unchanged and only its hunk offsets and one context line, the
start line, moved. The diff of the two patches is in the testbench
record.

Not run
-------

No metal-only change was made through a spare, so no spare was rewired,
and its use in the specification is the plan for the next change. The
spare check reads the spares as unused, so a change that uses some must
first teach it which.
