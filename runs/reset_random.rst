Resets from a random start state
================================

The bench run ``reset_random`` starts the whole block from random values
and then asserts each reset for exactly 40 ns, the specification's
minimum. Every flop and every SRAM word of ``cashel_sfu`` starts random:
both clock domains, the eight tiles and their coefficient copies, the three
row buffers, the gamma and beta stores and the coefficient store. The
testbench itself keeps four states. You run it with::

  make bench-reset-random                        # seeds 1 to 8
  make bench-reset-random RESET_RANDOM_SEEDS=1   # the CI step

How the run works
-----------------

The simulator runs every instance of ``cashel_sfu`` in two states from
random start values drawn from the seed. Before the last reset the bench
draws a new random state for the whole block with the simulator's redraw
task, at the seed plus 1000, so that no seed's second state is another
seed's first. The bench judges no port before the first reset of its
domain, because the interface document gives no outcome there. The run
takes the probe row of the ``reset_transfers`` case, whose four variants
the model gives (softmax, softmax with a replaced segment, layer
normalization at 2,048 and at 13 elements), and the standard coefficient
table. The table is loaded in full after each random start before any row
is sent, because the interface document (Coefficient store) says that the
store and the tiles' copies have no reset. No gamma or beta row is stored,
so every layer-norm row must use gamma 1 and beta 0 whatever the random
stores hold.

The run has six phases:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Phase
     - What is checked
   * - ``rst_cfg_n`` alone from the start state
     - First access in the first ``clk_cfg`` cycle after the release (held
       through the reset on odd seeds, raised at the release on even
       ones). Reset values of every local register, refused accesses
       (unmapped, misaligned, ``ID``, ``RECIP_N``, bad ``LENGTH`` and
       ``EPSILON``) and ``COEF_INDEX`` keeping bits 6:0. The compute
       domain has not been reset, so no settings write or ``STATUS`` read
       is judged here.
   * - ``rst_n`` alone from the start state
     - A ``COEF_DATA_HI`` write during the reset is refused and writes
       nothing. 8 input credits in 8 consecutive cycles, settings and
       ``COEF_INDEX`` kept. Then the table load, ``STATUS`` cleared and
       read, and probe rows in softmax, in layer normalization (default
       gamma and beta) and at 13 elements, each with its ``STATUS`` events.
   * - ``rst_n`` alone under a row
     - The row in flight is lost, a read during the reset is answered, the
       next row goes out with the first returned credit and uses the
       kept settings.
   * - ``rst_cfg_n`` alone under a row
     - The row in flight completes with its own settings, the first access
       reads ``MODE`` back as 0, every register reads its reset value and
       a row after the next settings write uses the reset settings.
   * - Both resets under a row
     - The row in flight is lost, the first access reads ``LENGTH`` back as
       2,048, the row sent with the first credit uses the reset settings.
   * - Both resets from a second start state
     - After the redraw, as for ``rst_n`` alone from the start state, with
       the register file also starting random.

Throughout, output credits are driven during each reset and at the first
two edges after it, then one at a time, so a block that kept a lost credit
or starts with a random count sends a word without one. Every result word
must match its model variant, ``out_valid`` and ``in_credit`` must stay low
in ``rst_n``, ``cfg_ack`` low in ``rst_cfg_n``, and local accesses away
from resets must be acknowledged in the second cycle.

The start state is printed at the ports and inside the block at 0.1 ns and
after the redraw, for example for seed 1::

  [0.1 ns] start state at time 0: out_data 5da64d862f6bd1bab753308f61002da1 out_last 0 cfg_rdata e1dc66ef cfg_error 1
  [0.1 ns] start state at time 0: coefficient store words 0 and 127 50c700a483e6abcc 9dfda6481083ac77
  [0.1 ns] start state at time 0: tile 0 and tile 7 segment 0 copies 12254aff5aa4 e6290d72b196
  [0.1 ns] start state at time 0: register file LENGTH b36 COEF_INDEX 7b, output credit count 274

The bench fails a start state with unknown values, one that is zero, and a
redrawn state equal to the first. The make target fails when two seeds
print the same start state at the ports. The internal values are printed
only in this build, because they use RTL names that a netlist does not
have.

Outcomes
--------

On 8908e1b every seed passes. The run first failed on every seed, on
d538bdd, on one check that every other check left standing:

