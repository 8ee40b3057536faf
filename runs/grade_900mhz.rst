900 MHz grade: implementation
=============================

The grade is release 1.2's function laid out again at 1.111 ns: the tile
from the released tile RTL on release 1.2's core, and the top from ECO 1's
patched copy in release 1.2's outline, against the grade's own tile views.
At 850 MHz release 1.2 closed with +28.2 ps in the tile, +22.6 ps at the
ECO level and +6.6 ps flat, so the tile needed about 37 ps, the top 42 ps
and the flat paths 58 ps. The figures below come from the trial layouts
(``grade_tile_1``, ``grade_top_3``) and from sign-off on them; ``make
signoff`` rebuilds the same layouts (release record).

Synthesis at 1.111 ns
---------------------

================================  =========================  ==================
Figure                            Release 1.2                900 MHz grade
================================  =========================  ==================
Tile cells, area                  11,960, 1,884.1 um2        12,103, 1,898.6 um2
Tile SLVT after synthesis         6.5%                       9.2%
Top cells, area (ECO copy)        19,413, 28,134.7 um2       19,855, 28,357.6 um2
Top SLVT after synthesis          16.1% (released top)       18.6%
================================  =========================  ==================

Synthesis met both estimates at the shorter period for 1.2% more cells in
the tile and 2.3% more at the top, so every later stage started where
release 1.2 had started at 1.176 ns.

Tile
----

The floorplan holds 278 rows of 862 sites. The cells fill 60.3% of it
after the scan swap, under the stop at 65%; sized from its own netlist the
tile would have taken 279 rows of 864 sites and a new outline (DR-23).
The stages gave, against release 1.2 at 1.176 ns:

===============  ==================  ==================
Stage            Release 1.2         900 MHz grade
===============  ==================  ==================
Detailed place   +61.8 ps            +66.2 ps
Clock tree       +42.3 / +4.1 ps     +39.6 / +0.7 ps
Routing          +41.0 / +2.7 ps     +43.0 / +0.4 ps
After recovery   +20.6 / +4.2 ps     +20.8 / +4.1 ps
Sign-off         +28.2 / +3.9 ps     +26.4 / +1.3 ps
===============  ==================  ==================

SLVT plan. Repair at placement and at the clock tree may take SLVT cells
wherever a path needs them, which brought the tile to 1,259 SLVT cells
(9.6%). After routing every SLVT cell whose paths keep 20 ps of setup goes
back to its LVT twin. 532 SLVT cells (4.0%, against 28%) stay, on the
pass-2 rounding (128), operand (122) and scale multiplier (115) stages, the
accumulator (45) and the exp2 evaluator (44), which are the paths within
20 ps of the limit. They leak 0.0080 mW of the tile's 0.0287 mW at the
typical corner (27.9%), about nine times an LVT cell each. A larger margin
would keep more SLVT cells for slack that no target asks for, so the grade
keeps release 1.2's 20 ps (``TILE_RECOVERY_MARGIN``).

Launch flops. The worst path at sign-off, ``mantissa_s7[3]`` into
``product_s8[35]`` (+26.4 ps), already starts from an SDFHx4 SLVT flop
that repair sized. The next, ``product_exponent_s10[4]`` into
``sum_s11[34]`` (+27.3 ps), starts from an SDFHx1 driving five loads with
80 ps from clock to output. No flop was sized by hand, because every path
met with 26 ps or more and the tile's hold margin at the fast corner is
only 1.3 ps.

Top
---

Placement legalizes ahead of repair for the grade (record *Top
legalization loss*), which gave +59.8 ps after placement where the
released order gave +14.1 ps. The later stages:

===================  ==================  ==================
Stage                Release 1.2 (top)   900 MHz grade
===================  ==================  ==================
Placement            -78.2 ps            +59.8 ps
Scan stitching       not recorded        +46.1 / +13.4 ps
Clock tree           not recorded        +31.3 / +1.7 ps
Repair on routes     +30.7 / +4.1 ps     +20.4 / +7.0 ps
Sign-off             +30.7 / +4.1 ps     +28.5 / +3.8 ps
===================  ==================  ==================

The first full layout (``grade_top_2``) met timing at sign-off but failed
the electrical check on one net: the repair on extracted routes put a hold
cell (HB1xp67) beside the north scan ports that drove the wire to
``u_tile5/scan_in[6]``::

    fail slew/func/SS: 4 pins over; worst u_tile5/scan_in[6] 0.5422 ns (at most 0.3133), hold29750/Y 0.5377 ns
    fail capacitance/func/SS: 1 pins over; worst hold29750/Y 28.76 fF (at most 23.04)

For the grade that stage now runs ``repair_design`` after hold repair and
a second hold pass (``TOP_ECO_REPAIR_DESIGN``), which resized two cells
and added one buffer; the electrical check then passed 13 of 13 items.

Worst paths of the ECO level against the grade (DR-27), in the layout's
own timing on extracted wires:

===========================  ====================  ====================
Path class                   ECO level, 1.176 ns   Grade, 1.111 ns
===========================  ====================  ====================
S1 gate into ``root_s1_q``   +6.6 ps, 31 cells     +29.1 ps, 33 cells
Reduction ``pair67_s1_q``    +24.0 ps, 34 cells    +28.1 ps, 33 cells
Newton unit ``t_q``          +24.8 ps, 35 cells    +24.0 ps, 38 cells
===========================  ====================  ====================

The ECO level's S1 gate is gone as such: the grade synthesizes the patched
RTL, so the gate sits inside the root register's next-state logic. The
reduction and Newton paths gained the 65 ps from synthesis and legal
places. Every path class met at the first attempt, so no pipeline stage
was added (DR-26) and the latency stays 49 cycles.

SLVT is 10.9% of the top's cells after recovery (2,847 of 26,195), most of
them in repair buffers (1,220), the scalar unit (1,042) and the reduction
(561). The sign-off figures of both levels, with flat timing, are in the
release record.
