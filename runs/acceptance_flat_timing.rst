Flat timing of the row broadcast and the stall enable
=====================================================

The row broadcast (``row_max``, ``row_offset``, ``row_scale_y`` and
``row_scale_exp``) and ``advance`` each leave one top register and must
reach all eight tiles in the same cycle. Each tile was closed on its own
with a 600 ps input delay on these pins for setup and 20 ps for hold, taken
from the mean clock arrival at its registers. Only the two levels timed
together show whether the paths close and whether the top kept to that
budget.

This record comes from ``make flat-timing`` on the routed and extracted
layouts built by ``make signoff`` on a clean checkout of 5e7f978 (top
outline of 44acff5, tile unchanged since 16f9b63), the pair that the sign-off
runs of the same checkout judged. These inputs were timed:

.. code-block:: text

   5e93d00d893b cashel_sfu.v
   0c30d1368fb7 cashel_sfu.spef
   3dc53bc679f1 sfu_tile.v
   a1d557f74226 sfu_tile.spef
   40a9b8ca9747 constraints/cashel_sfu.func.sdc
   cdef95c6bd2f constraints/cashel_sfu.shift.sdc
   64123421a619 constraints/sfu_tile.sdc

Each of the four sessions (SS and FF, func and shift) reads both netlists,
the top's SPEF, and the tile's SPEF once for each of the eight copies. It
then applies the top's constraints for the mode, which give propagated
clocks, 5% derates on cell and net delays, and 35 ps of setup and 8 ps of
hold uncertainty. A session took 4 to 5 s after the tool had started, and
the whole target took about 20 s.

Paths and budgets
-----------------

The row broadcast is timed from every register of ``u_row_register``
through the tile's 83 row pins to the first register behind them, which
gives 83 ends in each tile.

``advance`` is timed from ``u_advance.advance`` to every register data pin
and clock gate enable that it reaches. In each tile these are 26 gate
enables: the stage gates of both passes, the accumulator gates, and the
control and partial-result gates. ``advance`` reaches no tile register
directly, only through these gates. The 32 coefficient segment gates of a
tile do not take ``advance``, because the loader writes the copy in any
cycle. In the top it reaches 628 ends, made up of registers, clock gates
and SRAM inputs.

The pin arrival in the tables is the latest arrival at any of the tile's
pins of the class (SS) or the earliest (FF), less the mean clock arrival
at that tile's registers. Each register's clock arrival is taken midway
between its early and late arrival, which is the same reference that the
tile's input delays use. The margin is what is left of the 600 ps, or what
is above the 20 ps.

Results
-------

Figures are setup at SS and hold at FF, in ps. Shift mode gives the same
hold and pin arrivals, and about 8,800 ps more setup at its 10 ns period.

Row broadcast, 83 ends a tile, functional mode:

=========  ========  ============  =========  ========  ==========
Tile       Setup SS  Pin SS, 600   Hold FF    Pin FF    Margin FF
=========  ========  ============  =========  ========  ==========
u_tile0    +694.4    342.9         +51.3      47.1      27.1
u_tile1    +614.1    414.3         +87.1      78.5      58.5
u_tile2    +507.5    523.2         +131.8     120.0     100.0
u_tile3    +424.8    616.6 (miss)  +148.6     133.7     113.7
u_tile4    +695.6    341.7         +49.0      45.2      25.2
u_tile5    +615.3    413.1         +86.5      78.0      58.0
u_tile6    +513.4    517.3         +129.6     118.1     98.1
u_tile7    +427.4    614.4 (miss)  +148.3     133.4     113.4
=========  ========  ============  =========  ========  ==========

``advance``, 26 gate enables a tile and 628 ends in the top:

=========  ========  ===========  =========  ========
Level      Setup SS  Pin SS, 600  Hold FF    Pin FF
=========  ========  ===========  =========  ========
u_tile0    +313.3    508.8        +262.5     223.6
u_tile1    +384.7    438.4        +227.6     188.4
u_tile2    +408.1    416.8        +207.8     170.7
u_tile3    +323.8    498.2        +242.3     204.2
u_tile4    +313.0    509.0        +262.8     223.8
u_tile5    +383.9    439.1        +228.2     189.0
u_tile6    +410.6    414.2        +205.3     168.3
u_tile7    +318.9    503.1        +246.7     208.5
top        +188.9                 +42.6
=========  ========  ===========  =========  ========

Every path of both classes meets setup and hold in both modes. The worst
tile end is ``advance`` into u_tile4 (+313.0 ps), whose enable reaches
``u_pass1.g_stage[5].u_gate`` through the top's spine buffers and the
tile's input buffer. The worst ``advance`` end overall is in the top,
``u_scalar.u_moments.u_capture_gate`` (+188.9 ps). The worst row broadcast
end is ``u_tile3/u_pass2.u_scale.scale_y_s7[13]`` (+424.8 ps).

The row broadcast misses the budget between the levels at the east end:
``row_scale_y`` reaches u_tile3 at 616.6 ps and u_tile7 at 614.4 ps, 14 to
17 ps after the 600 ps that the tile was closed to, although those ends
keep +425 ps of flat slack. The narrower die did not shorten the run from
the row register, which the placer keeps at the west of the spine next to
the scalar unit, to the east tiles, and the top's repair sees only the
tile's timing view, which has ample slack on those pins. The miss stands
in ``tb/pending``. The fixes are a placement bound for the row register at
the middle of the spine, as the plan has it, or an output budget on the
row bus in the top's constraints.

Path excerpt, worst row broadcast setup (SS, func):

.. code-block:: text

   Startpoint: u_row_register.tile_row_scale_y[13]$_DFF_P_
   Endpoint: u_tile3/u_pass2.u_scale.scale_y_s7[13]$_DFF_P_
   slack (MET) 424.8

Not run: the TT corner, and a check that every tile pipeline register is
behind one of the 26 gates that take ``advance``.

Release 1.0.1
-------------

The tables above are those of release 1.0. On the layouts of 2e2e127 the
row broadcast reaches every tile within its budget, by 415.1 ps at SS
(``u_tile7``) and no earlier than 43.8 ps at FF, and ``advance`` by
347.6 ps and no earlier than 35.8 ps. The row budget record gives the
figures by tile, and ``flat_timing_1_0_1`` passed in ``make signoff``.

Release 1.1
-----------

On the layouts of cd33526 (``flat_timing_1_1``) the row broadcast reaches
every tile by 476.8 ps at SS (``u_tile3``) and no earlier than 34.9 ps at
FF (``u_tile5``), and ``advance`` by 494.8 ps (``u_tile0``) and no earlier
than 35.4 ps (``u_tile3``), all inside the tile's 600 ps and 20 ps. The
worst ends keep +556.3 ps of setup and +28.2 ps of hold for the row
broadcast and +68.6 ps and +39.5 ps for ``advance``. The pins are reached
later than in 1.0.1, because the threshold recovery after routing gave
slack back up to the budgets.
