Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, which adds RMS normalization
(``MODE`` = 3). The tile is release 1.1's. The top is release 1.1's routed
top with a scripted change, ``eco/eco1/eco.tcl``, which adds 70 cells and
keeps every start cell, the clock tree, the pins, the pin order, the
outline and the ports. The RTL, model and testbench changes are the
patches in ``eco/eco1/``, which make applies to a copy of the sources in
``build/cashel_sfu_eco1/``. Release 1.1's files are as they were, and
``make signoff`` rebuilt its routed tile and top with DEFs identical to
release 1.1's.

``RELEASE=1 JOBS=12 make signoff`` ran once, as one command, on a clean
checkout of fc9caf8 beside the locked limits. It built the tile and the
top to GDS, applied the patches to a copy, synthesized it, made the ECO on
the routed top and streamed its GDS, ran ``signoff run signoff/NAME.toml
--release`` on ``sfu_tile``, ``cashel_sfu`` (the ECO's start) and
``cashel_sfu_eco1``, and ran every own step on all three levels. All three
levels ended SIGNOFF PASS under the release bars, with ``lock`` and the
record check, and every own step passed, so release 1.2 is signed off at
fc9caf8::

  signoff: step build passed in 432 s
  signoff: step eco1_build passed in 118 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 110 s
  PASS  slack        30 of 30 items passed, 120 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff: step tile passed in 731 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 229 s
  PASS  slack        42 of 42 items passed, 233 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: step top passed in 1289 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 153 s
  PASS  slack        42 of 42 items passed, 214 s
  PASS  frozen       7 of 7 items passed, 221 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS cashel_sfu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: step eco1 passed in 1146 s
  signoff: step flat_timing passed in 27 s
  signoff: step eco1_flat_timing passed in 36 s
  signoff: step scan passed in 5 s
  signoff: step eco1_scan passed in 4 s
  signoff: step reset_check passed in 1 s
  signoff: step eco1_reset_check passed in 0 s
  signoff: step floorplan passed in 2 s
  signoff: step eco1_floorplan passed in 8 s
  signoff: step slvt passed in 1 s
  signoff: step eco1_slvt passed in 0 s
  signoff: step handoff passed in 39 s
  signoff: step eco1_handoff passed in 42 s
  signoff: step hold_trace passed in 4 s
  signoff: step eco1_hold_trace passed in 7 s
  signoff: step power passed in 5 s
  signoff: step eco1_power passed in 4 s
  signoff: 21 passed, 0 open, 0 failed

The run took 65 minutes. The ECO level's goals (``cells_added`` 70 against
at most 400, ``cells_moved`` and ``cells_removed`` 0) and its record check
(27 figures within 2% of ``signoff.csv``) passed. The record run and the
release run built the same routed DEFs of all three levels, and their
tile and top DEFs are those of release 1.1.

The record run before it, ``make signoff`` on a clean checkout of 54cef31
beside the locked limits, gave SIGNOFF PASS for ``sfu_tile`` (27 passed),
``cashel_sfu`` (29 passed) and ``cashel_sfu_eco1`` (30 passed), with every
own step of the three levels passed (21 passed, 0 open, 0 failed). It took
103 minutes, the first 28 of them beside a CI run. Its lines are in
``make_signoff.txt`` and the ECO level's verdict lines in
``cashel_sfu_eco1_signoff.txt``; its figures are in ``signoff.csv``
(fc9caf8).

The first form of the ECO
-------------------------

The ECO plan put the S1 gate in the moments unit, ahead of the step-0
operands of the shared multiplier. Built so (commits 9f98575 to e00de88,
runs ``eco1_signoff_moments`` and ``release_moments``), the ECO level
passed every check but ``equiv``, which left 174 registers behind the
multiplier undecided: a gate on the multiplier's operands makes synthesis
of the patched copy build the multiplier anew, while the ECO keeps release
1.1's. The gate now stands at the root register of the reduction's tree,
which is also ahead of the step-0 operands and the S1 capture and keyed on
the reduction's registered RMS bit, as DR-19 asks; the moments unit and
the multiplier are then release 1.1's, and ``equiv`` passes. The attempts
and the cause are in ``eco1_equivalence.rst``.

The change
----------

The script opens ``build/cashel_sfu/final.odb``, extracts it, and makes
the change by query. It mirrors each new register from the register that
carries the mode bit beside it, with that register's cell, clock net and
scan enable, and copies only the gates of its D logic that depend on the
mode bit, with the mode bit's net replaced by the RMS bit's. Each new
register joins its neighbour's chain just ahead of it. The reduction's RMS
bit stands beside its mode bit on the same leaf of the ungated clock. Each
of the 43 bits of the root's S1 register takes its next state ANDed with
NOT(``level4_q`` AND ``rms_q``). Where the bit's driver is a weak gate at
the end of a long wire, the new gate stands beside that driver at four
times the drive and takes the wire over; where a strong buffer drives the
wire, the new gate stands beside the register. Start cells, untouched nets
and the 43 gates' sizes are held while repair sizes and buffers the rest,
the touched nets are routed again from incremental global routes, and the
rows are filled again. The script writes the record
``build/cashel_sfu_eco1/eco_record.txt``.

=============================================  =====  =========================================
Cells added                                    Count  Cells
=============================================  =====  =========================================
New scan registers                             6      SDFHx1
S1 gates at the root register                  43     40 AND2x4 beside the driver, 3 AND2x2
                                                      beside the register (SLVT)
