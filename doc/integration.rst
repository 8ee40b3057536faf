Integration notes
=================

Cashel-SFU is delivered as one hard block, ``cashel_sfu``, which holds
eight copies of the hardened lane tile ``sfu_tile``, five 256x128 SRAMs
(three row buffers and the gamma and beta stores) and one 128x64
coefficient store. You place it as a single macro with its long side west
to east. The input stream and ``clk`` enter at the west edge, the output
stream leaves at the east edge, and the register port, ``clk_cfg``, the
resets and scan use the north edge. Its size is given in the
specification's floorplan table, and exactly in its abstract. What is seen
at the ports is specified in *Interface*. This guide tells you how to use
the hand-off views to place, power, clock and time the block in your chip.

Figures come from the runs named beside them in the table of runs (*Runs*),
on the layouts of commit 0c7bab3, whose tile layout is that of 16f9b63.
Figures that are measured on a layout carry the mark [#layout]_.

Hand-off views
--------------

``make handoff`` builds both levels from the checkout where they are not
yet built and writes their views to ``build/handoff/``, one folder a level.
``build/handoff/manifest.txt`` lists every file with its corner or mode,
its size and checksum, the commit of the checkout and the layout folders
that the views came from. The views are never committed. To hand off
layouts that were kept elsewhere rather than build them, name their
folders:

.. code-block:: sh

   make handoff HANDOFF_TOP=build/snapshot/cashel_sfu HANDOFF_TILE=build/snapshot/sfu_tile

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (NAME is ``cashel_sfu`` or ``sfu_tile``)
     - Content
   * - ``NAME.gds``
     - Layout. The top's layout contains the tile's, and the SRAM cells in
       it are empty.
   * - ``NAME.lef``
     - Abstract with the size, the signal and supply pins and the
       blockages
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing model of the functional mode at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``NAME.v``
     - Routed netlist, without taps and fillers
   * - ``NAME.spef``
     - Extracted parasitics of the level's own nets, for every corner
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - Constraints of the functional mode and of the scan shift mode
   * - ``NAME_scan_chains.txt``
     - Order of the flops on every scan chain

Each timing model is written in a session that holds its corner alone, so
that no corner borrows another's clock-to-output. It is written from the
functional constraints without their ``set_driving_cell`` lines, so an arc
from an input starts at the pin and your own timing counts your driver.
The top's model of a corner is built on the tile's model of the same
corner.

The kit has one set of extraction rules, so each level has one SPEF, which
you read at every corner. The top's SPEF holds the top's nets only. To time
the block flat, read the top's netlist and SPEF and the tile's netlist, and
read the tile's SPEF once for each of the instances ``u_tile0`` to
``u_tile7``.

The SDC files are the project's constraints of each mode, written on the
routed layout. Each port budget counts from the mean clock arrival at the
block's registers, so every ``set_input_delay`` and ``set_output_delay``
names the register clock pin nearest that mean as its ``-reference_pin``.
Read with the netlist and the SPEF, they give the same slacks as the
project's own constraints.

The top's netlist instantiates ``sfu_tile``, ``fakeram_256x128`` and
``fakeram7_128x64`` without defining them. Read the tile's netlist beside
it, and take the SRAMs' abstracts and timing views from the ASAP7 platform
of the OpenROAD flow scripts.

Release 1.2
-----------

Release 1.2 adds RMS normalization, which you select with ``MODE`` = 3
(*Interface*, section Register port). ``MODE`` bit 1 is new, and with it
at 0 every output is bit-identical to release 1.1. The ports, their pins,
the port budgets of both modes, the throughput and the latency are those
of release 1.1, and so are the tile's layout, abstract, timing models,
netlist and parasitics.

The top is release 1.1's routed top changed by a scripted ECO that keeps
its placement, clock tree, pins and outline. Its hand-off views (layout,
abstract, timing models, netlist, parasitics, constraints and scan chain
records) are those of the ECO level, ``cashel_sfu_eco1``, so take the
top's views of one release together and never mix them with the other's.
The top's chains gain six flops, five on ``clk`` and one on ``clk_cfg``.
The number of chains and their limit of 450 flops stay as they are, but
the chain records of the two releases differ.

Software written for release 1.1 that sets ``MODE`` bit 1 together with
bit 0 gets layer normalization there and RMS normalization in release
1.2, so write ``MODE`` as 0 or 1 for the modes of release 1.1. ``ID``
reads the same in both releases. A write of 3 to ``MODE`` reads back 3 in
release 1.2 and 1 in release 1.1, which tells them apart. Release 1.1 is
built from commit 074d34d, and the figures in this guide were measured on
its layouts.

Speed grades
------------

Release 1.3 offers the block in two speed grades, 850 MHz (release 1.2,
``clk`` at 1.176 ns) and 900 MHz (``clk`` at 1.111 ns). The two grades
share the outline, pins, pin order, ports, supply pins and bump feed
points, so either one drops into the same slot of your floorplan and bump
map. Their function, registers, port budgets and throughput in cycles are
the same. The specification's section Speed grades gives the budgets and
the latency of the faster grade.

Each grade has its own hand-off views. Release 1.2's are built by ``make
handoff`` and ``make eco1-handoff``, with the top's views taken from the
ECO level as described above. The 900 MHz grade's are built by
``make grade-handoff`` into ``build/handoff/900mhz/``. The files are named ``sfu_tile`` and
``cashel_sfu`` in both grades, so keep each grade's views in its own
folder and never mix the views of two grades.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - 900 MHz grade, against release 1.2
   * - ``NAME.lef``
     - The same size, signal and supply pins and pin order
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Written at 1.111 ns on the grade's own layouts. The tile's models
       come from its constraints with the grade's budgets (566 ps, and
       377 ps on the lanes).
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - ``clk`` at 1.111 ns in functional mode, and a reset has at most
       1.111 ns from its pin to the synchronizers. The port budgets and
       the shift mode are unchanged.
   * - ``NAME.v``, ``NAME.spef``, ``NAME.gds``
     - A netlist, placement, clock tree and routing of its own, inside the
       same outline
   * - ``NAME_scan_chains.txt``
     - The chain records of the grade's own layout
   * - Power on the bench workload, typical corner
     - 33.0 mW, against 31.9 mW at 850 MHz

