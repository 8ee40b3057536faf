Top back end and the layer budget
=================================

With the tile's abstract blocking M1 to M6, the top's global route trial
left 24% of the die over capacity (``top_groute``). The tile now routes its
signals on M2 to M5 and keeps only its VDD and VSS straps on M6, and its
abstract leaves M6 open between the straps. The top routes east-west nets
there and crosses the tiles north to south on M7. While the tile routes,
its M5 tracks in the strip along the pin edge are blocked except the pins'
own, so no tile wire lies where a top wire must reach a pin. The tile
still closes (+39.1 ps setup, +13.7 ps hold at its final stage, no router
violation, no signal on M6).

=====================  ===============  =============================
Figure                 Before           After (``top_groute_m6``)
=====================  ===============  =============================
West mouth             577 nets         449 nets, 111 of them on M6
East mouth             537 nets         227 nets
Overflow               24% of the die   1,447 edges over the adjusted
                                        capacity, none short of tracks
=====================  ===============  =============================

The top's M6 straps were kept off the tiles after they gave 2,332 via
cut-spacing markers over them, and the router's crosstalk cures were
turned off at placement after they added 50,845 buffers at global route,
which no limit asks for.

The clock runs from the west edge on a hand-built trunk to the middle of
the spine, and an equal-length tree feeds the eight tile clock pins. The
trunk is balanced against the tile pins' arrival plus the tile's own
insertion delay (about 139 ps at SS, from its slow view), so the mean
arrival is 317.1 ps at the tiles' registers and 321.5 ps at the top's. The
SRAM clock pins are taken off before the tree and get their own leaf
buffers. Setup at global route was -136.6 ps before repair and -1.1 ps
after. After detailed routing and extraction the flow read +32.8 ps setup
and +9.0 ps hold. About 3,500 hold buffers, most on scan paths, use the
HB delay cells, which are freed for hold repair alone.

The top's 14 chains are stitched by place: 13 on ``clk`` of 400 or 401
flops and one on ``clk_cfg`` of 252. None ends on a synchronizer's first
stage. ``make top-scan`` shifted patterns through all 142 chains of the
routed top with its eight tiles, and every chain passed.

The sign-off run of the routed top passed every timing, layout and deck
check:

=====================  =============================================
Figure                 Value (``top_signoff``)
=====================  =============================================
Setup WNS, func        SS +45.8 ps, TT +349 ps, FF +468 ps
Setup WNS, shift       SS +814 ps
Hold WNS               SS +27.9 ps, TT +15.8 ps, FF +9.1 ps
Clock skew             46.2 ps at the top's registers
Insertion delay        325 ps at SS, 197 ps at FF
Port skew              29.2 ps (limit 58.8 ps)
Static IR drop         1.72% on VSS, 1.09% on VDD (limit 2%)
Power                  17.1 mW, 14.5 mW of it the SRAM macros
Cells                  20,014 logic cells (limit 30,000), 29,209 placed
SLVT share             16.6%
DRC, LVS, routing      pass, 0 router violations, no open or short
=====================  =============================================

It failed only ``levels``, because no tile run had yet judged the tile's
new GDS, and ``record``. Both levels were then built and signed off again
in one clean checkout, the tile first: the tile ended SIGNOFF PASS, and
the top, whose ``levels`` check found that run on the same GDS, ended
SIGNOFF PASS with the same slacks (``top_signoff_pass``). Its power counts
each tile copy with its own run, 23.9 mW in all.

The flat timing of both levels together (``make flat-timing`` on the same
files) met setup and hold at SS and FF in both modes: setup +32.8 ps at SS
and hold +7.2 ps at FF. The row broadcast has +455.2 ps of setup and
+42.9 ps of hold, ``advance`` +403.2 ps and +140.2 ps, and the spread of
the clock arrival over every register and SRAM clock pin of both levels is
59.7 ps at SS and 43.2 ps at FF (105.1 ps at SS if the 5% derates are
taken on both sides).

Margins are thin in two places. Hold at FF is +9.1 ps at the top, and the
top's 29,209 placed cells leave little room under the 30,000-cell ceiling
on logic cells, which counts 20,014 of them now.
