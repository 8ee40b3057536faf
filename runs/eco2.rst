ECO 2 on the grade's routed top
===============================

ECO 2 makes the register file refuse a ``MODE`` write whose
``cfg_wdata[1:0]`` is 2. It was made on release 1.4's routed grade top
(``build/cashel_sfu_900mhz/cashel_sfu.def``, SHA-256 3eab1ecaa0b2) by
``make eco2-final`` on 391b45d and the commits after it up to 2ce92ee,
whose scripts are those of the record run. The figures below are from the
working build of those commits, ``eco2_try1`` to ``eco2_try4`` in the
table of runs. The record run's own figures are in the release record.

Mapping
-------

The register file refuses every access whose address is not one of its
words through one net, and ``cfg_addr[1:0]`` reach nothing else. The
change ORs the reserved ``MODE`` write into that net, so the write is
refused as if it were misaligned. Three gates of ``g00``, the spare group
at the register file's median place, carry the term:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output net
   * - ``spare_g00_nand2_1``
     - A ``cfg_write``, B ``cfg_wdata[1]``
     - ``eco2_write_bit1_n``
   * - ``spare_g00_nor2_1``
     - A ``eco2_write_bit1_n``, B ``cfg_wdata[0]``
     - ``eco2_reserved_mode_write``
   * - ``spare_g00_ao22_1``
     - A1 and A2 the refusal, B1 the reserved write, B2 the ``MODE`` word
       decode
     - ``eco2_address_refused``, which takes the refusal's four loads

The script found the refusal as ``u_regfile._0095_`` and the word decode
as ``u_regfile._0074_``, each as the one net within a few gates of the
address ports whose value over all 256 addresses matched, and checked that
``cfg_addr[0]`` and ``cfg_addr[1]`` reach no register or port but through
the refusal. It tapped ``cfg_write`` on ``net42`` at ``u_regfile._0512_/D``,
``cfg_wdata[1]`` on ``net18734`` at ``u_regfile._0657_/C1``,
``cfg_wdata[0]`` on ``net18733`` at ``u_regfile._0653_/A1`` and the
decode at ``u_regfile._0641_/A2``, the loads nearest the spares::

  eco: address refusal on u_regfile._0095_, MODE word decode on u_regfile._0074_
  eco: 4 loads moved from u_regfile._0095_ to eco2_address_refused: u_regfile._0866_/A3 u_regfile._0866_/A2 u_regfile._0512_/A u_regfile._0506_/C
  eco: 8 spare pins taken off the ties: spare_g00_nand2_1/A spare_g00_nand2_1/B spare_g00_nor2_1/A spare_g00_nor2_1/B spare_g00_ao22_1/A1 spare_g00_ao22_1/A2 spare_g00_ao22_1/B1 spare_g00_ao22_1/B2

Nets and wiring
---------------

Ten nets changed: the three new ones, the refusal and the two tie nets of
``g00``, drawn again within the group and the register file, and the four
tapped nets, which kept every wire and gained a branch each, joined at the
load's pin. The routing session held the other 30,575 signal nets as
special wiring, 1,676 of them with their shapes because their wires reach
the 47 x 44 um window around the change. The router drew 30 um of wire,
7 um on M2, 10 um on M3 and 12 um on M4, and none on M1. The level's DEF
differs from the start's in those ten nets alone (286 lines of a
``diff``).

Tried and failed
----------------

The first ``[frozen]`` table held M1 with M5 to M9. Sign-off's ``frozen``
check failed on it (``eco2_try1``)::

  fail layer/M1: 10 changes: eco2_address_refused (VIA12 new at 116.937 182.205), eco2_reserved_mode_write (VIA12 new at 117.153 181.935), eco2_write_bit1_n (VIA12 new at 116.505 181.899), net18733 (VIA12 new at 117.639 182.871), net18734 (VIA12 new at 116.451 181.827) and 5 more

Each change is the M1 enclosure of a V1 via on a cell pin, which any new
connection to an ASAP7 cell needs. M1 left the held layers, so the change
needs seven new masks (M1, V1 to V3, M2 to M4). The router drew no M1
wire.

The routing session's own report left eight violations, a short and a
minimum area on M1 at each of the four join pins. The held tapped net's
via still sits on the load's pin there, while the pin belongs to the
branch for the session. The splice accepts only violations between a
branch and the net that it joins, and stops on any other. Sign-off's
``routing`` check passed on the spliced DEF.

The database writes the members of the floorplan's groups in another
order than the start DEF (58 lines), so the level keeps the spliced DEF,
and the netlist, parasitics and database come from reading it.

Sign-off's ``levels`` check failed in the working build (``eco2_try2``),
because the grade tile's GDS had been streamed again after its last
sign-off run and carries a new date. ``make signoff`` signs the tile off
in the same run.

Figures
-------

================================================  ======================  ======================
Figure                                            Release 1.4 grade top   ECO 2 level
================================================  ======================  ======================
Cells added, removed, moved, resized              \-                      0, 0, 0, 0
Nets rerouted                                     \-                      10 (goal at most 10)
Layers changed                                    \-                      M1 (via enclosures),
                                                                          M2, M3, M4, V1, V2, V3
Layers held by ``frozen``                         \-                      M5 to M9, V4 to V9, Pad
Setup at SS, sign-off                             +33.1 ps                +33.1 ps
Hold at FF, sign-off                              +3.0 ps                 +3.0 ps
Flat setup at SS and hold at FF                   +20.6 ps, +4.2 ps       +20.6 ps, +4.2 ps
Flat insertion spread at SS                       74.7 ps                 74.7 ps
Worst ``clk_cfg`` setup through the refusal       +5,143.8 ps             +5,104.1 ps
Worst ``clk_cfg`` setup through the new gates     \-                      +5,030.1 ps
Worst ``clk_cfg`` hold through the refusal        +70.8 ps                +86.1 ps
Spares used and left                              0 and 441               3 and 438
Largest distance to a group with unused spares    24.29 um                24.29 um
================================================  ======================  ======================

The ``clk_cfg`` figures come from the router's timer on the extracted
wires at SS and FF, through ``u_regfile._0505_/Y`` (the refusal's driver)
and ``spare_g00_ao22_1/Y``; both worst setup paths end at
``cfg_rdata[16]``, and the worst hold path at ``cfg_error``. The hold
trace, scan shift, SLVT share and floorplan checks of the level gave the
grade top's figures again.