Your ``clk`` must run at the period of the grade that you place. The
grade's timing models carry its own insertion delay, so time your clock
tree's lead on the block's ``clk`` pin (section Clocks) with the views of
that grade.

Spare cells
-----------

Release 1.4 adds spare cells to both levels of the 900 MHz grade, for
changes in metal alone after the base layers are made. Each level holds
groups of unconnected gates, a scan flop and, in every fourth group, a
clock gate, with their inputs on the group's own tie cells and their
outputs open (specification, section Spare cells). The spares are part of
every view of the grade: the netlist, DEF, SPEF, LEF and GDS. They draw
only leakage, and the power figures of the grade count it. The 850 MHz
grade has no spares.

``make grade-handoff`` writes a spare map beside each level's views,
``build/handoff/900mhz/sfu_tile/sfu_tile_spare_map.txt`` and
``build/handoff/900mhz/cashel_sfu/cashel_sfu_spare_map.txt``. Each line
gives a spare's instance, library cell, group, and placed lower-left corner
and orientation, as the spare check read them from the routed DEF. The
manifest lists both maps.

A metal-only change is meant to use them as follows:

- Find the group nearest the logic that the change touches in the map.
  Every standard cell has a group within 15 um in the tile and 25 um at
  the top.
- Rewire the inputs of the chosen cells from the tie net to the nets of
  the fix, and connect their outputs, in metal alone. Leave every cell
  that the fix does not use on its tie.
- Connect a spare flop's ``CLK`` to a nearby leaf of ``clk`` and leave its
  scan pins tied, so that it stays off the chains. Give a spare clock
  gate ``scan_en`` on ``SE``.
- Time the change again at both corners, in flat timing too, and check
  that its paths have the slack that a spare gate and its wires take,
  about 60 ps at SS. The specification gives this slack for every unit.
- A tile change reaches all eight tile instances, because the spares are
  in the tile's own layout.

The specification's section Using a spare in a metal change adds what the
first such change, ECO 2, showed about the database and the router.

Release 1.5
-----------

Release 1.5 is release 1.4 with ECO 2 on the top of the 900 MHz grade. Its
register file refuses a ``MODE`` write whose bits 1:0 are 2, the reserved
value, with ``cfg_error`` and without writing anything (*Interface*,
section Register port). The 850 MHz grade and the 900 MHz grade of
release 1.4 accept that write, read back 2 and normalize by softmax. Your
software should write only 0, 1 and 3 to ``MODE`` on every part, and then
sees no difference between them.

