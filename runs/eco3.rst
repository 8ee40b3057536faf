ECO 3: three faults at the ports, the latency count, and both tops laid out anew
================================================================================

ECO 3 mends three faults that break the interface or the requirements
with legal input, and restores the requirements' count of the latency.
The same sources are in every part, so the change is one set of patches
(``eco/eco3``) that make applies after ECO 1's to the 850 MHz part's copy
and after ECO 1's and ECO 2's to the 900 MHz grade's. The RTL change
removes logic as well as adding it, so both parts' tops were laid out
anew from synthesis in the released outline and pins, against the
released tiles. The trials below ran on the working tree between f978513
and 0299836, with the settings named; the layouts of the record run come
from 0299836 and are given in the release record.

The faults
----------

``port_faults`` was written from the interface and the requirements, and
``make eco3-faults`` runs it on each part's copy with ECO 3's RTL patch
taken back, where it must fail with every fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Without ECO 3's RTL (both parts)
     - With it
   * - A gamma or beta row of 1, 2, 255 or 256 words under ``LENGTH``
       2,048 or 8 sets ``STATUS.length_error``
     - 7 reads of ``STATUS`` give 1
     - 0
   * - ``in_credit`` stays high after ``rst_n`` falls inside a credit
       cycle, to the next edge of ``clk``
     - 60 errors in 30 falls, 5 ps after the fall and 5 ps before the
       edge
     - 0
   * - ``cfg_ack``, ``cfg_error`` and ``cfg_rdata`` stay up after
       ``rst_cfg_n`` falls inside an acknowledge
     - 60 errors in 30 falls
     - 0
   * - A row behind a beta row behind softmax rows, and a short row behind
       gamma and beta rows behind a layer-norm or RMS row
     - latency 257 and 277 cycles (7 rows), counted as the requirements
       count
     - worst 53

The faulty figures are 257 and 277 rather than the 304 and 310 of the
cases first worked by hand, because the bench holds the next rows until a
``LENGTH`` write is acknowledged, about 425 cycles of ``clk``, so the rows
do not land on the same edges. Each hunk of the RTL patch taken back alone
fails the run: 60 ``in_credit``, 60 ``cfg_ack``, 30 ``cfg_rdata``, 30
``cfg_error`` and 7 ``STATUS`` errors, and taking the old gate off
``out_valid`` gives 40.

The store rule
~~~~~~~~~~~~~~

Before ECO 3 the feeder wrote a gamma or beta row straight into its store
only while the replay and the row register were idle. Otherwise the row
took a row buffer and a replay slot of its own, behind the replay of every
earlier row of any mode, and the stores took writes on one path. The
replay now counts, from each data row's first word, the layer-norm and RMS
rows that still have to read the stores, and keeps the stores taken for
``BETA_OFFSET - 1`` cycles after the last of them ends its replay. A
parameter row behind softmax rows is written as it arrives. One behind a
layer-norm or RMS row waits at the head of the input FIFO, which holds
back the input stream and its credits, until that row has read the store,
and the data row behind it then leaves 49 to 53 cycles after its last word
in. The replay loses its parameter slots, and the parameter store its
write path from the replay.

The bench counted a data row behind parameter rows from the end of their
store writes. It now counts from the row's last word in, or from the
previous data row's last word out where that is later (design review,
DR-5), with no allowance. The released bench held only rows whose credits
had been withheld to the bound; ECO 1's patch added the bound for rows with
free credits, and ECO 3's drops it for withheld rows, which the
requirements do not bound. Withheld rows stay counted (worst 53 in the
acceptance runs at eight seeds).

A design that held parameter rows at the FIFO head behind softmax rows too
would pass ``port_faults``, since a stalled input is legal under the
count; only ``workload``'s row rate (304.83 cycles a row against 256)
catches it. The bench does not check "written as it arrives" directly.

Layout
------

The top's RTL changed in the feeder, replay, parameter store, row
register, input FIFO and register file, and lost 21 registers (5,477
against 5,498). Each part's top was synthesized from its copy and laid
out from the floorplan on, with the part's released tile as macro.

