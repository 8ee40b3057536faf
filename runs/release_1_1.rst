Release 1.1
===========

Release 1.1 is built from commit 074d34d and is signed off. It changes the
layout flow of release 1.0.1 alone: hold is repaired where it is missed,
SLVT cells with setup slack take their LVT twins after routing, and the
router's own commands and options moved into ``tools/``. The function,
the RTL, the testbench, the outline and the die are those of release
1.0.1. The layout flow is that of cd33526, on which ``make signoff``
recorded the figures; 074d34d adds the records, the pictures and a fix of
the power split's own script (810280b). Both runs built the same layouts:
their routed DEFs of both levels are identical.

``RELEASE=1 make signoff JOBS=12`` ran once, as one command, on a clean
checkout of 074d34d beside the locked limits. It built both levels to GDS,
ran ``signoff run signoff/NAME.toml --release`` on ``sfu_tile`` and then on
``cashel_sfu``, and ran every own step, the hold cell trace and the power
split included. Every step passed::

  signoff: step build passed in 199 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff: step tile passed in 357 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: step top passed in 796 s
  signoff: step flat_timing passed in 24 s
  signoff: step scan passed in 3 s
  signoff: step reset_check passed in 0 s
  signoff: step floorplan passed in 1 s
  signoff: step slvt passed in 0 s
  signoff: step handoff passed in 21 s
  signoff: step hold_trace passed in 3 s
  power_groups: rows and additions come to 0.83981 mW, and the run gives 0.83981
  power_groups: rows and additions come to 31.90754 mW, and the run gives 31.90754
  signoff: step power passed in 2 s
  signoff: 11 passed, 0 open, 0 failed

The run took 23 minutes. The ``--record`` run before it, ``make signoff
JOBS=10`` on a clean checkout of cd33526, gave SIGNOFF PASS at both levels
(27 and 29 passed) and passed every own step but the power split, whose
script counted no power for the tiles; 810280b fixed the script, and the
release run above counts the same step as passed. The record run's lines
are in ``make_signoff.txt``, and its verdict lines in
``sfu_tile_signoff.txt`` and ``cashel_sfu_signoff.txt``.

Against release 1.0.1
---------------------

Release 1.0.1 figures are those of 2e2e127 (``make signoff`` beside the
locked limits), with the hold cells and the power by group measured on a
build of e130a86, whose routed netlists equal them (hold cell record).
Release 1.1 figures are those of cd33526. Slacks are sign-off's, flat
figures ``make flat-timing``'s, in ps.

==========================================  ========================  ========================
Figure                                      1.0.1                     1.1
==========================================  ========================  ========================
Hold cells, tile / top (routed)             2,033 / 4,681             101 / 1,197
Hold cells in the design, with 8 tiles      20,945                    2,005
Hold cell area, tile / top                  160.6 / 304.6 um2         5.95 / 90.5 um2
Cells, tile synthesized / routed            11,960 / 14,888           11,960 / 12,999
Cells, top synthesized / routed             19,925 / 30,659           19,315 / 26,004
All levels, synthesized logic cells         115,453                   114,843
Cell area, tile / top (routed)              2,382.3 / 4,495.7 um2     2,231.0 / 4,177.7 um2
Placed utilization, top                     58.7%                     58.1%
SLVT share, tile / top                      7.6% / 25.9%              3.7% / 9.1%
Setup at SS, tile / top / flat              +48.0 / +28.4 / +24.8     +28.2 / +30.7 / +20.6
Hold at FF, tile / top / flat               +13.3 / +6.0 / +6.2       +3.9 / +4.1 / +4.2
Skew, tile / top / flat at SS               12.2 / 45.9 / 53.5        12.8 / 54.4 / 56.3
Flat spread with both 5% derates            97.6                      104.9
Row broadcast, latest tile pin (SS)         415.1 (u_tile7)           476.8 (u_tile3)
Row broadcast, earliest tile pin (FF)       43.8                      34.9 (u_tile5)
``advance``, latest tile pin (SS)           347.6                     494.8 (u_tile0)
``advance``, earliest tile pin (FF)         35.8 (u_tile3)            35.4 (u_tile3)
``advance`` in the top, setup (SS)          +179.2                    +68.6
Static IR drop, top VDD / VSS, tile         0.81% / 0.62%, 0.06%      0.78% / 0.62%, 0.07%
Power, tile / top with 8 tiles (TT)         0.857 / 32.12 mW          0.840 / 31.91 mW
==========================================  ========================  ========================

