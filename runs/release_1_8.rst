Release 1.8
===========

Release 1.8 is release 1.7 with ECO 5 at both speed grades. ECO 5 lets a
data row read from the parked rows' buffers the gamma and beta words that
their copies have not yet written, copies a row from its last word down,
writes the rest of a parked row straight into its store once the store
frees, joins parameter rows of one store in one buffer and gives every
row the first free buffer, so that every stream of full rows runs at one
row every 256 cycles and every data row leaves within 64 cycles. Both
parts' tops are laid out anew from ECO 5's copies for new base masks, as
``cashel_sfu_eco5`` (850 MHz, against release 1.2's tile) and
``cashel_sfu_900mhz_eco5`` (900 MHz, against release 1.4's grade tile),
with their registers started from the ECO 4 tops' places. ``make
signoff`` also builds release 1.1's top and release 1.4's grade top, the
slots whose outline, pins, pin order and ports each new top keeps, and
both ECO 4 tops, and signs off the two tiles and the two ECO 5 tops.

Record run
----------

``make signoff`` ran once, as one command, on a clean checkout of add471e
beside the locked limits (70 minutes, beside a CI run). All four levels
ended SIGNOFF PASS, with ``lock``, ``frozen`` on each top's outline,
pins, pin order and ports, ``levels`` and ``equiv``, and its
``runs/signoff.csv`` is committed in 9d67247. 29 own steps passed and 2
stayed open, the floorplan steps of the two ECO 5 tops on their placed
utilization, so release 1.8 passes the sign-off command at every level
but is not signed off while that item is open. The verdict lines of every
check of the release run below are in ``runs/release_1_8_signoff.txt``;
the record run's were::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sfu_tile_900mhz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cashel_sfu_eco5: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cashel_sfu_900mhz_eco5: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: open steps: eco5_floorplan eco5_grade_floorplan
  signoff: 29 passed, 2 open, 0 failed

The two open steps::

  OPEN  floorplan/top/utilization/placed: 60.6% against the target 54% (allowed 49 to 59%)
  OPEN  floorplan/top/utilization/placed: 61.4% against the target 54% (allowed 49 to 59%)

Release run
-----------

``RELEASE=1 make signoff`` ran once, as one command, on a clean checkout
of 9d67247 beside the locked limits (58 minutes). All four levels ended
SIGNOFF PASS under the release bars, with ``lock``, the record check
against ``runs/signoff.csv`` of 9d67247, ``frozen``, ``levels`` and
``equiv``; 29 own steps passed and the same 2 stayed open. The eight
routed DEFs equal the record run's. The verdict lines of every check are
in ``runs/release_1_8_signoff.txt``::

  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sfu_tile_900mhz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cashel_sfu_eco5: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cashel_sfu_900mhz_eco5: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: open steps: eco5_floorplan eco5_grade_floorplan
  signoff: 29 passed, 2 open, 0 failed

Routed DEFs
-----------

The first eight hex digits of each DEF's SHA-256, from the record run.
The tiles, the released tops and the ECO 4 tops are byte-identical to
release 1.7's, so the ECO 5 tops start from the same places as in the
working build, whose ECO 5 DEFs they equal.

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
   * - ``sfu_tile``, ``sfu_tile_900mhz``
     - fcc90fb5, e8901a2a
   * - ``cashel_sfu``, ``cashel_sfu_900mhz``
     - eecee996, 3eab1eca
   * - ``cashel_sfu_eco4``, ``cashel_sfu_900mhz_eco4``
     - 3935a3c3, 542e0800
   * - ``cashel_sfu_eco5``, ``cashel_sfu_900mhz_eco5``
     - dd3c2f7f, bc4b2aa0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, release 1.7
     - 850 MHz, release 1.8
     - 900 MHz, release 1.7
     - 900 MHz, release 1.8
   * - Top setup / hold, sign-off
     - +29.0 / +1.5 ps
     - +20.1 / +6.2 ps
     - +32.9 / +5.5 ps
     - +22.5 / +1.2 ps
   * - Flat setup / hold
     - +16.2 / +1.1 ps
     - +8.2 / +4.2 ps
     - +20.6 / +4.2 ps
     - +7.9 / +4.2 ps
   * - Flat clock spread, SS / FF
     - 84.6 / 67.1 ps
     - 65.6 / 58.7 ps
     - 61.8 / 47.3 ps
     - 76.2 / 60.1 ps
   * - Cells synthesized / placed
     - 21,100 / 28,712 routed
     - 22,195 / 30,637
     - 21,333 / 28,441 routed
     - 22,693 / 31,846
   * - Hold cells
     - 1,817
     - 1,840
     - 1,476
     - 1,342
   * - Placed utilization
     - 59.5%
     - 60.6%
     - 60.4%
     - 61.4%
   * - Power (estimate)
     - 32.06 mW
     - 32.07 mW
     - 33.34 mW
     - 33.46 mW
   * - IR drop
     - 0.72%
     - 0.75%
     - 0.82%
     - 0.82%
   * - SLVT share
     - 11.0%
     - 11.2%
     - 10.2%
     - 13.7%
   * - Coverage, lines / branches
     - 99.68 / 99.13%
     - 99.70 / 99.22%
     - 99.68 / 99.13%
     - 99.70 / 99.22%
   * - Spare reach
     - none
     - none
     - 20.26 um
     - 21.45 um

The 900 MHz top's hold of +1.2 ps at sign-off is the thinnest margin of
the release; flat timing, which times both levels together, gives +4.2
ps at FF at both parts. The mutant checks passed with 28 of 30 and 19 of
20 killed at both parts; the survivors are ``zero_s6`` of the tile's
operand and bit 50 of the coefficient store's write data, both shown
equivalent in the record *Mutant survivors*, and ``advance`` stuck at 1
in the feeder's direct beta write, in logic that ECO 5's patch changed,
which no run can tell apart and which was not proven equivalent (*ECO
5*). Which mutants survived in release 1.7's runs was not compared.

CI
--

``.ci/run`` on a clean checkout of 8a7b5e3 with an empty HOME passed 30
steps in 20.3 minutes, beside the record run.

Acceptance
----------

The eight-seed withheld-credit acceptance runs (``make
eco5-bench-credits`` and ``make eco5-grade-bench-credits`` in the working
build at b989117, on the same sources) passed at every seed of both
parts: 256.00 cycles a row with credits available, a worst latency of 49
or 53 cycles with credits available, and at most 53 with credits
withheld.
