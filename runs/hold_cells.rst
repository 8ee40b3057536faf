Hold cells by cause, release 1.0.1 to 1.1
=========================================

Release 1.0.1 was signed off with 2,033 hold cells in each tile and 4,681
at the top, 20,945 of the design's 115,453 cells. Every one of them was
traced to the path that it serves (``make hold-trace``), and almost none
was needed: by the trace, 19 of the tile's and 446 of the top's cells
mend a hold miss at FF, and the rest pad paths that meet hold without
them. Release 1.1 repairs hold where it is missed and keeps 101 hold cells
in the tile and 1,197 at the top.

Method
------

``scripts/hold_trace.tcl`` reads a routed level, its extracted SPEF and
its functional constraints at the fast corner alone, with ``scan_en`` free
as in the repairs, and finds the worst hold path through the output of
each hold cell. The cell takes its class from that path, and its stage
from the first saved database that holds it. The slack that the path
would have without its hold cells is the slack less the delay of those
cells and their output wires. This is an estimate by subtraction: the
lighter load and the changed slew of the driver are not modelled. For
release 1.0.1 the run was

.. code-block:: sh

   make hold-trace HOLD_TRACE_BUILD=BUILD_OF_1.0.1 \
     HOLD_TILE_STAGES="clock_tree=BUILD/sfu_tile/cts.odb global_route=BUILD/sfu_tile/route.odb" \
     HOLD_TOP_STAGES="clock_tree=BUILD/cashel_sfu/cts.odb global_route=BUILD/cashel_sfu/groute_repaired.odb extracted=BUILD/cashel_sfu/route.odb"

on a build of e130a86, whose routed netlists equal release 1.0.1's (same
cell counts and slacks). A cell is counted as needed where its path
misses 0 ps without it; on a path with several cells, the largest are
counted first until the deficit is covered, and the rest are padding.

Release 1.0.1
-------------

Tile, all 2,033 cells at the clock tree (1,994) and on the global routes
(39), with a margin of 15 ps:

===========================  =====  ==========  =====================  ==============
Class                        Cells  Area (um2)  Worst without (ps)     Meet 0 without
===========================  =====  ==========  =====================  ==============
Scan hop between leaves      1,743  138.5       -3.7                   1,709
Functional, between leaves   126    9.2         +5.3                   126
Input ``p2_*``               47     3.9         +0.6                   47
Input ``row_*``              47     3.7         +4.3                   47
Scan hop within a leaf       32     2.3         +8.4                   32
Input ``p1_*``               22     1.7         +1.1                   22
Input ``scan_in*``           16     1.3         +0.2                   16
All                          2,033  160.6       -3.7                   1,999
===========================  =====  ==========  =====================  ==============

No cell served ``advance``, ``rst_n``, ``coef_*``, the outputs or a
functional path within one leaf. Of the causes that the plan named:

- The 15 ps margin accounts for 2,014 cells, 132 on paths through the
  ports and 1,882 inside. 1,999 cells sit on paths that meet 0 ps without
  any hold cell.
- The chains stitched by place before the tree put 1,743 cells on scan
  hops between leaves. Those leaves are 7.8 to 20.6 ps apart (median
  15.3), which leaves each hop a median +8.9 ps without its cells, so
  the margin, not the skew, took them. 19 are needed.

Top, 934 cells at the clock tree (margin 5 ps), 3,747 on the global
routes (margin 5 ps) and none on the extracted routes (margin 3 ps):

===========================  =====  ==========  ====================  =====================  ==============
Class                        Cells  Area (um2)  Clock tree / global   Worst without (ps)     Meet 0 without
===========================  =====  ==========  ====================  =====================  ==============
Tile output ``part_*``       1,561  105.1       1 / 1,560             +10.6                  1,561
Functional, between leaves   1,058  63.6        180 / 878             -9.0                   953
Scan hop between leaves      810    50.0        327 / 483             -22.8                  496
Into the SRAMs               627    42.0        200 / 427             -47.2                  227
Input stream (``in_*``)      301    22.7        122 / 179             -25.2                  4
Tile output ``y_*``          145    9.7         0 / 145               +14.7                  145
Tile pin ``p1_*``            122    8.0         59 / 63               -6.6                   104
Tile pin ``p2_*``            49     3.1         45 / 4                +10.8                  49
Other (5 classes)            8      0.6         0 / 8                 -6.2                   5
All                          4,681  304.6       934 / 3,747           -47.2                  3,544
===========================  =====  ==========  ====================  =====================  ==============

