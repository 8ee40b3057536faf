Cashel-SFU specification
========================

Cashel-SFU is the softmax and layer-normalization unit of a wafer-scale
training engine. It takes rows of up to 2,048 BF16 elements on a 128-bit
credit-based stream, eight elements a cycle, normalizes each row by
softmax, layer normalization or RMS normalization, and sends the result on
a matching stream. It runs at 850 MHz in ASAP7, or at 900 MHz in its
faster speed grade, and sustains one 2,048-element row every 256 cycles.
The ports, registers and protocols are in the interface document. This document fixes the arithmetic bit by
bit, the pipeline, the resets, and the floorplan and clocking of the two
hardened levels.

The RTL is frozen at commit a43254c. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, written in its
commit message.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Planned cells
   * - Lane tile, eight instances
     - ``sfu_tile``
     - One lane: pass 1 (scaling, running maximum, exp2, block-floating
       sums), the exp2 coefficient copy, pass 2 (exp2 again, scale and
       offset, gamma and beta, rounding)
     - 28,000 each
   * - Top
     - ``cashel_sfu``
     - Input FIFO, feeder, three row buffers, gamma and beta stores,
       coefficient store, reduction, moments and Newton unit, row register,
       replay, collector, register file
     - 15,000 of its own

Tile k takes element k of every word. Each row is read twice. Pass 1 runs
as the row arrives: every tile tracks its lane's maximum and sums while the
feeder writes the row into a row buffer. At the row's end the top reduces
the eight lanes, forms the row's scale, offset and maximum, and then
replays the row from its buffer through pass 2, which produces the results.
Pass 1 of one row overlaps pass 2 of the row before it, and the third row
buffer takes the next row while an earlier one still replays.

Normalization modes
-------------------

Every data row is normalized in the mode that ``MODE[1:0]`` selects.

.. list-table::
   :header-rows: 1

   * - ``MODE[1:0]``
     - Normalization
   * - 0 or 2
     - Softmax
   * - 1
     - Layer normalization
   * - 3
     - RMS normalization

``MODE`` keeps bits 1:0 of a write and reads both back as written, and
``rst_cfg_n`` clears them to 0. Bit 1 (``rms``) exists from release 1.2.
In release 1.1 it reads 0 and a write to it has no effect, so a value of
3 gives layer normalization there. The value 2 is reserved. The 900 MHz
grade refuses a ``MODE`` write of it from release 1.5 (section Release 1.5
and ECO 2), and every other part takes it as softmax.

The register file sends the RMS setting to the compute domain as
``MODE[1]`` AND ``MODE[0]`` (``settings_rms``), as bit 90 of the settings
bundle that the handshake already carries. A value of 2 is therefore
softmax, and bit 1 never reaches a softmax row. This matters because in
softmax the S1 path of the reduction and the moments unit carries the
exponential sum, and clearing it would give a row of eight 0.0 about 2.0
per element instead of 0.125.

The mode is latched with the other settings into the row's descriptor at
the row's first word, and travels with the row through the feeder
(``row_rms``, ``reduce_rms``) into the reduction (``rms_q``), which hands
the moments unit an S1 of zero for an RMS row. A ``MODE`` write between two rows takes effect at the next row's
first word, and a write during a row never changes that row. The interface
document gives the outcome when a write and a first word meet.

The RMS bit changes only the S1 that the moments unit receives. RMS
normalization keeps the throughput and latency of the other modes, the
credit protocol, the resets and ``STATUS`` are those of release 1.1, and
with ``MODE[1]`` = 0 every output is bit-identical to release 1.1.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns
     - the whole compute pipeline, the SRAMs, the tiles and both streams
   * - ``clk_cfg``
     - 10 ns
     - the register file, asynchronous to ``clk``

The period of ``clk`` above is that of the 850 MHz grade. The 900 MHz
grade changes it alone (section Speed grades).

In functional mode (``func``) ``scan_en`` is low. In shift mode
(``shift``) ``scan_en`` is high and both clocks run at 10 ns. Capture is
timed in functional mode.

Number formats
--------------

In the formulas below, ``>>`` on an unsigned value truncates and ``>>>`` on
a signed value shifts arithmetically (rounds toward minus infinity). A
shift by the full width or more gives 0, or -1 for ``>>>`` of a negative
value. ``lz(v)`` is the index of the leading one of a positive integer v,
and ``norm24(v)`` brings v to 24 bits with its leading one at bit 23::

    norm24(v) = v >> (lz(v) - 23)   if lz(v) >= 23
                v << (23 - lz(v))   otherwise

Input elements are decoded as follows. A BF16 value ``{s, e[7:0], f[6:0]}``
with e = 0 is zero, whatever f holds, so denormals are flushed. With
e = 255 it is an infinity if f = 0 and a NaN otherwise. Any other value is
normal, with the 8-bit significand m = 128 + f and the value
(-1)^s * m * 2^(e - 134).

Pass 1 in softmax
-----------------

Each element is scaled by log2(e) into a signed fixed-point value T with 10
fractional bits, clamped to 26 bits. The constant is L = 47274 (0xB8AA),
log2(e) in 16 bits::

    P  = m * L                                   (24 bits)
    Tm = P << (e - 139)  if e >= 139,  else P >> (139 - e)
    Tm = min(Tm, 2^25 - 1)
    T  = s ? -Tm : Tm

Zero gives T = 0, and minus infinity gives T = -(2^25 - 1), so its
exponential is zero. Inputs of magnitude 22,713 or more saturate, so
softmax treats them all as equal (softmax of 3e4 and 1e38 gives 0.5 and
0.5). A NaN or plus infinity sets the row's NaN flag. The
integer part is I = T >>> 10 (16 bits, signed) and the fraction is
F = T & 1023.

Two exp2 evaluators, one in each pass, compute 2^(F/1024) as a 16-bit
value E2 with 15 fractional bits from the tile's coefficient copy. With
G = log2(EXP2_SEGMENTS) and W = 10 - G::

    idx = F >> W
    dx  = F & (2^W - 1)
    E2  = c0[idx] + ((c1[idx] * dx) >> (W + 1)) + ((c2[idx] * dx * dx) >> (2W + 1))
    E2  = min(E2, 65535)

The lane keeps its running integer maximum M and a 40-bit sum S, so that
the lane's sum of 2^(t - M) is S * 2^-31. The accumulator takes one valid
element per cycle, and its shift-and-add loop is one cycle::

    first valid element:  M = I;  S = E2 << 16
    every later one:      Mn = max(M, I)
                          S  = (S >> (Mn - M)) + ((E2 << 16) >> (Mn - I))
                          M  = Mn

The largest element contributes at least 2^31, and 256 elements at most
2^40, so S never overflows.

Pass 1 in layer normalization
-----------------------------

The lane tracks the largest exponent E of its elements and keeps the sum
of x (S1, 40 bits, signed) and of x squared (S2, 40 bits, unsigned),
aligned to E. Each element contributes ``mag1 = m << 23`` and
``mag2 = (m * m) << 16``. A zero has e = 0 and m = 0. An infinity or NaN
sets the row's NaN flag and counts as zero. When E rises by r, S1 is
shifted by r and S2 by 2r::

    first valid element:  E = e;  S1 = s ? -mag1 : mag1;  S2 = mag2
    every later one:      En = max(E, e);  r = En - E;  k = En - e
                          S1 = (S1 >>> r) + (s ? -(mag1 >> k) : (mag1 >> k))
                          S2 = (S2 >> 2r) + (mag2 >> 2k)
                          E  = En

The weight of the least significant bit is 2^(E - 157) in S1 and
2^(2E - 284) in S2.

At the row's end each tile reports its maximum (M, or E zero-extended),
its sums (S or S1, and S2 or zero), the NaN flag, and whether it had no
valid element at all.

Reduction
---------

The top reduces the eight lanes in a fixed tree, (0,1), (2,3), (4,5) and
(6,7) first, then (01,23) and (45,67), then the two halves. The order
matters because each node truncates. A node of two lanes a and b passes
the other one on if either is empty, and otherwise aligns both to the
larger maximum::

    X  = max(a.max, b.max);  ra = X - a.max;  rb = X - b.max
    softmax:     S  = (a.S >> ra) + (b.S >> rb)
    layer norm:  S1 = (a.S1 >>> ra) + (b.S1 >>> rb)
                 S2 = (a.S2 >> 2ra) + (b.S2 >> 2rb)

The NaN flags are ORed. Each level adds one bit, so the row's sums have 43
bits. The lanes' results are first captured in registers beside the tree,
because the tiles stand up to two tile widths away.

Reciprocal of the length
------------------------

