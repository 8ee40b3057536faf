Release 1.0.1
=============

Release 1.0.1 is built from commit a468d1b and is signed off. Its RTL,
constraints, flow and sign-off configuration are those of 2e2e127, on
which ``make signoff`` recorded the figures, and a468d1b adds only those
records and the step accounting's own fix (81f3bfa). Both runs built the
same layouts: their routed DEFs of both levels are identical.

``RELEASE=1 make signoff JOBS=12`` ran once, as one command, on a clean
checkout of a468d1b beside the locked limits. It built both levels to GDS,
ran ``signoff run signoff/NAME.toml --release`` on ``sfu_tile`` and then on
``cashel_sfu``, and ran every own check. Every step passed::

  signoff: step build passed in 149 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff: step tile passed in 326 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: step top passed in 698 s
  signoff: step flat_timing passed in 19 s
  signoff: step scan passed in 3 s
  signoff: step reset_check passed in 0 s
  signoff: step floorplan passed in 1 s
  signoff: step slvt passed in 0 s
  signoff: step handoff passed in 23 s
  signoff: 9 passed, 0 open, 0 failed

The run took 20 minutes. The ``--record`` run before it, ``make signoff
JOBS=12`` on a clean checkout of 2e2e127, gave SIGNOFF PASS at both levels
(27 and 29 passed) and passed every own check. Its build step was counted
open, because the step accounting took the tile abstract's line "M5 open
up to 0.192 um" for an open item. 81f3bfa narrowed the match to a
verdict or a count of open items, and the release run above counts the
same step as passed. The record run's lines are in ``make_signoff.txt``,
and its verdict lines in ``sfu_tile_signoff.txt`` and
``cashel_sfu_signoff.txt``.

Against release 1.0
-------------------

Release 1.0 figures are those of c2da805 (``make signoff`` and the
sign-off runs on 5e7f978). The top's power counts the eight tiles' 6.9 mW
in both.

=======================================  ====================  ====================
Figure                                   1.0                   1.0.1
=======================================  ====================  ====================
Setup at SS, tile / top / flat           +48.0 / +38.0 /       +48.0 / +28.4 /
                                         +36.7 ps              +24.8 ps
Hold at FF, tile / top / flat            +13.3 / +8.4 /        +13.3 / +6.0 /
                                         +6.4 ps               +6.2 ps
Skew, tile / top / flat at SS            12.2 / 40.4 /         12.2 / 45.9 /
                                         45.5 ps               53.5 ps
Row broadcast, latest tile pin (SS)      616.6 ps (u_tile3)    415.1 ps (u_tile7)
Row broadcast, earliest tile pin (FF)    45.2 ps               43.8 ps
``advance``, latest tile pin (SS)        509.0 ps              347.6 ps
Top placed utilization                   59.5%                 58.7%
Top die                                  276.372 x 186.300 um  276.426 x 186.300 um
                                         (51,488 um2)          (51,498 um2)
Static IR drop, top VDD / VSS            0.72% / 0.63%         0.81% / 0.62%
Static IR drop, tile                     0.06%                 0.06%
Power, typical corner                    32.1 mW               32.1 mW
Top cells, synthesized / routed          20,016 / 32,277       19,925 / 30,659
All levels, cells                        115,544               115,453
Hold buffers, top / tile (routed)        4,576 / 2,033         4,681 / 2,033
SLVT share, tile / top                   7.6% / 26.4%          7.6% / 25.9%
Coverage, top lines / branches           99.6% / 99.1%         99.65% / 99.09%
Mutants, top                             27 of 30, 19 of 20    27 of 30, 19 of 20
=======================================  ====================  ====================

The tile is unchanged. The top changed in three ways. The register file
keeps a refused ``COEF_DATA_HI`` write out of its read-back value
(8908e1b, found by the new ``reset_random`` run), which added 32 flops and
one site to the die's width. The top's layout times the tiles with views
that carry their input budgets, and the row broadcast registers stand at
the middle of the tile pins (row budget record). The clock balance keeps
the smaller of the gaps between the tiles' and the top's mean arrival
(8dc672f).

Setup and hold at the top are thinner than in 1.0. The worst setup path
(+28.4 ps at SS) is in the reduction (``u_reduction.upper_s1_q``), and the
worst hold at FF (+6.0 ps) is on the scan path into ``u_feeder``. Flat
timing's skew rose by 8 ps, to 53.5 ps, with the tiles' mean arrival
13 ps ahead of the top's registers.

Not checked
-----------

The SRAMs have a typical timing and power view only, so the top's slacks,
power and IR drop are estimates. The GDS files of the two runs differ in
their bytes (their headers carry the time of writing), and only the DEFs
were compared.