No cell was in the ``clk_cfg`` domain, out of an SRAM, on a clock gate
enable, or on the row broadcast, ``advance``, ``rst_n``, ``coef_*`` or
``scan_in*`` tile pins. The global route repair took 3,747 cells, of which
3,040 sit on paths that meet 0 ps without them and 109 are needed. Its
estimates put the top's registers 48 to 84 ps later on the clock than
extraction did, and the tile pins only 23 ps later (mean over 5,219 clock
pins, ``groute_repaired.odb`` with ``estimate_parasitics -global_routing``
against the final SPEF), so every path from a tile into the top looked
short: the 1,706 cells behind the tiles' outputs all pad paths that meet
hold without them. The needed 446 are on the SRAMs' inputs (162, whose
view asks 50 ps of hold), the input stream (131), scan hops between
leaves that stand 30 to 50 ps apart (118), and a few others.

Two paths show the pattern (FF, ps):

.. code-block:: text

   sfu_tile, scan hop between leaves, 2 cells, slack without them -3.7
     82.4 ^ u_pass2.u_operand.u_exp2.c0_product[13]$_DFF_P_/CLK
    108.9 v .../QN    119.7 v hold1010/Y    130.2 v hold1011/Y
    130.3 v u_coef.g_segment[26].word[29]$_DFF_P_/SI
    clock 101.8, uncertainty 8.0, CRPR -3.5, hold 6.3   slack (MET) 17.7

   cashel_sfu, tile output part_*, 3 cells, slack without them +10.5
     u_tile7/part_max[3] at 241.8, capture clock 217.8   slack (MET) 71.1

Fixes
-----

Each fix was judged at the clock tree and the global routes, and the
layouts were routed only once the counts and timing were near their
goals. Three attempts at the top led to the last:

1. Hold repair on the global routes left out, hold repaired again on the
   extracted routes. The setup repair on the global routes still added
   1,195 hold cells against the same late clock estimates, and the repair
   on the extracted routes padded 1,182 cells where 18 ends missed: the
   repair also pads ends that already meet its margin unless told to pad
   only the misses. 3,114 cells.
2. Repair told to pad only the ends under the margin, at every stage.
   1,973 cells, with the global route repair still working against the
   late clock.
3. The global route estimates read the extraction rules, which put the
   clock within -5 to +13 ps of extraction (release 1.0.1's databases,
   mean +5 ps). 672 cells with a margin of 2 ps, but sign-off's own
   extraction read hold 0.4 ps above zero, up to 5.2 ps below the flow's
   on the SRAMs' inputs, so the margins became 4 ps at the clock tree and
   global routes and 7 ps on the extracted routes. 1,197 cells.

In both levels the chains are stitched again leaf by leaf behind the tree
(the tile now as the top already did), hold is repaired only where the
margin is missed, the HB delay cells serve hold repair alone, and a new
stage on each routed database repairs hold on the extracted routes.
Flat timing read the tile's own hold paths as the tile alone did (+13.7
ps both, release 1.0.1), so the tile keeps no margin for the top. At the
top, flat timing counts the port budgets from a tile register, whose clock
shares only the root with the top's registers, and on the first routed
top of this flow ``out_data[59]`` met hold by 19.2 ps alone and missed by
2.1 ps flat, while sign-off read ``in_data[40]`` 4.6 ps worse than the
flow. The repair on the extracted routes therefore holds the compute
outputs 25 ps and the inputs 8 ps inside their hold budgets.

Release 1.1
-----------

On the layouts of the release (the record run of ``make signoff``):

Tile, 101 cells, all on scan hops between leaves (62 at the clock tree,
33 on the global routes, 6 on the extracted routes), 5.95 um2, 7 of them
needed for 0 ps. Their leaves stand 12.3 to 21.8 ps apart.

Top, 1,197 cells (619 at the clock tree, 382 on the global routes, 196
on the extracted routes), 90.5 um2:

===========================  =====  ==========  =====================  ==============
Class                        Cells  Area (um2)  Worst without (ps)     Meet 0 without
===========================  =====  ==========  =====================  ==============
Into the SRAMs               399    32.1        -53.7                  26
Scan hop between leaves      315    22.3        -36.0                  146
Input stream (``in_*``)      178    14.1        -25.8                  15
Tile pin ``p2_*``            98     7.6         -7.7                   83
Tile pin ``scan_in*``        86     5.9         -19.2                  10
Functional, between leaves   47     3.7         -16.2                  22
Output stream (``out_*``)    37     2.2         +10.9                  37
Tile pin ``p1_*``            34     2.3         +8.2                   34
Other (2 classes)            3      0.2         -7.1                   1
All                          1,197  90.5        -53.7                  374
===========================  =====  ==========  =====================  ==============

615 of the top's cells are needed for 0 ps. The 374 on paths that meet 0
ps without them are the 7 ps margin on the extracted routes and the port
margins above (the 37 output cells).

Not checked
-----------

The slack without the cells is estimated by subtraction on each cell's
worst path alone, at the fast corner; the slow corner, which the repairs
also judged, adds 6 needed cells in the tile and none at the top. The
port margins of 25 ps and 8 ps were measured on one routed top. The SRAM
figures rest on their typical-only view with its 10% derate, and are
estimates.