.. list-table::
   :header-rows: 1

   * - Trial
     - Part
     - Settings
     - After placement's repair, legal
     - Routed, setup / hold
     - What it showed
   * - ``eco3_try1``
     - 850
     - release 1.1's
     - -155.7, -349.8 ps
     - -11.7 / -1.8 ps
     - legalization moved repaired cells
   * - ``eco3_try1``
     - 900
     - the grade's
     - -31.1 ps
     - stopped
     - trimming a spare group stopped on dont_touch
   * - ``eco3_try2``
     - 850
     - legalize ahead of repair
     - -74.8, -74.8 ps
     - -11.8 / +7.0 ps
     - the scalar unit 75 ps short
   * - ``eco3_try3``
     - 850, 900
     - synthesis aimed 60 ps inside the clock
     - -10.7 ps; -14.7, -19.8 ps
     - +20.8 / +7.0; +10.6 / -0.9 ps
     - the grade at 59.45% placed, 7 spare groups trimmed
   * - ``eco3_place``
     - 850, 900
     - no route swelling at placement, no synthesis aim
     - +60.1, +60.1 ps; +51.9, +45.7 ps
     - +8.4 / +6.7; +20.3 / +7.1 ps
     - both routed without violation, the grade at 57.9%

The cause was in global placement. On ECO 3's netlists the placer's route
estimate, 1.47 to 1.56 of its target against 1.49 on release 1.4's grade
top, made it swell cells for three more rounds of its own accord::

  release 1.4 grade top  Global placement finished at iteration 282   Final HPWL (um): 478825.29
  ECO 3 grade top        Global placement finished at iteration 443   Final HPWL (um): 528399.44
  ECO 3, no swelling     Global placement finished at iteration 269   Final HPWL (um): 391937.91

Without the swelling the first global route of each top left fewer gcell
edges over the router's adjusted capacity than the released tops' (56 at
850 MHz and 52 at 900 MHz, against 136 and 139), every one with free
tracks. The incremental route after the repair on global routes left 50
and 1,893 edges over it (332 and 138 on the released tops), again all
with free tracks, and detailed routing ended with no violation at both.
``TOP_PLACE_SKIP_ROUTABILITY`` is set for ECO 3's tops alone. The
synthesis aim of ``eco3_try3`` then gave nothing that justified its area
and was taken out.

Spare groups of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's spare check failed on ``eco3_place``: the farthest cell,
``load_slew19979``, a slew buffer on the scan input of the top's chain 11
that repair added after stitching, stood 31.17 um from the nearest group
centre, against 25 um. The groups had been placed before placement's
repair with every cell then within 24.09 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Farthest cell, routed
     - Setup / hold
   * - ``eco3_spares1``
     - cells beyond 23 um moved toward the nearest group after stitching
     - ``clock_u_gamma_u_macro``, 26.53 um (43 cells moved)
     - +6.9 / +7.1 ps
   * - ``eco3_spares2``
     - groups before repair, aim 20 um
     - ``load_slew17436``, a repair buffer to both stores' write data,
       28.77 um
     - +22.4 / +7.0 ps
   * - ``eco3_spares3``
     - groups after repair, aim 22 um
     - ``clock_u_gamma_u_macro``, the clock tree's buffer at the gamma
       store's clock pin, 26.53 um
     - +22.7 / +1.4 ps
   * - ``eco3_spares4``
     - groups after repair, aim 22 um, the SRAMs' clock pins counted
     - ``load_slew17412``, 21.86 um
     - +21.8 / +6.8 ps

``TOP_SPARES_LATE`` places ECO 3's grade groups after repair and counts
the SRAMs' clock pins, with ``TOP_SPARE_REACH`` at 22 um, and release
1.4's grade top keeps its own placement of the groups. All 36 groups
stand at 57.8% placed utilization. The trim of groups over the
utilization bound, which no released level reached, cleared dont_touch
on the group's cells and tie nets before it destroys them.

What was not run
----------------

- No ECO on the routed databases was tried: the change removes the
  parameter replay path and its registers, which a metal change on the
  spares could not.
- The trials ran one seed of placement each; the figures of a trial are
  those of its only run.
- The new clock trees move the mean arrival of ``clk`` and the clock path
  of the Liberty views against releases 1.2 and 1.4, which the release
  record gives; a chip that takes release 1.6 is timed again with its
  views.
