Release 1.5
===========

Release 1.5 is release 1.4 with ECO 2 on the 900 MHz grade's top. ECO 2
makes the register file refuse a ``MODE`` write whose bits 1:0 are 2, and
it is made in metal alone on the spare cells of release 1.4's routed grade
top, as the level ``cashel_sfu_900mhz_eco2``. Release 1.2's three levels
and release 1.4's grade tile and top are built from the same checkout,
unchanged.

``RELEASE=1 make signoff`` ran once, as one command, on a clean checkout
of 0bef620 beside the locked limits (73 minutes, beside two CI runs). It
built all six levels to GDS, made ECO 2 on the grade's routed top, ran
the spare check on both grade levels and on the ECO level, signed off the
two tiles, then the four tops side by side, under the release bars, and
ran every own step on each level. All six levels ended SIGNOFF PASS, with
``lock``, the record check and, at the ECO level, ``frozen`` on ports,
pins, pin order, outline, placement, base layers, clock tree and the held
layers, and the goals of no cell added, removed, moved or resized and at
most ten nets rerouted. Every own step passed, so release 1.5 is signed
off at 0bef620::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 56 s
  PASS  slack        30 of 30 items passed, 359 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 43 s
  PASS  equiv        5 of 5 items passed, 114 s
  PASS  slack        30 of 30 items passed, 177 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile_900mhz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 272 s
  PASS  slack        42 of 42 items passed, 560 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 154 s
  PASS  equiv        6 of 6 items passed, 234 s
  PASS  slack        42 of 42 items passed, 477 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  frozen       4 of 4 items passed, 156 s
  PASS  slack        42 of 42 items passed, 504 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_900mhz: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       19 of 19 items passed, 172 s
  PASS  equiv        6 of 6 items passed, 282 s
  PASS  slack        42 of 42 items passed, 510 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS cashel_sfu_900mhz_eco2: 31 passed; not applicable: antenna, rebuilt, faults

  signoff: step build passed in 188 s
  signoff: step eco1_build passed in 53 s
  signoff: step grade_build passed in 226 s
  signoff: step grade_spares passed in 3 s
  signoff: step eco2_build passed in 54 s
  signoff: step eco2_spares passed in 3 s
  signoff: step flat_timing passed in 27 s
  signoff: step eco1_flat_timing passed in 33 s
  signoff: step grade_flat_timing passed in 32 s
  signoff: step eco2_flat_timing passed in 26 s
  signoff: step scan passed in 3 s
  signoff: step eco1_scan passed in 3 s
  signoff: step grade_scan passed in 2 s
  signoff: step eco2_scan passed in 2 s
  signoff: step reset_check passed in 1 s
  signoff: step eco1_reset_check passed in 1 s
  signoff: step grade_reset_check passed in 2 s
  signoff: step eco2_reset_check passed in 1 s
  signoff: step eco2_mutants passed in 155 s
  signoff: step floorplan passed in 1 s
  signoff: step eco1_floorplan passed in 6 s
  signoff: step grade_floorplan passed in 2 s
  signoff: step eco2_floorplan passed in 9 s
  signoff: step slvt passed in 1 s
  signoff: step eco1_slvt passed in 0 s
  signoff: step grade_slvt passed in 0 s
  signoff: step eco2_slvt passed in 0 s
  signoff: step handoff passed in 32 s
  signoff: step eco1_handoff passed in 40 s
  signoff: step grade_handoff passed in 37 s
  signoff: step eco2_handoff passed in 40 s
  signoff: step hold_trace passed in 4 s
  signoff: step eco1_hold_trace passed in 7 s
  signoff: step grade_hold_trace passed in 6 s
  signoff: step eco2_hold_trace passed in 4 s
  signoff: step tile passed in 480 s
  signoff: step grade_tile passed in 40 s
  signoff: step top passed in 2741 s
  signoff: step eco1 passed in 60 s
  signoff: step grade_top passed in 80 s
  signoff: step eco2 passed in 0 s
  signoff: step power passed in 3 s
  signoff: step eco1_power passed in 2 s
  signoff: step grade_power passed in 3 s
  signoff: step eco2_power passed in 2 s
  signoff: step eco2_mask_list passed in 0 s
  signoff: 46 passed, 0 open, 0 failed

