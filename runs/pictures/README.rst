Layout pictures
===============

The pictures are drawn by ``flow/top/picture.tcl`` from the stage's DEF,
with the supply nets and tracks hidden.

========================  ==========================================  =======
Picture                   Stage                                       Commit
========================  ==========================================  =======
``cashel_sfu_place.png``  top after placement (``make top-flow``)     e6bf6e8
``cashel_sfu_route.png``  top after routing (``make top-final``)      5e7f978
``sfu_tile_route.png``    tile after routing (``make tile-final``)    0c7bab3
========================  ==========================================  =======
