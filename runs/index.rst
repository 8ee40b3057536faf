Runs
====

Each row is one run of the flow or of the sign-off command, on the commit
named. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
35 ps of setup uncertainty, in ps. Before the clock tree they use ideal
clocks and estimated wires. Overflow counts global-route gcell edges over
capacity. DRC counts the router's markers after detailed routing. Runs
that decided something have a record of their own below the table.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 10 8 6 8 10 6 18

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
   * - ``tile_segments``
     - c9b7435
     - tile
     - synthesis
     - +23 (estimate)
     - 0
     -
     -
     -
     - 12,417 at 32 segments
   * - ``tile_place``
     - e6bf6e8
     - tile
     - detailed placement
     - +61.8
     - 0
     - +8.5
     -
     -
     - 12,706, 2,174 um2, 62.2%
   * - ``tile_route``
     - e6bf6e8
     - tile
     - detailed route, GDS
     - +39.9
     - 0
     - +13.4
     - 0
     - 0
     - 14,900, 2,384 um2, 68.2%
   * - ``tile_signoff``
     - 22f0c00
     - tile
     - sign-off, whole
     - +48.3
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 14,900, 68.8%
   * - ``tile_signoff_pass``
     - 16f9b63
     - tile
     - sign-off, whole, signals on M2 to M5
     - +48.0
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 14,888, 68.8%
   * - ``top_signoff_pass``
     - 0c7bab3
     - top
     - sign-off, whole, ``--record``
     - +45.8
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 29,209, 80.9%
   * - ``top_place``
     - e6bf6e8
     - top
     - detailed placement
     - +56.2
     - 0
     -
     -
     -
     - 24,170, 3,679 um2, 50.8%
   * - ``top_groute``
     - e6bf6e8
     - top
     - global route trial
     - -116.7
     -
     -
     - 6,802 in the spine
     -
     - 24,170
   * - ``top_groute_m6``
     - 0c7bab3
     - top
     - global route trial, M6 open over the tiles
     - -39.9
     - -942
     -
     - 1,447 over the adjusted capacity, none short of tracks
     -
     -
   * - ``top_route``
     - 0c7bab3
     - top
     - detailed route, GDS
     - +32.8
     - 0
     - +9.0
     - 0
     - 0
     - 29,209
   * - ``top_signoff``
     - 0c7bab3
     - top
     - sign-off, whole
     - +45.8
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 29,209, 80.9%
   * - ``top_outline_t1``
     - 2a1f9c4
     - top
     - flow final, trial
     - +2.6
     - 0
     - +1.2
     - 976 spine edges
     -
     - tall tile 44.982 x 83.700 um
   * - ``top_outline_t2``
     - 2a1f9c4
     - top
     - flow final, trial
     - -5.1
     - -11.2
     - +10.2
     - 704 spine edges
     -
     - tile 47.358 x 79.380 um
   * - ``top_outline_t3``
     - 2a1f9c4
     - top
     - flow final, trial
     - +15.4
     - 0
     - +9.8
     - 502 spine edges
     -
     - frozen tile, chosen
   * - ``top_route_54``
     - 44acff5
     - top
     - flow final
     - +36.7
     - 0
     - +6.5
     -
     -
     - 32,277, SLVT 26.4%
   * - ``tile_signoff_freeze``
     - 5e7f978
     - tile
     - sign-off, whole
     - +48.0
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 14,888, 3,761 um2 die
   * - ``top_signoff_freeze``
     - 5e7f978
     - top
     - sign-off, whole
     - +38.0
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 32,277, 51,488 um2 die
   * - ``flat_timing_freeze``
     - 5e7f978
     - both
     - flat timing
     - +36.7
     - 0
     - +6.4 (FF)
     -
     -
     - 115,544 cells
   * - ``tile_signoff_1_0_1``
     - 2e2e127
     - tile
     - sign-off, whole
     - +48.0
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 14,888, 3,761 um2 die
   * - ``top_signoff_1_0_1``
     - 2e2e127
     - top
     - sign-off, whole
     - +28.4
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 30,659, 51,498 um2 die
   * - ``flat_timing_1_0_1``
     - 2e2e127
     - both
     - flat timing
     - +24.8
     - 0
     - +6.2 (FF)
     -
     -
     - 115,453 cells
   * - ``release_1_0_1``
     - a468d1b
     - both
     - sign-off, release bars
     - +28.4
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - same layouts as 2e2e127

   * - ``hold_trace_1_0_1``
     - e130a86
     - both
     - hold cell trace
     -
     -
     - +13.7 / +6.2 (FF)
     -
     -
     - 2,033 / 4,681 hold cells

   * - ``hold_tile_1``
     - e130a86 + flow
     - tile
     - route, repair after it
     - +22.3
     - 0
     - +2.4 (FF)
     -
     - 0
     - 35 hold cells, margin 2 ps

   * - ``hold_top_1``
     - e130a86 + flow
     - top
     - route, repair after it
     - +13.4
     - 0
     - +9.0 (FF)
     -
     - 0
     - 3,114 hold cells

   * - ``hold_top_2``
     - e130a86 + flow
     - top
     - route, repair after it
     - +0.3
     - 0
     - +2.1 (FF)
     -
     - 0
     - 1,973 hold cells

   * - ``hold_top_3``
     - e130a86 + flow
     - top
     - sign-off slack only
     - +27.4
     - 0
     - +0.4 (FF)
     -
     -
     - 672 hold cells, margin 2 ps

   * - ``hold_top_4``
     - e130a86 + flow
     - top
     - sign-off slack only
     - +31.2
     - 0
     - -0.3 (FF)
     -
     -
     - 1,036 hold cells, margin 4 ps

   * - ``tile_signoff_1_1``
     - cd33526
     - tile
     - sign-off, whole
     - +28.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 12,999, 3,761 um2 die

   * - ``top_signoff_1_1``
     - cd33526
     - top
     - sign-off, whole
     - +30.7
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 26,004, 51,498 um2 die

   * - ``flat_timing_1_1``
     - cd33526
     - both
     - flat timing
     - +20.6
     - 0
     - +4.2 (FF)
     -
     -
     - 114,843 cells

   * - ``release_1_1``
     - 074d34d
     - both
     - sign-off, release bars
     - +30.7
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - same layouts as cd33526

   * - ``eco1_layout_1``
     - 9f98575 + flow
     - ECO
     - change on the routed top
     - -56.9 (new paths)
     - 
     - +13.4
     - 
     - 0
     - 96 cells added, ``rms_q`` beside the mode bit

   * - ``eco1_layout_2``
     - 9f98575 + flow
     - ECO
     - change on the routed top
     - +3.6 (new paths)
     - 0
     - +13.8
     - 
     - 0
     - 94 cells, ``rms_q`` by the moments unit, repair aim 5 ps

   * - ``eco1_layout``
     - f57a2b0
     - ECO
     - change on the routed top
     - +13.5 (new paths)
     - 0
     - +13.8
     - 
     - 0
     - 94 cells, repair aim 40 ps

   * - ``eco1_equivalence``
     - 7ef978f
     - ECO
     - sign-off ``equiv``, three attempts
     - 
     - 
     - 
     - 
     - 
     - 174, 175 and 224 points undecided

   * - ``eco1_signoff_moments``
     - 7ef978f
     - ECO
     - sign-off, whole
     - +25.2
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 26,098, 51,498 um2 die; ``equiv`` open

   * - ``flat_timing_moments``
     - 7ef978f
     - tile and ECO
     - flat timing
     - +13.5
     - 0
     - +4.2 (FF)
     - 
     - 
     - 115,205 cells

   * - ``release_moments``
     - 96b4efc
     - all three
     - sign-off, release bars
     - +25.2
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - tile and top PASS, ECO level FAIL on ``equiv`` alone

   * - ``eco1_operands``
     - e00de88 + flow
     - ECO
     - change on the routed top
     - -386.8 (new paths, after design repair)
     - 
     - 
     - 
     - 
     - 109 cells by the edit, S1 gated on the root's and upper register's loads in the reduction; stopped, a start cell changed in setup repair

   * - ``eco1_root_1``
     - e00de88 + flow
     - ECO
     - change on the routed top
     - +1.4 (new paths)
     - 0
     - +13.7
     - 
     - 0
     - 69 cells, S1 cleared at the root register, each gate beside its register

   * - ``eco1_root_2``
     - e00de88 + flow
     - ECO
     - change on the routed top
     - +5.2 (new paths)
     - 0
     - +15.4
     - 
     - 0
     - 70 cells, each gate beside its driver at four times the drive

   * - ``eco1_layout_root``
     - 2e54398
     - ECO
     - change on the routed top
     - +6.6 (new paths)
     - 0
     - +15.4
     - 
     - 0
     - 70 cells, gate placed by the driver's strength, sizes held in repair

   * - ``eco1_equivalence_root``
     - 2e54398
     - ECO
     - sign-off ``equiv``
     - 
     - 
     - 
     - 
     - 
     - passed, 6 of 6 items, 36 s

   * - ``eco1_signoff_1_2``
     - 54cef31
     - ECO
     - sign-off, whole
     - +22.6
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 26,074, 51,498 um2 die; SIGNOFF PASS

   * - ``flat_timing_1_2``
     - 54cef31
     - tile and ECO
     - flat timing
     - +6.6
     - 0
     - +4.2 (FF)
     - 
     - 
     - 114,940 cells

   * - ``release_1_2``
     - fc9caf8
     - all three
     - sign-off, release bars
     - +22.6
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS at all three levels, 21 own steps passed

   * - ``release_1_2_rebuild``
     - 76d0eee
     - all three
     - routed DEFs
     - +22.6
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - DEFs, tile views and budget views byte-identical to ``release_1_2``

   * - ``grade_tile_1``
     - 76d0eee
     - grade tile
     - detailed route, GDS
     - +20.8
     - 0
     - +4.1
     - 0
     - 0
     - 13,181, 2,253 um2, 64.5%, SLVT 4.0%

   * - ``grade_top_place_1``
     - 76d0eee
     - grade top
     - detailed placement
     - +14.1
     - 0
     - 
     - 
     - 
     - 23,777 cells, 58.2%, SLVT 34.2%

   * - ``legalize_trace``
     - c648fd1
     - grade top
     - placement, probe
     - +14.1
     - 0
     - 
     - 
     - 
     - 409 cells over the tiles moved 20.5 um

   * - ``legalize_first``
     - c648fd1
     - grade top
     - placement, probe
     - +59.8
     - 0
     - 
     - 
     - 
     - 23,927 cells, 58.4%, no loss at legalization

   * - ``legalize_release``
     - 6f82f71
     - top
     - placement, probe
     - -78.2
     - -99.5
     - 
     - 
     - 
     - release 1.2's draw at 1.176 ns, 479 cells over the tiles

   * - ``grade_top_2``
     - c648fd1
     - grade top
     - detailed route, GDS
     - +20.4
     - 0
     - +7.0
     - 0
     - 0
     - 26,195, SLVT 10.9%

   * - ``grade_top_signoff_1``
     - c648fd1
     - grade top
     - sign-off ``timing``
     - +28.5
     - 0
     - +3.8 (FF)
     - 
     - 
     - electrical failed on one hold cell

   * - ``grade_tile_signoff_1``
     - 3420d74
     - grade tile
     - sign-off, whole
     - +26.4
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 28 passed, ``record`` failed (no row)

   * - ``grade_top_3``
     - 3420d74
     - grade top
     - detailed route, GDS
     - +20.4
     - 0
     - +7.0
     - 0
     - 0
     - 26,196, repair of the hold cells' slew

   * - ``grade_top_signoff_2``
     - 3420d74
     - grade top
     - sign-off, whole
     - +28.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 25 passed; ``reset_transfers`` stalled

   * - ``grade_bench_sweep``
     - a2db7bd
     - grade top
     - sign-off ``bench``
     - 
     - 
     - 
     - 
     - 
     - bench, coverage, gatesim, mutants passed

   * - ``grade_flat_trial``
     - 3420d74
     - grade tile and top
     - flat timing
     - +20.4
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 56.3 ps, 108.0 derated

   * - ``record_1_3_first``
     - 3bb5641
     - all five
     - sign-off, whole
     - 
     - 
     - 
     - 0
     - 0
     - tiles PASS; every top failed ``levels`` alone and counted no tile power (25.2 mW)

   * - ``grade_tile_signoff_1_3``
     - 8dead1b
     - grade tile
     - sign-off, whole
     - +26.4
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 13,181, 3,761 um2 die; SIGNOFF PASS

   * - ``grade_top_signoff_1_3``
     - 8dead1b
     - grade top
     - sign-off, whole
     - +28.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 26,196, 51,498 um2 die; SIGNOFF PASS

   * - ``flat_timing_grade_1_3``
     - 8dead1b
     - grade tile and top
     - flat timing
     - +20.4
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 56.3 ps

   * - ``release_1_3``
     - b71bbdc
     - all five
     - sign-off, release bars
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all five levels, 32 own steps passed

   * - ``spares_tile``
     - 5c3accb
     - grade tile
     - sign-off, working tree
     - +27.5
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 13,528, 24 spare groups, reach 11.98 um

   * - ``spares_top_1``
     - da47d33
     - grade top
     - detailed route, GDS
     - +8.5
     - 0
     - +7.1
     - 
     - 
     - 48 groups, 59.1% placed, reach 28.66 um

   * - ``spares_top_2``
     - da47d33
     - grade top
     - placement
     - 
     - 
     - 
     - 
     - 
     - 36 groups for 22 um, 58.97% placed

   * - ``spares_top_3``
     - 5c3accb
     - grade top
     - sign-off, working tree
     - +32.7
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 36 groups, 58.88%, reach 24.29 um; flat hold -1.9

   * - ``spares_top_4``
     - 28a6cc2
     - grade top
     - eco, flat timing
     - +20.6
     - 0
     - +4.2 (FF)
     - 
     - 
     - flat timing PASS

   * - ``bench_sweep_periods``
     - 648b558
     - bench
     - reset sweep
     - 
     - 
     - 
     - 
     - 
     - 858, 798, 960 and 798 cases at 1.111, 1.176, 1.000, 1.250 ns

   * - ``grade_tile_signoff_1_4``
     - 9c16931
     - grade tile
     - sign-off, whole
     - +27.5
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 13,528 with 342 spares; SIGNOFF PASS

   * - ``grade_top_signoff_1_4``
     - 9c16931
     - grade top
     - sign-off, whole
     - +33.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 28,313 with 513 spares; SIGNOFF PASS

   * - ``flat_timing_grade_1_4``
     - 9c16931
     - grade tile and top
     - flat timing
     - +20.6
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 74.7 ps

   * - ``record_1_4``
     - 9c16931
     - all five
     - sign-off, whole
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all five levels, 33 own steps passed

   * - ``release_1_4``
     - a3c0b2c
     - all five
     - sign-off, release bars
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all five levels, 33 own steps passed

   * - ``eco2_try1``
     - 2ce92ee (tree)
     - ECO 2 level
     - sign-off: frozen, goals, equiv, structure
     - 
     - 
     - 
     - 
     - 
     - frozen failed: 10 M1 changes, each a V1 via enclosure; equiv PASS

   * - ``eco2_try2``
     - 2ce92ee (tree)
     - ECO 2 level
     - sign-off, all but the bench groups
     - +33.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 28,313, 0 added; frozen PASS; levels failed on a tile GDS streamed again

   * - ``eco2_try4``
     - 2ce92ee (tree)
     - ECO 2 level
     - sign-off, bench groups, equiv, rtl, power, ir
     - 
     - 
     - 
     - 
     - 
     - bench, coverage, mutants, gatesim, equiv, rtl PASS

   * - ``eco2_signoff_1_5``
     - 2ce92ee
     - ECO 2 level
     - sign-off, whole
     - +33.1
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 28,313, 0 added, removed, moved or resized, 10 nets rerouted; SIGNOFF PASS

   * - ``flat_timing_eco2_1_5``
     - 2ce92ee
     - grade tile and ECO 2 level
     - flat timing
     - +20.6
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 74.7 ps, as the grade

   * - ``record_1_5``
     - 2ce92ee
     - all six
     - sign-off, whole
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all six levels, 46 own steps passed

   * - ``release_1_5``
     - 0bef620
     - all six
     - sign-off, release bars
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all six levels, 46 own steps passed

   * - ``eco3_try1``
     - working tree
     - 850 MHz ECO 3 top
     - flow to GDS, release 1.1 settings
     - -11.7
     - 
     - -1.8
     - 
     - 
     - setup -155.7 after placement repair, -349.8 after legalization

   * - ``eco3_try1``
     - working tree
     - 900 MHz ECO 3 top
     - flow to placement, grade settings
     - -31.1 (placement)
     - 
     - 
     - 
     - 
     - stopped: spare trim on dont_touch

   * - ``eco3_try2``
     - working tree
     - 850 MHz ECO 3 top
     - flow to GDS, legalized ahead of repair
     - -11.8
     - 
     - +7.0
     - 
     - 
     - -74.8 after placement

   * - ``eco3_try3``
     - working tree
     - both ECO 3 tops
     - flow to GDS, synthesis 60 ps inside clk
     - +20.8; +10.6
     - 
     - +7.0; -0.9
     - 
     - 
     - grade at 59.45% placed, 7 spare groups trimmed

   * - ``eco3_place``
     - working tree
     - both ECO 3 tops
     - flow to GDS, no route swelling
     - +8.4; +20.3
     - 0
     - +6.7; +7.1
     - 
     - 0
     - placement +60.1 and +51.9 after repair; grade spare reach 31.17 um

   * - ``eco3_spares1``
     - working tree
     - 900 MHz ECO 3 top
     - cells pulled toward groups after stitching
     - +6.9
     - 
     - +7.1
     - 
     - 
     - spare reach 26.53 um

   * - ``eco3_spares2``
     - working tree
     - 900 MHz ECO 3 top
     - groups before repair, aim 20 um
     - +22.4
     - 
     - +7.0
     - 
     - 
     - spare reach 28.77 um

   * - ``eco3_spares3``
     - working tree
     - 900 MHz ECO 3 top
     - groups after repair, aim 22 um
     - +22.7
     - 
     - +1.4
     - 
     - 
     - spare reach 26.53 um

   * - ``eco3_spares4``
     - working tree
     - 900 MHz ECO 3 top
     - groups after repair, SRAM clock pins counted
     - +21.8
     - 
     - +6.8
     - 
     - 0
     - spare reach 21.86 um

   * - ``eco3_bench_1_6``
     - 0299836
     - both ECO 3 copies
     - withheld-credit runs, 8 seeds each
     - 
     - 
     - 
     - 
     - 
     - 256.00 cycles a row, latency 53 worst

   * - ``tile_signoff_1_6``
     - f6d8de5
     - tile
     - sign-off, whole
     - +28.2
     - 0
     - +3.9 (FF)
     - 
     - 0
     - 12,999, as release 1.5

   * - ``grade_tile_signoff_1_6``
     - f6d8de5
     - grade tile
     - sign-off, whole
     - +27.5
     - 0
     - +3.6 (FF)
     - 
     - 0
     - 13,528, as release 1.5

   * - ``eco3_signoff_1_6``
     - f6d8de5
     - 850 MHz ECO 3 top
     - sign-off, whole
     - +21.2
     - 0
     - +3.8 (FF)
     - 
     - 0
     - 24,480 (1,309 hold cells); SIGNOFF PASS

   * - ``eco3_grade_signoff_1_6``
     - f6d8de5
     - 900 MHz ECO 3 top
     - sign-off, whole
     - +35.0
     - 0
     - +1.4 (FF)
     - 
     - 0
     - 25,045 with 513 spares (1,108 hold cells); SIGNOFF PASS

   * - ``flat_timing_eco3_1_6``
     - f6d8de5
     - tile and 850 MHz ECO 3 top
     - flat timing
     - +8.4
     - 0
     - +4.1 (FF)
     - 
     - 
     - spread 71.6 ps SS, 58.8 ps FF

   * - ``flat_timing_eco3_grade_1_6``
     - f6d8de5
     - grade tile and 900 MHz ECO 3 top
     - flat timing
     - +20.6
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 55.8 ps SS, 45.7 ps FF

   * - ``record_1_6``
     - f6d8de5
     - both tiles, both ECO 3 tops
     - sign-off, whole
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all four levels, 26 own steps passed

   * - ``release_1_6``
     - b45aa04
     - both tiles, both ECO 3 tops
     - sign-off, release bars
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all four levels, 26 own steps passed

   * - ``eco4_try``
     - working tree
     - both ECO 4 tops
     - flow to GDS, first RTL
     - +13.6; +19.5
     - 
     - +7.0; +6.4
     - 
     - 0
     - RTL replaced: replay order (DR-46)

   * - ``eco4_place``
     - working tree
     - both ECO 4 tops
     - flow to GDS, ECO 3's settings
     - +29.0; +28.0 (sign-off)
     - 0
     - +1.5; +5.1 (sign-off)
     - 
     - 0
     - 850 MHz flat hold -4.4 (FF); placed 59.5% and 60.3%; spare reach 25.18 um

   * - ``eco4_hold1``
     - working tree
     - 850 MHz ECO 4 top
     - second hold repair, scan_en free
     - +16.2
     - 
     - -4.4 (flat, FF)
     - 
     - 0
     - no change

   * - ``eco4_hold2``
     - working tree
     - 850 MHz ECO 4 top
     - second hold repair, scan_en low
     - +16.2
     - 0
     - +1.1 (flat, FF)
     - 
     - 0
     - one hold buffer

   * - ``eco4_spares1``
     - working tree
     - 900 MHz ECO 4 top
     - 36 groups kept, aim 22 um
     - 
     - 
     - 
     - 
     - 0
     - spare reach 25.18 um

   * - ``eco4_spares2``
     - working tree
     - 900 MHz ECO 4 top
     - aim 21 um
     - 
     - 
     - 
     - 
     - 0
     - spare reach 25.15 um

   * - ``eco4_spares3``
     - working tree
     - 900 MHz ECO 4 top
     - aim 20 um
     - +20.6 (flat)
     - 0
     - +4.2 (flat, FF)
     - 
     - 0
     - spare reach 20.26 um; placed 60.4%

   * - ``tile_signoff_1_7``
     - b928136
     - tile
     - sign-off, whole
     - +28.2
     - 0
     - +3.9 (FF)
     - 
     - 0
     - 12,999, as release 1.5

   * - ``grade_tile_signoff_1_7``
     - b928136
     - 900 MHz tile
     - sign-off, whole
     - +27.5
     - 0
     - +3.6 (FF)
     - 
     - 0
     - 13,528, as release 1.5

   * - ``eco4_signoff_1_7``
     - b928136
     - 850 MHz ECO 4 top
     - sign-off, whole
     - +29.0
     - 0
     - +1.5 (FF)
     - 
     - 0
     - 28,712 cells, 4,596.0 um2

   * - ``eco4_grade_signoff_1_7``
     - b928136
     - 900 MHz ECO 4 top
     - sign-off, whole
     - +32.9
     - 0
     - +5.5 (FF)
     - 
     - 0
     - 28,441 cells with 513 spares, 4,619.1 um2

   * - ``flat_timing_eco4_1_7``
     - b928136
     - 850 MHz ECO 4 top and tiles
     - flat, SS and FF
     - +16.2
     - 0
     - +1.1 (FF)
     - 
     - 
     - spread 84.6 ps (SS), 67.1 ps (FF)

   * - ``flat_timing_eco4_grade_1_7``
     - b928136
     - 900 MHz ECO 4 top and tiles
     - flat, SS and FF
     - +20.6
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 61.8 ps (SS), 47.3 ps (FF)

   * - ``record_1_7``
     - b928136
     - both tiles, both ECO 4 tops
     - sign-off, whole
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all four levels, 26 own steps passed, 2 open

   * - ``release_1_7``
     - eaf2d93
     - both tiles, both ECO 4 tops
     - sign-off, release bars
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all four levels, 26 own steps passed, 2 open

   * - ``eco5_place``
     - working tree
     - both ECO 5 tops
     - routed
     - 
     - 
     - 
     - 
     - 
     - 850 MHz 3,388 congested gcells; 900 MHz 13 shorts left

   * - ``eco5_bus``
     - working tree
     - both ECO 5 tops
     - routed
     - 
     - 
     - 
     - 
     - 1,661 (850 MHz), 0
     - forwarded words on the store's bus

   * - ``eco5_fence``
     - working tree
     - both ECO 5 tops
     - global route
     - 
     - 
     - 
     - 50,314, 60,849
     - 
     - word registers fenced in the west gap

   * - ``eco5_try_r``
     - working tree
     - 850 MHz ECO 5 top
     - routed, sign-off
     - -44.7
     - 
     - 
     - 
     - 0
     - routability-driven placement; flat -50.0; port skew 70.9 ps

   * - ``eco5_try_b``
     - working tree
     - 850 MHz ECO 5 top
     - global route
     - -266.0 (estimate)
     - 
     - 
     - 
     - 
     - copy datapath boxed beside rowbuf2

   * - ``eco5_try_s2``
     - working tree
     - 850 MHz ECO 5 top
     - routed, flat
     - -9.0
     - -13.6
     - 
     - 
     - 0
     - clock spread 139.4 ps

   * - ``eco5_gates``
     - working tree
     - both ECO 5 tops
     - routed, sign-off
     - -23.5, -57.6
     - 
     - 
     - 
     - 0
     - flat -61.2 before the eco setup repair, spread 95.2 ps

   * - ``eco5_try_seed``
     - working tree
     - 850 MHz ECO 5 top
     - routed, flat
     - -2.7
     - -3.3
     - 
     - 
     - 0
     - registers seeded from ECO 4's top; spread 105.2 ps

   * - ``eco5_final``
     - working tree
     - both ECO 5 tops
     - routed, flat
     - +8.2, +7.9
     - 0
     - +4.2, +4.2
     - 
     - 0
     - spread 65.6 and 76.2 ps

   * - ``tile_signoff_1_8``
     - add471e
     - 850 MHz tile
     - sign-off, whole
     - +28.2
     - 0
     - +3.9 (FF)
     - 
     - 0
     - 12,999, as release 1.7

   * - ``grade_tile_signoff_1_8``
     - add471e
     - 900 MHz tile
     - sign-off, whole
     - +27.5
     - 0
     - +3.6 (FF)
     - 
     - 0
     - 13,528, as release 1.7

   * - ``eco5_signoff_1_8``
     - add471e
     - 850 MHz ECO 5 top
     - sign-off, whole
     - +20.1
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 30,637 cells, 4,807.0 um2

   * - ``eco5_grade_signoff_1_8``
     - add471e
     - 900 MHz ECO 5 top
     - sign-off, whole
     - +22.5
     - 0
     - +1.2 (FF)
     - 
     - 0
     - 31,846 cells with 513 spares, 4,951.9 um2

   * - ``flat_timing_eco5_1_8``
     - add471e
     - 850 MHz ECO 5 top and tiles
     - flat, SS and FF
     - +8.2
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 65.6 ps (SS), 58.7 ps (FF)

   * - ``flat_timing_eco5_grade_1_8``
     - add471e
     - 900 MHz ECO 5 top and tiles
     - flat, SS and FF
     - +7.9
     - 0
     - +4.2 (FF)
     - 
     - 
     - spread 76.2 ps (SS), 60.1 ps (FF)

   * - ``record_1_8``
     - add471e
     - both tiles, both ECO 5 tops
     - sign-off, whole
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all four levels, 29 own steps passed, 2 open

   * - ``release_1_8``
     - 9d67247
     - both tiles, both ECO 5 tops
     - sign-off, release bars
     - 
     - 
     - 
     - 0
     - 0
     - SIGNOFF PASS at all four levels, 29 own steps passed, 2 open

