Release 1.3
===========

Release 1.3 is release 1.2 and its 900 MHz grade. The grade's levels,
``sfu_tile_900mhz`` and ``cashel_sfu_900mhz``, are release 1.2's function
implemented again from synthesis with ``clk`` at 1.111 ns, in release
1.2's outlines and with its pins, pin order and ports, so either grade
drops into the same slot. Release 1.2's three levels are built from the
same checkout, unchanged.

``RELEASE=1 make signoff`` ran once, as one command, on a clean checkout
of b71bbdc beside the locked limits (98 minutes; CI ran beside its first
45). It built all five levels to GDS, signed off the two tiles, then the
three tops side by side, under the release bars, and ran every own step
on each level. All five levels ended SIGNOFF PASS, with ``lock``, the
record check and, at the grade's levels, ``frozen`` on outline, pins, pin
order and ports, and every own step passed, so release 1.3 is signed off
at b71bbdc::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 159 s
  PASS  slack        30 of 30 items passed, 370 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 86 s
  PASS  equiv        5 of 5 items passed, 158 s
  PASS  slack        30 of 30 items passed, 291 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile_900mhz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 290 s
  PASS  slack        42 of 42 items passed, 607 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  lock         3 of 3 items passed, 1 s
  PASS  frozen       7 of 7 items passed, 256 s
  PASS  equiv        6 of 6 items passed, 424 s
  PASS  slack        42 of 42 items passed, 574 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  lock         3 of 3 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 249 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  slack        42 of 42 items passed, 697 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_900mhz: 31 passed; not applicable: antenna, rebuilt, faults

  signoff: step build passed in 433 s
  signoff: step eco1_build passed in 119 s
  signoff: step grade_build passed in 437 s
  signoff: step flat_timing passed in 54 s
  signoff: step eco1_flat_timing passed in 73 s
  signoff: step grade_flat_timing passed in 79 s
  signoff: step scan passed in 9 s
  signoff: step eco1_scan passed in 12 s
  signoff: step grade_scan passed in 7 s
  signoff: step reset_check passed in 3 s
  signoff: step eco1_reset_check passed in 3 s
  signoff: step grade_reset_check passed in 3 s
  signoff: step floorplan passed in 2 s
  signoff: step eco1_floorplan passed in 17 s
  signoff: step grade_floorplan passed in 2 s
  signoff: step slvt passed in 1 s
  signoff: step eco1_slvt passed in 1 s
  signoff: step grade_slvt passed in 0 s
  signoff: step handoff passed in 92 s
  signoff: step eco1_handoff passed in 86 s
  signoff: step grade_handoff passed in 81 s
  signoff: step hold_trace passed in 10 s
  signoff: step eco1_hold_trace passed in 10 s
  signoff: step grade_hold_trace passed in 6 s
  signoff: step tile passed in 840 s
  signoff: step grade_tile passed in 0 s
  signoff: step top passed in 3222 s
  signoff: step eco1 passed in 60 s
  signoff: step grade_top passed in 200 s
  signoff: step power passed in 9 s
  signoff: step eco1_power passed in 7 s
  signoff: step grade_power passed in 7 s
  signoff: 32 passed, 0 open, 0 failed

The record run before it, ``make signoff`` on a clean checkout of 8dead1b
beside the locked limits, gave SIGNOFF PASS at all five levels (27, 28,
29, 30 and 30 passed) with 32 own steps passed, 0 open and 0 failed, in
80 minutes; its lines are in ``make_signoff.txt`` and the grade levels'
verdict lines in ``sfu_tile_900mhz_signoff.txt`` and
``cashel_sfu_900mhz_signoff.txt``, its figures in ``signoff.csv``
(b71bbdc). A first record run on 3bb5641 started all five sign-offs at
once; every top then failed ``levels``, because no run of its tile had
ended when it started, and counted no tile power (25.2 mW for 31.9 mW),
so ``make signoff`` now signs off the tiles first and the record was run
again.

Release 1.2 rebuilt
-------------------

The period and the tile budgets of each grade come from
``constraints/grade_850mhz.tcl`` and ``grade_900mhz.tcl``. Before the
grade's first top layout, release 1.2's three levels were rebuilt with
those files in place (``release_1_2_rebuild``, a clean checkout of
76d0eee): the tile views, the top's budget views, both synthesized top
netlists and the three routed DEFs were byte-identical to the release 1.2
run's. The record run and the release run of release 1.3 built the same
DEFs again:

