Resets across the clock-domain transfers
========================================

The bench run ``reset_transfers`` asserts ``rst_n`` alone, ``rst_cfg_n``
alone and both together for exactly 40 ns, the specification's minimum,
while one transfer between ``clk_cfg`` and ``clk`` is under way. It sweeps
three transfers: a ``LENGTH`` write (2,048 and 13 in turn, in layer
normalization, so that length, reciprocal and shift all change), a
``COEF_DATA_HI`` load of exp2 segment 5 (its c0 raised by 2,048 and
restored in turn), and the ``STATUS`` events of a reserved 2-word row
(type and length errors). The reset is asserted 0.9 ns into the clk cycle
that the offset gives, so that it can also land between a request edge and
the next clk edge. The offsets are counted from the ``clk_cfg`` edge that
samples the access, or for ``STATUS`` from the clk edge that accepts the
row's first word. Register accesses start on edges in the early and in the
late half of a clk cycle, because the request crossing rounds differently
in the two.

Every outcome is judged at the ports. Each case sends a 2-word probe row
whose results the model gives for every setting and table it may see. A
row must match one variant in both words, so a half-applied transfer or a
table that differs between tiles fails. Output credits are driven through
the reset and at the first edges after it, and only one is returned at the
fourth edge, so a block that kept a lost credit sends a word without one.
After ``rst_cfg_n`` the first access is raised either in the reset and
held, or for the first ``clk_cfg`` edge after the release (odd and even
offsets). After ``rst_n`` the first input word goes out at the first
returned credit.

The windows were checked once against the internal handshakes, with a probe
that sat outside the bench and printed the request and acknowledge edges.
Undisturbed, a settings transfer takes 17 to 29 clk cycles from the request
rise to the acknowledge fall, a coefficient load 17 to 29, and a ``STATUS``
event 42 to 51. The sweep reached every clk cycle of these spans, for each
of the three resets. It has 621 cases and one early-credit case, takes
287,315 clk cycles and runs in about 8 s in Verilator and 1.3 s in the
four-state simulator.

Outcomes
--------

The run first failed on two cases, on 17349a7 with seed 12::

  ERROR: out_valid while the block holds no output credit, after a credit returned at the third edge after rst_n
  ERROR: coefficient, rst_n, offset 14, early phase: COEF_DATA_HI was refused and COEF_INDEX kept, but the rows use the new word

The credit counter leaves reset two edges after ``rst_n`` rises, so a
credit sampled at the third edge is counted, where the interface document
said that a credit before the fourth edge is lost. The fourth edge stays
the neighbour's earliest, because a synchronizer's release can move by one
edge, and the interface document now gives the exact outcome of the first
three edges: the first two are lost and the third is counted.

The coefficient miss appeared when ``rst_n`` fell 6 to 8 clk cycles after
the clk-side load request rose. The loader's store write and tile enable
are registers, so the word was written at the edge where the reset
arrived, while the reset cleared the acknowledge before the register file
saw it, and the register file refused the access. The RTL was changed: the
loader's acknowledge is no longer cleared by ``rst_n`` and falls with the
request, and the register file gives the acknowledge one ``clk_cfg`` cycle
more than the compute reset before it refuses the access. A write cut by
``rst_n`` is now either acknowledged with its word in the store and every
tile's copy, or refused having written nothing, as the interface document
states.

Counts by outcome, ``make bench`` (seed 1), before and after the change:

==================  ==========  ===================================  ===================================
Transfer            Reset       Before                               After
==================  ==========  ===================================  ===================================
``LENGTH`` write    ``rst_n``   acknowledged, new length: 74         the same
\                   cfg         dropped, new length 65, old 9        the same
\                   both        dropped, reset values: 74            the same
Coefficient load    ``rst_n``   loaded 50, refused 19, refused       loaded 55, refused with the old
                                with the new word 5 (miss)           word 19