``tile_place``, ``tile_route``, ``top_place`` and ``top_groute`` come from
one run of ``make tile-place tile-final tile-views top-flow`` on a clean
checkout. ``tile_signoff`` is ``signoff run signoff/sfu_tile.toml`` on the
routed tile of the same flow, with the tile's files as at that commit.
``tile_signoff_pass`` is ``make tile-final tile-views`` and then
``signoff run signoff/sfu_tile.toml --record`` on a clean checkout, whose
verdict lines are in `sfu_tile_signoff.txt <sfu_tile_signoff.txt>`_.
``top_route`` and ``top_signoff`` are ``make top-final`` and ``signoff run
signoff/cashel_sfu.toml`` on the routed tile of ``tile_signoff_pass``'s
flow; the flow's own figures are estimates before extraction.
``flat_timing`` is ``make flat-timing`` on that same checkout's final
files: setup +32.8 ps (SS), hold +7.2 ps (FF), in both modes, with every
register of both levels timed flat.
``top_signoff_pass`` is ``make top-final`` and ``signoff run
signoff/cashel_sfu.toml --record`` in the same clean checkout as
``tile_signoff_pass``, after it, so that the top's ``levels`` check found
the tile's passing run on the same GDS. It ended SIGNOFF PASS; its verdict
lines are in `cashel_sfu_signoff.txt <cashel_sfu_signoff.txt>`_, and both
runs' figures in ``signoff.csv``.