ECO 2 is made in metal alone with three spare gates of the group at the
register file. No cell is added, removed, moved or resized, and the ports,
pins, pin order, outline, supply pins, clock tree and chain records are
those of release 1.4's grade. The change is drawn on M2 to M4 with V1 to
V3, and M1 changes only by the enclosures of the new V1 vias on cell
pins, so the foundry makes seven new masks (M1, V1, M2, V2, M3, V3 and
M4) and keeps every other mask of release 1.4. The top keeps 438 of its
441 spare gates, flops and clock gates unused, and each of its 36 groups
keeps some, so every cell still has unused spares within 24.29 um.

``make eco2-handoff`` writes the views of release 1.5 into
``build/handoff/cashel_sfu_900mhz_eco2/``, under the names of the table
in section Hand-off views, with a spare map beside each level's views.
The top's views come from the ECO level, ``cashel_sfu_900mhz_eco2``, and
the tile's are those of release 1.4's grade tile, unchanged. Take the top's
views of one release together, as for release 1.2. The top's spare map
also gives, for each spare that the change uses, the pins that it took off
the ties.

``make eco2-mask-list`` writes
``cashel_sfu_900mhz_eco2_mask_list.txt`` into the same folder from the
level's sign-off. It names the masks that change, which are the layers
that the level's ``[frozen]`` table does not hold, beside the verdict of
sign-off's ``frozen`` check, which shows every held layer unchanged
against release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure, both levels timed flat
     - Release 1.4, 900 MHz grade
     - Release 1.5
   * - Setup at SS
     - +20.6 ps
     - +20.6 ps
   * - Hold at FF
     - +4.2 ps
     - +4.2 ps
   * - Insertion spread of ``clk`` at SS
     - 74.7 ps
     - 74.7 ps

The figures come from ``make grade-flat-timing`` and ``make
eco2-flat-timing`` in ``make signoff``.

Release 1.8
-----------

Release 1.8 lays out both parts' tops again, for new base masks, with
ECO 5 in their sources: ``cashel_sfu_eco5`` at 850 MHz and
``cashel_sfu_900mhz_eco5`` at 900 MHz, against the same tiles as release
1.7. Each top keeps its part's outline, ports, pins, pin order and bump
feed points, so it drops into the same slot of your floorplan. The ports
behave as release 1.7's do except in the input credits and the latency.

A gamma or beta row no longer holds back the input stream in any order
of rows. The block returns an input credit for every word taken, in
gamma, beta and data rows repeated and in rows for one store alone
between the data rows, such as gamma and RMS rows repeated, and your
upstream neighbour sees the credit loop of a data row. Every data row
leaves within 64 cycles of its last word, or of the previous data row's
last word out, short rows behind gamma or beta rows among them
(*Interface*, section Parts before release 1.8).

``make eco5-handoff`` writes the 850 MHz part's views into
``build/handoff/cashel_sfu_eco5/`` and ``make eco5-grade-handoff`` the
900 MHz grade's, with the spare maps, into
``build/handoff/cashel_sfu_900mhz_eco5/``, each beside its tile's
unchanged views. Take the top's views of one release together and time
your chip again with them.

Release 1.7
-----------

Release 1.7 lays out both parts' tops again, for new base masks, with
ECO 4 in their sources: ``cashel_sfu_eco4`` at 850 MHz and
``cashel_sfu_900mhz_eco4`` at 900 MHz, against the same tiles as release
1.6. Each top keeps its part's outline, ports, pins, pin order and bump
feed points, so it drops into the same slot of your floorplan. The ports
behave as release 1.6's do except in the input credits.

A gamma or beta row behind a layer-norm or RMS row no longer holds back
the input stream while that row is replayed. Where a row for the other
store or a softmax row comes between, as in gamma, beta and data rows
repeated, the block returns an input credit for every word taken, and
your upstream neighbour sees the credit loop of a data row. Where rows
for one store alone sit between data rows that read it, such as gamma
and RMS rows repeated, the block holds the first word of the next
layer-norm or RMS row at the head of its input FIFO for a few cycles,
about 9 for 2,048-element rows, and returns no credit meanwhile. Every
data row still leaves within 64 cycles of its last word, or of the
previous data row's last word out.

``make eco4-handoff`` writes the 850 MHz part's views into
``build/handoff/cashel_sfu_eco4/`` and ``make eco4-grade-handoff`` the
900 MHz grade's, with the spare maps, into
``build/handoff/cashel_sfu_900mhz_eco4/``, each beside its tile's
unchanged views. Take the top's views of one release together and time
your chip again with them, since each top has a netlist, placement,
clock tree and routing of its own.

