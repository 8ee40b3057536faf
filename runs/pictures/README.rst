Layout pictures
===============

The pictures are drawn by ``flow/top/picture.tcl`` from the stage's DEF,
with the supply nets and tracks hidden (``make pictures`` for the routed
levels). The dark box in the middle of the spine of the placement is the
region that holds the row broadcast registers. The README shows the small
copy of the routed top. The routed tile and top of release 1.2 are those
of release 1.1, so their pictures stand. ``eco/eco1/picture.tcl`` draws
the ECO level with only the SRAMs, the tiles and the 70 cells that ECO 1
added (``make eco1-picture``): the S1 gates and the reduction's RMS bit at
the west end of the spine, beside the reduction's root registers and the
drivers of their next states, and the register file, settings and feeder
bits at the north edge. The 900 MHz grade's routed top and tile are drawn
the same way (``make grade-run GOALS=pictures``), in release 1.2's
outlines. ``make grade-pictures`` draws release 1.4's grade from its routed
DEFs with ``scripts/draw_floorplan.py``: the tiles, SRAMs, placed cells,
spare groups (red, drawn a little larger than they are) and pins, without
wires. The README shows its top. ``make eco2-picture`` draws the register
file's area of release 1.4's grade top and of the ECO 2 level with
``scripts/draw_eco_window.py``, one panel above the other: cells, the spare
group, the three used spares (hatched) and the wiring of the ten nets that
the change touched, with the new shapes bright and every other net faint.

=======================================  ==============================================  ==========  =======
Picture                                  Stage                                           um a pixel  Commit
=======================================  ==============================================  ==========  =======
``cashel_sfu_place.png``                 top after placement (``make top-place``)        0.25        cd33526
``cashel_sfu_route.png``                 top after routing (``make top-final``)          0.25        cd33526
``cashel_sfu_route_small.png``           the same, small                                 0.6         cd33526
``sfu_tile_route.png``                   tile after routing (``make tile-final``)        0.15        cd33526
``cashel_sfu_eco1_cells.png``            ECO level, new cells only (``eco1-picture``)    0.25        54cef31
``cashel_sfu_900mhz_route_small.png``    900 MHz grade's top after routing               0.6         a2db7bd
``sfu_tile_900mhz_route.png``            900 MHz grade's tile after routing              0.15        a2db7bd
``cashel_sfu_900mhz_floorplan.png``      release 1.4's grade top, routed, with spares    0.39        9c16931
``sfu_tile_900mhz_spares.png``           release 1.4's grade tile, routed, with spares   0.10        9c16931
``cashel_sfu_900mhz_eco2_regfile.png``   register file before and after ECO 2            0.0055      2ce92ee
=======================================  ==============================================  ==========  =======
