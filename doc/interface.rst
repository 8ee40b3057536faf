Interface
=========

Cashel-SFU is seen from outside through two streams, a register port, two
clocks with their resets, and the scan ports. This page gives everything
that a user or a testbench can observe at those ports. The arithmetic
behind the output values is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - Compute clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Compute reset, active low, also the reset of both stream links
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - Configuration clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - Configuration reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - A word is transferred in this cycle
   * - ``in_type``
     - in
     - 2
     - ``clk``
     - west
     - Row type, read at the first word of a row
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - west
     - Last word of the row
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - west
     - Eight BF16 elements, element k in bits 16k+15:16k
   * - ``in_credit``
     - out
     - 1
     - ``clk``
     - west
     - One input credit returned in this cycle
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - A result word is transferred in this cycle
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - Last word of the result row
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - east
     - Eight BF16 results, element k in bits 16k+15:16k
   * - ``out_credit``
     - in
     - 1
     - ``clk``
     - east
     - One output credit returned in this cycle
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - north
     - Register access request
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - north
     - Byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - north
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - north
     - Access complete, for one cycle
   * - ``cfg_error``
     - out
     - 1
     - ``clk_cfg``
     - north
     - The access was refused, valid with ``cfg_ack``
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - north
     - Read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 142
     -
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 142
     -
     - north
     - Scan chain outputs

Bits 16k+15:16k of ``scan_in`` and ``scan_out`` belong to the chains of
tile k (k = 0 to 7), and bits 141:128 to the 14 chains of the top (13 in the ``clk`` domain, one in ``clk_cfg``).

Input stream
------------

A word is transferred at every rising edge of ``clk`` at which
``in_valid`` is high. You may send a word only while you hold a credit.
You hold no credit after ``rst_n``. Each cycle in which ``in_credit`` is
high returns one credit.

After ``rst_n`` is released the block copies its current settings into the
compute domain and then returns 8 credits in 8 consecutive cycles, one for
each word of its input FIFO. While ``rst_cfg_n`` is low, the copy of the
settings after ``rst_n``, and so the 8 credits, wait for its release. From
then on the block returns one credit for each word that leaves the FIFO.
While the FIFO drains, a word's credit returns at the third rising edge
after the edge that accepts it, so a loop of up to 8 cycles, from a word's
transfer to the transfer that its credit allows, runs at one word per
cycle.

A row is a sequence of words that ends with the word carrying
``in_last``. The row type is taken from ``in_type`` of its first word.

.. list-table::
   :header-rows: 1

   * - ``in_type``
     - Row
   * - 00
     - Data row, normalized by the current mode
   * - 01
     - Gamma row, stored, no output
   * - 10
     - Beta row, stored, no output
   * - 11
     - Reserved, taken as a data row and flagged in ``STATUS.type_error``

Element i of a row is element i mod 8 of word i div 8. With N the row
length setting, the elements with i < N are valid. Invalid elements take
no part in the row's maximum, sums and NaN flag, and their results are +0.
A row may have at most 256 words. Words after the 256th are dropped
without output, their credits are still returned, and
``STATUS.length_error`` is set. A data row (type 00 or 11) whose word
count is not ceil(N/8) also sets ``STATUS.length_error`` and is computed
from the elements it has. A gamma or beta row of 1 to 256 words never sets
``STATUS.length_error``.

Output stream
-------------

A result word is transferred at every rising edge at which ``out_valid``
is high. The block sends only while it holds an output credit, and it holds
none after ``rst_n``. Each cycle in which ``out_credit`` is high returns one
credit.

The downstream neighbour must not return its first credit before the
fourth rising edge of ``clk`` at which ``rst_n`` is sampled high, because
the block's counter leaves reset through a two-flop synchronizer, whose
release can move by one edge. In simulation a credit returned at the first
or second of these edges is lost, and one returned at the third is
counted.

The block counts its output credits in 12 bits, and 4,096 credits
outstanding stop the stream for good. The downstream neighbour may hold at
most 4,095 of the block's credits at once.

A data row of W words produces exactly min(W, 256) result words, in the
order of the input, the last with ``out_last``. Rows leave in the order in
which they arrived. Gamma and beta rows produce no output.

Throughput and latency
----------------------

Back-to-back data rows of 2,048 elements run at one row every 256 cycles
while output credits allow.

