Layout pictures
===============

The pictures are drawn by ``flow/top/picture.tcl`` from the stage's DEF,
with the supply nets and tracks hidden (``make pictures`` for the routed
levels). The dark box in the middle of the spine of the placement is the
region that holds the row broadcast registers. The README shows the small
copy of the routed top.

==============================  ==============================================  ==========  =======
Picture                         Stage                                           um a pixel  Commit
==============================  ==============================================  ==========  =======
``cashel_sfu_place.png``        top after placement (``make top-place``)        0.25        cd33526
``cashel_sfu_route.png``        top after routing (``make top-final``)          0.25        cd33526
``cashel_sfu_route_small.png``  the same, small                                 0.6         cd33526
``sfu_tile_route.png``          tile after routing (``make tile-final``)        0.15        cd33526
==============================  ==============================================  ==========  =======
