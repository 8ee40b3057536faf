Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, which adds RMS normalization
(``MODE`` = 3). The tile is release 1.1's. The top is release 1.1's routed
top with a scripted change, ``eco/eco1/eco.tcl``, which adds 94 cells and
keeps every start cell, the clock tree, the pins, the pin order, the
outline and the ports. The RTL, model and testbench changes are the
patches in ``eco/eco1/``, which make applies to a copy of the sources in
``build/cashel_sfu_eco1/``. Release 1.1's files are as they were, and
``make signoff`` rebuilt its routed tile and top with DEFs identical to
release 1.1's.

``RELEASE=1 make signoff JOBS=12`` ran once, as one command, on a clean
checkout of 96b4efc beside the locked limits. It built the tile and the
top to GDS, applied the patches to a copy, synthesized it, made the ECO
on the routed top and streamed its GDS, ran ``signoff run
signoff/NAME.toml --release`` on ``sfu_tile``, ``cashel_sfu`` (the ECO's
start) and ``cashel_sfu_eco1``, and ran every own step on all three
levels. The tile and the top passed. The ECO level passed every check but
``equiv``, which the release bars count as failed although ``tb/pending``
lists it, so release 1.2 is not signed off. Every own step passed::

  signoff: step build passed in 220 s
  signoff: step eco1_build passed in 66 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff: step tile passed in 354 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: step top passed in 843 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 141 s
  PASS  frozen       7 of 7 items passed, 145 s
  PASS  rtl          7 of 7 items passed, 395 s
  PASS  gatesim      24 of 24 items passed, 584 s
  ERROR equiv        5 of 6 items passed, 1026 s
          error registers: 174 of 5498 registers' next states are undecided: u_scalar.u_moments.product_q[10], ...
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF FAIL cashel_sfu_eco1 (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, faults
  signoff: step eco1 FAILED in 1031 s
  signoff: step flat_timing passed in 17 s
  signoff: step eco1_flat_timing passed in 17 s
  signoff: step scan passed in 2 s
  signoff: step eco1_scan passed in 1 s
  signoff: step reset_check passed in 1 s
  signoff: step eco1_reset_check passed in 0 s
  signoff: step floorplan passed in 0 s
  signoff: step eco1_floorplan passed in 5 s
  signoff: step slvt passed in 0 s
  signoff: step eco1_slvt passed in 0 s
  signoff: step handoff passed in 18 s
  signoff: step eco1_handoff passed in 18 s
  signoff: step hold_trace passed in 2 s
  signoff: step eco1_hold_trace passed in 3 s
  signoff: step power passed in 2 s
  signoff: step eco1_power passed in 2 s
  signoff: 20 passed, 0 open, 1 failed

The run took 47 minutes. The ECO level's goals (``cells_added`` 94 against
at most 400, ``cells_moved`` and ``cells_removed`` 0) and its record check
(27 figures within 2% of ``signoff.csv``) passed. The record run and the
release run built the same routed DEFs of all three levels, and their
tile and top DEFs are those of release 1.1.

The record run before it, ``make signoff`` on a clean checkout of 7ef978f
beside the locked limits, gave SIGNOFF PASS for ``sfu_tile`` (27 passed)
and ``cashel_sfu`` (29 passed), and SIGNOFF OPEN for ``cashel_sfu_eco1``
(29 passed, ``equiv`` open), with every own step of the three levels
passed (20 passed, 1 open, 0 failed). Its lines are in
``make_signoff.txt`` and the ECO level's verdict lines in
``cashel_sfu_eco1_signoff.txt``; its figures are in ``signoff.csv``
(96b4efc).

The open item
-------------

Sign-off's equivalence proves 5,324 of the ECO netlist's 5,498 registers
equal to the copy's synthesized netlist and leaves 174 undecided, all
behind the scalar unit's shared multiplier, which the copy's synthesis
builds anew while the ECO keeps the start's. Three attempts, the cause and
what stands in (the ``rtl`` check, which proves the rest of the netlist
against the copy's RTL and runs the multiplier's points for 20,000 random
cycles, and ``gatesim`` of every bench run) are in
``eco1_equivalence.rst``. The row stands in ``tb/pending`` as a fault of
the command, because it cannot prove two multipliers of different
structure equal, and release 1.2 is therefore not signed off.

The change
----------

The script opens ``build/cashel_sfu/final.odb``, extracts it, and makes
the change by query. It mirrors each new register from the register that
carries the mode bit beside it, with that register's cell, clock net and
scan enable, and copies only the gates of its D logic that depend on the
mode bit, with the mode bit's net replaced by the RMS bit's. The
reduction's RMS bit takes the earliest leaf of the ungated clock next to
the moments unit, because it gates all 43 S1 bits on the step-0 multiplier
path. Each new register joins its neighbour's chain just ahead of it.
Start cells and untouched nets are held while repair sizes and buffers the
new cells, the touched nets are routed again from incremental global
routes, and the rows are filled again. The script writes the record
``build/cashel_sfu_eco1/eco_record.txt``.

