ECO 5: forwarded gamma and beta words and buffers in any order
==============================================================

Release 1.7 (ECO 4) had two faults left in its handling of gamma and beta
rows. A short data row behind a parked gamma or beta row could leave up to
262 cycles after the previous data row's last word out, because the
feeder gave buffers in ring order and held a layer-norm or RMS row at the
FIFO head while a copy ahead of it might fall behind, which for a row
already accepted whole counts against its latency. And streams with rows
for one store alone between the data rows ran at 257.20 to 260.25 cycles
a row, because the store's single port took each copy's 256 writes and
the next data row's 256 reads in turn. ECO 5 is one set of patches
(``eco/eco5``) that make applies after ECO 4's to both parts' copies, and
both tops were laid out anew. The trials below ran on the working tree
from b930837 on.

The fault
---------

``parameter_stream`` gained the cases of both faults: one-word data rows
around a parked 256-word gamma or beta row with a short row for the same
or the other store behind it, in layer norm and RMS; two random streams
of data rows of 1 to 8 words among gamma and beta rows of 1 to 256 words;
a gamma row with four RMS rows; and every segment of full rows is now held
to 256 cycles a row. On ECO 4's RTL (``make eco5-faults`` takes ECO 5's
RTL patch back off each copy) the run fails at both periods and seeds 1
and 5:

.. code-block:: text

   ERROR: row 159: latency 261 cycles with credits free since its first word, bound 64, ...
   ERROR: row 305: latency 210 cycles ... from own last in 77238, behind 1 gamma or beta rows
   ERROR: segment rms_gamma_1: 12 rows took 3123 cycles, 260.25 cycles a row, bound 256
   ERROR: segment rms_gamma_4: 15 rows took 3858 cycles, 257.20 cycles a row, bound 256

.. list-table::
   :header-rows: 1

   * - Case
     - ECO 4
     - ECO 5
   * - one-word rows around a parked 256-word row, latency of C
     - 261 to 262 cycles
     - at most 53
   * - random short-row streams, worst latency
     - 82 to 237 cycles
     - at most 53
   * - gamma and RMS, beta and layer norm, cycles a row
     - 260.25
     - 256.00
   * - gamma and two layer-norm rows / four RMS rows
     - 258.42 / 257.20
     - 256.00

The change and its trials
-------------------------

A data row now takes from the parked rows' buffers the gamma and beta
words that their copies have not yet written, three stages ahead of the
store read, and the copy runs from a row's last word down, so that the
words left for the reader are its first ones and the buffer frees early in
its replay. The feeder gives every row the first free buffer, and no row
waits at the FIFO head for a copy. The first RTL of that plan passed the
new cases at once. A stress generator of the working tree (random mixes
of short and full data rows with gamma and beta rows of any length, each
run with output credits free and withheld) then showed three more faults,
mended in turn:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result on the stress streams
     - Cause and change
   * - first RTL
     - wrong words in one of three streams; latencies up to 258
     - The readers ahead of a parked row were counted modulo 4, so after
       eight readers a short gamma row joined a parked row that readers
       still read. Each entry now counts down its readers ahead, and a
       flag marks a reader since the last park.
   * - exact reader counts
     - every word right; latencies of 128 to 223 in five of six
     - Two long parked rows held two buffers while short rows streamed
       past, and their copies stopped whenever a reader was near. The
       copy now stops only for store reads within two cycles and for
       forwarded words, and a row joins the newest parked row once the
       readers between have ended.
   * - copy rules relaxed
     - latencies of 126 to 222 in six of eight
     - A long parked row whose store freed while it still arrived held
       its buffer for its arrival and a whole copy. Its later words now
       go straight into the store as they arrive, and only the words
       already in the buffer are copied.
   * - early start
     - 40 streams pass both ways, worst latency 53
     - the only errors left are the credits run's row interval, which
       a register write between two full rows stretches in the generator's
       streams; ECO 4's RTL shows the same

Two more changes came from the layout and from reasoning. The first RTL
sent each forwarded word to the store's read capture on a second fanout
of the engine's 128-bit word register, which pulled half of the
registers and the engines' control into the spine (below); the capture
now takes the word from the bus to the store, which carries the engine's
register whenever no row is written straight in. With that, a forwarded
beta word takes the bus one cycle after the last beta read, so the store
and its bus now stay taken 9 advancing cycles (BETA_OFFSET) after the last
reader ends, not 8.

The design review (DR-50, DR-51) ran the RTL with checks of its own bound
in and found two more cases. Three parked rows of one store could hold
every buffer while a 256-word copy ran: a one-word gamma row waiting for
a buffer got the one that the data row ahead of it freed, in the cycle in
which that row's store reads were still on their way, so it parked
instead of joining the newest parked row, and the next one-word data row
left 104 to 269 cycles after the previous one. A parameter row now waits
at the FIFO head for those at most 9 cycles and then joins; the case is
in ``parameter_stream`` and fails without the wait (latency 104). The
other case, a short gamma row between full data rows that delays the data
row after next by about 27 cycles, has no remedy with three buffers and
is stated in the specification.

