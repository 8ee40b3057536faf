Top legalization loss
=====================

Every draw of the top lost setup at legalization and won it back in later
repair: release 1.2's top went from +55.1 ps after placement repair to
-78.2 ps after ``detailed_placement``, and earlier draws lost 45 to 245 ps.
The 900 MHz grade's first placement (``grade_top_place_1``) lost 31 ps
(+45.3 to +14.1 ps at 1.111 ns).

``make grade-top-legalize-trace`` places the grade's top again with the
stage's own script and a probe around each legalization
(``flow/top/legalize_trace.tcl``). The probe keeps every cell's place and
the 40 worst paths ahead of legalization, and afterwards reports each
cell's move and each path's new slack. The results stay in the build
folder (``legalize_trace/moves_N.tsv`` and ``paths_N.txt``).

Cause
-----

The global placer ends with some overflow, and 507 cells stood over the
tiles or the SRAMs when it stopped. Repair then sized and buffered the
design as placed, so it also added cells over the tiles (114 of the 409
cells found over the tiles after repair were made by repair). Legalization
must take every such cell to a free row, which is the spine between the
tile rows or the strips north and south of them::

    cells over tiles before legalization    409 (295 from synthesis, 114 from repair)
    their moves                             20.5 um mean, 44.7 um largest, 379 over 5 um
    all other cells (23,360)                0.31 um mean, 138 over 5 um

The cells on the reduction's paths moved farthest, because the reduction
fills the 11.88 um spine and spills over the tiles beside it. Paths through
cells that moved 22 to 35 um lost 10 to 17 ps, for example::

    u_reduction.pair45_s2_q[29]  +45.3 -> +34.9 ps  u_reduction._8046_ moved 22.5 um
    u_reduction.root_s2_q[29]    +52.5 -> +35.1 ps  u_reduction._7457_ moved 26.5 um
    u_reduction.root_s2_q[28]    +51.5 -> +37.6 ps  u_reduction._7455_ moved 14.8 um

Paths whose cells stayed in legal rows moved by less than 1 um and lost 1
to 3 ps.

The same probe on release 1.2's top (``legalize_release``, its placement
script and netlist at 1.176 ns) found the same cause behind its loss of
133 ps: 479 cells over the tiles, 126 of them made by repair, moved 20.8 um
on average, and the worst path after legalization, ``u_in_fifo``'s read
pointer into ``owed[0]`` at -78.2 ps, had ten cells that stood over
``u_tile0`` and moved 20 to 29 um to the tile's west edge or to the north
strip::

    u_in_fifo._0520_  AO32x1  (77.87, 150.90) -> (76.95, 177.66)  27.7 um
    _6992_            OR3x2   (77.72, 138.46) -> (49.19, 138.51)  28.6 um
    u_in_fifo._0512_  OR2x2   (78.04, 151.95) -> (77.81, 177.39)  25.7 um

Fix
---

The grade's placement legalizes the global placement before repair
(``TOP_LEGALIZE_BEFORE_REPAIR``, set for the grade only in the Makefile).
Repair then starts from legal places and sees the wires that the layout
will have, and the final legalization moves only the cells that repair
added or resized.

===============================  ===================  ===================
Figure at 1.111 ns               Repair, then legal   Legal, then repair
===============================  ===================  ===================
Cells over tiles or SRAMs         512 before legal     0 before the last legal
Worst slack after repair          +45.3 ps             +59.8 ps
Worst slack after legalization    +14.1 ps             +59.8 ps
Placed cells                      23,777               23,927
SLVT share of the top's cells     34.2%                34.9%
===============================  ===================  ===================

Release 1.2 keeps its placement script as released, so that its routed
database rebuilds unchanged.
