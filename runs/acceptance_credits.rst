Sustained workload with withheld credits
========================================

This run gives the second acceptance result of the statement of work: a
sustained workload with output credits withheld at random, showing one row
every 256 cycles and at most 64 cycles of latency whenever credits allow.

The bench run ``acceptance`` sends the ``workload`` case six times: three
back-to-back 2,048-element softmax rows, a gamma and a beta row, and three
back-to-back layer-normalization rows, each pass after both resets. The
downstream model holds a buffer of 8 credits and returns one for each word
that it receives. Over every pass it alternates free phases of 300 to
2,000 cycles with phases of 100 to 500 cycles in which it withholds all
credits, trickles one every 1 to 8 cycles, or returns them at once, chosen
at random. Credits that it owes go back one a cycle when a phase ends, so
they return in bursts of up to 8. ``make bench-credits`` builds the bench
and runs it at seeds 1 to 8.

A row counts as running with credits available when the block's output
credit count, as the bench counts it from ``out_credit`` and
``out_valid``, stays above zero at every clk edge from the first word in of
the earliest of the row and the three rows before it (at most 800 cycles
back) until the row's first word out. The pipeline then never froze for a
credit (specification, "Pipeline and latency"), and neither did the rows
queued ahead of it. A pair counts when two full rows follow each other with
no register access between them and both ran free. The latency is the
interface document's ("Throughput and latency"), counted from the later of
the row's last word in and the end of the work before it. The time from
the row's own last word in is also given, since a back-to-back row waits
for the row before it to leave.

Results
-------

``make bench-credits`` on 17349a7 with the bench of this change. Every seed
ended BENCH PASS. Intervals are from one row's first word out to the next
row's, in clk cycles.

====  ==========  ==========  ===========  ==========  ==========  ===========  ========  ==============
Seed  Softmax     Softmax     Softmax      Layer-norm  Layer-norm  Layer-norm   Withheld  Withheld pairs,
      free rows   pairs       interval     free rows   pairs       interval     rows      longest interval
====  ==========  ==========  ===========  ==========  ==========  ===========  ========  ==============
1     12          6           256, 256     9           4           256, 256     15        519
2     14          8           256, 256     8           2           256, 256     14        688
3     14          8           256, 256     8           3           256, 256     14        628
4     14          8           256, 256     9           4           256, 256     13        634
5     10          4           256, 256     15          10          256, 256     11        530
6     11          5           256, 256     4           1           256, 256     21        571
7     10          4           256, 256     9           5           256, 256     17        571
8     12          6           256, 256     10          4           256, 256     14        503
All   97          49          256.00, 256  72          33          256.00, 256  119       688
====  ==========  ==========  ===========  ==========  ==========  ===========  ========  ==============

The interval columns give the mean and the worst. All 82 free pairs ran at
exactly 256 cycles, and the 110 pairs with credits withheld took up to 688.

=========================================  =========================  ===================
Latency of free rows (cycles x rows)       Softmax                    Layer normalization
=========================================  =========================  ===================
Interface latency                          1 x 49, 49 x 48            1 x 72
From the row's own last word in            49 x 97                    49 x 24, 53 x 48
Worst against the bound of 64              49                         1 (53 from its own
                                                                      last word)
=========================================  =========================  ===================

A latency of 1 belongs to a row that streams directly behind the row
before it, whose last word leaves the cycle before. The layer-norm rows
reach 53 cycles from their own last word because each waits behind the
previous row's pass 2. The first row of each pass has 49 cycles, the
pipeline's depth.

Notes
-----

Lines from seed 6, the one with the fewest free layer-norm rows::

  FIGURE layer_norm_free_rows 4
  FIGURE layer_norm_row_cycles 256.00
  FIGURE withheld_rows 21
  FIGURE withheld_row_cycles_worst 571
  latency histogram, layer_norm rows with credits available (cycles x rows): 1 x 4;

No seed missed. The check was seen to fail once: with the scalar unit's
interval raised from 16 to 300 cycles in a copy of the package, seed 1
gave ``softmax rows ran slower than one per 256 cycles with credits
available`` at 300.00 cycles a row. The test of "credits allow" is stricter than the pipeline's
own condition, which freezes only when the count reaches zero while a word
waits, so some rows that did not freeze are counted as withheld. The run
uses 2,048-element rows only, so it says nothing about short rows. Its
figures are from the RTL, not from a netlist.

To repeat::

  make bench-credits