The ``top_outline`` trials ran the flow of 2a1f9c4 with three tile
shapes, each in its own checkout; their spine figures are congested
global-route edges. ``tile_signoff_freeze`` and ``top_signoff_freeze`` are
``signoff run --record`` on the clean checkout of 5e7f978 whose layouts
``make signoff`` had built, and ``flat_timing_freeze`` is ``make
flat-timing`` on those layouts. ``tile_signoff_1_0_1``,
``top_signoff_1_0_1`` and ``flat_timing_1_0_1`` are the steps of one
``make signoff`` on a clean checkout of 2e2e127 beside the locked limits,
and ``release_1_0_1`` is ``RELEASE=1 make signoff`` on a clean checkout of
a468d1b, which built the same routed DEFs. ``hold_trace_1_0_1`` is ``make
hold-trace`` on a build of e130a86, whose routed netlists equal release
1.0.1's. The ``hold_tile`` and ``hold_top`` runs are the attempts of the
hold cell record, each on a working tree of e130a86 with the flow changes
of that attempt; their slacks are the flow's own on extracted wires, but
for ``hold_top_3`` and ``hold_top_4``, which are sign-off's ``slack``
check alone. ``tile_signoff_1_1``, ``top_signoff_1_1`` and
``flat_timing_1_1`` are the steps of one ``make signoff`` on a clean
checkout of cd33526 beside the locked limits, and ``release_1_1`` is
``RELEASE=1 make signoff`` on a clean checkout of 074d34d.
The ``eco1_layout`` runs are ``make eco1-layout`` on the routed top of
release 1.1, the first two on working trees of 9f98575 with the layout
script as it then stood, their slacks the layout's own on extracted wires for the new
cells' outputs and register inputs: the first with the reduction's RMS
bit beside the mode bit, the second with it next to the moments unit on a
strong register and inverter, the last with the repair aim of 40 ps that
the first form of the ECO kept. ``eco1_equivalence`` holds the attempts of the equivalence
record with the S1 gate in the moments unit. ``eco1_signoff_moments``,
``flat_timing_moments`` and ``release_moments`` are that first form's
sign-off, flat timing and release run: the ECO level's steps of one
``make signoff`` on a clean checkout of 7ef978f beside the locked limits,
and ``RELEASE=1 make signoff`` on a clean checkout of 96b4efc, whose
``equiv`` left 174 registers undecided. ``eco1_operands``, ``eco1_root_1``
and ``eco1_root_2`` are ``make eco1-layout`` on working trees of e00de88
with the S1 clear moved into the reduction: on the tree's operands, where
the clear reached the operand paths far too late, and at the root register
with every gate beside its register or beside its driver; their slacks are
the layout's own on extracted wires, which read 15 to 16 ps below
sign-off's on these paths. ``eco1_layout_root`` is the rule that the ECO
keeps, and ``eco1_equivalence_root`` sign-off's ``equiv`` on it.
``eco1_signoff_1_2`` and ``flat_timing_1_2`` are the ECO level's steps of
one ``make signoff`` on a clean checkout of 54cef31 beside the locked
limits, whose tile and top figures equal ``tile_signoff_1_1`` and
``top_signoff_1_1``, and ``release_1_2`` is ``RELEASE=1 make signoff`` on
a clean checkout of fc9caf8.

