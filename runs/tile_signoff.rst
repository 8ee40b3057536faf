Tile sign-off
=============

The tile is signed off: ``signoff run signoff/sfu_tile.toml --record`` on
a clean checkout of 16f9b63, with signals on M2 to M5, ended SIGNOFF PASS
(26 checks passed, the rest not applicable). Its setup WNS is +48.0 ps at
SS, hold +13.3 ps at FF, clock skew 12.2 ps, static IR drop 0.06%, coverage
100% of lines and 99.1% of branches, and 29 of 30 mutants (20 of 20 in
control logic) are caught. The run before it, described below, had the
signals on M2 to M6.

``signoff run signoff/sfu_tile.toml`` on the routed tile (clock tree with
one buffer kind on M5 estimates and a 20 ps skew bound, signals on M2 to
M6, fill, GDS streamed with the cells as instances) passed every layout,
timing and deck check. It ended SIGNOFF FAIL on three items, none of them
in the layout: a pending row of the bench that no longer failed, the
mutant score, and the missing run record.

=====================  ===============================================
Figure                 Value
=====================  ===============================================
Setup WNS, func        SS +48.3 ps, TT +267.7 ps, FF +334.7 ps
Setup WNS, shift       SS +4.78 ns, FF +4.87 ns
Hold WNS               SS +16.8 ps, TT +15.3 ps, FF +13.1 ps
Clock skew             11.6 ps, insertion 157 ps at SS
Port skew              5.1 ps (limit 58.8 ps)
Clock slew at TT       25.3 ps (limit 60 ps)
Static IR drop         0.059% (limit 1.0%)
Power                  0.857 mW on the workload
Cells                  14,900 placed, 2,056 of them hold buffers
SLVT share             7.6%
DRC, LVS               pass (10 rules that stock blocks also break)
Mutants                25 of 30 (85% needed)
=====================  ===============================================

The accumulator's one-cycle loop is the tile's tightest named path: the
sum loop has +89.7 ps at placement and +51.3 ps after routing, and the
x squared loop +178 ps and +160 ps (the flow's own reports, ``tile_place``
and ``tile_route``). The row broadcast inputs keep +425 ps after routing,
and ``advance`` reaches every clock gate enable with +315 ps to spare.

Most hold buffers sit on scan paths, which the flow repairs with
``scan_en`` free, because with it held high the timer passes no clock
through the clock gates.

The mutant survivors are the pass-1 part-result gate enable stuck at 1, one
bit of the x squared addend's shift in the accumulator, and three bits of
the leading-zero counters of the scale and round normalizers. They stand
in the pending list until cases reach them.