=============================================  ================================================================
DEF                                            SHA-256 in both runs of release 1.3 (the first three also release 1.2's)
=============================================  ================================================================
``build/sfu_tile/sfu_tile.def``                fcc90fb54aa4bec3e2e6087c42cc14e148cc5d671340f5773a91b72b109360a4
``build/cashel_sfu/cashel_sfu.def``            eecee996d8d722952e1a48de8944555f6ac90cacb978281ada0efbcd68bc2b40
``build/cashel_sfu_eco1/cashel_sfu_eco1.def``  ec3399a72659ec9def8a9a1e03e98fb2861f80f23a230c2fa5896d058319ae8b
``build/sfu_tile_900mhz/sfu_tile.def``         3fb42221042c5a59e261d722c452d54df43c46ef0ed19ebe57ebbbf69fef0ef7
``build/cashel_sfu_900mhz/cashel_sfu.def``     1f1aa771370cb30859b210a64b7e5ddc7fd5fb41e2cb499ad13136dca1e6ece5
=============================================  ================================================================

The grade against release 1.2
-----------------------------

Release 1.2's figures are those of its tile (``sfu_tile``) and of the ECO
level (``cashel_sfu_eco1``), the grade's those of its two levels, all from
the record run. Slacks are sign-off's at 1.176 ns and 1.111 ns, flat
figures ``make flat-timing``'s, in ps.

==========================================  =================  =================  =================  =================
Figure                                      Tile, 1.2          Tile, grade        Top, 1.2 (ECO)     Top, grade
==========================================  =================  =================  =================  =================
Cells synthesized                           11,960             12,103             19,413             19,855
Cells routed                                12,999             13,181             26,074             26,196
Hold cells                                  101                117                1,197              931
Cell area, routed                           2,231.0 um2        2,252.9 um2        4,188.0 um2        4,236.7 um2
Starting utilization (target 60%, 54%)      60.0%              60.3%              53.7%              54.0%
Placed utilization                          62.2%              62.6%              58.2%              58.4%
Setup at SS                                 +28.2              +26.4              +22.6              +28.5
Hold at FF                                  +3.9               +1.3               +4.1               +3.8
Flat setup at SS, hold at FF                                                      +6.6, +4.2         +20.4, +4.2
Skew at SS, flat spread                     12.8               11.9               54.5, 56.3         37.8, 56.3
Port skew                                   7.2                5.9                21.3               13.9
SLVT share                                  3.7%               4.0%               9.2%               10.9%
Power at TT, bench workload                 0.840 mW           0.870 mW           31.911 mW          32.976 mW
Static IR drop, VDD / VSS                   0.07% / 0.06%      0.09% / 0.09%      0.78% / 0.62%      0.73% / 0.65%
Scan chains                                 16 of 179 to 180   16 of 179 to 180   13 of 400 to 403,  13 of 400 to 401,
                                                                                  1 of 286           1 of 286
==========================================  =================  =================  =================  =================

Both levels keep the die, 48.708 x 77.220 um and 276.426 x 186.300 um, and
``frozen`` passed on outline, pins, pin order and ports at both. The
grade's tile starts above 60% because its cells grew with the shorter
period in the held core (DR-23). Coverage (99.65% of lines, 99.09% of
branches at the top), mutants (27 of 30 and 19 of 20 at the top, 29 of 30
and 20 of 20 in the tile), equivalence, throughput (256.00 cycles a row,
with withheld credits at eight seeds) and latency (49 cycles) are release
1.2's. The grade's top has fewer hold cells and less skew because its
clock tree came out tighter (37.8 ps against 54.5 ps at the top's own
registers), and its power is higher by the clock frequency.

The grade's worst paths
-----------------------

Sign-off's worst setup paths at SS are within 4 ps of each other:

==============================================================  ========  ==================================================
Path                                                            Slack     Cause
==============================================================  ========  ==================================================
Tile: ``mantissa_s7[3]`` to ``product_s8[35]``                  +26.4     pass-2 scale multiplier, a ripple of full adders
Tile: ``product_exponent_s10[4]`` to ``sum_s11[34]``            +27.3     rounding adder after the affine product
Top: ``root_s1_q[30]`` to ``u_moments.product_q[63]``           +28.5     the shared 44 x 27 multiplier of the moments unit
Top: ``level1_q`` to ``upper_s1_q[7]``                          +29.3     the reduction's align-and-add between tree levels
Top: ``level2_q`` to ``pair45_s1_q[10]``                        +29.9     the same, one level up
Flat: into ``u_moments.var_exponent_q[6]``                       +20.4     the layout's own extraction, 8 ps below sign-off's
Flat, inside the tiles: ``u_tile5`` into ``sum_s11[34]``        +20.8     the rounding adder, as in the tile alone
==============================================================  ========  ==================================================

Every path starts at a flop in the same unit and ends after one long
arithmetic chain. The ECO level's former worst path, through the S1 gate
into ``root_s1_q``, has +29.1 ps in the layout's own timing, because the
gate is now synthesized into the root's next-state logic.

What would limit a faster grade
-------------------------------

The grade has about 26 ps of setup at every level, so a grade some 20 ps
shorter (about 920 MHz) is within reach of the same flow. Beyond that:

- The accumulate loop (the shift by the rise in maximum and the 40-bit
  add) must stay one cycle. It has +23.6 ps in the tile's own timing after
  leakage recovery and already holds SLVT cells, so it bounds the tile.
- The stall enable ``advance`` must also stay one cycle and reach every
  tile's clock gates: +82.8 ps flat, with the far tile's pin at 395 ps.
  The row broadcast has +534 ps and does not bind.
- The multipliers, the reduction's align-and-add and the Newton unit may
  take a pipeline stage. The latency is 49 cycles of 64, so 15 stages of
  room remain, with a patch beside ECO 1's.
- The tile's hold at FF is +1.3 ps, and a faster tile takes more hold
  cells on the scan hops between clock leaves (117 here, 101 at 850 MHz).
- The tile core is held: its cells fill 60.3% of it after the scan swap,
  and the floorplan stops at 65%, about 150 um2 of growth.
- The SRAMs have typical views only, with a 10% derate, so every top
  figure on their paths is an estimate.
- The bench's reset sweep cannot run at an exact clock ratio to the
  10 ns ``clk_cfg`` (run record *Reset sweep at 1.111 ns*).