``release_1_2_rebuild`` is ``make tile-final tile-views top-final
eco1-copy eco1-synth eco1-final`` on a clean checkout of 76d0eee, the
first commit with the grade files, and its figures are ``release_1_2``'s.
The ``grade_`` runs and ``legalize_`` runs are the 900 MHz grade's trial
layouts and sign-off runs in a working tree, each on the commit named with
the change that its record describes; their slacks are at 1.111 ns, the
layouts' own on extracted wires for the layout rows and sign-off's for the
sign-off rows. ``grade_bench_sweep`` is ``signoff run --only
bench,coverage,mutants,gatesim`` on ``grade_top_3`` with the reset sweep's
period. ``legalize_release`` is ``make top-legalize-trace`` on a clean
checkout of 6f82f71 over ``release_1_2_rebuild``'s build, with its
synthesized netlist and floorplan kept.

``record_1_3_first`` is ``make signoff`` on a clean checkout of 3bb5641,
which started all five sign-offs together. ``grade_tile_signoff_1_3``,
``grade_top_signoff_1_3`` and ``flat_timing_grade_1_3`` are the grade's
steps of ``make signoff`` on a clean checkout of 8dead1b beside the locked
limits, whose three release 1.2 levels gave release 1.2's figures again,
and ``release_1_3`` is ``RELEASE=1 make signoff`` on a clean checkout of
b71bbdc.