Record run
----------

``make signoff`` on a clean checkout of 2ce92ee beside the locked limits
(``record_1_5``, 61 minutes) built all six levels to GDS, made ECO 2 on
the grade's routed top, signed off the two tiles and then the four tops
side by side with ``--record``, and ran every own step on each level. All
six levels ended SIGNOFF PASS and 46 own steps passed, 0 open and 0
failed. Its lines are in ``make_signoff.txt``, the ECO level's verdict
lines in ``cashel_sfu_900mhz_eco2_signoff.txt``, and its figures in
``signoff.csv``::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sfu_tile_900mhz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cashel_sfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cashel_sfu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cashel_sfu_900mhz: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cashel_sfu_900mhz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 46 passed, 0 open, 0 failed

Routed DEFs
-----------

===================================================================  ================================================================
DEF                                                                  SHA-256 in both runs of release 1.5
===================================================================  ================================================================
``build/sfu_tile/sfu_tile.def``                                      fcc90fb54aa4bec3e2e6087c42cc14e148cc5d671340f5773a91b72b109360a4
``build/cashel_sfu/cashel_sfu.def``                                  eecee996d8d722952e1a48de8944555f6ac90cacb978281ada0efbcd68bc2b40
``build/cashel_sfu_eco1/cashel_sfu_eco1.def``                        ec3399a72659ec9def8a9a1e03e98fb2861f80f23a230c2fa5896d058319ae8b
``build/sfu_tile_900mhz/sfu_tile.def``                               e8901a2a58f272ab2a73bf325a0a1d37d96c2ceb7650f8698d8cbd375d4d45b6
``build/cashel_sfu_900mhz/cashel_sfu.def``                           3eab1ecaa0b25ed438e562ec243f0378fe00aee47624853aa116e9be5113368f
``build/cashel_sfu_900mhz_eco2/cashel_sfu_900mhz_eco2.def``          902e58ca0aac150e36d0f955a814ebacbb8e64dfb57983f69189f1a1364593e0
===================================================================  ================================================================

The first five are release 1.4's, byte for byte. The ECO level's DEF was
the same in the working build where the change was developed.

The ECO level beside release 1.4's grade top
--------------------------------------------

Sign-off figures at 1.111 ns of ``record_1_5``, flat figures of ``make
eco2-flat-timing`` and ``make grade-flat-timing`` in the same run, in ps.

==============================================  ======================  ======================
Figure                                          Release 1.4 grade top   ECO 2 level
==============================================  ======================  ======================
Setup at SS, sign-off                           +33.1                   +33.1
Hold at FF, sign-off                            +3.0                    +3.0
Flat setup at SS, hold at FF                    +20.6, +4.2             +20.6, +4.2
Skew at SS, flat spread                         53.7, 74.7              53.7, 74.7
``cells_added``, ``cells_removed``              \-                      0, 0
``cells_moved``, ``cells_resized``              \-                      0, 0
``nets_rerouted``                               \-                      10 (goal at most 10)
Cells routed                                    28,313                  28,313
Power at TT, bench workload                     33.183 mW               33.183 mW
Static IR drop, VDD / VSS                       0.78% / 0.66%           0.78% / 0.66%
SLVT share                                      11.5%                   11.5%
Coverage, lines and branches                    99.65%, 99.09%          99.65%, 99.09%
Mutants, all and control                        27 of 30, 19 of 20      27 of 30, 19 of 20
Throughput, latency                             256 cycles, 49          256 cycles, 49
==============================================  ======================  ======================

The ECO level's coverage counts one line and one branch more, the new
term, and covers both. Its bench refused 50 ``MODE`` writes, 48 of them
timed to the second cycle, four while ``rst_n`` held the compute domain
and one at the ``rst_cfg_n`` release. ``make eco2-mutants`` killed all
five hand-made mutants of the new term (0 survivors of 5): the refusal
dropped, 1 or 3 refused instead of 2, and the refusal reaching only the
settings write or only the acknowledge.

==============================================  ====================================================
Layers                                          ECO 2 level
==============================================  ====================================================
Changed                                         M2, M3, M4 and V1, V2, V3 (new wires and vias), M1
                                                (enclosures of V1 vias on cell pins)