When ``LENGTH`` is written, the register file forms, with pn = lz(N)::

    recip_mean = floor(2^(40 + pn) / N)             (41 bits)
    recip_n    = recip_mean >> 16 = floor(2^(24 + pn) / N)   (25 bits)

so that 1/N = recip_n * 2^(-24 - pn). ``RECIP_N`` shows recip_n, and
recip_mean is latched with the other settings into each row's descriptor.

Softmax scale
-------------

The Newton unit forms the reciprocal of the row sum S. With ps = lz(S) and
a = norm24(S), the seed comes from the reciprocal seeds of the coefficient
store, and two iterations follow::

    y = RSEED[(a >> 18) & 31] << 8
    repeat twice:
        p = (a * y) >> 23
        e = (p >= 2^25) ? 0 : 2^25 - p
        y = (y * e) >> 24
        y = min(y, 2^25 - 1)

The row's scale is ``scale_y = y`` with ``scale_exp = 31 - ps``, its
maximum is M, and its offset is 0. A sum of zero, which only a broken
table can give, yields ``scale_y = 2^25 - 1`` and ``scale_exp = 0``.

Layer-normalization mean, variance and scale
--------------------------------------------

The mean is kept in the units of the tile's aligned x, 2^(E - 157), as a
32-bit signed offset. It needs a 41-bit reciprocal, because the offset is
subtracted from elements close to it::

    row_offset = floor(S1 * recip_mean / 2^(40 + pn))

The variance is formed exactly in fixed point before any rounding, so that
rows whose spread is small against their mean keep it::

    D = N * S2 * 2^30 - S1 * S1          (exact, weight 2^(2E - 314))
    D = max(D, 0)

For D > 0, with pd = lz(D) and md = norm24(D)::

    q    = (md * recip_n) >> 24
    q    = (q * recip_n) >> 24
    mvar = norm24(q)
    xvar = (pd - 23) + (2E - 314) - 2 pn + (lz(q) - 23)

so that var = mvar * 2^xvar. Epsilon ``{0, ee, ef}`` is zero for ee = 0,
and otherwise ``meps = 2^23 + ef`` with ``xeps = ee - 150``. The sum
v = var + eps is formed by aligning the operand of smaller exponent to the
other (on a tie var is the larger), adding, and taking one more bit into
the exponent when the sum reaches 2^24. For D = 0 the variance is zero
and v = eps. If both are zero, v is zero.

With v = mv * 2^xv and w = xv + 23, the reciprocal square root is::

    odd = w & 1;  a = odd ? (mv << 1) : mv;  wh = (w - odd) >>> 1
    y = QSEED[32 odd + ((mv >> 18) & 31)] << 8
    repeat twice:
        y2 = (y * y) >> 24
        p  = (a * y2) >> 23
        e  = (p >= 3 * 2^24) ? 0 : 3 * 2^24 - p
        y  = (y * e) >> 25
        y  = min(y, 2^25 - 1)

The row's scale is ``scale_y = y`` with ``scale_exp = (E - 157) - wh``,
which folds the units of the offset into the scale, and its maximum is E.
If v is zero the scale is ``scale_y = 2^25 - 1`` with ``scale_exp = 0``.

RMS normalization
-----------------

In RMS normalization the row's mean is taken as zero. Pass 1 forms the
same sums as in layer normalization, the reduction adds S1 as zero at the
last step of its tree, and the moments unit so takes S1 as zero for both
the row offset and the variance::

    row_offset = 0
    D          = N * S2 * 2^30          (exact, weight 2^(2E - 314))

The variance, epsilon, the reciprocal square root, the scale and the
maximum then follow the layer-normalization equations above unchanged,
and D is never negative. Pass 2 runs as in layer normalization with an
offset of zero, and so gives, rounded once to BF16::

    y = x / sqrt(mean(x^2) + epsilon) * gamma + beta

To pass 2 and to the gamma and beta stores an RMS row is a
layer-normalization row. It uses the stored gamma and beta under the same
rules and defaults, and the special cases of pass 2 keep their order. For
a network without a beta term, leave beta at its default of 0 after
``rst_n`` or load a beta row of zeros.

S1 is cleared at the root of the reduction's tree with the reduction's
own registered RMS bit (``rms_q``), which loads with the mode bit when the
tiles' results are captured. At the tree's last step (``level4_q``) the
root register takes zero in place of the sum of the two halves, so the
moments unit's S1 capture and the step-0 operands of the shared
multiplier both read zero. The clear is keyed on a bit that travels with
the row and is valid before the moments unit starts: the moments unit's
own mode register loads only at step 0, after the first product of S1 has
been formed, so a gate keyed on a bit beside that register would use the
previous row's setting, and a layer-normalization row followed by an RMS
row of eight 1.0 would then give 316 instead of 1.0.