The ``spares_`` runs are the grade's layouts with spare cells in a working
tree of da47d33, each from synthesis in a build folder of its own, with the
flow of the commit named or, on da47d33, the earlier placement of the
groups that the spare cell record describes; their slacks
are the layout's own on extracted wires, but for the sign-off rows.
``bench_sweep_periods`` is ``make bench-sweep-periods``.
``grade_tile_signoff_1_4``, ``grade_top_signoff_1_4`` and
``flat_timing_grade_1_4`` are the grade's steps of ``record_1_4``, ``make
signoff`` on a clean checkout of 9c16931 beside the locked limits, whose
three release 1.2 levels gave release 1.2's figures again, and
``release_1_4`` is ``RELEASE=1 make signoff`` on a clean checkout of
a3c0b2c.

The ``eco2_try`` runs are sign-off runs of the ECO 2 level on its layout in
a working build of the commits from 391b45d to 2ce92ee, whose layout
scripts that commit holds; the grade's layouts under them are release
1.4's. ``eco2_signoff_1_5`` and ``flat_timing_eco2_1_5`` are the ECO
level's steps of ``record_1_5``, ``make signoff`` on a clean checkout of
2ce92ee beside the locked limits, whose five other levels gave release
1.4's routed DEFs and figures again, and ``release_1_5`` is ``RELEASE=1
make signoff`` on a clean checkout of 0bef620.

