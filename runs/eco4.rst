ECO 4: gamma and beta rows without stopping the input stream
=============================================================

Release 1.6 wrote a gamma or beta row straight into its store, and held
it at the head of the input FIFO while an earlier layer-norm or RMS row
still had to read that store. Every word behind it waited for that row's
whole replay, about 293 cycles without an input credit, so gamma, beta
and layer-norm rows of 2,048 elements ran at 328.92 cycles a row against
the required 256. ECO 4 parks such a row in a row buffer and copies it
into its store beside the replay. The change is one set of patches
(``eco/eco4``) that make applies after ECO 3's to both parts' copies, and
both tops were laid out anew. The trials below ran on the working tree
between 53f2e80 and b928136; the record run's figures are in the release
record.

The fault
---------

``parameter_stream`` was written from the requirements and the
specification. It sends thirteen streams of 256-word rows, each from an
empty block with the upstream sending in every cycle that it holds a
credit and the downstream returning a credit every cycle, counts the
cycles from the first word in to the last, and holds each stream to 256
cycles a row, or to 263 where the rows for one store alone sit between
the data rows (below). On release 1.6's RTL (``make eco4-faults`` takes
ECO 4's RTL patch back off each copy) it fails with ten errors:

.. list-table::
   :header-rows: 1

   * - Stream, repeated
     - Release 1.6, cycles a row
     - ECO 4
   * - a layer-norm row after ``rst_n``, then gamma, beta, layer-norm row
     - 339.14
     - 256.00
   * - gamma, beta, one / two / four layer-norm rows
     - 328.92 / 304.50 / 280.08
     - 256.00
   * - gamma, beta, one / two / four RMS rows
     - 328.92 / 304.50 / 280.08
     - 256.00
   * - gamma, RMS row; beta, layer-norm row
     - 377.75
     - 260.25
   * - gamma, two layer-norm rows
     - 328.92
     - 258.42

The figures are the same at 1.176 and 1.111 ns and at seeds 1 and 5. The
worst latency of a data row is 53 cycles on both RTLs.

The change and its trials
-------------------------

The plan parked a row in the next buffer of the ring, copied it with an
engine per store that runs whatever ``advance`` does, and let a data row
start its replay once the copies ahead of it had read the words that it
reads. The review (design review, DR-44 to DR-48) showed two more
faults, both of which the first RTL had:

- **Replay order.** The first RTL kept the replay and the scalar results
  on the ring of buffers, skipping parked rows. In gamma, beta and two
  layer-norm rows repeated, a parked row's buffer is freed and taken by a
  later data row while an earlier data row still waits, so the replay
  took the later row first. ``parameter_stream`` failed at the 256-error
  limit: every word of rows 25 to 26, 39 to 41, 61 to 62 and 75 to 77
  was wrong, one row of each group left 278 cycles after its last word,
  and the two- and four-row streams ran at 277.17 and 298.50 cycles a
  row. The data rows now wait in a queue in arrival order, and the
  streams run at 256.00 with every word right.
- **One store.** Where rows for one store alone sit between data rows
  that read it, the store's single port takes each parameter row's 256
  writes and the next data row's 256 reads in turn, with the wait of 8
  cycles and the engine's start between them, which is more than the 512
  cycles in which they arrive. The reviewer's row-level model gave a
  latency that grows by about 9 cycles a pair, to 266 once the buffers
  fill. The feeder now holds a layer-norm or RMS row at the FIFO head
  while a copy ahead of it would start more than 28 cycles after the
  row's first word, or cannot yet tell when it starts. The one-store
  streams then run at 258.42 to 260.25 cycles a row with a worst latency
  of 53. The RTL was not run without the hold on these streams.

Each ECO 4 copy passes every run of its bench at its period. On the
850 MHz copy, sign-off's bench, coverage and mutant checks passed (16 of
16 items, 3 of 3 and 2 of 2).

Layout
------

Both tops were laid out from synthesis with ECO 3's settings. ECO 4's
top has 21,100 cells after synthesis at 850 MHz, 2,201 more than ECO 3's,
of them 5,945 registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``eco4_try``
     - first RTL, ECO 3's settings, both tops
     - eco stage +13.6 / +7.0 ps (850 MHz) and +19.5 / +6.4 ps; the RTL
       was replaced (replay order)
   * - ``eco4_place``
     - final RTL, ECO 3's settings
     - sign-off timing +29.0 / +1.5 ps and +28.0 / +5.1 ps; flat timing
       of the 850 MHz part missed hold by 4.4 ps at FF into
       ``u_scalar.u_newton.exp_q[9]``; placed utilization 59.5% and
       60.3%; the grade's farthest cell 25.18 um from a spare group
   * - ``eco4_hold1``
     - a second hold repair after the eco stage's route, ``scan_en``
       free
     - no change: the repair read the path as met by 13.3 ps
   * - ``eco4_hold2``
     - the second repair with ``scan_en`` low
     - one hold buffer; flat hold at FF +1.1 ps, setup +16.2 ps
   * - ``eco4_spares1``
     - the grade's 36 groups kept (no trim above 58.9%), aimed at 22 um
     - ``hold27859`` on the coefficient bus, added by the eco stage,
       25.18 um from the nearest group
   * - ``eco4_spares2``
     - aimed at 21 um
     - ``hold27610`` at the same place, 25.15 um
   * - ``eco4_spares3``
     - aimed at 20 um
     - farthest cell ``_7310_``, 20.26 um; flat timing passes

The eco stage's first hold repair leaves ``scan_en`` free, as the clock
tree stage does, so the scan flops' hold arcs from D take the enable as
unknown. On ``eco4_place`` the path from ``u_scalar.u_newton.w_q[10]``
into ``exp_q[9]`` read +13.3 ps that way and -4.4 ps with ``scan_en``
low, as flat timing and the functional mode time it:

.. code-block:: text

   u_scalar.u_newton.w_q[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      214.3
   u_scalar.u_newton._1090_/SN (FAx1_ASAP7_75t_L)                 207.9
   u_scalar.u_newton._1092_/Y (AO32x1_ASAP7_75t_L)                219.2
   data required time                                              223.7
   slack (VIOLATED)                                                 -4.4

``TOP_ECO_HOLD_PASSES=2`` repeats the repair after the route with
``scan_en`` low, for ECO 4's tops only; the released tops' scripts run
as before.

Open
----

- **Placed utilization.** ECO 4's logic and the repair and hold cells on
  its two 128-bit buses take the tops to 59.5% (850 MHz) and 60.4% with
  the spares (900 MHz) placed, over the floorplan check's band of 49% to
  59%, in the outline that the slot holds. Both start at 54%. The item is
  open in ``tb/pending``.
- **One-store streams.** Streams with rows for one store alone between
  data rows run at 258.42 to 260.25 cycles a row; the specification
  states the exception.
- **Not run.** The reviewer's cases DR-47 (a direct row after a copy
  that is still running) and DR-48 (a copy after a reader frozen by a
  withheld credit) rest on the copy engine's rules, and no run shows
  them. The trials ran one placement each.