The ECO plan (Cashel-SFU ECO 1: RMS normalization, section "Where the
change lies") put this gate in the moments unit, ahead of the step-0
operands and the S1 capture. It stands at the reduction's root register
instead, which is ahead of both as well: with the gate on the
multiplier's operands, synthesis of the patched RTL builds the shared
multiplier anew, and the ECO's netlist, which keeps release 1.1's
multiplier, could not be proved equal to it. With the gate at the root the
moments unit and the multiplier are those of release 1.1.

Pass 2
------

Pass 2 replays the row. For every element the tile forms a value
v = (-1)^sv * mv * 2^xv with a 24-bit mv, multiplies it by the row's scale,
applies gamma and beta, and rounds once to BF16.

In softmax the tile computes T, I, F and E2 again, exactly as in pass 1,
and takes k = min(M - I, 255)::

    sv = 0;  mv = E2 << 8;  xv = -23 - k

An E2 of zero gives a zero result. In layer normalization the tile aligns
x to the row's E and subtracts the offset::

    X  = s ? -((m << 23) >> (E - e)) : ((m << 23) >> (E - e))      (0 for a zero)
    d  = X - row_offset                                             (34 bits, signed)
    sv = d < 0;  mv = norm24(|d|);  xv = lz(|d|) - 23

A d of zero gives z = 0. Otherwise both modes scale the same way::

    P  = mv * scale_y                     (49 bits, z = 0 if P = 0)
    mz = norm24(P)
    xz = (lz(P) - 23) + xv - 24 + scale_exp
    z  = (-1)^sv * mz * 2^xz

Then z is multiplied by gamma and beta is added, and the exact sum is
rounded once to BF16, to nearest with ties to even::

    product = (sv ^ gs) * (mz * mg) * 2^(xz + ge - 134)   (mg the 8-bit significand)
    y       = round_bf16(product + beta)

A result that is exactly zero is +0. A rounded result below 2^-126 is
flushed to zero with its sign, and one of 2^128 or more becomes an
infinity with its sign. A zero gamma gives a zero product, and then the
result is beta (+0 for a beta of -0 or a denormal beta).

Softmax rows use gamma 1.0 and beta 0. Layer-norm rows use the stored gamma
once a gamma row has been stored since the last ``rst_n`` and 1.0 before,
and the stored beta once a beta row has been stored and 0 before, each on
its own.

Special cases of pass 2 take precedence in this order:

#. An element with i >= N gives +0 (16'h0000).
#. Every valid element of a row with the NaN flag gives 16'h7FC0.
#. A gamma or beta that is infinite or NaN gives 16'h7FC0.

Standard coefficient table
--------------------------

The model generates the standard table, which the testbench loads after
reset. For segment s of h = 1/EXP2_SEGMENTS, c0, c1 and c2 are a
least-squares quadratic q0 + q1 u + q2 u^2 of 2^(s h + u h) over the 2^W
fraction codes of the segment, u = dx / 2^W, stored as round(2^15 q0),
round(2^16 q1) and round(2^16 q2). The seeds are::

    RSEED[i] = round(2^16 / (1 + (i + 0.5)/32))
    QSEED[j] = round(2^16 / sqrt(1 + (j + 0.5)/32))             j < 32
    QSEED[j] = round(2^16 / sqrt(2 (1 + (j - 32 + 0.5)/32)))    j >= 32

each capped at 65535.

Pipeline and latency
--------------------

Every compute pipeline register is enabled by one registered signal,
``advance``. The input FIFO, the register file, the credit counters and
the capture of SRAM read data stay live. ``advance`` is registered from the
next cycle's output credit count or from an empty output stage::

    word_sent    = advance & V
    C_next       = C - word_sent + out_credit
    advance_next = (C_next != 0) | ~V_next

where C is the output credit count and V the output stage's valid bit. A
word leaves only in a cycle with ``advance`` high, so no word is lost or
sent twice when the count reaches zero or credits return while a word
waits.

Every SRAM read is issued in a cycle with ``advance`` high, and its data is
captured into a holding register at the next edge whatever ``advance``
is. The next stage takes the macro output in the cycle after the read and
the holding register afterwards, so a freeze never relies on the macro
holding its output.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - West port register and input FIFO
     - 2
   * - Feeder to the tile through the spine
     - 2
   * - Tile pass 1, to the lane's result register
     - 8
   * - Reduction, capture and three levels
     - 5
   * - Scalar unit: moments, seed read, two Newton iterations
     - 16
   * - Row register
     - 1
   * - Tile pass 2, from the element to the rounded result
     - 12
   * - Spine to the east port register
     - 3
   * - Total, against the bound of 64
     - 49

The tile's pass 2 captures each row field beside its element in the stage
that uses it. The row register in the top loads each field separately,
when the new row's first element reaches that stage, so back-to-back rows
in pass 2 each see their own values.

.. list-table::
   :header-rows: 1

   * - Value
     - At the tile, cycles after its element
   * - ``row_max``
     - 1
   * - ``row_offset``
     - 2
   * - ``row_scale_y``, ``row_scale_exp``
     - 6
   * - gamma
     - 8
   * - beta
     - 9

A layer-norm or RMS row reads the gamma store when a gamma row has
arrived since ``rst_n``, and the beta store when a beta row has, as the
feeder finds them at the row's first word. Softmax rows read no store.
Every data row sees the values of the gamma and beta rows that arrived
before it and of none after it, and no store is read and written in one
cycle.

A gamma or beta row is written into its store as it arrives when every
earlier data row that reads that store has ended its replay 9 or more
advancing cycles before, and no earlier row for that store waits in a
buffer. Otherwise the row is parked in a row buffer and
the input stream goes on. The feeder gives every row, data or parked, the
first free buffer, since parked rows free their buffers out of arrival
order. A row joins the newest parked row of its store instead, written
into that row's buffer, when no data row that reads the store arrived
between them, or every such row has ended its replay and 9 more advancing
cycles have passed. The buffer then holds the store's words as both rows
leave them, and no further buffer is taken.

Each store has a copy engine (``sfu_param_copy``), which copies the
store's parked rows into the store in the order they arrived. A copy
starts once every earlier data row that reads the store has ended its
replay and 9 more advancing cycles have passed (BETA_OFFSET, the distance
from a row's last buffer read to the cycle after its last beta read, in
which a forwarded word still takes the bus to the store). When that
happens while the row still arrives, its later words go into the store as
they arrive, like those of a row written straight in, and only the words
already in the buffer are left to copy. The engine copies the words that
are left from the highest down, one word per cycle whatever ``advance``
is: it reads the buffer in one cycle, registers the word in the next and
writes it in the one after. It issues no read in a cycle in which a read
of its store could fall two cycles later, or in which a forwarded word,
below, holds its registers. The buffer is free once every word is in the
store and no forwarded read of it is still to come. Parked rows take no
replay slot.

A data row never waits for a copy. Three stages ahead of the store read,
the engine decides where each word of the row comes from:

- from the buffer of the newer of two parked rows of the store that
  arrived before the data row, if that row has the word;
- from the buffer of the oldest such row, if its copy has not yet written
  the word, or the word is the one just above those left to copy;
- otherwise from the store.

A word from a buffer is read one stage ahead of the store read, through
the engine's registers, and the store read is left out. The store's read
capture takes the word from the bus to the store, which carries the
engine's register whenever no row is written straight in. When the word is
one that the copy still has to write, the engine writes it into the store
in that free cycle, unless the next word reads the store. Since the copy
leaves the lowest words for last, the words that a data row takes from a
buffer are its first ones, and the buffer is free soon after the row's
replay starts. At most two rows of one store wait ahead of a data row in
its replay, since the data row holds the third buffer.

A parameter row that could join the newest parked row of its store once
the last data row that reads the store has finished its reads waits at the
head of the input FIFO for those 9 cycles instead of taking a buffer, so
that parked rows never hold every buffer while a copy runs.

The replay takes data rows in the order they arrived, passing over the
buffers of parked rows.

The feeder starts at most one data row every 16 cycles and lets data rows
end at least 16 cycles apart, the initiation interval of the scalar unit.
The three row buffers hold at most three rows between their first word in
and their last word read in pass 2.

The throughput of one row every 256 cycles and the bound of 64 cycles hold
while output credits allow, that is, while the block holds at least one
output credit in every cycle from the first word in of the row, or of the
earliest of the three rows before it that are still in the block, to the
row's first word out. A row that meets a cycle without a credit is frozen
for as long as the credits stay away.

The bench's run ``parameter_stream`` measures streams of 2,048-element
rows from the first word in to the last, and holds every data row to the
bound of 64 cycles, short rows around parked rows among them. A short
gamma or beta row between full data rows is the one case that slows the
data rows: it parks while the data row before it reads the store, and
holds the buffer that the data row after next needs for about 27 cycles,
so that this row starts 283 cycles after the one before it instead of 256
(design review, DR-51).

.. list-table::
   :header-rows: 1

   * - Stream, repeated
     - Cycles a row
   * - gamma, beta, one, two or four layer-norm rows
     - 256.00
   * - gamma, beta, one, two or four RMS rows
     - 256.00
   * - a layer-norm row after ``rst_n``, then gamma, beta, layer-norm row
     - 256.00
   * - gamma, one or four RMS rows
     - 256.00
   * - beta, layer-norm row
     - 256.00
   * - gamma, two layer-norm rows
     - 256.00

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously
and released through a two-flop synchronizer in its own domain. Only the
synchronizers have asynchronous flops. Control registers are reset
synchronously and datapath registers are not reset. The port outputs that
a neighbour reads during a reset, ``in_credit`` and ``out_valid`` in the
compute domain and ``cfg_ack``, ``cfg_error`` and ``cfg_rdata`` in the
register domain, are gated with their domain's synchronized reset, so they
fall as the reset falls.

``rst_n`` resets the compute domain and is also the reset of both stream
links, so the upstream and downstream neighbours clear their credit state
with it. Rows in flight are lost. The coefficient store, the tiles'
coefficient copies and the register file keep their contents. After the
release the compute domain copies the register file's settings into both
settings banks and then returns its 8 input credits. The gamma and beta
valid flags are cleared.

``rst_cfg_n`` resets the register file. Rows in flight complete with their
own settings. An access in progress is dropped without ``cfg_ack``. After
the release the register file's reset values are sent to the compute
domain as an ordinary settings write.

Both resets must be held low for at least 40 ns, four cycles of the slower
clock, which clears every synchronizer, pipeline stage and handshake that
they reach.

Floorplan
---------

The die is a rectangle near 3:2 with its long side west to east. The
input stream and ``clk`` enter at the west edge, the output stream leaves
at the east edge, and the register port, ``clk_cfg``, the resets and scan
use the north edge. The row buffers and the coefficient store stand in the
west end region (orientation MY), the gamma and beta stores in the east
(R0), with their pins turned towards the tiles. The tiles stand in two rows
of four, the north row R0 and the south row MX, so one abstract serves all
eight and every tile's pins face the spine, a plain channel of at most
12 um between the rows. The reduction stands in the spine. The west end
region also holds a logic area between the SRAMs and the tiles, for the
scalar unit, which reads its seeds from the coefficient store, and for the
register file, the feeder and the replay. The top's logic also fills the
gap between ``u_rowbuf2`` and ``u_coef`` and a row strip above and below
the tile rows.

Utilization is standard-cell area over core area: 60% inside a tile at
the start, and for the top, its own cells plus the SRAM macros over the
core less the tile outlines, 54%. The sizes follow from these figures and
the measured cell areas of the RTL (the register file's fix after the RTL
freeze added 6 um2 of cells and one site, 0.054 um, to the width):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area (um2)
     - Utilization at the floorplan
   * - ``sfu_tile``
     - 48.708 x 77.220
     - 46.548 x 75.060
     - 3,494
     - 60.0% of 2,094 um2 of cells
   * - ``cashel_sfu``
     - 276.426 x 186.300
     - 272.106 x 181.980
     - 49,518
     - 53.7% of 3,054 um2 of cells and 7,384 um2 of SRAMs (54.0% of
       3,105 um2 at release 1.0.1, whose netlist set the outline)

The tile's width and height come from its 60% and the 62:100 shape of the
plan, so its die is 3,761 um2. The top's core height is that of a 3:2 core
of the top's area, which leaves a strip of 29 rows above and below the two
tile rows and the 11.88 um spine. Its width then comes from the 54%. The
west region holds two SRAM columns (33.4 um), a 4 um channel for the outer
column's pins, a 5 um pin channel and the logic area, which takes the rest
of the width, 7.6 um at the freeze. The east region holds the gamma and
beta column and its 5 um pin channel. The die's area is 51,498 um2, with a
margin of 2.16 um on each side. Since release 1.0.1 the floorplan keeps
this outline, 5,039 sites and strips of 29 rows, whatever the netlist, so
that the die and the bump feed points stay as released. A netlist that
needs over 1% more area stops the floorplan.

A taller and narrower tile (44.982 x 83.700 um or 47.358 x 79.380 um, at
the same 60%) would give the west logic area 14 to 20 um, but it takes the
row strips, and the spine's lanes and reduction then crowd its global
routes. The trials that decided the floorplan are recorded with the runs.

Clock, power and test
---------------------

``clk`` runs from the west edge to the middle of the spine, and from there
an equal-length tree feeds the tiles' clock pins at the middle of their
spine edges. The top's registers and SRAMs are balanced to the tiles'
insertion delay, so skew within ``clk`` stays under 100 ps across both
levels.

A tile is closed with its input delays counted from the mean clock
arrival at its registers: 600 ps for the row broadcast, ``advance``,
``rst_n`` and the coefficient bus, 400 ps for the ``p1_`` and ``p2_``
lanes, and a minimum of 20 ps on all of them. The top's layout keeps these
budgets at every tile pin from placement to the repair after routing. It
times the tiles with a copy of their views in which each budgeted pin's
setup and hold arcs are raised to the budget, so that an arrival later
than the budget less 30 ps, or earlier than the minimum, is a violation
that the repair works on. The 30 ps cover the step from global-route
estimates to extracted wires. Sign-off and flat timing read the tiles' own
views. The row broadcast registers are held at the middle of the tiles'
row pins, in the spine, so that no pin is more than about 110 um of wire
away.

Tiles route signals on M2 to M5 and bring VDD and VSS out as M6 straps.
The top routes signals on M1 to M7: over the tiles it runs east to west on
M6 between the tiles' straps and north to south on M7. It adds M7 straps
and carries power alone on an M8 and M9 mesh. Bumps of 16 um stand in 11
columns 25 um apart, VDD and VSS alternating from VSS at the west edge,
so each rail has a 50 um pitch, and in four rows 50 um apart, the rows of
both rails aligned. Each bump column has two 2 um M9 straps 8 um apart
under its pads, and each rail has a 2 um M8 strap every 12.5 um. The
static IR-drop limit of 3% per rail is shared as 0.5% inside a tile, from
its M6 straps, and 2.5% at the top, to the tiles' straps. The top's
analysis gives each 256x128 SRAM 4 mW and the 128x64 at least 1.5 mW.

Hold is repaired at each level to a margin of 4 ps beyond the 8 ps
uncertainty, at the clock tree and on the global routes, and each repair
pads only the ends under its margin, with the HB delay cells. The global
routes of the top are timed with the extraction rules, which put its clock
within -5 to +13 ps of extraction, where the platform's layer values put
it 23 to 84 ps late. A last stage on each routed level times the extracted
wires, gives every SLVT cell whose paths keep 40 ps of setup slack at SS
its LVT twin (taking the swap back where a path falls under 20 ps),
repairs hold there and routes what changed. At the top it keeps 7 ps,
because sign-off's own extraction reads the SRAMs' inputs up to 5.2 ps
worse, and holds the compute outputs 25 ps and the inputs 8 ps inside
their hold budgets: flat timing counts the port budgets from a tile
register, whose clock shares only the root with the top's registers, and
sign-off takes its reference register at each corner alone. The tile
keeps no margin for the top, because flat timing reads its own hold paths
as the tile alone does.

Every register is on a scan chain of at most 450 flops. A chain never
leaves its tile or its clock domain. Each level stitches its chains by
place after global placement and again leaf by leaf after the clock tree,
so that neighbours on a chain share a clock leaf wherever one holds them. Clock gates are ASAP7 ICG cells behind
a wrapper with their test enable on ``scan_en``. SLVT cells are at most 28%
of each level's cells, with LVT as the base.

Release 1.2 and ECO 1
---------------------

Release 1.2 is release 1.1 with ECO 1, which adds RMS normalization. The
tile, its layout, abstract, timing models and database are those of
release 1.1, and only the top changes. Six registers are new: the register
file's ``mode_rms`` on ``clk_cfg``, and on ``clk`` bit 90 of both settings
banks, the feeder's ``row_rms`` and ``reduce_rms``, and the reduction's
``rms_q``. The rest of the change is the S1 clear at the reduction's root
register, the ``MODE`` read-back and the wiring between these registers.

The files of release 1.1 stay as they are, so make rebuilds its routed top
exactly as signed off, and that database is where the ECO starts. The RTL
change and the matching changes of the reference model and the testbench
are patches, which make applies to a copy of the sources and never to the
release's own. The copy's model generates the copy's own test cases,
because a ``MODE`` write of 0xFFFFFFFF now reads back 3 rather than 1 and
the RMS cases are new, while the release's cases stay as they are. The
copy is simulated and synthesized, and its netlist is the reference for
equivalence.

The change to the layout is a script on the routed top, not a new layout.
It creates and connects the new cells by query, maps each new flop to a
scan flop and stitches it into a chain of its own clock domain near its
place, and legalizes only the new cells into free sites. Every existing
cell keeps its place, and the placement, clock tree, pins, pin order,
outline and ports are kept. A new register joins the clock net of a
neighbour in its domain and gating group. No clock cell is added, resized
or moved, because a change there would move the clock at existing flops,
and the top keeps about 4 ps of hold at FF. The script sizes and buffers
only the signal nets that it touched, routes them incrementally and fills
the rows again. The paths through the new gates into the root's S1
register are timed again; the step-0 path into the shared multiplier is
unchanged. Release 1.1 has no spare
cells, so the change uses every layer with the placement held rather than
the metal layers alone.

The ECO level, ``cashel_sfu_eco1``, is signed off with the top's limits
unchanged and targets of its own: the start database, the kept items with
only the six new registers excepted from the clock tree, no existing cell
moved or removed, and a ceiling on the cells added. The ECO was estimated
at 60 to 200 new cells, 10 to 20 of them flops, and the ceiling is twice
the upper estimate, 400 cells.

Speed grades
------------

The block is built in two speed grades, which differ only in the period
of ``clk``. The 850 MHz grade is release 1.2. The 900 MHz grade is the
same function implemented again from synthesis at 1.111 ns. Its tile is
synthesized from the released tile RTL and its top from the RTL with ECO
1's patch, the copy that make writes for the ECO level. Both of its
levels keep the modules ``sfu_tile`` and ``cashel_sfu`` and release 1.2's
outline, pins, pin order and ports. Release 1.3 is release 1.2 together
with the 900 MHz grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - Period of ``clk``
     - Levels
   * - 850 MHz (release 1.2)
     - 1.176 ns
     - ``sfu_tile``, ``cashel_sfu``, ``cashel_sfu_eco1``
   * - 900 MHz
     - 1.111 ns
     - ``sfu_tile_900mhz``, ``cashel_sfu_900mhz``, and from release 1.5
       ``cashel_sfu_900mhz_eco2``

Everything else in the clocks and modes is shared by the two grades.
``clk_cfg`` runs at 10 ns, and so does every clock in shift mode. The
uncertainty is 35 ps for setup and 8 ps for hold. The stream ports keep
their budgets of 470 ps input delay and 530 ps output delay, which are
absolute because the adjacent router sets them, so the 65 ps that the
faster grade takes from the period are lost inside the block. Each figure
below is the period less the port budget and the setup uncertainty (for
example 1111 - 470 - 35 = 606 ps).

.. list-table::
   :header-rows: 1

   * - Path inside the block
     - 850 MHz
     - 900 MHz
   * - West input to its first register
     - 671 ps
     - 606 ps
   * - East output from its register
     - 611 ps
     - 546 ps

The period and the tile budgets of each grade are set once, in
``constraints/grade_850mhz.tcl`` and ``constraints/grade_900mhz.tcl``.
``CLOCK_GRADE`` selects the file (``850mhz`` when it is unset, and the make
rules of the 900 MHz levels set it themselves). The constraints of both
levels, the tile budget views, flat timing, the bench and the power
analysis read the values by name, and no script takes the period from the
text of a constraint file.

Cross-level budgets
~~~~~~~~~~~~~~~~~~~

The tile's port budgets count from the mean clock arrival at the tile's
registers and are shares of the period. Their derivation at 850 MHz is
given in the tile's constraints. For the 900 MHz grade each budget is
scaled by 1076/1141, the period less the setup uncertainty of each grade,
and rounded to the whole ps. The earliest arrival of every input stays at
20 ps, because it guards hold, which does not depend on the period.

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - 850 MHz
     - 900 MHz
     - Release 1.2, measured
   * - Row broadcast, input
     - ``row_*``
     - 600 ps
     - 566 ps
     - latest 476.8 ps (``u_tile3``), earliest 34.9 ps (``u_tile5``)
   * - Stall enable, input
     - ``advance``
     - 600 ps
     - 566 ps
     - latest 494.8 ps (``u_tile0``), earliest 35.4 ps (``u_tile3``)
   * - Synchronized reset, input
     - ``rst_n``
     - 600 ps
     - 566 ps
     - latest 484.7 ps (``u_tile3``)
   * - Coefficient bus, input
     - ``coef_*``
     - 600 ps
     - 566 ps
     - latest 511.7 ps (``u_tile7``)
   * - Lanes, input
     - ``p1_*``, ``p2_*``
     - 400 ps
     - 377 ps
     - latest 323.7 ps (``p1_*``), 357.0 ps (``p2_*``, ``u_tile7``)
   * - Partial results, output
     - ``part_*``
     - 600 ps
     - 566 ps
     - the tile drives its pin 215.2 ps after its mean clock arrival
   * - Result lane, output
     - ``y_*``
     - 600 ps
     - 566 ps
     - the tile drives its pin 212.6 ps after its mean clock arrival
   * - Earliest arrival, every input
     -
     - 20 ps
     - 20 ps
     - as above

The arrivals of the row broadcast and ``advance`` come from flat timing of
release 1.2, the latest at SS and the earliest at FF, at the tile pin that
is reached last or first. The other groups come from the routed top's own
timing at SS on the tiles' views (``make top-row-trace`` with
``TRACE_GROUPS``), counted from the tile's mean clock arrival, and for an
output give the time that the tile takes before its pin, which may be
the period less the setup uncertainty and the budget (541 ps at 850 MHz,
510 ps at 900 MHz). The same trace on the grade's
routed top gives every group inside the 900 MHz budgets, the lanes with
the least room (305.6 ps on ``p2_*`` against 377 ps).
Against 566 ps the farthest row broadcast pin keeps 89 ps and the farthest
``advance`` pin 71 ps, both more than the 30 ps that the top's layout
holds back from every budget (section Clock, power and test). The top's
layout of each grade reads the tile budget views of its own grade, so the
900 MHz top is placed, repaired and routed against 566 ps and 377 ps.