The latency of a data row is counted in rising edges of ``clk``, from the
edge that accepts its last word, or, when the data row before it is still
being sent, from the edge that transfers that row's last result word, to
the edge that transfers its first result word. It is at most 64 cycles
whenever output credits are available. A row that enters an empty block
takes 49 cycles. The bound does not apply to a row that waits for a
coefficient load.

Gamma and beta rows of 2,048 elements between such data rows keep that
rate, whatever their order and whichever stores they go to, as in gamma,
beta and data rows repeated or gamma and RMS rows repeated, and every
data row keeps the bound of 64 cycles, short rows behind gamma or beta
rows among them. A shorter gamma or beta row between full data rows can
start the data row after next up to about 27 cycles late, while the row
before it still reads the store.

Short rows hold their row buffer and the scalar unit for longer than they
take to arrive, so a stream of short rows runs at a lower element rate.
The block starts at most one data row every 16 cycles, lets data rows end
at least 16 cycles apart, and holds at most three rows in its row buffers.

``out_data`` and ``out_last`` change only to the next word to be sent, and
``out_last`` is 0 after ``rst_n``.

Register port
-------------

The register port runs on ``clk_cfg``. You raise ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and hold them until
``cfg_ack`` is high. The block raises ``cfg_ack`` for exactly one cycle,
with ``cfg_rdata`` and ``cfg_error`` valid in that cycle. You may keep
``cfg_req`` high in the next cycle to start the next access, with its own
address and data.

The register file leaves its reset at the second rising edge of
``clk_cfg`` after ``rst_cfg_n`` is released. A local access (any read, any
refused access, and a write of ``COEF_INDEX``, ``COEF_DATA_LO`` or
``STATUS``) raises ``cfg_ack`` in the cycle after the rising edge of
``clk_cfg`` that takes it, which is the first edge that samples
``cfg_req`` high while ``cfg_ack`` is low. ``cfg_rdata`` and ``cfg_error``
are 0 while ``cfg_ack`` is low, and ``cfg_rdata`` is 0 when a write is
acknowledged. A write of ``MODE``, ``LENGTH`` or ``EPSILON`` is
acknowledged once the compute domain holds the new settings. A write of
``COEF_DATA_HI`` is acknowledged once the coefficient word is written.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - Address
     - Register
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x53465531
     - Block identifier
   * - 0x04
     - ``MODE``
     - RW
     - 0
     - Bits 1:0, the normalization mode (specification, section
       Normalization modes). Bits 31:2 read 0.
   * - 0x08
     - ``LENGTH``
     - RW
     - 2048
     - Bits 11:0, the row length N, 1 to 2,048
   * - 0x0C
     - ``EPSILON``
     - RW
     - 0x3727C5AC
     - FP32 epsilon of layer and RMS normalization (1e-5)
   * - 0x10
     - ``RECIP_N``
     - RO
     - 0x01000000
     - Bits 24:0, the reciprocal of N formed at the ``LENGTH`` write
   * - 0x14
     - ``COEF_INDEX``
     - RW
     - 0
     - Bits 6:0, the coefficient word that the next load writes
   * - 0x18
     - ``COEF_DATA_LO``
     - RW
     - 0
     - Bits 31:0 of the next coefficient word
   * - 0x1C
     - ``COEF_DATA_HI``
     - RW
     - 0
     - Bits 63:32; a write loads the word and then increments
       ``COEF_INDEX`` (modulo 128)
   * - 0x20
     - ``STATUS``
     - RO, write 1 to clear
     - 0
     - Bit 0 ``length_error``, bit 1 ``type_error``, bit 2 ``nan_row``
       (a data row had a NaN input, plus infinity in softmax, or an
       infinity in layer or RMS normalization), all sticky

An access is refused with ``cfg_error`` high, and writes nothing, when:

- the address is not in the table, or ``cfg_addr[1:0]`` is not 0 (read
  data is 0);
- it writes ``ID`` or ``RECIP_N``;
- it writes ``LENGTH`` with a value, over all 32 bits, of 0 or above
  2,048;
- it writes ``EPSILON`` with its sign bit set (-0 too), or with an
  infinite or NaN value;
- it writes ``MODE`` with bits 1:0 of 2, on the 900 MHz grade from
  release 1.5 (see below);
- it writes ``COEF_DATA_HI`` while the compute domain is in reset.