Held by ``frozen``, unchanged                   M5 to M9, V4 to V9, Pad, and the base layers
==============================================  ====================================================

==============================================  ======================  ======================
Spares at the top                               Release 1.4 grade top   ECO 2 level
==============================================  ======================  ======================
Used                                            0                       3 (NAND2, NOR2, AO22 of g00)
Left: INV, NAND2, NOR2                          72, 72, 72              72, 71, 71
Left: AOI22, OAI22, XOR2, AO22                  36, 36, 36, 36          36, 36, 36, 35
Left: BUF, SDFH, ICG                            36, 36, 9               36, 36, 9
Groups with unused spares, reach                36, 24.29 um            36, 24.29 um
==============================================  ======================  ======================

Mask list
---------

``make eco2-mask-list`` wrote the mask list into the ECO level's hand-off
folder from the level's ``[frozen]`` table and its sign-off report in
``record_1_5``::

  # Mask list of cashel_sfu_900mhz_eco2, generated by scripts/mask_list.py
  # Start: build/cashel_sfu_900mhz/cashel_sfu.def (SHA-256 3eab1ecaa0b25ed438e562ec243f0378fe00aee47624853aa116e9be5113368f)
  # Sign-off frozen check: pass, 19 of 19 items passed
  # New masks: 7 (M1, V1, M2, V2, M3, V3, M4); every other mask is kept from the start
  layer  type     mask  held by        frozen
  V0     cut      kept  base_layers    pass
  M1     routing  new   -              -
  V1     cut      new   -              -
  M2     routing  new   -              -
  V2     cut      new   -              -
  M3     routing  new   -              -
  V3     cut      new   -              -
  M4     routing  new   -              -
  V4     cut      kept  layer/V4       pass
  M5     routing  kept  layer/M5       pass
  V5     cut      kept  layer/V5       pass
  M6     routing  kept  layer/M6       pass
  V6     cut      kept  layer/V6       pass
  M7     routing  kept  layer/M7       pass
  V7     cut      kept  layer/V7       pass
  M8     routing  kept  layer/M8       pass
  V8     cut      kept  layer/V8       pass
  M9     routing  kept  layer/M9       pass
  V9     cut      kept  layer/V9       pass
  Pad    routing  kept  layer/Pad      pass
  base   front    kept  base_layers    pass

The hand-off views of the level (``make eco2-handoff``) are the top's GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, scan
chains and spare map, with the used spares marked, beside the grade
tile's views of release 1.4, unchanged.

Weaknesses
----------

These were found while ECO 2 was made and checked, and stay open:

- The spare check takes either of a group's tie nets for a used spare's
  kept pins, because the right one depends on the function. Only
  equivalence proves the function. Its load test counts any other pin or
  port on the net, so two drivers on one net, or a net that reaches only
  another spare, would pass it, and a constant written as an ``assign``
  in the netlist is not seen as a tie. ECO 2 keeps no used pin on a tie,
  so that part of the check ran on the small test layouts alone.
- The refusal case at the ``rst_cfg_n`` release checks ``cfg_error``, the
  read-back and the next row, but not the acknowledge's cycle, which the
  bench does not time within four ``clk_cfg`` edges of a release, and it
  runs after ``rst_cfg_n`` alone, not after both resets. That a row waits
  in the input FIFO behind the settings write comes from how the case is
  built, since the bench does not look inside the design.
- At the ECO level the older runs check more than at the grade: refused
  ``LENGTH`` and ``EPSILON`` writes are timed to the second cycle, and the
  reads after ``rst_cfg_n`` go out at the release. ECO 1's cycle through
  every pair of modes no longer holds the pairs with 2, which are now
  refused.
- Four mutants survive at the grade top and the ECO level alike, the same
  four as in release 1.4 (run record *Mutant survivors*).
- The routing session reports eight violations at the four join pins,
  which the splice accepts by rule. Sign-off's ``routing`` and ``lvs``
  checks on the spliced DEF are what show the joins sound.
- CI runs the ECO level's bench without sign-off's coverage and mutants,
  which ``make signoff`` runs, to stay under 40 minutes.
- The make rules that stream a top's GDS and run a copy's bench are
  repeated for each level with other folders, rather than shared.