\                   cfg         dropped, new 66, old 8               dropped, new 67, old 7
\                   both        dropped, new 54, old 20              dropped, new 55, old 19
``STATUS`` events   ``rst_n``   bits kept 53, bits 00 with the       the same
                                row lost 6
\                   cfg         bits 00: 59, events lost             the same
\                   both        bits 00: 59                          the same
==================  ==========  ===================================  ===================================

Every row matched one variant, every register read gave its expected value
and every port held its reset levels. A ``COEF_DATA_HI`` write started
after ``rst_n`` had reached the register file was refused in every case
and left the table and ``COEF_INDEX`` as they were. The interface document
now also states what the sweep shows under ``rst_cfg_n`` alone: a dropped
settings write or coefficient load may already have taken effect, and
``STATUS`` events under way are lost.

Coefficient register read-back
------------------------------

After each of the 222 coefficient cases the bench reads ``COEF_DATA_HI``,
``COEF_DATA_LO`` and ``COEF_INDEX`` back. Both probe words of segment 5
have the same high half (0x00000011), so before each case the bench
rewrites word 0 of the standard table with its own value, whose high half
is 0x00000010. The table does not change, but a refused write that still
reached ``COEF_DATA_HI`` now shows. The expected values follow the
interface document (Register port, and ``rst_cfg_n`` alone in Requests
that meet):

==================================  ================  ================  ==============
Case                                ``COEF_DATA_HI``  ``COEF_DATA_LO``  ``COEF_INDEX``
==================================  ================  ================  ==============
``rst_n``, write acknowledged       new high half     new low half      6
``rst_n``, write refused            0x00000010        new low half      5
``rst_cfg_n`` alone or both resets  0                 0                 0
==================================  ================  ================  ==============

Under ``rst_cfg_n`` the register file returns to its reset values, so all
three read 0 whether the write was acknowledged before the reset or
dropped.

On d538bdd the run failed on 19 cases, every one of them a write refused
under ``rst_n`` (offsets 5 to 13 in the early phase and 5 to 14 in the
late phase), for example::

  [243831.3 ns] ERROR: coefficient, rst_n, offset 5, early phase, write refused: COEF_DATA_HI reads 00000011, expected the last value written, 00000010

``COEF_DATA_LO`` and ``COEF_INDEX`` were right in every case, and the 148
cases under ``rst_cfg_n`` and under both resets read the reset values. The
register file loaded ``COEF_DATA_HI`` at the start of the access, before
the compute reset could refuse it, which is the miss that ``reset_random``
found for a write refused at its start. The same 19 cases failed in
Verilator and in the four-state simulator.

With the register file of 8908e1b, which keeps the word being sent in a
register of its own and copies it to ``COEF_DATA_HI`` only at the
acknowledge, all 222 read-backs pass in both simulators.

==================  =====  =================================  ==========
Read-back case      Cases  d538bdd                            8908e1b
==================  =====  =================================  ==========
``rst_n``, loaded   55     pass                               pass
``rst_n``, refused  19     19 fail (``COEF_DATA_HI``)         pass
``rst_cfg_n``       74     pass                               pass
both resets         74     pass                               pass
==================  =====  =================================  ==========

The checks were seen to fail on two copies of the RTL outside the
repository. With the reset of ``COEF_DATA_HI`` removed, the
``rst_cfg_n`` cases read 0x00000010 or 0x00000011 where 0 was expected.
With ``COEF_DATA_HI`` never updated, the acknowledged cases read 0 where
the new high half was expected.

Not checked here: resets longer than the minimum, the
gate-level netlists, and resets during the ``LENGTH`` divide before the
request rises (only its last cycles are in the window). The refused
``COEF_DATA_HI`` write of the ``STATUS`` sweep is not read back, because
its high half is the value that the register already holds. A write
refused at its start is covered by ``reset_random``.

To repeat::

  signoff run signoff/cashel_sfu.toml --only lock,design,bench --out build/signoff/NAME -j 4
  make bench BENCH_RUNS=reset_transfers