A ``COEF_DATA_HI`` write while the compute domain is in reset is refused at
the time of a local access. One that meets ``rst_n`` while it is in
progress is either acknowledged without error, with its word in the store
and in every tile's copy, or refused with ``cfg_error``, having written
nothing.

Denormal epsilon values are accepted, read back as written, and taken as
zero. ``MODE`` keeps bits 1:0 and ``COEF_INDEX`` bits 6:0 of a write, and a
``STATUS`` write touches bits 2:0 only. ``COEF_DATA_LO`` and
``COEF_DATA_HI`` read back the last values written.

A row's events are in ``STATUS`` within 8 cycles of ``clk_cfg`` after its
last result word leaves, and a gamma or beta row's within 17 cycles after
its last word leaves the input FIFO.

``MODE`` reads back bits 1:0 as written, so a write of 0xFFFFFFFF reads
back 3. ``MODE`` bit 1 exists from release 1.2. In release 1.1 it reads 0
and a write to it has no effect.

The value 2 in ``MODE`` bits 1:0 is reserved. The 900 MHz grade from
release 1.5, which carries ECO 2, refuses a ``MODE`` write whose bits 1:0
are 2 (2, 6, 0xFFFFFFFE and so on) like any other refused access. It is
acknowledged at the time of a local access, with ``cfg_error`` high and
``cfg_rdata`` 0, and ``MODE``, the compute domain's settings and every row
stay as they were. The other parts accept the write and normalize by
softmax, because RMS normalization needs both bits.
On the grade with ECO 2, writes with bits 1:0 of 0, 1 or 3 and every read
behave as before.

.. list-table::
   :header-rows: 1

   * - Part
     - ``MODE`` write of 2
     - ``MODE`` reads back
     - Later rows
   * - Release 1.1
     - accepted
     - 0
     - softmax
   * - 850 MHz grade, releases 1.2 and 1.6
     - accepted
     - 2
     - softmax
   * - 900 MHz grade, releases 1.3 and 1.4
     - accepted
     - 2
     - softmax
   * - 900 MHz grade, releases 1.5 and 1.6
     - refused with ``cfg_error``
     - its value before the write
     - in the mode before the write

Software should write only 0, 1 and 3 to ``MODE``, on every part.

Coefficient store
-----------------

The coefficient store holds 128 words of 64 bits. You load it through
``COEF_INDEX``, ``COEF_DATA_LO`` and ``COEF_DATA_HI``: write the index
once, then a low and a high half for each word. The store and the tiles'
copies have no reset. They keep their contents through ``rst_n`` and
``rst_cfg_n``, and you must load them after power-up before the first row.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 31
     - Exp2 segment s: bits 15:0 c0, bits 31:16 c1, bits 47:32 c2, bits
       63:48 zero. Only segments below the segment count are used.
   * - 32 to 63
     - Reciprocal seed i = word - 32 in bits 15:0
   * - 64 to 127
     - Reciprocal square root seed j = word - 64 in bits 15:0, j below 32
       for even exponents and from 32 for odd ones

A load waits until every started row has left the block, then writes the
store word and, for an exp2 segment, every tile's copy, and then lets rows
start again. Rows that arrive during a load wait in the input FIFO.

Requests that meet
------------------

