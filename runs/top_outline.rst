Top outline at 54% and the bump-fed grid
========================================

The frozen floorplan had a core of 285.012 x 181.980 um (die 53,903 um2),
48.1% at the top against the specification's 54%, because the west
region kept a fixed 20 um logic area. The die-area goal is 51,600 um2. At
54% the top's cells and SRAMs need a core about 272 um wide, which leaves
the west logic area about 7.6 um with the frozen tile.

Three outlines were laid out to GDS with the same top RTL, each in its own
checkout. The first tile shape comes from the tile's aspect setting, the
west logic area takes what the 54% leaves, and everything else is the
flow of 2a1f9c4. Slacks are the flow's own final report (SS setup, FF
hold, extracted wires), global-route figures are from ``make top-groute``.

=========================  ===================  ===================  ===================
Figure                     T1, tall tile        T2, middle tile      T3, frozen tile
=========================  ===================  ===================  ===================
Tile die (um)              44.982 x 83.700      47.358 x 79.380      48.708 x 77.220
Row strips (rows)          5                    21                   29
West region (um)           55.98                51.09                48.47
Top core (um)              272.160 x 181.980    271.890 x 181.980    272.052 x 181.980
Congested edges, spine     976                  704                  502
Congested edges, tiles     779                  524                  596
Global-route WNS (ps)      -132.4               -142.2               -168.5
Final setup / hold (ps)    +2.6 / +1.2          -5.1 / +10.2         +15.4 / +9.8
SLVT share, final          22.9%                25.0%                14.3%
=========================  ===================  ===================  ===================

The taller tile gives the west region more width, but two tile rows and
the spine then fill the core's height and the row strips above and below
them vanish. The strips had held part of the top's logic and, more, the
east-west routes beside the spine, so the spine's lanes and the reduction
crowd its global routes (worst path in every trial: the reduction's adder
tree, 36 stages). T3 keeps the strips, has the fewest congested spine
edges and the best slack, and needs no new tile, so it was taken. Its die
is 276.372 x 186.300 um, 51,488 um2.

The first T1 run also showed a fault in the clock balancing: the delay
buffer that holds back the earlier branch was placed at the middle of the
spine, far from the branch's roots at the west edge, and one BUFx4 put the
top's registers 80 ps after the tiles (final setup -204.7 ps). The buffer
now stands at the middle of the pins it drives.

On the chosen outline (44acff5) the flow ends at +36.7 ps setup and +6.5 ps
hold. Repair had taken 29.0% SLVT cells against the 28% allowed, so after
the repair on global routes each SLVT cell whose outputs keep 200 ps of
setup takes its LVT twin: 864 cells, 26.4% SLVT after.

Static IR drop
--------------

The top's analysis adds each 256x128 SRAM's shortfall to 4 mW (1.6 mW;
Liberty gives 2.418 to 2.426 mW on the workload) and nothing to the
128x64, whose Liberty gives 2.42 mW. Before this change sign-off fed each
rail over the whole length of its M9 straps, which the plan does not
describe. It is now fed at the bumps: points 2 um apart on the straps
under each 16 um pad.

========================================  ============  ============  ============
Layout and grid                           Feed          VSS           VDD
========================================  ============  ============  ============
Frozen layout, frozen grid, SRAMs 4 mW    whole straps  2.16%         1.78%
Frozen layout, frozen grid, SRAMs 4 mW    bumps         4.31%         2.05%
T1 layout, new grid, SRAMs 4 mW           bumps         0.65%         0.83%
========================================  ============  ============  ============

The frozen grid had 5 bump columns a rail, 1.6 um M9 and M8 straps, and
rows of the two rails offset by 25 um, which fit three rows of each in the
die's height; the four west SRAMs stood 38 to 55 um from the nearest VSS
column. The new array has 11 columns 25 um apart, VSS at the west edge
over the outer SRAM column, and both rails in the same four rows. Each
column has two 2 um M9 straps (the layer's maximum width) under its pads,
and each rail has a 2 um M8 strap every 12.5 um. The trial on T1 ran
without the tiles' own power. Of four M9 straps asked for under each pad,
the grid generator kept two without a message, so the script asks for the
two that it keeps. The figures of the signed-off layout are in the run
table and the sign-off record.

Not run: a trial of the old grid with bump feed points on the final
layout, and the grid's current density, which no limit states.

Sign-off of the chosen outline
------------------------------

On a clean checkout of 5e7f978, ``make signoff`` built both levels, and
``signoff run --record`` gave SIGNOFF PASS at both (verdict lines in
``sfu_tile_signoff.txt`` and ``cashel_sfu_signoff.txt``). ``lock`` was not
applicable in that checkout, which stood apart from the locked files; the
CI's sign-off step compares them.

======================  ==============  ==============
Figure                  Frozen outline  This outline
======================  ==============  ==============
Die (um2)               53,903          51,488
Setup, SS (ps)          +45.8           +38.0
Hold, FF (ps)           +9.1            +8.4
Clock skew (ps)         46.2            40.4
IR drop                 1.72%, strap    0.72%, bumps
Power (mW)              23.9            32.1
SLVT share              16.6%           26.4%
Placed top cells        29,209          32,277
======================  ==============  ==============

The power rose by the SRAMs' 9.6 mW of shortfall to the specification's
figures and by the flops' share of the denser top. The worst hold at FF,
+8.4 ps, is on the scan input ports that feed a tile's chain directly
(``scan_in[61]`` to ``u_tile3/scan_in[13]``): the port's minimum input
delay is 0, and the path is a port buffer and the tile's own pin hold
requirement, so it is set by the scan ports' budget, not by the clock
tree. The top carries 4,576 hold buffers and each tile 2,033. Most sit on
scan paths, where a flop's scan input is fed straight from a neighbour's
output across clock leaves whose arrivals differ by tens of picoseconds,
and the flow repairs hold on them with the scan enable free so that both
modes are covered.
