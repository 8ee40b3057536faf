Tile size and the exp2 segment count
====================================

The tile was planned at 28,000 cells, with the exp2 segment count as the
parameter that moves it most (16 planned, 8 to 32 accepted). The first
synthesis of the complete tile RTL (SS corner, LVT with SLVT allowed,
registers kept, 1.176 ns) gave these counts:

=========  ======  =========  ===================
Segments   Cells   Registers  Slack, estimate
=========  ======  =========  ===================
8          10,362  1,889      +10 ps
16         11,017  2,267      +10 ps
32         12,417  3,029      +23 ps
=========  ======  =========  ===================

The segment count was set to 32, the value nearest the plan. The tile stays
about 57% under the planned size because the datapaths that the
specification fixes are narrow: the largest multiplier is the 24 by 25 bit
scale product, the sums are 40 bits, and the rest is shifters and adders
of 26 to 34 bits. Nothing was added to reach a size. After the tile lost
its pass-through path (gamma and beta rows no longer cross the tiles),
synthesis gave 11,960 cells (`make tile-synth`, ``units.rpt``):

========================  ======
Unit                      Cells
========================  ======
Coefficient copy           1,611
Pass 1                     3,837
Pass 1 accumulator         1,682
Pass 1 exp2 evaluator      1,393
Pass 2                     6,376
Pass 2 operand and exp2    2,617
Pass 2 scale               1,286
Pass 2 round                 980
Pass 2 gamma and beta        898
Tile own logic               136
Total                     11,960
========================  ======

The exp2 accuracy hardly changes with the count (2.27 Q1.15 ulp at 16
segments against 2.28 at 32, from ``model/coef_table.py``), so the choice
costs accuracy nothing.