A write counts as acknowledged from the rise of ``cfg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Settings write and a row's first word
     - A write acknowledged before the row's first word is accepted applies
       to the row. A row whose first word was accepted before ``cfg_req``
       rose uses the previous settings, even while it waits in the input
       FIFO. Between the two the order is free.
   * - Second settings write while rows of the older settings wait
     - The second write is acknowledged only once no waiting row uses the
       older settings.
   * - Coefficient load and traffic
     - The load waits until every row that started before it has left. No
       row starts during the load. Every row computes with one table only.
       A row whose first word is accepted after the load's ``cfg_ack``
       uses the new word. A row whose last result word left before
       ``cfg_req`` rose used the old one. For rows in between, the table is
       either. You must not hold back the rest of a started row until a
       load's ``cfg_ack``.
   * - Two settings writes inside one row
     - A row uses the settings of its first word. A write acknowledged
       while its later words arrive applies from the next row.
   * - Gamma or beta row and the data rows around it
     - Data rows before the gamma or beta row use the old values, data rows
       after it use the new ones. A gamma or beta row shorter than 256
       words replaces only its own words of the store.
   * - Gamma and beta defaults
     - Softmax rows always use gamma 1 and beta 0. A layer-norm or RMS
       row uses gamma 1 until a gamma row has been stored since the last
       ``rst_n``, and beta 0 until a beta row has been stored, each on its
       own.
   * - ``rst_n`` alone in mid-traffic
     - Rows in flight are lost, both credit counts return to 0, and the
       neighbours of both streams must be reset with it. Register accesses
       continue. The coefficient store, the tiles' copies and the register
       settings are kept. After the release, a word of the gamma or beta
       store that no gamma or beta row has written since is undefined,
       including a word of a row that was still being copied into its
       store. A settings write while ``rst_n`` is low is
       acknowledged without waiting for the compute domain, and the compute
       domain takes it with the copy after the release.
   * - ``rst_cfg_n`` alone in mid-traffic
     - Rows in flight complete with the settings they started with. The
       register file returns to its reset values, which are then copied to
       the compute domain like a write. With no row of the older settings
       waiting in the input FIFO, the reset values reach the compute domain
       within 9 cycles of ``clk_cfg`` after ``rst_cfg_n`` is released. An
       access in progress is dropped without ``cfg_ack``. A dropped
       settings write may already have reached the compute domain, and then
       applies to the rows whose first word is accepted before the reset
       values arrive. A dropped
       coefficient load may already have written its word to the store and
       to every tile's copy. ``STATUS`` events that are crossing, or raised,
       while ``rst_cfg_n`` is low are lost, and ``STATUS`` keeps its bits
       through ``rst_n`` alone.
   * - First access after a reset
     - The first ``clk_cfg`` cycle after ``rst_cfg_n`` is released may carry
       a request. A local access sampled at the first or second edge after
       the release is acknowledged at the fourth. The first input word may
       be sent at the first returned credit after ``rst_n``.

Resets
------

Both resets are asserted asynchronously and released through a
synchronizer in their own clock domain. ``rst_n`` must stay low for at
least 40 ns and ``rst_cfg_n`` for at least 40 ns, which covers four cycles
of ``clk_cfg``, the slower clock, and every synchronizer and handshake that
the reset must clear. From the moment ``rst_n`` falls, and for as long as
it is low, the block drives ``in_credit`` and ``out_valid`` low. From the
moment ``rst_cfg_n`` falls, and for as long as it is low, it drives
``cfg_ack``, ``cfg_error`` and ``cfg_rdata`` to 0.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Each
tile has 16 chains and the top has 14. A chain holds at most 450 flops, and
never leaves its tile or its clock domain.

Parts before release 1.8
------------------------

The parts of release 1.8 (both grades) behave as this document says. The
parts of earlier releases differ in the places below, and the bench shows
each of them on those parts' sources (``port_faults`` for releases 1.1 to
1.5, ``parameter_stream`` for releases 1.1 to 1.7).

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.7 and 1.8
     - Release 1.6
     - Releases 1.1 to 1.5
   * - A gamma or beta row of 1 to 256 words whose count is not ceil(N/8)
     - leaves ``STATUS.length_error`` clear
     - leaves ``STATUS.length_error`` clear
     - sets ``STATUS.length_error``
   * - ``rst_n`` or ``rst_cfg_n`` falls while ``in_credit`` or ``cfg_ack``
       is high
     - the output falls with the reset
     - the output falls with the reset
     - the output, with ``cfg_error`` and ``cfg_rdata``, stays until the
       next rising edge of its clock
   * - A gamma or beta row behind a layer-norm or RMS row that still has
       to read its store
     - parked in a row buffer and copied into the store beside the
       replay, while the input stream goes on
     - waits at the head of the input FIFO until that row has read the
       store, about 293 cycles without an input credit, so gamma, beta
       and layer-norm rows repeated run at 328.92 cycles a row
     - kept in a row buffer and written in its own replay slot, so a
       later data row can leave over 250 cycles after its last word in

In release 1.7 a data row also waits for the copy of every gamma or beta
row ahead of it, and a layer-norm or RMS row waits at the head of the
input FIFO while such a copy could fall behind it. Short data rows around
a parked 256-word row then leave up to 262 cycles after the previous data
row's last word out, and streams of 2,048-element rows with rows for one
store alone between the data rows, such as gamma and RMS rows repeated,
run at 257.20 to 260.25 cycles a row. Release 1.8 keeps the bound of 64
cycles and one row every 256 cycles in these streams.
