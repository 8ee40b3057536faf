ECO 1 equivalence
=================

Sign-off's ``equiv`` compares the ECO level's netlist with the copy's
synthesized netlist, register by register. On every attempt it proved
5,324 of the 5,498 registers and left the next states of the rest
undecided, so the item stays open in ``tb/pending``. The ``rtl`` check of
the same netlist against the copy's RTL passes, and ``gatesim`` passes
every bench run on it.

Cause
-----

The undecided registers are exactly those behind the scalar unit's shared
44 x 27 multiplier: ``product_q`` (64 bits), ``quotient_q`` (24),
``var_mantissa_q`` (24) and ``var_exponent_q`` (11) of the moments unit,
and ``t_q`` (26) and ``y_q`` (25) of the Newton unit. The S1 gate sits
ahead of the step-0 operands, so synthesis of the copy builds the operand
selection, and with it the multiplier, anew. The copy's netlist has 706
full adders where the start has 715. The ECO keeps the start's
multiplier, because it may remove no start cell, and the proof then has to
show two differently built multipliers equal, with no inner point in
common. The start's own sign-off never met this, because its layout keeps
its synthesis' multiplier.

::

    ERROR equiv        5 of 6 items passed, 1116 s
            error registers: 174 of 5498 registers' next states are undecided:
            u_scalar.u_moments.product_q[10], u_scalar.u_moments.product_q[11], ... and 169 more
    PASS  rtl          7 of 7 items passed, 736 s
            note: not a full proof: 177 of 19268 compare points rest on 20000 random cycles
            (u_scalar.u_moments.product_q[10], ...)
    PASS  gatesim      24 of 24 items passed, 1023 s

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - Undecided
     - Note
   * - 1. The copy synthesized by the top's own rule and settings
       (``make eco1-synth``), the S1 gate in the moments unit as the plan
       places it
     - 174 registers
     - The same netlist, byte for byte, comes from the gate written at the
       reduction's S1 output instead, so the gate's place in the RTL does
       not matter.
   * - 2. The copy synthesized with the operators built as the start's
       synthesis built them (the synthesizer's option to follow an earlier
       run's choices, with the start run repeated to write them; the repeat
       gave the start's netlist byte for byte)
     - 175 registers
     - 32 of 36 operators followed; the copy then has 630 full adders. With
       the gate put into kit cells instead, 32 of 33 followed and 700 full
       adders.
   * - 3. The team's equivalence tool on the ECO netlist against the
       copy's reference, with the start synthesis' stages as hints
     - 224 points after 1,800 s
     - Inconclusive (budget spent). A second run with the copy synthesis'
       stages as hints was stopped at 1,560 s without a verdict.

Open
----

The ECO keeps every start cell, so its multiplier can only match a
synthesis that builds the multiplier as the start did, which none of the
attempts achieved. ``tb/pending`` lists ``cashel_sfu_eco1:equiv:registers``
with these figures. What stands in is the ``rtl`` check, which proves
every other point of the ECO netlist against the copy's RTL and runs the
multiplier's 177 points for 20,000 random cycles, and ``gatesim``, which
runs the whole bench on the ECO netlist.