Each ECO 5 copy passes every run of its bench at 1.176 and 1.111 ns, and
``reset_random`` at seeds 2 to 9. On the 850 MHz copy, sign-off's bench,
coverage and mutant checks passed (16 of 16, 3 of 3 and 2 of 2 items).
One mutant survives in the changed logic: ``advance`` stuck at 1 in
``advance && stage_beta`` (``u_feeder.direct_beta``). With ``advance``
low the staged word is held, so the write repeats the same word at the
same address, and no run can tell the two apart; it was not proven
equivalent.

Layout
------

Both tops were laid out from synthesis, first with ECO 4's settings. ECO
5's netlists are about 1,100 cells larger than ECO 4's, and need a core
1.3% (850 MHz) and 1.5% (900 MHz) over the held outline at 54%, over the
floorplan's 1% stop, which now takes its margin from
``TOP_OUTLINE_MARGIN`` (2% for these tops). Placed from nothing, the tops
came out arranged otherwise than ECO 4's, with the scalar unit in the
north, the register file in the west gap and much of the copy engines'
logic along the spine, and neither routing nor timing closed at once.
Congested gcells are the entries of the route's congestion report;
the groute figures are the flow's gcell edges over capacity in the spine
and over the tiles.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - first RTL
     - ECO 4's settings, outline held
     - floorplan stop: the netlist needs 50,164 um2 of core, 101.3% of
       the held 49,518
   * - ``eco5_place``
     - stop at 1.5%
     - 850 MHz: 3,388 congested gcells (ECO 4: 491); 900 MHz: 13 shorts
       left by the router. Half of the copy engines' word registers sat
       in the spine, pulled by their second 128-bit fanout to the read
       captures
   * - ``eco5_bus``
     - forwarded words on the store's bus
     - 850 MHz: the router left 1,661 markers; 900 MHz routed clean
   * - ``eco5_fence``
     - word registers fenced into the west gap
     - worse: the fence kept the 3,968 cells that ECO 4 placed there out
       of the gap; global-route overflow 50,314 and 60,849
   * - ``eco5_try_r``
     - the placer makes room for wires
     - groute spine 947 and tiles 1,698 against 1,558 and 2,747 without
       (ECO 4: 598 and 725); routed clean, but flat setup -50.0 ps in the
       reduction and scalar unit, and at sign-off setup -44.7 ps and the
       port registers' skew 70.9 ps against 58.8 ps
   * - ``eco5_try_b``
     - the copy datapath in a box beside rowbuf2
     - groute setup estimate -266.0 ps; dropped
   * - ``eco5_try_s2``
     - ECO 4's settings again, final RTL
     - routed clean; flat setup -9.0 ps, clock spread 139.4 ps: the beta
       store's clock hung 119.5 um from its leaf, latest sink at 430.2
       ps
   * - ``eco5_gates``
     - SRAM clocks on nearby clock gate inputs; setup repair in the eco
       stage
     - spread 95.2 ps, but flat setup -61.2 ps before and -35.1 ps after
       the repair; sign-off setup -23.5 ps (850 MHz) and -57.6 ps
       (900 MHz), all in the reduction
   * - ``eco5_try_seed``
     - registers seeded from ECO 4's top
     - arrangement of ECO 4's back; flat setup -2.7 ps after two eco
       passes, spread 105.2 ps with rowbuf1 early on a gate input
   * - ``eco5_final``
     - seeded, far SRAMs on gate inputs through one more buffer, three
       eco passes with setup repair
     - routed clean at both grades; flat setup +8.2 and +7.9 ps, hold
       +4.2 ps at both, spread 65.6 / 58.7 ps and 76.2 / 60.1 ps (SS /
       FF)

The final settings are ECO 4's with four more, all in ``tools/eco5.mk``:
the outline margin, the register seed from the part's ECO 4 top (so
``make signoff`` lays out both ECO 4 tops first), the far SRAMs' clocks
on gate inputs, and setup repair in each of the eco stage's three passes.
The released tops' scripts run as before.

Open
----

- **Placed utilization.** The tops place at 60.6% and 61.4% with the
  spares, over the floorplan check's 59%, and start at 54.7% and 54.8%
  in the held outline. The item stays open in ``tb/pending``.
- **Short parameter rows between full data rows** (DR-51): the data row
  after next starts about 27 cycles late.
- **The 900 MHz top's hold** is +1.2 ps at sign-off, the thinnest margin
  of the release (+4.2 ps in flat timing).
