Release 1.0
===========

Release 1.0 is built from commit c2da805 (the layouts, constraints and
sign-off configuration of 5e7f978, with records added since). It is not
signed off as a release, because two of the project's own checks miss.
The sign-off command passes at both levels, with and without the release
bars.

``make signoff`` ran once, as one command, on a clean checkout of
c2da805 beside the locked limits. It built both levels to GDS, gave
SIGNOFF PASS for ``sfu_tile`` and then ``cashel_sfu`` with
``--record`` (the figures equal those of ``signoff.csv``), and ran
every own check. One step failed, flat timing, on the row-broadcast budget
between the levels. Its lines are in ``make_signoff.txt``::

  signoff: step build passed in 140 s
  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  signoff: step tile passed in 543 s
  SIGNOFF PASS cashel_sfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: step top passed in 1303 s
  signoff: step flat_timing FAILED in 15 s
  signoff: step scan passed in 3 s
  signoff: step reset_check passed in 0 s
  signoff: step floorplan passed in 1 s
  signoff: step slvt passed in 0 s
  signoff: step handoff passed in 18 s
  signoff: 8 passed, 1 failed

``signoff run signoff/NAME.toml --release`` ran at both levels on a clean
checkout of 5e7f978, whose layouts are the same, after ``--record`` runs
in that checkout. Both passed, the record check included. ``lock`` was
not applicable there, since that checkout did not stand beside the locked
limits, and it passed in the ``make signoff`` run above::

  PASS  drc          3 of 3 items passed, 386 s
  PASS  mutants      2 of 2 items passed, 392 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sfu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 979 s
  PASS  mutants      2 of 2 items passed, 1045 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cashel_sfu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Open at release
---------------

================================  ===================================  =========================================
Item                              Best figure                          Cause
================================  ===================================  =========================================
Row broadcast budget (flat)       616.6 ps at u_tile3 against 600 ps   the row register sits at the west of the
                                  (flat slack +424.8 ps)               spine; the top's repair sees only the
                                                                       tile view's slack
Top utilization after placement   59.5% against 54% with 5 points      scan flops, repair and hold buffers add
                                  (54.0% at the floorplan)             5.5 points to the starting 54%
================================  ===================================  =========================================

Both stand in ``tb/pending``. The hand-off views were written by the
same ``make signoff`` run (``make handoff``); none is committed.