Die and utilization
~~~~~~~~~~~~~~~~~~~

Each level of the 900 MHz grade keeps release 1.2's die. The tile is
48.708 x 77.220 um with a core of 278 rows of 862 sites, and the top is
276.426 x 186.300 um. These cores were sized for 60% in the tile and 54%
at the top with release 1.2's own cells, so the grade starts at a higher
utilization, by as much as its cells grew at the faster clock.

The grade's tile floorplan holds the core rather than sizing it from the
netlist. It stops with a message if the cells after the scan swap fill
more than 65% of the held core, 2,271 um2 or 8.5% more than release 1.2's
2,094 um2. Sized from its own netlist, the grade's tile would have taken
279 rows of 864 sites, which changes the die and the top's bump points
(design review, DR-23). The top keeps its outline under the rule given in
section Floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 900 MHz grade
   * - Tile after synthesis
     - 11,960 cells, 1,884.1 um2
     - 12,103 cells, 1,898.6 um2
   * - Tile cells after the scan swap, share of the held core
     - 2,094 um2, 60.0%
     - 2,108.4 um2, 60.3%
   * - Top after synthesis
     - 19,315 cells (19,413 in the ECO level's copy)
     - 19,855 cells
   * - Top starting utilization, against 54%
     - 53.7%
     - 54.0%

Build and sign-off
~~~~~~~~~~~~~~~~~~

The grade has its own build folders (``build/sfu_tile_900mhz/`` and
``build/cashel_sfu_900mhz/``) and sign-off configurations, whose limits
are those of the released levels with ``clk`` at 1.111 ns. Its layout
scripts are the released ones. A setting that the grade needs differently
is set for the grade alone, at its stage, namely the held tile core and
the top's legalization ahead of placement repair. The ``[frozen]`` table
of each level starts from release 1.2's routed DEF of the same level (the
ECO level's for the top) and keeps only the outline, pins, pin order and
ports, so the netlist, placement, clock tree and routing are the grade's
own.

The testbench is release 1.2's, with ECO 1's patch, because its figures
count cycles and hold at any period. The grade's design files set ``clk``
to 1.111 ns, so the bench runs, the activity of the workload, the power
and the IR drop that sign-off records are those of the grade. The bench
runs at 1 fs and simulates exactly the period that it is given, 1.111 ns
in every run of the grade. Its reset sweep places each access at the
clk_cfg phase that it wants by stretching one low half of clk_cfg, so it
runs at any ratio of the two clocks (run record *Testbench clocks*).
Release 1.2's three levels still rebuild from the same checkout, with
routed DEFs byte-identical to the released ones.

Where the time came from
~~~~~~~~~~~~~~~~~~~~~~~~

At 850 MHz release 1.2 closes with +28.2 ps of setup in the tile, +22.6 ps
at the ECO level on the S1 gate into ``root_s1_q``, and +6.6 ps in flat
timing on the same path. The 900 MHz period is 65 ps shorter, so the grade
needs about 37 ps in the tile, 42 ps at the top and 58 ps on the flat
paths. The grade's top is synthesized from the patched RTL, which makes
the ECO level's paths its baseline rather than release 1.1's.

In the tile the worst paths end in ripple adders, in the pass-2 scale
multiplier into ``product_s8`` and in the accumulator's shift and 40-bit
add into ``square_sum``. At the top they start and end at LVT SDFHx1 flops
(into ``root_s1_q``, the reduction's ``pair67_s1_q`` and the Newton unit's
``t_q``). SLVT was 3.7% of the tile's cells and 9.2% of the top's, against
the limit of 28%, so sizing and threshold on these paths come before any
change of the RTL.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Result at 1.111 ns
   * - Synthesis at 1.111 ns
     - tile, top
     - The adders and multipliers are mapped for the shorter period, at
       143 more cells in the tile and 442 more at the top than the
       850 MHz netlists (table above).
   * - Legalization ahead of placement repair
     - top
     - +59.8 ps after placement, against +14.1 ps in the released order,
       where legalization moved the cells that repair had left over the
       tiles (run record *Top legalization loss*)
   * - Repair on extracted routes, with the slew of its hold cells
       repaired again
     - top
     - One hold cell that drove a south tile's scan input from the north
       edge broke the slew and load limits, and the grade's last repair
       now mends them (run record *900 MHz grade: implementation*)
   * - Sign-off
     - tile, top, flat
     - Setup +26.4 ps in the tile, +28.5 ps at the top and +20.4 ps flat;
       hold +1.3 ps, +3.8 ps and +4.2 ps

The accumulate loop, the row broadcast and ``advance`` stay one cycle,
because the requirements fix them so. A pipeline stage may be added on any other
path, but only once three different implementation attempts have failed
to close it. The stage is then a patch beside ECO 1's, applied to the
copy, and it enters the pipeline table. The latency is counted again
against 64 cycles, and the outputs stay bit-exact. The grade's latency is
49 cycles, with no stage added, against
49 cycles in release 1.2.

Spare cells
-----------

Both levels of the 900 MHz grade carry spare cells, so that a later change
can be made in metal alone once the base layers are made. A spare group is
a cluster of unconnected cells in two neighbouring rows, with its own tie
cells. Every input of a group is tied to one of its two tie cells and every
output is left open. The groups are part of each level's netlist, DEF, LEF
and GDS, and the tile's groups are in all eight tile instances, so a tile
fix in metal changes all eight alike. Release 1.2 has no spare cells.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Cells in a group
     - Library cell (LVT)
     - Use
   * - 2 inverters
     - ``INVx1``
     - Polarity fixes, and with a NAND or NOR any function
   * - 2 NAND2, 2 NOR2
     - ``NAND2x1``, ``NOR2x1``
     - Enable and qualify terms
   * - 1 AOI22, 1 OAI22
     - ``AOI22x1``, ``OAI22x1``
     - Two-way selects and and-or terms
   * - 1 XOR2
     - ``XOR2x2``
     - Compare and parity fixes, which take four NAND gates otherwise
   * - 1 AO22
     - ``AO22x1``
     - A select that does not invert
   * - 1 buffer
     - ``BUFx4f``
     - Drive for a rerouted long wire
   * - 1 flop
     - ``SDFHx1``, the design's scan flop
     - A missed register or a pipeline fix
   * - 1 tie-low, 1 tie-high
     - ``TIELOx1``, ``TIEHIx1``
     - The group's own ties, so that no tie wire leaves the group
   * - 1 clock gate, in every fourth group
     - ``ICGx1``
     - A missed enable

The gates are the x1 and x2 cells that the flow already uses. The xp cells
are barred in synthesis and placement for their pin access, and a spare
must route cleanly twice, to its ties now and to its new nets later. The
NAND inputs are tied high and every other input low, so that each gate
holds a known state. A group is 1.59 um2 and 14 cells, and 1.85 um2 with
the clock gate.

Names
~~~~~

A spare is named ``spare_<group>_<cell>_<n>`` at the level's top module,
for example ``spare_g07_nand2_2``. Groups are numbered ``g00``, ``g01`` and
on, and the clock gate is in groups ``g03``, ``g07`` and every fourth after.
The tie nets are ``spare_<group>_low`` and ``spare_<group>_high``. Scripts
find the spares by this pattern.

Placement
~~~~~~~~~

Two rules size and place the spares. Every standard cell of the level has
the centre of a spare group within a Manhattan distance of 15 um in the
tile and 25 um at the top, which bounds the wire that a fix adds. The
spares take between 1% and 2% of the level's other standard-cell area, not
counting taps and fillers.

The tile's logic fills its whole core, so its groups stand on a regular
grid of 4 columns by 6 rows, one at the middle of each grid cell, about
11.6 um by 12.5 um apart. At the top the standard cells stand only in the
west and east ends, the spine and the row strips above and below the
tiles. Each control unit gets a group at the median place of its cells,
found from its hierarchy after placement: the register file with its
synchronizers, the feeder, the collector, the coefficient loader, the
reduction's root registers and the Newton unit. Further groups go, one at
a time, to the cell furthest from every group, each then centred on the
cells nearest to it, until every cell is within 24 um, which leaves 1 um
for the cells that the last legalization moves. The rest go to the region
whose share of the groups falls furthest below its share of the top's
cell area, so that the spine, where the lanes and the reduction crowd, is
not made denser than the strips.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Area, share of the other cells
     - Largest distance to a group
   * - ``sfu_tile_900mhz``
     - 24, on a 4 x 6 grid
     - 342
     - 39.7 um2, 1.76%
     - 12.0 um, limit 15 um
   * - ``cashel_sfu_900mhz``
     - 36: 6 at the control units, 21 for the reach, 9 by region area
     - 513
     - 59.6 um2, 1.37%
     - 24.3 um, limit 25 um

The groups are made after global placement, in the tile, and after the
legalization ahead of repair, at the top, so that they stand where the
cells are. Each group takes the free place nearest its point, on two
neighbouring rows, clear of taps, macros, halos and blockages, and is then
fixed. Stitching, the chain rebalance, repair, hold repair, leakage
recovery and detailed placement leave the spares as they are. The gates,
the ties and the tie nets are kept from repair and resizing. The flop and
the clock gate are not, because the clock tree builder stops on a kept
flop, and nothing resizes them since their clocks are tied.

The floorplan stops count the planned spare area. In the tile the 24
groups add 39.7 um2 to the cells after the scan swap, which fill 61.5% of
the held core against the 65% stop. At the top the groups placed for the
region area are taken out again, last first, while the placed utilization
is over 58.9%, so that the top stays inside the floorplan check's 59%. The
groups at the control units and those for the reach are always kept.

Using a spare in a metal change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change disconnects the spare's inputs from the tie net in metal and
connects them and its output to the nets of the fix. Use the group nearest
to the logic that the change touches, and the unused cells of the same
group for further terms.

The flow sets dont_touch on every spare gate and tie net, so that repair
leaves them alone, and the database refuses to connect or disconnect a pin
of a dont_touch cell or net. The change script therefore clears the flag on
the spares that it uses and on their group's two tie nets only, and sets
it again once the pins are moved (design review, DR-34).

Find the nets of the fix by what they do, from the ports and registers
around them, whose names survive synthesis. A name that synthesis made up
differs from one netlist to the next and is only reported. A net that the
fix taps keeps every wire that it has. Take the branch from the load of
the net's buffer tree that stands nearest the group, and join it at that
load's pin, so that the net is not drawn again from its driver. A net
that gives up pins, such as a tie net or a net whose loads the spare's
output takes over, is drawn again within the group and the logic beside
it.

Route the change in a scratch session read from the patched DEF. Every
net that the change does not connect is made special wiring there, so that
the router keeps its shapes and neither moves nor reroutes it. Only the
change's nets are routed, on M2 to M4, and their wiring is spliced into
the patched DEF, whose every other line stays as it was. In the full
database the router would also move neighbours and clock leaves and draw
the tapped nets again from their ports on whatever layers it picks
(design review, DR-33).

A new connection reaches a cell's pin on M1 through a V1 via, whose M1
enclosure is a new M1 shape. A change routed on M2 to M4 therefore needs
new masks for M1, V1, M2, V2, M3, V3 and M4 even without an M1 wire, and
its level's ``[frozen]`` table holds M5 to M9 and V4 to V9. Sign-off's
``frozen`` check shows the held layers unchanged, and the project does not
compare the layers again itself (design review, DR-36).

The spare check of a changed level reads the list of the spares that the
change uses, with each spare's instance, library cell and the pins that it
takes off the ties. A used spare may keep other pins on a tie by design.
For example, a NAND2 used as an inverter keeps one input high, and a spare
flop keeps ``SE`` and ``SI`` low. The check holds each listed pin off the
ties, every other pin of a used spare on its group's tie and the output of
a used spare loaded, and every unused spare to the rules above. A spare
that drives a load and is not listed fails (design review, DR-37). The
changed level's spare map marks the used spares with the pins taken off.

A spare flop is not a sink of the clock tree and is in no scan chain,
because its clock, data, scan input and scan enable are tied low. To use
it, connect its ``CLK`` in metal to the nearest leaf net of ``clk`` of the
right gating, its ``D`` to the new logic, and leave ``SE`` and ``SI`` on the
tie, so that the flop holds its data in shift mode and stays off the
chains. The leaf then has one more sink, about 0.6 fF, and the change must
be timed again with the arrival of that leaf. A spare clock gate takes a
leaf net of ``clk`` on ``CLK``, the new enable on ``ENA`` and the nearest
buffer of ``scan_en`` on ``SE``, and its ``GCLK`` drives the flops that it
gates. Both need the new wire's skew to stay within the 100 ps budget
across both levels.

Setup slack that a fix can use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix through a spare costs the spare gate, about 35 to 40 ps at SS for a
loaded x1 gate, and two wires of up to the reach, roughly 40 to 60 ps in
all. The table gives, for each unit of both levels, the worst setup slack
at SS of the paths into its registers, from the grade's routed flat timing
in functional mode, and how many of its register inputs have less than
60 ps. The tile's units are counted over its eight instances. A unit with 60 ps or more everywhere takes a fix through a spare on
any of its paths. A unit below that takes one only on its paths with that
much slack. At 1.111 ns a metal fix serves the control units and the
register port, and not the tile's multipliers, adders and accumulate loop
nor the top's reduction and moments unit (design review, DR-31).

.. include:: spare_slack.rst

Release 1.8 and ECO 5
---------------------

Release 1.8 keeps one row every 256 cycles and the bound of 64 cycles in
every order of gamma, beta and data rows, at both speed grades. It is
release 1.7 with both parts' tops laid out anew from ECO 5's copies of the
sources: ``cashel_sfu_eco5`` from the sources and ECO 1's, ECO 3's, ECO
4's and ECO 5's patches at 850 MHz, and ``cashel_sfu_900mhz_eco5`` with
ECO 2's as well at 900 MHz. The tiles are those of release 1.2 and
release 1.4, and each top keeps its part's outline, ports, pins and pin
order.

The change
~~~~~~~~~~

- A data row reads from the parked rows' buffers the gamma and beta words
  that their copies have not yet written, and no row waits for a copy or
  at the FIFO head for one, as section Pipeline and latency gives. The
  store's read capture takes a forwarded word from the bus to the store.
- The copy engine copies a row from its last word down, and a row whose
  store frees while it still arrives goes on straight into the store.
- The feeder gives every row the first free buffer, and a gamma or beta
  row joins the newest parked row of its store when no data row that
  reads the store is still between them.
- The top has 6,062 registers, 117 more than release 1.7's, and 22,195
  cells after synthesis at 850 MHz, 1,095 more.

The patches apply after ECO 4's with exact context at whatever lines the
earlier patches leave, and add no source. The model's rules are
unchanged, and its patch adds the cases of ``parameter_stream``.

Layout
~~~~~~

Both tops are laid out from synthesis with ECO 4's settings and four
more. The netlists need a core 1.3% and 1.5% over the held outline at
54%, so the tops start at 54.7% and 54.8% and the floorplan's stop allows
2%. Each top's registers start from the places of its part's ECO 4 top,
which ``make signoff`` lays out first: placed from nothing, the tops came
out arranged otherwise, with the scalar unit in the north, and the
reduction missed setup by 23 ps and 58 ps at sign-off. An SRAM whose
nearest ungated clock leaf stands over 60 um away hangs on the input of a
nearby clock gate through one more buffer, since every register near the
stores is behind a gate. The eco stage repairs setup on the extracted
routes in each of its three passes. The trials are in the run record
*ECO 5*.

The tops place at 60.6% and 61.4% with the spares, over the floorplan
check's 59%. The item is open, with its figures, in the list of open
items.

Sign-off
~~~~~~~~

Each ECO 5 top is signed off with its part's top limits and its part's
tile as macro, with the ``[frozen]`` table of ECO 4's tops. The figures
come from ``make signoff`` on add471e (run record *Release 1.8*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz part
     - 900 MHz grade
     - Bound
   * - Setup at SS, sign-off and both levels flat
     - +20.1 ps, +8.2 ps
     - +22.5 ps, +7.9 ps
     - 0 ps
   * - Hold at FF, sign-off and both levels flat
     - +6.2 ps, +4.2 ps
     - +1.2 ps, +4.2 ps
     - 0 ps
   * - Insertion spread of ``clk``, flat, SS and FF
     - 65.6 ps, 58.7 ps
     - 76.2 ps, 60.1 ps
     - 100 ps
   * - Row rate of every stream of full rows, bench
     - 256.00 cycles
     - 256.00 cycles
     - 256 cycles
   * - Latency, worst over ``parameter_stream``
     - 53 cycles
     - 53 cycles
     - 64 cycles
   * - Placed utilization of the top
     - 60.6%
     - 61.4% with the spares
     - 59% (open)
   * - Hold cells at the top
     - 1,840
     - 1,343
     -
   * - Farthest cell from a spare group
     - no spares
     - 21.45 um
     - 25 um

Release 1.7 and ECO 4
---------------------

Release 1.7 lets gamma and beta rows follow layer-norm and RMS rows
without stopping the input stream, at both speed grades. It is release
1.6 with both parts' tops laid out anew from ECO 4's copies of the
sources, for new base masks: ``cashel_sfu_eco4`` from the sources and
ECO 1's, ECO 3's and ECO 4's patches at 850 MHz, and
``cashel_sfu_900mhz_eco4`` from the sources and ECO 1's, ECO 2's, ECO
3's and ECO 4's patches at 900 MHz. The tiles are those of release 1.2
and release 1.4, and each top keeps its part's outline, ports, pins and
pin order.

The change
~~~~~~~~~~

- A gamma or beta row that cannot go straight into its store is parked
  in the next row buffer and copied into the store by that store's copy
  engine (``sfu_param_copy``), as section Pipeline and latency gives.
  The store's write data comes from its own 128-bit bus, which carries
  the feeder's word for a row written as it arrives and the engine's word
  for a copy.
- The stores that a data row reads, and the copies that it waits for,
  are taken at its first word and kept in the replay's table. Readers are
  counted per store, and a row counts only for a store that it reads.
- The replay takes data rows from a queue in arrival order, and the
  scalar result goes to the oldest queued row without one.
- The feeder holds a layer-norm or RMS row at the FIFO head while a copy
  ahead of it could fall behind its replay.
- The top has 5,945 registers, 468 more than release 1.6's, and 21,100
  cells after synthesis at 850 MHz, 2,201 more.

The patches apply after ECO 3's, or after ECO 2's and ECO 3's, with
exact context at whatever lines the earlier patches leave. The RTL patch
adds one source, ``rtl/top/sfu_param_copy.sv``, which make lists in the
copy's bench file list, its synthesis list and its reset check's list.
The model's rules are unchanged, since it applies rows in order, and its
patch adds the case of ``parameter_stream``.

Layout
~~~~~~

Both tops are laid out from synthesis with ECO 3's settings and two
more. After the eco stage's route, hold is repaired a second time with
``scan_en`` low. The first repair leaves the scan enable free, and the
scan flops' hold arcs from D then read it as unknown, so on the 850 MHz
top a path into ``u_scalar.u_newton.exp_q[9]`` read as met there missed
hold by 4.4 ps at FF in flat timing (design review, DR-49). The grade's
top keeps all 36 spare groups and aims them at 20 um, because ECO 4's
logic puts it over the floorplan check's 59% before any spare goes in,
so taking groups out no longer keeps it inside, and with the groups aimed
at 22 um a hold cell that the eco stage added on the coefficient bus
stood 25.18 um from the nearest group.

ECO 4's logic and the repair on its buses leave both tops over the
floorplan check's placed utilization of 59%, while they start at 54% as
the requirements ask. The item is open, with its figures, in the list of
open items and in the release record.

ECO 3's tops are no longer laid out by ``make signoff``. Their rules
stay in ``tools/eco3.mk`` (``make eco3-top`` and the rest), and ``make
signoff`` at b45aa04 builds and signs them off as release 1.6.

Sign-off
~~~~~~~~

Each ECO 4 top is signed off with its part's top limits and its part's
tile as macro, with the ``[frozen]`` table of ECO 3's tops. The figures
come from ``make signoff`` on b928136 (run record *Release 1.7*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz part
     - 900 MHz grade
     - Bound
   * - Setup at SS, sign-off and both levels flat
     - +29.0 ps, +16.2 ps
     - +32.9 ps, +20.6 ps
     - 0 ps
   * - Hold at FF, sign-off and both levels flat
     - +1.5 ps, +1.1 ps
     - +5.5 ps, +4.2 ps
     - 0 ps
   * - Insertion spread of ``clk``, flat, SS and FF
     - 84.6 ps, 67.1 ps
     - 61.8 ps, 47.3 ps
     - 100 ps
   * - Row rate of gamma, beta and data rows, bench
     - 256.00 cycles
     - 256.00 cycles
     - 256 cycles
   * - Latency, worst over ``parameter_stream``
     - 53 cycles
     - 53 cycles
     - 64 cycles
   * - Placed utilization of the top
     - 59.5%
     - 60.4% with the spares
     - 59% (open)
   * - Hold cells at the top
     - 1,817
     - 1,476
     -
   * - Farthest cell from a spare group
     - no spares
     - 20.26 um
     - 25 um

Release 1.6 and ECO 3
---------------------

Release 1.6 mends three faults at the ports and counts the latency as
the requirements count it, at both speed grades. It is release 1.5 with
both parts' tops laid out anew from ECO 3's copies of the sources, for new
base masks: ``cashel_sfu_eco3`` from the sources, ECO 1's patches and
ECO 3's at 850 MHz, and ``cashel_sfu_900mhz_eco3`` from the sources and
ECO 1's, ECO 2's and ECO 3's patches at 900 MHz, so that the grade still
refuses a ``MODE`` write of 2 and the 850 MHz part accepts it. The tiles
are those of release 1.2 and release 1.4, and each top keeps its part's
outline, ports, pins and pin order.

The change
~~~~~~~~~~

- The feeder compares the word count of a data row (type 00 or 11) with
  ceil(N/8), and of no other row. Any row past 256 words sets
  ``STATUS.length_error`` as before.
- ``in_credit`` is the FIFO's credit register gated with the compute
  domain's synchronized reset, and ``cfg_ack``, ``cfg_error`` and
  ``cfg_rdata`` are the register file's registers gated with the register
  domain's. Each synchronizer asserts its output at once, so each output
  falls with its reset, as ``out_valid`` does.
- Gamma and beta rows never take a row buffer. The replay counts, from
  each data row's first word, the layer-norm and RMS rows that still have
  to read the stores, whether or not the stores hold rows yet, and keeps
  the stores taken for BETA_OFFSET - 1 cycles after the last of them ends
  its replay, which is the distance from its last buffer read to its last
  beta read, less the cycle between the feeder taking a word and writing
  it. While the stores are taken, a gamma or beta row at the head of the
  input FIFO waits, and the rows behind it wait with it.
- The replay has no parameter slots and the parameter store no write path
  from the replay. The top has 5,477 registers, 21 fewer than release
  1.5's.

The patches apply after ECO 1's, or after ECO 1's and ECO 2's, with exact
context at whatever lines the earlier patches leave. Each copy's model
writes its own cases, with the case file of ``port_faults``, and the
model's rule for ``STATUS.length_error`` is the RTL's.

Layout
~~~~~~

Both tops are synthesized from their copy with the recipe of the
released tops and laid out from the floorplan on. The 850 MHz part's top
takes the 900 MHz grade's placement and repair settings, without spare
cells, as release 1.2 had none. At both grades global placement makes no
room for wires of its own accord, because the room that it made on these
netlists cost the reduction and the scalar unit 15 to 75 ps after repair
while both tops route without it. The grade's 36 spare groups go in after
placement's repair and count the SRAMs' clock pins among the places that
they must reach, aiming at 22 um, because buffers that repair, stitching
and the clock tree added after the groups stood up to 31 um from the
nearest one. The run record *ECO 3* gives the trials.

The layout scripts of ECO 1 and ECO 2 (``eco/eco1/eco.tcl``,
``eco/eco1/edit.tcl``, ``eco/eco2/eco.tcl``, ``eco/eco2/route.tcl``,
``eco/eco2/splice.py`` and ``eco/eco2/database.tcl``) build the ECO
levels of releases 1.2 and 1.5 on their routed starts. Release 1.6 needs
none of them, and ``make signoff`` runs them at f978513.

Sign-off
~~~~~~~~

Each ECO 3 top is signed off with its part's top limits and its part's
tile as macro. Its ``[frozen]`` table starts from the released top of its
part (release 1.1's, whose outline and pins release 1.2's kept, and
release 1.4's grade top) and keeps the ports, pins, pin order and outline.
Equivalence compares its routed netlist with the netlist synthesized from
its copy. The figures come from ``make signoff`` on f6d8de5 (run record
*Release 1.6*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz part
     - 900 MHz grade
     - Bound
   * - Setup at SS, sign-off and both levels flat
     - +21.2 ps, +8.4 ps
     - +35.0 ps, +20.6 ps
     - 0 ps
   * - Hold at FF, sign-off and both levels flat
     - +3.8 ps, +4.1 ps
     - +1.4 ps, +4.2 ps
     - 0 ps
   * - Insertion spread of ``clk``, flat, SS and FF
     - 71.6 ps, 58.8 ps
     - 55.8 ps, 45.7 ps
     - 100 ps
   * - Latency of a data row behind gamma and beta rows, bench
     - 53 cycles
     - 53 cycles
     - 64 cycles
   * - Placed utilization of the top
     - 57.3%
     - 57.8% with the spares
     - 59%
   * - Hold cells at the top
     - 1,309
     - 1,108
     -
   * - Farthest cell from a spare group
     - no spares
     - 21.86 um
     - 25 um

Release 1.5 and ECO 2
---------------------

Release 1.5 is release 1.4 with ECO 2 on the top of the 900 MHz grade.
ECO 2 makes the register file refuse a ``MODE`` write whose
``cfg_wdata[1:0]`` is 2, the reserved value, and it is made in metal alone
on the grade's spare cells. The tile and the 850 MHz grade are those of
release 1.4.

The RTL change adds one term to the register file's refusal of a write,
namely a ``MODE`` write with ``cfg_wdata[1:0]`` of 2. Like every other
refusal it keeps the settings write from starting and gives the local
acknowledge ``cfg_error``. No register is added and no crossing changes.
The change and the matching changes of the model and the testbench are
patches, which make applies after ECO 1's to a copy of the grade's
sources, so the files of release 1.4 stay as they are and its routed grade
top is where the change starts. The copy's model writes ECO 2's cases into
the ECO level's folder, and the level's bench and file list name ECO 2's
copy of the sources and its cases rather than ECO 1's, whose mode cases
expect a write of 2 to be accepted (design review, DR-35).

Logic on the spares
~~~~~~~~~~~~~~~~~~~

The register file refuses every access whose address is not one of its
words through one net, the address refusal, and ``cfg_addr[1:0]`` reach
nothing else. A reserved ``MODE`` write that is made to look misaligned on
that net is therefore refused in full. No settings write starts, and the
acknowledge carries ``cfg_error``. Reads are not touched, because the new
term includes ``cfg_write``. ECO 2 uses three spares of group ``g00``, the
group at the register file's median place.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Spare
     - Inputs
     - Output
   * - ``spare_g00_nand2_1``
     - A ``cfg_write``, B ``cfg_wdata[1]``
     - NOT (``cfg_write`` AND ``cfg_wdata[1]``)
   * - ``spare_g00_nor2_1``
     - A the NAND2's output, B ``cfg_wdata[0]``
     - The reserved ``MODE`` write, ``cfg_write`` AND ``cfg_wdata[1]`` AND
       NOT ``cfg_wdata[0]``
   * - ``spare_g00_ao22_1``
     - A1 and A2 the address refusal, B1 the reserved ``MODE`` write, B2
       the ``MODE`` word decode
     - The address refusal, or the reserved write to the ``MODE`` word. It
       takes over all four loads of the old refusal.

The change script finds the address refusal and the ``MODE`` word decode
by evaluating the nets near the ``cfg_addr`` ports over all 256
addresses. The refusal is the net that is high for the addresses that are
not a word of the file and low for the others, and the decode is the net
that is high for word 1 alone. The script checks that ``cfg_addr[1:0]``
reach registers and ports only through the refusal, and it taps
``cfg_write`` and ``cfg_wdata[1:0]`` at the load of their buffer trees
nearest the spares. Their names come from synthesis and are only
reported. The list of used spares, ``eco/eco2/spares_used.txt``, names
the three spares and their eight input pins.

Layout
~~~~~~

No cell is added, removed, moved or resized. The spare flops and clock
gates stay unused, so the clock tree and the scan chains are those of
release 1.4's grade top. The change connects ten nets and reroutes no
other:

- The four tapped nets, ``cfg_write``, ``cfg_wdata[1]``, ``cfg_wdata[0]``
  and the ``MODE`` word decode, keep every wire. Each gains a branch from
  its load nearest the group to the spare's pin, joined at that load's
  pin.
- The address refusal and the two tie nets of ``g00`` are drawn again
  within the group and the register file.
- The three nets between and out of the spares are new.

The new wiring lies on M2, M3 and M4 with V1, V2 and V3. M1 gains no
wire. Sign-off's ``frozen`` check counts ten M1 changes against release
1.4, each the M1 enclosure of a V1 via on a cell pin at the spares or at
the loads where the branches join. In the
scratch routing session, 1,676 nets with wires near the change keep their
shapes as special wiring. M5 to M9 and V4 to V9 are unchanged. The mask
list in the hand-off names the seven new masks (M1, V1, M2, V2, M3, V3
and M4) from the level's ``[frozen]`` table and the verdict of its
sign-off, and every other mask is release 1.4's.

Sign-off
~~~~~~~~

The ECO level, ``cashel_sfu_900mhz_eco2``, is signed off with the grade
top's limits and the grade's tile as its macro. Its ``[frozen]`` table
starts from release 1.4's routed grade top and keeps the ports, pins, pin
order, outline, placement, base layers and clock tree, and the layers M5
to M9 and V4 to V9. Its goals allow no cell added, removed, moved or
resized, and at most ten nets rerouted. Equivalence compares its routed
netlist with the netlist synthesized from the copy's RTL. The figures
below come from ``make signoff`` on 2ce92ee (run record *Release 1.5*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Bound
   * - Cells added, removed, moved and resized
     - 0 of each
     - 0
   * - Nets rerouted
     - 10
     - 10
   * - Setup at SS, both levels flat
     - +20.6 ps, as release 1.4's grade
     - 0 ps
   * - Hold at FF, both levels flat
     - +4.2 ps, as release 1.4's grade
     - 0 ps
   * - Insertion spread of ``clk`` at SS, flat
     - 74.7 ps, as release 1.4's grade
     - 100 ps
   * - Setup at SS of the register file's ``clk_cfg`` paths
     - more than 4.9 ns
     - 0 ns
   * - Spare gates, flops and clock gates of the top used
     - 3 of 441
     -
   * - Largest distance from a cell to a group with unused spares
     - 24.29 um
     - 25 um

438 spares are left: 72 inverters, 71 NAND2, 71 NOR2, 36 AOI22, 36 OAI22,
36 XOR2, 35 AO22, 36 buffers, 36 flops and 9 clock gates. Every one of
the 36 groups keeps unused spares, so the next change has the same reach.

The bench of the ECO level runs the grade's runs on ECO 2's cases, and
its run ``registers+mode_resets+mode_refusal`` ends with directed cases of
the refusal. ``MODE`` writes of 2, 6 and 0xFFFFFFFE are refused with
``cfg_error`` at the time of a local access and leave ``MODE`` and the
rows that follow in the old mode, while writes of 0, 1, 3 and 0xFFFFFFFF
are accepted as before. A refused write is also made in mid-traffic, in the
first cycle after ``rst_cfg_n`` ends, behind an accepted settings write
while rows of the older settings wait in the input FIFO, and while
``rst_n`` holds the compute domain. ``make eco2-mutants``
shows the bench killing copies whose new term is dropped, refuses another
value, or reaches only one of the settings write and the acknowledge.
