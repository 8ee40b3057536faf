Layout pictures
========================  ==========================================  =======
Picture                   Stage                                       Commit
========================  ==========================================  =======
``cashel_sfu_place.png``  top after placement (``make top-flow``)     e6bf6e8
``sfu_tile_route.png``    tile after detailed routing                 e6bf6e8
========================  ==========================================  =======
