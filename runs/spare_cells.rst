Spare cells in the 900 MHz grade
================================

The spare groups were laid into the grade's tile and top in a working
tree of da47d33 with the flow changes that 5c3accb commits, and then with
those of 28a6cc2. Each trial below is one layout of the grade from
synthesis, with ``make grade-tile grade-top`` in a build folder of its own,
and the spare check (``scripts/check_spares.py``) on its routed DEFs.

Tile
----

The 4 x 6 grid went in at the first attempt. The floorplan counted the
24 groups' 39.7 um2 with the netlist's 2,108.4 um2 and held the core at
61.5%, inside the 65% stop. Detailed placement read 63.7% against release
1.3's 62.6%, and the routed tile 65.6% with taps, 13,528 cells. Every
spare came through stitching, the clock tree, routing and the leakage
recovery fixed, on its ties and unresized. The spare check passed all
eleven items, with 342 spares, 1.76% of the other cells' 2,250.8 um2 and a
reach of 11.98 um. Two builds of the tile from the same files gave the
same routed DEF (SHA-256 e8901a2a58f2).

The stage reports' check for unclocked registers stopped the first run at
global placement::

  report_stage: place_global has untimed ends: Warning: There are 24 unclocked register/latch pins.

The 24 pins were the spare flops' tied clocks. The check now drops a
warning when every pin that it lists is a spare's, and still fails on any
other pin (flow log check cases ``flow_spare_clocks.txt`` and
``flow_unclocked.txt``).

Top
---

================  ======================================  ======  ==========  ============  =====================
Trial             Placement of the groups                 Groups  Placed      Routed reach  Result
                                                                  util.
================  ======================================  ======  ==========  ============  =====================
``spares_top_1``  k-means by region after global          48      59.1%       28.66 um      reach and utilization
                  placement, 36 by area, 12 added at the                                    both missed
                  worst cell
``spares_top_2``  furthest cell first, after the          36      58.97%      not routed    utilization 0.03
                  legalization ahead of repair, 22 um                                       points from the limit
``spares_top_3``  furthest cell first, each group         36      58.88%      24.29 um      spare check PASS;
                  centred on its cells, 24 um, then by                                      flat hold -1.9 ps
                  region area
``spares_top_4``  as ``spares_top_3``, outputs held 40    36      58.88%      24.29 um      flat timing PASS
                  ps inside their hold budget
================  ======================================  ======  ==========  ============  =====================

The first trial shared 36 groups among the regions by cell area and
placed them in each region by weighted k-means, right after global
placement. k-means puts groups where cells are dense and leaves the long
row strips thin: north got 5 and south 4 groups over 270 um. The reach
was then measured from cells that the global placer had left over the
tiles, up to 62.6 um from any group, so 12 groups were added for cells
that legalization then moved anyway. With 48 groups (79.4 um2) the placed
utilization was 59.1%, over the floorplan check's 59%, and one clock
buffer beside ``u_gamma`` still stood 28.66 um from a group.

The groups now go in after the legalization ahead of repair, where every
cell has its place, and are spread by reach first: the cell furthest from
every group gets the next one. Without centring (``spares_top_2``) this
took all 36 groups for a design reach of 22 um and left no room for the
region shares. Centring each free group on the cells nearest to it after
every addition (``spares_top_3``) brought every cell within 24 um with 27
groups, 6 of them at the control units, and the other 9 went to the
regions whose share of groups fell furthest below their share of the cell
area. The placement log gives each unit's median and its group::

  spares: register file, 915 cells, median (117.40, 182.12) um, group g00 0.14 um away
  spares: feeder, 1455 cells, median (48.06, 98.14) um, group g01 0.13 um away
  spares: Newton unit, 859 cells, median (45.63, 73.31) um, group g05 1.00 um away
  spares: 27 groups bring every cell within 24.0 um
  spares: 36 groups stand, utilization 58.88% against 58.9%

The feeder's mean place fell on ``u_tile0``, because its cells spread
along the spine, and its group then stood 14.6 um away. The median stands
among the cells, so every control group is within 1 um of it.

The top's synthesized netlist is drawn from the tile's timing view, and
the tile's view changed with its spares: 20,042 cells against release
1.3's 19,855. Without spares the top placed at 58.57%, against 58.4% in
release 1.3, which leaves 0.33 points for the spares under the 58.9%
limit. The 36 groups take 0.31.

In ``spares_top_3`` flat timing missed hold at FF on the outputs::

  flat-timing: MISS FF func: Hold WNS (ps) is -1.9
  flat-timing: MISS FF func: Hold TNS (ps) is -18.3

The worst was ``out_data[12]``, from ``u_collector.out_data[12]`` through
an inverter and the port buffer, against the clock of a tile register
at 226.1 ps, which flat timing takes as its reference at FF. The flow
repairs the outputs 25 ps inside their budget, and this layout's clock
tree put the tiles' registers later than that allows. The grade now
repairs its outputs 40 ps inside (``TOP_OUTPUT_HOLD_MARGIN``), and the
eco stage of ``spares_top_4``, run again on the same routed top, cleared
every output:

==================================  ================  ================
Flat timing, grade top              ``spares_top_3``  ``spares_top_4``
==================================  ================  ================
Setup WNS at SS                     +20.6 ps          +20.6 ps
Hold WNS at FF                      -1.9 ps           +4.2 ps
Hold TNS at FF                      -18.3 ps          0
Hold inside the tiles at FF         +4.2 ps           +4.2 ps
==================================  ================  ================

Sign-off of the trial levels in the working tree (``spares_tile`` and
``spares_top_3``) passed every check that could run there. ``frozen``,
``levels`` and ``record`` failed because the tree held no release 1.2
levels, no tile run beside the top's and the recorded figures of release
1.3. Setup read +27.5 ps in the tile and +32.7 ps at the top, hold +3.6 ps
and +3.0 ps, and ``structure`` and ``equiv`` passed with the spares in
both netlists, so no entry for them was needed in either configuration.

Release 1.3 stays buildable: ``make grade-top`` on a clean checkout of
b71bbdc gave its routed DEFs again, SHA-256 3fb42221042c (tile) and
1f1aa771370c (top), as its release record gives them.
