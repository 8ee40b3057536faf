Layout pictures
===============

The pictures are drawn by ``flow/top/picture.tcl`` from the stage's DEF,
with the supply nets and tracks hidden. The dark box in the middle of the
spine of the placement is the region that holds the row broadcast
registers.

========================  ==========================================  =======
Picture                   Stage                                       Commit
========================  ==========================================  =======
``cashel_sfu_place.png``  top after placement (``make top-place``)    2e2e127
``cashel_sfu_route.png``  top after routing (``make top-final``)      2e2e127
``sfu_tile_route.png``    tile after routing (``make tile-final``)    0c7bab3
========================  ==========================================  =======