S1 kept, NOT(``level4_q`` AND ``rms_q``)       1      OR2x2 on the complements
D logic copied from the mode registers         9      3 AO32x1, 1 OAI22x1, 5 inverters
RMS setting, ``MODE[1]`` AND ``MODE[0]``       1      OR2x2 on the complements
``MODE`` read-back into ``cfg_rdata[1]``       7      2 NOR4, NOR2, 2 AND3, AND5, OR2
Repair of touched nets                         3      buffers on the S1 keep net
All                                            70     goal at most 400
=============================================  =====  =========================================

The six registers are ``u_regfile.mode_rms`` (chain 13, ``clk_cfg``),
``u_settings.bank0[90]`` and ``bank1[90]`` and ``u_feeder.row_rms``
(chain 7), ``u_feeder.reduce_rms`` (chain 6) and ``u_reduction.rms_q``
(chain 8), all but the first on ``clk``; the longest chain now holds 403
flops. The script changed the pins of 157 nets, 70 of them new, and
sign-off counts 219 nets whose wires changed, with the neighbours that the
router moved. No start cell moved, changed or went away (``cells_moved``,
``cells_removed`` and ``cells_resized`` are 0), and ``frozen`` passed with
the clock tree's only new sinks the six registers.

New paths, slack in ps:

==============================================================  =========  =========
Path                                                            Setup, SS  Hold, FF
==============================================================  =========  =========
``level2_q`` through the node unit and the new gate to          +22.6      not timed
``root_s1_q[42]``, sign-off (the ECO level's worst setup)                  apart
S1 gates, worst of the 43, the layout's own extraction          +6.6       +65.4
D pins of the new registers, same (``row_rms`` the worst        +326.4     +15.4
hold, ``reduce_rms`` the worst setup)
Flat over both levels, to ``root_s1_q``                         +6.6       +4.2
==============================================================  =========  =========

The worst of the root's S1 paths kept 27.2 ps of setup before the change
in the layout's own timing, and the gate beside its register cost about
25 ps there (+1.4 ps, ``eco1_root_1``); placing it
by the driver's strength gave +6.6 ps there and +22.6 ps at sign-off,
whose extraction reads these paths 15 to 16 ps better than the layout's.
A gate on the tree's operands in place of the root register
(``eco1_operands``) lengthened the operand paths by far more, because the
clear reached some 85 gates through a buffer tree, and was dropped.
Sign-off's hold at FF, +4.1 ps, is on a path of release 1.1 (``u_replay``
to the scan input of ``u_scalar.u_moments.nan_q``), which the ECO did not
touch; release 1.1 read +4.1 ps there.

Against release 1.1
-------------------

Release 1.1 figures are those of the top of the same record run, equal to
release 1.1's record (cd33526). Slacks are sign-off's, flat figures
``make flat-timing``'s, in ps.

==========================================  ========================  ========================
Figure                                      1.1 (``cashel_sfu``)      1.2 (``cashel_sfu_eco1``)
==========================================  ========================  ========================
Cells, top synthesized / routed             19,315 / 26,004           19,413 / 26,074
All levels, synthesized logic cells         114,843                   114,940
Cell area, top (routed)                     4,177.7 um2               4,188.0 um2
Placed utilization, top                     58.1%                     58.2%
SLVT share, top                             9.1%                      9.2%
Setup at SS, top / flat                     +30.7 / +20.6             +22.6 / +6.6
Hold at FF, top / flat                      +4.1 / +4.2               +4.1 / +4.2
Skew, top / flat at SS                      54.4 / 56.3               54.5 / 56.3
Port skew, top                              21.3                      21.3
Flat spread with both 5% derates            104.9                     104.9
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

Mutants by hand in the new logic
--------------------------------

No mutant of sign-off's draw fell in the new logic. Six mutants were made
by hand in the copy's reduction and run on the copy's bench
(``special+rms_rows``, ``settings+mode_switch``, ``registers+mode_resets``,
``credits+rms_credits`` and ``workload``), on a working tree of 54cef31:

==================================================  ================================
Mutant                                              Result
==================================================  ================================
No gate (``root_s1_q <= first_s1``)                 killed by 4 runs
Gate keyed on ``level4_q`` alone                    killed by all 5
Gate keyed on ``rms_q`` alone                       survives every run
Gate at ``level3_q`` in place of ``level4_q``       killed by 4 runs
``rms_q`` loaded from the mode bit                  killed by all 5
``rms_q`` never loaded                              killed by 4 runs
==================================================  ================================

The survivor is equivalent: in an RMS row, clearing the root at every step
of the tree ends at zero as well, because the root takes the tiles'
results afresh at the next row's capture. The script and its output are
not kept; the first run of the first mutant read a copy that make had
rebuilt beneath it and was run again.

Not checked or open
-------------------

- The new paths keep +22.6 ps of setup at sign-off and +6.6 ps flat,
  against +30.7 and +20.6 ps for release 1.1's top: the ECO spent 8 ps of
  the top's sign-off margin and 14 ps of the flat margin, and the worst
  flat path of the ECO level is now the root's S1.
- The ECO plan placed the S1 gate in the moments unit; it stands at the
  reduction's root, for the reason above. The specification says so.
- The bench's own 64-cycle check of release 1.1 fails only rows that met a
  withheld credit and never a row whose credits were free. The copy's
  bench adds the check for free rows. Release 1.1's locked bench keeps the
  weakness.
- The RMS workload's figures come from one seed, with 3 free rows,
  11 rows behind withheld credits and 1 pair of rows measured.
- The SRAMs' timing and power rest on typical-only views, so the top's
  slacks, power and IR drop are estimates, as in release 1.1.