Every tile pin stays inside its budget (600 ps late, 20 ps early). The
threshold recovery spent setup slack where the budgets left it: the row
broadcast and ``advance`` reach the tiles later, and the tile's own setup
slack fell to +28.2 ps, because every SLVT cell whose paths kept 40 ps took
its LVT twin. The plain insertion spread of 56.3 ps is the skew figure
against the 100 ps target, as in release 1.0.1; with the 5% derates added
on both sides, late against early, it reaches 104.9 ps. The top's tree
came out 8.5 ps wider than in 1.0.1 on the new netlist, which was not
traced further.

Hold cells by class, with the classes of the hold cell record (cells, with
the share that would still meet hold at FF without them):

==================================  ====================  ====================
Class                               1.0.1                 1.1
==================================  ====================  ====================
Tile, scan hop between leaves       1,743 (1,709)         101 (94)
Tile, every other class             290 (290)             0
Top, tile outputs (``part_*``,      1,706 (1,706)         0
``y_*``)
Top, functional between leaves      1,058 (953)           47 (22)
Top, scan hop between leaves        810 (496)             315 (146)
Top, into the SRAMs                 627 (227)             399 (26)
Top, input stream                   301 (4)               178 (15)
Top, tile pins ``p1_*``, ``p2_*``,  171 (153)             218 (127)
``scan_in*``
Top, output stream and others       8 (5)                 40 (38)
==================================  ====================  ====================

Power at the typical corner on the bench workload, in mW (the top's SRAMs
at their Liberty power and the 1.6 mW that the configuration adds to each
256x128 macro; the tiles at their own run's power):

=====================  ===============  ===============
Group                  1.0.1            1.1
=====================  ===============  ===============
Tile, clock tree       0.3340           0.3350
Tile, registers        0.2718           0.2695
Tile, combinational    0.2406           0.2351
Tile, hold cells       0.0103           0.0002
Tile, all              0.8566           0.8398
Top, SRAMs             22.5210          22.5216
Top, eight tiles       6.8529           6.7185
Top, clock tree        1.3151           1.3324
Top, registers         0.7504           0.7539
Top, combinational     0.6268           0.5479
Top, hold cells        0.0563           0.0334
Top, all               32.1226          31.9075
=====================  ===============  ===============

Leakage at the typical corner by threshold, in mW:

=========================  ===============  ===============
Cells                      1.0.1            1.1
=========================  ===============  ===============
Tile, LVT                  0.0226           0.0204
Tile, SLVT                 0.0151           0.0079
Tile, all                  0.0377           0.0284
Top's own, LVT             0.0349           0.0398
Top's own, SLVT            0.1153           0.0380
Top's own, all cells       0.1502           0.0778
Top with SRAMs and tiles   1.2250           1.0780
=========================  ===============  ===============

The repair after routing gave 617 of the tile's SLVT cells and 3,510 of
the top's their LVT twins, and took 8 and none back. At the top the swaps
stopped at the tile pins, which the layout times against the budget views
30 ps inside the budgets: the worst of them, ``u_tile7/p2_valid``, kept
+0.3 ps there. The standard cells'
leakage fell by a quarter in the tile and by half at the top; the SRAMs'
0.77 mW of leakage, an estimate of their typical view, is unchanged.

Not checked
-----------

The SRAMs have a typical timing and power view only, so the top's slacks,
power and IR drop are estimates. Leakage is reported at the typical
corner, where it is a few percent of the power; the slow corner, where it
is about seven times larger, was not measured. Each tile copy counts the
power of the tile's own run on ``u_tile0``'s activity. The GDS files of
the two runs differ in their bytes (their headers carry the time of
writing), and only the DEFs were compared.