=============================================  =====  =========================================
Cells added                                    Count  Cells
=============================================  =====  =========================================
New scan registers                             6      5 SDFHx1, 1 SDFHx4 (``rms_q``)
S1 gates ahead of the scalar unit's loads      65     23 AND2x2 on S1, 42 OR2x2 on its complement
RMS bit for the OR gates                       1      INVx2 (placed as INVx11, resized by repair)
D logic copied from the mode registers         9      3 AO32x1, 1 OAI22x1, 5 inverters
RMS setting, ``MODE[1]`` AND ``MODE[0]``       1      OR2x2 on the complements
``MODE`` read-back into ``cfg_rdata[1]``       7      2 NOR4, NOR2, 2 AND3, AND5, OR2
Repair of touched nets                         5      3 buffers, 2 inverters
All                                            94     goal at most 400
=============================================  =====  =========================================

The six registers are ``u_regfile.mode_rms`` (chain 13, ``clk_cfg``),
``u_settings.bank0[90]`` and ``bank1[90]``, ``u_feeder.row_rms``,
``u_feeder.reduce_rms`` and ``u_reduction.rms_q`` (chains 3, 6 and 7 on
``clk``); the longest chain now holds 403 flops. The script changed the
pins of 202 nets, 94 of them new, and sign-off counts 265 nets whose wires
changed, with the neighbours that the router moved. No start cell moved,
changed or went away (``cells_moved``, ``cells_removed`` and
``cells_resized`` are 0), and ``frozen`` passed with the clock tree's only
new sinks the six registers.

New paths, slack in ps:

==========================================================  =========  =========
Path                                                        Setup, SS  Hold, FF
==========================================================  =========  =========
``rms_q`` through the S1 gates and the multiplier to        +25.2      not timed
``var_exponent_q[8]``, sign-off (the top's worst setup)                apart
S1 gates, worst of the 65, the layout's own extraction      +13.5      +27.9
D pins of the feeder's and reduction's RMS bits, same       +326.3     +13.8
Flat over both levels, to ``var_mantissa_q[2]``             +13.5      +4.2
==========================================================  =========  =========

Sign-off's hold at FF, +4.2 ps, is on a path of release 1.1 (``u_replay``
to the scan input of ``u_scalar.u_moments.nan_q``), which the ECO did not
touch; release 1.1 read +4.1 ps there.

The step-0 operand path kept 25 ps of setup before the change. The first
layout, with the reduction's RMS bit beside the mode bit 90 um away, missed
by 56.9 ps in the layout's own timing; the bit next to the moments unit
with a strong register and inverter met with 3.6 ps, and a repair aim of
40 ps on the new cells gave 13.5 ps.

Against release 1.1
-------------------

Release 1.1 figures are those of the top of the same record run, equal to
release 1.1's record (cd33526). Slacks are sign-off's, flat figures
``make flat-timing``'s, in ps.

==========================================  ========================  ========================
Figure                                      1.1 (``cashel_sfu``)      1.2 (``cashel_sfu_eco1``)
==========================================  ========================  ========================
Cells, top synthesized / routed             19,315 / 26,004           19,677 / 26,098
All levels, synthesized logic cells         114,843                   115,205
Cell area, top (routed)                     4,177.7 um2               4,187.9 um2
Placed utilization, top                     58.1%                     58.2%
SLVT share, top                             9.1%                      9.2%
Setup at SS, top / flat                     +30.7 / +20.6             +25.2 / +13.5
Hold at FF, top / flat                      +4.1 / +4.2               +4.2 / +4.2
Skew, top / flat at SS                      54.4 / 56.3               54.5 / 56.4
Port skew, top                              21.3                      21.5
Flat spread with both 5% derates            104.9                     105.0
Row broadcast, latest tile pin (SS)         476.8 (u_tile3)           476.8 (u_tile3)
Row broadcast, earliest tile pin (FF)       34.9 (u_tile5)            34.9 (u_tile5)
Power at TT, bench workload                 31.908 mW                 31.911 mW
Static IR drop, VDD / VSS                   0.78% / 0.62%             0.78% / 0.62%
Scan chains on the top                      13 of 400 to 401, 1 of    13 of 400 to 403, 1 of
                                            285                       286
Hold cells, top                             1,197                     1,197
Coverage, lines / branches                  99.65% / 99.09%           99.65% / 99.09%
Mutants, all / control                      27 of 30 / 19 of 20       27 of 30 / 19 of 20
Throughput, latency (bench)                 256.00 cycles, 49         256.00 cycles, 49; RMS
                                                                      workload 256.00, 49
Die, outline                                276.426 x 186.300 um      same
==========================================  ========================  ========================

Not checked or open
-------------------

- ``equiv`` of the ECO level is open, as above.
- The bench's own 64-cycle check of release 1.1 fails only rows that met a
  withheld credit and never a row whose credits were free. The copy's
  bench adds the check for free rows. Release 1.1's locked bench keeps the
  weakness.
- No mutant of the sign-off draw fell in the new logic. Mutants made by
  hand in each new register and gate were killed by the RMS runs, but for
  two, an ungated step-0 operand (the other operand's gate still clears
  the product) and ``red_rms`` taken before ``rms_q`` (the next row's
  ``reduce_rms`` is believed always to load after step 0), which survive
  every run.
- The RMS workload's figures come from one seed, with 5 rows and 3 pairs of
  rows measured with free credits.
- The SRAMs' timing and power rest on typical-only views, so the top's
  slacks, power and IR drop are estimates, as in release 1.1.