The ``eco3_try``, ``eco3_place`` and ``eco3_spares`` runs are layouts of
the ECO 3 copies in a working build between f978513 and 0299836, with the
settings that the run names on the command line and ECO 3's RTL patch;
the figures of two tops are given 850 MHz first. ``tile_signoff_1_6`` to
``flat_timing_eco3_grade_1_6`` are steps of ``record_1_6``, ``make
signoff`` on a clean checkout of f6d8de5, whose two tiles and two released
tops rebuilt byte-identical to release 1.5's, and ``release_1_6`` is
``RELEASE=1 make signoff`` on a clean checkout of b45aa04 beside the
locked limits, with the same six routed DEFs.

The ``eco4_try``, ``eco4_place``, ``eco4_hold`` and ``eco4_spares`` runs
are layouts of the ECO 4 copies in a working build between 53f2e80 and
b928136, with the settings that the run names; the figures of two tops
are given 850 MHz first. ``tile_signoff_1_7`` to
``flat_timing_eco4_grade_1_7`` are steps of ``record_1_7``, ``make
signoff`` on a clean checkout of b928136 beside the locked limits, whose
two tiles and two released tops rebuilt byte-identical to release 1.6's,
and ``release_1_7`` is ``RELEASE=1 make signoff`` on a clean checkout of
eaf2d93 beside the locked limits.