Release 1.6
-----------

Release 1.6 lays out both parts' tops again, for new base masks, with
ECO 3 in their sources: ``cashel_sfu_eco3`` at 850 MHz and
``cashel_sfu_900mhz_eco3`` at 900 MHz. Their tiles are those of release
1.2 and of release 1.4's grade. Each top keeps its part's outline, ports,
pins, pin order and bump feed points, so it drops into the same slot of
your floorplan, and the 900 MHz grade's top still refuses a ``MODE``
write of 2 while the 850 MHz part accepts it. Parts on release 1.2's or
release 1.5's base layers stay as they are (*Interface*, section Parts
before release 1.7).

Three things at the ports differ from the parts before release 1.6:

- A gamma or beta row of 1 to 256 words leaves ``STATUS.length_error``
  clear.
- ``in_credit`` falls as soon as ``rst_n`` falls, and ``cfg_ack``,
  ``cfg_error`` and ``cfg_rdata`` as soon as ``rst_cfg_n`` falls, where
  the earlier parts held them to the next edge of their clock. These
  paths run from the reset synchronizers to the ports like that of
  ``out_valid``.
- A gamma or beta row behind a layer-norm or RMS row that still has to
  read its store waits at the head of the input FIFO, so the block
  returns no input credit for up to about 300 cycles while the earlier
  row is replayed. Your upstream neighbour sees this as a stall of the
  credit loop, and every data row still leaves within 64 cycles of its
  last word, or of the previous data row's last word out.

``make eco3-handoff`` writes the 850 MHz part's views into
``build/handoff/cashel_sfu_eco3/`` and ``make eco3-grade-handoff`` the
900 MHz grade's, with the spare maps, into
``build/handoff/cashel_sfu_900mhz_eco3/``, each beside its tile's
unchanged views. Each top has a netlist, placement, clock tree and routing
of its own, so its timing models and chain records differ from those of
the release before it. Take the top's views of one release together and
time your chip again with them: the clock-tree path of ``clk`` in the
Liberty views moves with the new trees.

Pins and layers
---------------

