ECO 1 equivalence
=================

Sign-off's ``equiv`` compares the ECO level's netlist with the copy's
synthesized netlist, register by register. While the S1 gate stood in the
moments unit, ahead of the shared multiplier's operands, it proved 5,324 of
the 5,498 registers on every attempt and left the next states of the rest
undecided (attempts 1 to 3 below). With the gate moved to the root register
of the reduction's tree (attempt 4, commit 2e54398) it passes::

    PASS  equiv        6 of 6 items passed, 36 s
            note: compared only with scan_en = 0

That run was ``signoff run signoff/cashel_sfu_eco1.toml --only equiv`` on
the ECO level and the copy's netlist that make built from 2e54398's files;
the release record gives the run of the whole sign-off.

Cause
-----

With the gate in the moments unit, the undecided registers were exactly
those behind the scalar unit's shared 44 x 27 multiplier: ``product_q``
(64 bits), ``quotient_q`` (24), ``var_mantissa_q`` (24) and
``var_exponent_q`` (11) of the moments unit, and ``t_q`` (26) and ``y_q``
(25) of the Newton unit. The gate sat ahead of the step-0 operands, so
synthesis of the copy built the operand selection, and with it the
multiplier, anew; that netlist had 706 full adders where the start has
715. The ECO keeps the start's multiplier, because it may remove no start
cell, and the proof then had to show two differently built multipliers
equal, with no inner point in common. The start's own sign-off never met
this, because its layout keeps its synthesis' multiplier. The log lines of
attempt 1 were:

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
   * - 4. The gate moved to the root register of the reduction's tree
       (``root_s1_q`` takes zero at the tree's last step), the copy
       synthesized by the top's own rule (``make eco1-synth``)
     - none
     - ``equiv`` passes in 36 s. The moments unit's RTL is then that of
       release 1.1, and every register behind the multiplier is proved.

What decided it
---------------

Before the gate was moved, the copy with the gate at the root was
synthesized twice, by the top's own rule and with the start's operator
choices followed, and each netlist was compared by sign-off's ``equiv``
with the routed top of release 1.1, which has no gate at all. Both runs
took under two minutes and left nothing undecided: the only differences
were the 43 root registers, which the start does not clear, and
``cfg_rdata[1]``, which the start does not read back. Synthesis of the
copy builds the multiplier differently from the start in either case
(its cells by unit differ), but with its operands the same the proof
finds their inner points equal; with a gate on its operands it did not.

The ECO plan placed the gate in the moments unit. At the root register
it is still keyed on the reduction's registered RMS bit and still ahead of
both the step-0 operands and the S1 capture, as DR-19 asks, and the bench
results of the copy are unchanged. It costs setup slack on the root's S1
paths instead of on the multiplier's operand path; the release record
gives the figures.