.. list-table::
   :header-rows: 1

   * - Seed
     - d538bdd
     - 8908e1b
     - clk cycles
     - Seconds
     - Row in flight at ``rst_n`` alone
     - At both resets
   * - 1
     - FAIL, 1 error
     - PASS
     - 23,623
     - 2.2
     - lost
     - lost
   * - 2
     - FAIL, 1 error
     - PASS
     - 23,633
     - 2.5
     - had left
     - lost
   * - 3
     - FAIL, 1 error
     - PASS
     - 23,752
     - 2.8
     - lost
     - had left
   * - 4
     - FAIL, 1 error
     - PASS
     - 23,619
     - 1.9
     - lost
     - lost
   * - 5
     - FAIL, 1 error
     - PASS
     - 23,336
     - 2.5
     - had left
     - lost
   * - 6
     - FAIL, 1 error
     - PASS
     - 23,650
     - 2.8
     - lost
     - lost
   * - 7
     - FAIL, 1 error
     - PASS
     - 23,784
     - 2.8
     - lost
     - lost
   * - 8
     - FAIL, 1 error
     - PASS
     - 23,599
     - 2.8
     - lost
     - lost

The seconds are wall time for compiling and running one seed with 2
threads on 8908e1b. The run simulates about 27.8 us. The miss on seed 1
read::

  [741.5 ns] ERROR: rst_n alone from the start state: COEF_DATA_HI reads a5a55a5a after its write was refused during the reset, expected the last value written, 00000000

The other seeds gave the same message between 703.8 and 783.8 ns. The
interface document (Register port) says that a ``COEF_DATA_HI`` write
while the compute domain is in reset is refused and writes nothing, and
that ``COEF_DATA_HI`` reads back the last value written. The register file
refused the write and left the store, the tiles and ``COEF_INDEX`` as they
were, but it still latched the refused data into ``COEF_DATA_HI``, because
that register was loaded at the start of the access before the compute
reset was taken into account. The miss did not depend on the start state
and showed the same way from a normal start. This run is the reason for
the RTL change in 8908e1b: the word being sent now has a register of its
own, and ``COEF_DATA_HI`` takes it only at the acknowledge. The
``reset_transfers`` run's read-back shows the same miss for a write that
``rst_n`` refuses while it is under way, and passes on 8908e1b too.

Since 8908e1b the run is also in ``BENCH_RUNS`` (``make bench``, the
two-state build from its normal start), where it passes as well. It is
not among the bench runs that sign-off simulates, because sign-off takes
at most twelve, and those twelve are the runs that came before it.

Seen to fail
------------

A copy of the RTL outside the repository had the reset of the
gamma-stored flag removed from the parameter store. From a zero start
(the two-state build of ``make bench``) the runs ``reset_compute``,
``reset_config``, ``reset_both``, ``reset_transfers`` and ``gamma_beta``
all passed on it. It was run on d538bdd, where every seed of
``reset_random`` already failed on the miss above, so the mutant showed as
errors of its own. It gave 6 to 18 more on seeds 1, 4, 6 and 8, where the flag came up at 1 in one of the two
draws (on seed 1 in the second), for example on seed 4::

  [12467.4 ns] ERROR: probe row 1 word 0 matches no variant left: got 7f8047a04e39bc244195525fd025b2ec last 0, expected variant 2 416bc143416841e0c0b240f93f8e40fb;

The first layer-norm row then took its gamma from the random store. The
start-state checks were also seen to fail: from an all-zero two-state
start the bench reported ``the start state at time 0 is zero, so the
random start did not take``, and with seed 3 given twice the make target
reported ``1 start states repeated``.

Not checked
-----------

- A fresh random state for one domain while the other is defined. The
  redraw covers the whole block, so ``rst_cfg_n`` alone is tested with the
  compute domain as it came up, and ``rst_n`` alone with a compute state
  that has run unreset for about 500 clk cycles from its random start.
- Anything before the first reset of a domain, and ``STATUS`` before the
  first ``rst_n``.
- The first input word at the first credit after a reset from the random
  start, because the table must be loaded first. It is checked after the
  two resets under a row.
- Stored gamma and beta rows, rows longer than two words, and resets
  longer than the minimum.
- Unknown values. The block runs in two states, and the four-state runs
  of ``make bench-4state`` cover them. A flop without a reset shows only
  when its random value matters, which one seed catches with a chance of
  about one half per draw.
- The netlists, and a random start in the two-state build, which starts
  from its own initial values.