Every signal pin lies on the die edge. The abstract blocks M1 to M9 over
the whole die, except a strip along each edge with pins, as deep as the
pins (0.084 um on M4, 0.070 um on M7 [#layout]_), so your wires reach every
pin from outside. You cannot route over the block. M8 and M9 inside it
carry its supply mesh alone.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Layer
     - Pitch
     - Ports, in order
   * - West
     - M4
     - 0.192 um
     - From north to south: ``in_credit``, ``in_valid``, ``in_last``,
       ``in_type[1:0]``, the ``in_data`` lanes 0 to 3, ``clk``, lanes 4 to
       7. Each lane runs from its bit 15 to its bit 0, and ``clk`` stands
       at the height of the spine between the two tile rows.
   * - East
     - M4
     - 0.192 um
     - From north to south: ``out_credit``, ``out_valid``, ``out_last``,
       the ``out_data`` lanes 0 to 7, centred on the spine.
   * - North
     - M7
     - 0.256 um
     - Over the west region, from west to east: ``rst_n``, ``rst_cfg_n``,
       ``clk_cfg``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_error``, ``cfg_rdata``. Over each
       tile column, the ``scan_in`` and ``scan_out`` bits of its two
       tiles. Over the middle of the tiles, the top's own chains and
       ``scan_en``.

The lanes keep the same order on both edges, so the stream buses of your
upstream and downstream neighbours run straight into the block.

Power
-----

The block has one supply, VDD and VSS, and no power domain. Its supply
pins are the M9 straps of its mesh, 2 um wide and running the full height
of the core, two under each bump column. The bump columns stand 25 um
apart from x = 13.21 um, VSS first, so VSS has six columns and VDD five,
each rail on a 50 um pitch, and the rows of both rails stand at y = 18.15,
68.15, 118.15 and 168.15 um [#layout]_. Each rail has a 2 um M8 strap every
12.5 um, and the mesh reaches the tiles' M6 straps through M7 and the
SRAMs' M4 pins through M5.

Each 16 um pad of the bump map sits over the two straps of its column.
``make top-floorplan`` writes the feed points of that map, and
``signoff/cashel_sfu.supply.toml`` holds the same list for sign-off. Your
bump map over the block must be at least that dense, with every bump over
the straps of its rail.

The static IR-drop limit is 3% per rail for the block, shared as 0.5%
inside the tile and 2.5% at the top. It counts from the bumps down, so the
drop in your package comes on top of it and must fit the chip's own
budget. The top's analysis gives each 256x128 SRAM 4 mW and the 128x64
its Liberty power (2.42 mW), the specification's figures or more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, top
     - 0.78% on VDD, 0.62% on VSS, fed at the bumps [#layout]_
     - ``top_signoff_1_1``
   * - Static drop, tile
     - 0.07% [#layout]_
     - ``tile_signoff_1_1``
   * - Power on the bench workload, typical corner
     - 31.9 mW with the eight tiles (6.7 mW), of it 22.5 mW in the six
       SRAMs [#layout]_
     - ``top_signoff_1_1``

Clocks
------

``clk`` enters at the west edge at the height of the spine. A trunk takes
it to the middle of the spine, and from there an equal-length tree feeds
the clock pins of the eight tiles. The top's registers and the SRAMs are
balanced to the tiles' own insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Insertion delay of ``clk``
     - 327 ps at SS at the top's registers; 310 to 366 ps at SS and 182
       to 231 ps at FF over both levels [#layout]_
     - ``top_signoff_1_1``, ``flat_timing_1_1``
   * - Mean arrival at the registers, SS
     - 315.2 ps at the tiles', 325.8 ps at the top's, on the clock tree
       stage's estimate [#layout]_
     - ``make top-cts`` in ``make signoff``
   * - Skew within ``clk``, both levels flat
     - 56.3 ps at SS, 49.2 ps at FF, against 100 ps [#layout]_
     - ``flat_timing_1_1``
   * - Port skew
     - 21.3 ps, against 58.8 ps [#layout]_
     - ``top_signoff_1_1``

Because every port budget counts from the mean arrival at the block's
registers, your registers on the other side of a port must be clocked at
that time too. Your tree must therefore reach the block's ``clk`` pin about
one insertion delay ahead of the neighbours' registers. The timing models
carry the insertion delay as the minimum and maximum clock-tree path of
``clk``, so a chip timed with them sees it. With the netlists, time the
block with propagated clocks on its routed tree.

``clk_cfg`` enters at the north edge among the register port's pins. It
has its own tree, which is not balanced to ``clk``. The clocks are
asynchronous and every crossing between them is synchronized inside the
block, so you need not relate them.

Port budgets
------------

The constraints give each port a share of the clock period outside the
block, measured from the mean clock arrival at the block's registers. They
assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every
output drives 4 fF. Both modes use 35 ps of setup and 8 ps of hold
uncertainty and derate every cell and wire by 5% early and late. In shift
mode both clocks run at 10 ns, and the stream and register ports keep the
budgets below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Interface
     - Ports
     - Clock
     - Time outside the block
   * - West stream
     - ``in_valid``, ``in_type``, ``in_last``, ``in_data``
     - ``clk``
     - input delay 470 ps at most, 0 ps at least
   * - West stream
     - ``in_credit``
     - ``clk``
     - output delay 530 ps at most, 0 ps at least
   * - East stream
     - ``out_valid``, ``out_last``, ``out_data``
     - ``clk``
     - output delay 530 ps at most, 0 ps at least
   * - East stream
     - ``out_credit``
     - ``clk``
     - input delay 470 ps at most, 0 ps at least
   * - Register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - input delay 4 ns at most, 0 ns at least
   * - Register port
     - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - ``clk_cfg``
     - output delay 4 ns at most, 0 ns at least
   * - Scan, shift mode
     - ``scan_in[140:0]``, ``scan_out[140:0]``
     - ``clk``
     - 4 ns each way at most, 0 ns at least
   * - Scan, shift mode
     - ``scan_in[141]``, ``scan_out[141]``
     - ``clk_cfg``
     - 4 ns each way at most, 0 ns at least
   * - Resets
     - ``rst_n``, ``rst_cfg_n``
     - none
     - asserted asynchronously, no budget outside

``scan_en`` is held by case analysis in each mode and has no budget. Inside
the block a reset has at most 1.176 ns from its pin to the synchronizers,
which keeps its assertion within one ``clk`` cycle.

Resets and the stream neighbours
--------------------------------

``rst_n`` is also the reset of both stream links, so drive it to the block
and to the link logic of your upstream and downstream neighbours from one
source. Both resets are asserted asynchronously, must stay low for at
least 40 ns. *Interface*, section Resets, gives what each reset alone
does.

At power-up, or after any ``rst_n``, bring the links up in this order:

#. Assert ``rst_n`` to the block and both neighbours together. While it is
   low the block holds ``in_credit`` and ``out_valid`` low, and neither
   link holds a credit.
#. Release ``rst_n`` to the block no later than to the downstream
   neighbour. The downstream neighbour must return its first credit on the
   fourth rising edge of ``clk`` at which the block samples ``rst_n`` high,
   or later, because a credit returned earlier is lost (*Interface*,
   section Output stream).
#. The upstream neighbour sends its first word only at the first credit
   that the block returns. The block returns its 8 credits once it has
   copied the settings into the compute domain (*Interface*, section Input
   stream).

The coefficient store and the tiles' copies have no reset. After power-up
you must load them through the register port before the first row
(*Interface*, section Coefficient store), and they then keep their
contents through both resets.

Scan
----

The block has 142 scan chains, each of at most 450 flops, and no chain
leaves its tile or its clock domain. Chains 16k to 16k + 15 are those of
tile k (16 chains of 179 or 180 flops), chains 128 to 140 are the top's on
``clk`` (400 or 401 flops) and chain 141 is the top's on ``clk_cfg`` (285
flops) [#layout]_. All 142 shifted clean on the routed top with its eight
tiles (``make top-scan`` in ``make signoff`` on cd33526). Each chain keeps
its flops from the stitching by place, in the order of the clock leaves
that the tree gave them, so the chain records of one release do not fit
another's layout.

In shift mode you hold ``scan_en`` high and run both clocks at 10 ns.
``scan_en`` also drives the test enable of every clock gate, so every
gated register shifts. A load takes as many cycles as the longest chain.
The scan flops have only an inverting output, so a chain of n flops
inverts its data n times. ``NAME_scan_chains.txt`` lists each chain's flops
from its input, and the tile's file counts its chains from 0 within the
tile. In functional mode ``scan_en`` must be held low, and capture is timed
in that mode.

Hold left to you
----------------

The views close hold inside the block at every corner. These checks are
yours:

- Every path into an input pin, at FF. A minimum input delay of 0 ps
  means that the block has no hold margin to give away outside it. The
  timing models give the hold requirement at each input against the
  block's ``clk`` pin, and your driver is not in them.
- Every path from an output pin into your registers. A minimum output
  delay of 0 ps is all that the block promises, and the models give the
  earliest output against the ``clk`` pin.
- Shift mode. No timing model of shift mode is delivered, so time the scan
  ports flat with the netlists, the SPEF and ``NAME.shift.sdc``.
- The scan ports in functional mode. Their setup is not checked there,
  because the chains carry nothing, but the models still have setup arcs
  to ``scan_out``, because the model writer leaves out exceptions that end
  at a pin. Declare the same false path in your constraints, or treat
  those arcs as a bound that is too tight.

The resets need no hold check, because their assertion is asynchronous
and their release is synchronized in each domain.

Hold inside the block is thin at FF, by design since release 1.1, which
repairs hold only where it is missed: +4.1 ps at the top alone
(``top_signoff_1_1``) and +4.2 ps with both levels timed flat
(``flat_timing_1_1``), beside the 8 ps of hold uncertainty [#layout]_.

Estimates and what was not checked
----------------------------------

The SRAMs have one typical timing view and no layout in the platform. The
top's timing carries a 10% derate on them at every corner, so the top's
slacks, its timing models, its power and its IR drop are estimates. The
tile holds no SRAM and rests on none of this. The top's layout holds the
SRAMs as empty cells, so before tape-out you must merge the real SRAM
layouts into it, and time the block again with their own views at each
corner. The design-rule and layout-versus-schematic checks of the block did
not cover the SRAMs' contents.

``make handoff`` checks every file that it writes: the design that each
file names, the corner of each timing model, the top cell of each layout
and the tile's layout inside the top's, and the chain records. The
constraints it writes were read again on the layouts of 0c7bab3 and gave
the flow's slacks, and OpenSTA read all six timing models without a
warning. No chip-level placement or routing has yet been made with the
abstract, and no timing model has been compared with flat timing of the
same layout.

.. [#layout] Measured on the layouts of commit cd33526 in the run named,
   and measured again with each new layout.
