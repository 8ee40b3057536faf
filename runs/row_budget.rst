Row broadcast budget and the top's placed utilization
=====================================================

The row broadcast (``row_max``, ``row_offset``, ``row_scale_y`` and
``row_scale_exp``, 83 bits) leaves ``u_row_register`` and reaches one pin
of every tile. The tile was closed with a 600 ps input delay on these pins,
counted from the mean clock arrival at its registers. Release 1.0 met the
flat path by +424.8 ps, but the far tiles' pins were reached at 616.6 ps
(``u_tile3``) and 614.4 ps (``u_tile7``), so the budget between the levels
was missed. Its placed utilization was 59.5%, half a point over the 59%
that the floorplan check allows.

Cause
-----

``make top-row-trace`` times the far tile's row pins at every stage of the
top's flow, against the tile's own views. On the 1.0 layout:

======================  ===========  ==========  =================
Stage                   ``u_tile3``  Step        Timed by
======================  ===========  ==========  =================
Placement               389.8 ps                 ideal clock
Clock tree and repair   585.5 ps     +195.7 ps   placement wires
Global route, repair    598.2 ps     +12.7 ps    placement wires
Final                   630.7 ps     +32.5 ps    extracted wires
Flat timing (SS)        616.6 ps
======================  ===========  ==========  =================

The clock tree stage added almost all of it. The path report shows why:
after placement the chain from the register's ``QN`` was an INVx1, a
BUFx12f, two INVx1 and a BUFx12f, and after the repair at the clock tree
stage it was a BUFx2, a BUFx3, a BUFx4 and a BUFx3, with slews of 106 to
149 ps::

    352.6 ^ u_row_register.tile_row_scale_y[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    600.5 ^ load_slew23974/Y (BUFx2_ASAP7_75t_L)     slew 149.1
    674.8 ^ load_slew23973/Y (BUFx3_ASAP7_75t_L)     slew 121.7
    771.4 ^ rebuffer28178/Y (BUFx4_ASAP7_75t_L)      slew 105.7
    869.0 ^ rebuffer36103/Y (BUFx3_ASAP7_75t_L)      slew 118.2
    897.7 ^ u_tile3/row_scale_y[13] (sfu_tile)

The top's repair times the tiles by their views, in which the path from
a row pin to its first register leaves about 425 ps, so it sized the chain
down for area and nothing told it of the budget. The row register also
stood at the west end of the spine beside the scalar unit, about 190 um
of wire from the far tiles' pins, and its clock arrived 40 ps after the
tiles' registers.

Fix
---

The top's layout stages now read budget views of the tile
(``scripts/budget_view.py``, made by ``tools/top.mk`` from the tile's slow
and fast views and its constraints). In them each budgeted pin (row
broadcast, ``advance``, ``rst_n``, ``p1_*``, ``p2_*`` and ``coef_*``) has
its setup arc raised so that the latest allowed arrival is the tile's mean
clock plus its input delay less 30 ps, and its hold arc so that the
earliest is the mean plus 20 ps. An arc of the tile that is tighter stays.
The 30 ps cover the step from global-route estimates to extracted wires,
which was 32.5 ps above. Placement, the clock tree stage and the repair
after global and detailed routing all see a late pin as a violation.
Sign-off and flat timing read the tile's own views, and the specification
(Clock, power and test) describes the method.

The 83 ``tile_row_*`` registers are held by a placement region at the
middle of the tile row pins, found from the pins' positions: x 141.37 to
151.55 um over the spine's height. The paths into the row register keep
+493.8 ps (from ``u_replay``), and from the scalar unit +730.2 ps, against
+386.3 ps and +840.5 ps on 1.0 (SS, extracted wires).

On the new layout (RTL of 8908e1b) the trace reads:

======================  ===========  ===========
Stage                   ``u_tile3``  ``u_tile7``
======================  ===========  ===========
Placement               401.6 ps     399.4 ps
Clock tree and repair   379.9 ps     378.5 ps
Global route, repair    351.8 ps     349.8 ps
Final                   430.7 ps     430.9 ps
Flat timing (SS)        414.5 ps     415.1 ps
======================  ===========  ===========

The trace adds the tile's insertion delay at the lowest clock slew of its
view, so it reads 14 to 16 ps above flat timing, which takes the mean of
the tile's own register arrivals.

Row broadcast by tile
---------------------

``make flat-timing``, latest row pin arrival at SS and earliest at FF in
the functional mode, both against the tile's mean clock (budget 600 ps
and 20 ps). The shift mode gives the same arrivals.

=========  ==========  ==========  =========  =========  =========
Tile       SS, 1.0     SS, now     FF, 1.0    FF, now    SS margin
=========  ==========  ==========  =========  =========  =========
u_tile0    342.9       390.5       47.1       79.7       209.5
u_tile1    414.3       322.1       78.5       43.8       277.9
u_tile2    523.2       331.6       120.0      56.1       268.4
u_tile3    616.6       414.5       133.7      80.6       185.5
u_tile4    341.7       392.7       45.2       81.7       207.3
u_tile5    413.1       329.6       78.0       45.2       270.4
u_tile6    517.3       334.2       118.1      57.7       265.8
u_tile7    614.4       415.1       133.4      80.9       184.9
=========  ==========  ==========  =========  =========  =========

``advance`` reaches every tile by 347.6 ps at SS (509.0 ps on 1.0) and no
earlier than 35.8 ps at FF (``u_tile3``; the earliest on 1.0 was
168.3 ps). The worst margin of these pins against their budgets is
184.9 ps at SS (row broadcast, ``u_tile7``) and 15.8 ps at FF
(``advance``, ``u_tile3``).

Placed utilization
------------------

The placed top's cells by what made them, read from the placement
database by name (port buffers, repair's ``load_slew`` and ``rebuffer``
buffers sorted by the net that they serve, and logic that repair rebuilt):

=====================================  =============  =============
Class                                  1.0 (um2)      now (um2)
=====================================  =============  =============
Flops (scan)                           1,990.3        2,002.0
Logic from synthesis                   1,399.9        1,387.1
Logic that repair rebuilt              224.4          197.3
Port buffers                           44.7           48.4
Buffers on row broadcast nets          61.0           17.7
Buffers on coefficient and lane nets   64.3           30.8
Buffers in the reduction               132.1          71.8
Buffers in the scalar unit             34.0           65.3
Other buffers                          203.8          182.4
Clock gates                            13.6           13.6
All top cells                          4,168.5        4,016.8
Placed utilization                     59.5%          58.7%
=====================================  =============  =============

Holding the row register at the middle halved the longest branch of each
row net, and the budget views let repair see the tile pins as they are,
so the buffers on the nets into the tiles fell from 125 to 48 um2. The
reduction needed fewer buffers as well, and the scalar unit more, because
the placement around the spine changed. The placed utilization is 58.7%,
inside the check's 49 to 59%, with 0.3 points to spare. No attempt was
needed to bring it further down, and most of what is left above the
floorplan's 54.0% is the scan flops (2 points) and setup repair in the
reduction and the scalar unit.

Hold buffers in the routed top rose from 4,576 to 4,681. The budget
views also hold the tile pins to their 20 ps minimum, which is the likely
cause, but the new buffers were not traced to their ends.

Not checked
-----------

The budget views replace the tile's own arcs only where the budget is
tighter. Output pins of the tile (``part_*``, ``y_*``) carry no budget at
the top, since the tile's views give their real clock-to-output. The scan
pins keep the tile's own arcs.
