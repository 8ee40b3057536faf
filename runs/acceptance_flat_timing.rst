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
layouts of commit 0c7bab3 (top) and 16f9b63 (tile), the last pair that
passed sign-off, with the flat timing scripts extended to report each
tile. These inputs were timed:

.. code-block:: text

   85f36bfb60d1 cashel_sfu.v
   6f7dc18619ee cashel_sfu.spef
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

Figures are setup at SS and hold at FF in the functional mode, in ps. In
the shift mode every setup slack is 8,824 ps larger because the period is
10 ns, and every hold slack and pin arrival is the same.

Row broadcast:

=======  ========  =======  ======  =======  =======  ======
Tile     Setup SS  Pin SS   Margin  Hold FF  Pin FF   Margin
=======  ========  =======  ======  =======  =======  ======
u_tile0  +768.6    265.2    334.8   +42.9    37.1     17.1
u_tile1  +628.2    410.9    189.1   +86.5    79.3     59.3
u_tile2  +530.4    514.7    85.3    +141.4   131.0    111.0
u_tile3  +457.1    584.2    15.8    +159.4   147.5    127.5
u_tile4  +763.5    273.7    326.3   +45.5    39.4     19.4
u_tile5  +630.0    408.9    191.1   +88.1    80.4     60.4
u_tile6  +520.2    524.5    75.5    +140.0   129.7    109.7
u_tile7  +455.2    586.1    13.9    +159.8   147.9    127.9
=======  ========  =======  ======  =======  =======  ======

``advance``:

=======  ========  =======  ======  =======  =======  ======
Level    Setup SS  Pin SS   Margin  Hold FF  Pin FF   Margin
=======  ========  =======  ======  =======  =======  ======
u_tile0  +404.6    418.1    181.9   +228.2   191.2    171.2
u_tile1  +478.8    342.1    257.9   +190.4   152.6    132.6
u_tile2  +561.5    260.6    339.4   +147.8   110.3    90.3
u_tile3  +584.9    243.6    356.4   +140.2   104.4    84.4
u_tile4  +403.2    419.6    180.4   +229.6   192.5    172.5
u_tile5  +477.7    343.1    256.9   +191.2   153.4    133.4
u_tile6  +559.9    262.3    337.7   +149.4   111.8    91.8
u_tile7  +583.1    245.4    354.6   +141.9   105.9    85.9
top      +177.9                     +37.6
=======  ========  =======  ======  =======  =======  ======

Every path of both classes met timing in both modes at both corners, and
every tile pin was reached within the tile's input delays. The whole
design, timed flat in the same sessions, gave +32.8 ps of setup (SS) and
+7.2 ps of hold (FF) on paths outside these classes.

Worst tiles
-----------

The worst slack at a tile end is ``advance`` setup into ``u_tile4``
(+403.2 ps). The least budget left is on the row broadcast into
``u_tile7``, where the pin is reached 13.9 ps before the tile's 600 ps
input delay runs out, and ``u_tile3`` is close behind at 15.8 ps.

The row register is placed at the west end of the logic area (x 49 to
61 um), beside ``u_tile0``, so ``u_tile3`` and ``u_tile7`` are the farthest
tiles, about 160 um east along the spine. Their slack is set by the top's
repeater chain along the spine. The register's QN output and four cells,
each driving 25 to 42 fF with slews of 115 to 172 ps, take 579 ps from the
register's clock pin to the tile pin. The tile's share is 46 ps to the
register and 27 ps of setup. In this report the launching register is
clocked 34 ps after the capturing one, because it sits behind the row
register's own clock gate. The path has 455 ps of slack, so the repair had no reason to
size these cells up, but they use 586 of the tile's 600 ps:

.. code-block:: text

     2   11.1  114.8  112.5  467.2 v u_row_register.tile_row_scale_y[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   28.6  168.9  101.5  568.6 ^ _6141_/Y (INVx2_ASAP7_75t_SL)
     3   26.3  171.5  111.4  680.0 ^ load_slew16279/Y (BUFx2_ASAP7_75t_L)
     3   41.9  150.9   94.8  774.9 ^ rebuffer17499/Y (BUFx4_ASAP7_75t_L)
     2   25.2  115.7  142.0  916.8 ^ rebuffer17500/Y (BUFx3_ASAP7_75t_L)
     1    3.1   27.1   61.3  978.1 ^ u_tile7/input192/Y (BUFx2_ASAP7_75t_L)
                27.4    1.5  979.6 ^ u_tile7/u_pass2.u_scale.scale_y_s7[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           455.2   slack (MET)

The ``advance`` register is placed at the north-east corner of the logic
(214, 178 um), above ``u_tile3``, so the west tiles ``u_tile0`` and
``u_tile4`` are the farthest. The wire runs about 80 um south to the spine and
120 um west, and it reaches ``u_tile4`` 419.6 ps after that tile's mean
clock. Inside the tile, an inverter with a fanout of 17 and a NOR2 take the
enable to the stage gate with 81 ps of slew, and the gate's setup is
94.6 ps. The gate is clocked about 80 ps ahead of the tile's mean register
clock, more than the 60 ps that the tile's budget assumed:

.. code-block:: text

    14   25.3   97.7   76.5  763.2 ^ rebuffer19337/Y (BUFx3_ASAP7_75t_SL)
     5    5.6   39.7   54.8  818.0 ^ u_tile4/input1/Y (BUFx2_ASAP7_75t_L)
    17   26.6   69.0   35.9  853.8 v u_tile4/_1773_/Y (INVx4_ASAP7_75t_L)
     3    5.6   81.0   54.6  908.4 ^ u_tile4/u_pass1._0711_/Y (NOR2x1_ASAP7_75t_L)
                81.1    2.1  910.5 ^ u_tile4/u_pass1.g_stage[5].u_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_L)
                     -94.6 1313.7   library setup time
                           403.2   slack (MET)

The least ``advance`` slack of all is in the top's own logic (+177.9 ps at
``u_in_fifo.owed[0]``). Twelve buffers and inverters (368 ps) carry
``advance`` to the input FIFO's credit logic, and ten logic cells (451 ps)
end at the owed count. Hold is least at the nearest tiles. The row
broadcast reaches ``u_tile0`` 37.1 ps after its mean clock at FF, 17.1 ps
above the 20 ps minimum, and the path keeps +42.9 ps with the tile's hold
buffer. ``advance`` hold is +140.2 ps at ``u_tile3`` and +37.6 ps in the
top, at ``u_row_register.stage_use_gamma[4]`` behind three cells.

Changes to the check
--------------------

The check used to time ``advance`` to the tiles' gate enables alone and
gave one worst path per class. It now also times the top's own ends of
``advance``, and for every tile it reports the worst setup and hold, the
arrival at the pins against the tile's input delays, and the worst path's
report. A pin that is reached outside those input delays counts as a
miss, like a negative slack.

=========================  =======================  ===================================
Figure                     Before                   After
=========================  =======================  ===================================
``advance`` ends           208 tile gate enables    208 tile gate enables, 628 top ends
``advance`` setup, SS      +403.2 (``u_tile4``)     +177.9 (top), +403.2 (``u_tile4``)
``advance`` hold, FF       +140.2 (``u_tile3``)     +37.6 (top), +140.2 (``u_tile3``)
Per tile                   not reported             slack, pin arrival, path report
=========================  =======================  ===================================

Seen failing
------------

- ``make flat-timing-break``, without the SPEF of ``u_tile7``, stopped on
  15,742 driven nets without parasitics, as before.
- A top netlist with the ``advance`` pin of ``u_tile5`` left open stopped
  with ``no advance setup path ends in u_tile5``.
- The pin arrival check was reached on the same netlist only with the path
  groups taken out of a copy of the script, because the path groups stop
  first. It gave ``u_tile5/advance has no arrival_max_rise``. Its first
  version passed the pin's arrival of ``-inf``, which Tcl takes as a
  number, so it now requires a finite time.
- The summary failed to read the run with one session's path report
  removed. With the tile's row input delay cut to 580 ps, it gave four
  misses: ``u_tile3`` at 584.2 ps and ``u_tile7`` at 586.1 ps, at SS in
  both modes. ``tests/test_flat_summary.py`` covers these and other broken
  inputs.

Not checked
-----------

- The run counts the gate enables on ``advance`` in every tile against
  ``u_tile0``, but does not trace that every pipeline register of a tile
  is behind one of those gates.
- The SRAMs have a typical view only. Slacks at their pins carry an extra
  10% derate and are estimates. No worst figure above is at an SRAM.
- The TT corner was not timed.
- These figures belong to the layouts named above, not to the final
  floorplan. On a longer spine route the row broadcast will overrun the
  tile's budget before its slack goes negative.
