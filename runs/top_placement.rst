Top placement and the spine
===========================

The first top placements used a stand-in tile abstract of the planned size
(62 by 100 um). With the reduction, Newton unit and row registers held at
the middle of the spine, 14% of the die asked for more than detailed
routing could fill and global route ended at -1,465 ps. Soft blockages
over the spine's lane sections gave -502 ps after repair. Both ideas were
dropped, and the placer was left free in the spine.

On the tile's own views (routed tile, one timing view per corner), the
worst paths ran from the tiles' part results into the first level of the
reduction tree (-1,121 ps), because the tiles stand up to two tile widths
from the tree and the first level compared, shifted and added in the same
cycle. The reduction now captures the eight lanes' results first, which
costs one cycle of latency (49 of 64). Three flow changes then closed the
placement:

- a 20 um logic area between the west macros and the tiles, where the
  placer puts the scalar unit beside the coefficient store that it reads,
  with the register file, feeder and replay (-186 ps without it);
- setup repair at placement;
- no early cell resizing in global placement, which otherwise took the top
  to 31,900 cells and -175 ps.

==========================================  ===========  ===========
Path (``top_place``)                        Slack        At tile pin
==========================================  ===========  ===========
Tile ``part_*`` to the reduction capture    +692.8 ps
Feeder descriptor to the reduction          +895.0 ps
Row broadcast, ``u_row_register`` to tile   +685.1 ps    389.4 ps
``advance`` to tile 7                       +490.4 ps    356.4 ps
Worst path of the top                       +56.2 ps
==========================================  ===========  ===========

A flat estimate adds each top arrival at the tile pin to the tile's own
path from that pin (the tile's input budget is 600 ps). With the routed
tile's paths, the row broadcast keeps +637 ps and ``advance`` +469 ps.

The global route trial does not close. The routed tile's abstract blocks
M1 to M6, so every east-west net of the top runs in the 11.88 um spine,
which has 741 horizontal tracks (M2 307, M4 248, M6 186), about 555 after
the router's adjustment::

    groute: west mouth: 577 nets cross it (M2 231, M3 46, M4 231, M5 24, M6 148, M7 15)
    groute: east mouth: 537 nets cross it (M2 239, M3 62, M4 187, M5 9, M6 137, M7 18)
    groute: congested gcell edges by region: spine 6802, west 10, east 3, tiles 4148
    worst slack max -116.7

Both mouths carry more than the plan's budget of 420 nets. A trial with M6
left open over the tiles brought them to 479 and 303 nets and left no gcell
edge short of tracks. The layer budget was changed to that (design review
DR-15): tile signals on M2 to M5, the tile's M6 supply straps kept, and the
top's east-west nets on M6 between them. That run is not in this table
yet.

Utilization follows the architecture's definitions: the top's own cells
and SRAMs over the core less the tile outlines are 50.8% placed (48.1% at
the floorplan, against 54%), and the tile is 62.2% placed (60% at the
floorplan). The top is 24,170 placed cells, 20.5% of them SLVT, against
the 15,000 planned: the reduction and scalar unit alone are about 11,000
cells, and every flop maps to a DFFHQN with an inverter.