The ``eco5_`` runs are layouts of the ECO 5 copies in a working build
between b930837 and add471e, with the settings that the run names; the
figures of two tops are given 850 MHz first, and the run record *ECO 5*
gives each one's cause and change. ``tile_signoff_1_8`` to
``flat_timing_eco5_grade_1_8`` are steps of ``record_1_8``, ``make
signoff`` on a clean checkout of add471e beside the locked limits, whose
two tiles, two released tops and two ECO 4 tops rebuilt byte-identical
to release 1.7's, and ``release_1_8`` is ``RELEASE=1 make signoff`` on a
clean checkout of 9d67247 beside the locked limits.

Records
-------

- `Tile size and the exp2 segment count <tile_segments.rst>`_
- `Layer-norm mean precision <layer_norm_mean.rst>`_
- `Latency after gamma and beta rows <gamma_beta_latency.rst>`_
- `Top placement and the spine <top_placement.rst>`_
- `Tile sign-off <tile_signoff.rst>`_
- `Top back end and the layer budget <top_backend.rst>`_
- `Top outline at 54% and the bump-fed grid <top_outline.rst>`_
- `Resets across the clock-domain transfers <reset_transfers.rst>`_
- `Resets from a random start state <reset_random.rst>`_
- `Row broadcast budget and the top's placed utilization <row_budget.rst>`_
- `Release 1.0 <release_1_0.rst>`_
- `Release 1.0.1 <release_1_0_1.rst>`_
- `Hold cells by cause, release 1.0.1 to 1.1 <hold_cells.rst>`_
- `Release 1.1 <release_1_1.rst>`_
- `ECO 1 equivalence <eco1_equivalence.rst>`_
- `Release 1.2 <release_1_2.rst>`_
- `Top legalization loss <grade_legalization.rst>`_
- `900 MHz grade: implementation <grade_900mhz.rst>`_
- `Reset sweep at 1.111 ns <grade_reset_sweep.rst>`_
- `Release 1.3 <release_1_3.rst>`_
- `Testbench clocks <bench_clocks.rst>`_
- `Spare cells in the 900 MHz grade <spare_cells.rst>`_
- `Release 1.4 <release_1_4.rst>`_
- `ECO 2 on the grade's routed top <eco2.rst>`_
- `Release 1.5 <release_1_5.rst>`_
- `ECO 3: port faults, the latency count and both tops laid out anew <eco3.rst>`_
- `Release 1.6 <release_1_6.rst>`_
- `ECO 4: gamma and beta rows without stopping the input stream <eco4.rst>`_
- `Release 1.7 <release_1_7.rst>`_
- `ECO 5: forwarded gamma and beta words and buffers in any order <eco5.rst>`_
- `Release 1.8 <release_1_8.rst>`_
- `Mutant survivors <mutants.rst>`_
- `Acceptance: flat timing of the row broadcast and the stall enable <acceptance_flat_timing.rst>`_
- `Acceptance: sustained workload with withheld credits <acceptance_credits.rst>`_
