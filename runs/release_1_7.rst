Release 1.7
===========

Release 1.7 is release 1.6 with ECO 4 at both speed grades. ECO 4 parks a
gamma or beta row that follows a layer-norm or RMS row in a row buffer
and copies it into its store beside the replay, so the input stream no
longer stops behind such rows. Both parts' tops are laid out anew from
ECO 4's copies for new base masks, as ``cashel_sfu_eco4`` (850 MHz,
against release 1.2's tile) and ``cashel_sfu_900mhz_eco4`` (900 MHz,
against release 1.4's grade tile). ``make signoff`` also builds release
1.1's top and release 1.4's grade top, the slots whose outline, pins, pin
order and ports each new top keeps, and signs off the two tiles and the
two ECO 4 tops.

Release run
-----------

``RELEASE=1 make signoff`` ran once, as one command, on a clean checkout of
eaf2d93 beside the locked limits (54 minutes, beside a CI run). It built
release 1.2's tile and release 1.1's top, release 1.4's grade tile and
grade top, the ECO 3 copies, both ECO 4 copies and both ECO 4 tops to
GDS, ran every own step of both ECO 4 levels, signed off the two tiles
and then the two ECO 4 tops side by side under the release bars, and
split their power. All four levels ended SIGNOFF PASS, with ``lock``,
the record check against ``runs/signoff.csv`` of eaf2d93, ``frozen`` on
each top's outline, pins, pin order and ports, ``levels`` and ``equiv``.
26 own steps passed and 2 stayed open, the floorplan steps of the two
ECO 4 tops on their placed utilization, so release 1.7 passes the
sign-off command at every level but is not signed off while that item is
open. The six routed DEFs equal the record run's. The verdict lines of
every check are in ``runs/release_1_7_signoff.txt``::

  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sfu_tile_900mhz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cashel_sfu_eco4: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cashel_sfu_900mhz_eco4: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: open steps: eco4_floorplan eco4_grade_floorplan
  signoff: 26 passed, 2 open, 0 failed

Record run
----------

``make signoff`` ran on a clean checkout of b928136 beside the locked
limits (54 minutes, beside a CI run). All four levels ended SIGNOFF PASS,
with ``lock``, and its ``runs/signoff.csv`` is committed in eaf2d93::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sfu_tile_900mhz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cashel_sfu_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cashel_sfu_900mhz_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: open steps: eco4_floorplan eco4_grade_floorplan
  signoff: 26 passed, 2 open, 0 failed

The two open steps are the floorplan checks of the ECO 4 tops, whose
placed utilization is over the check's 59%::

  OPEN  floorplan/top/utilization/placed: 59.5% against the target 54% (allowed 49 to 59%)
  OPEN  floorplan/top/utilization/placed: 60.4% against the target 54% (allowed 49 to 59%)

Routed DEFs
-----------

==================================================  ================================================================
DEF                                                 SHA-256 in both runs of release 1.7
==================================================  ================================================================
``build/sfu_tile/sfu_tile.def``                     fcc90fb54aa4bec3e2e6087c42cc14e148cc5d671340f5773a91b72b109360a4
``build/cashel_sfu/cashel_sfu.def``                 eecee996d8d722952e1a48de8944555f6ac90cacb978281ada0efbcd68bc2b40
``build/sfu_tile_900mhz/sfu_tile.def``              e8901a2a58f272ab2a73bf325a0a1d37d96c2ceb7650f8698d8cbd375d4d45b6
``build/cashel_sfu_900mhz/cashel_sfu.def``          3eab1ecaa0b25ed438e562ec243f0378fe00aee47624853aa116e9be5113368f
``build/cashel_sfu_eco4/cashel_sfu.def``            3935a3c3d958ebe319aeb38085dc05b04746bc47b04f65aa14c4d7f6e0c61a8e
``build/cashel_sfu_900mhz_eco4/cashel_sfu.def``     542e080050445422082eb531eb4dd60b38ad37106d478a937220fd610613e3a5
==================================================  ================================================================

The first four are release 1.6's, byte for byte, so the eco stage's new
hold pass, behind a setting that only ECO 4's tops set, moved none of
them. The ECO 4 DEFs equal those of the working build where the change
was laid out.

The ECO 4 tops beside the ECO 3 tops
------------------------------------

Sign-off figures of ``record_1_7`` and of release 1.6's record, flat
figures of the flat-timing steps, in ps.

==========================================  ================  ================  ================  ================
Figure                                      ECO 3, 850        ECO 4, 850        ECO 3, 900        ECO 4, 900
==========================================  ================  ================  ================  ================
Setup at SS, sign-off                       +21.2             +29.0             +35.0             +32.9
Hold at FF, sign-off                        +3.8              +1.5              +1.4              +5.5
Flat setup at SS, hold at FF                +8.4, +4.1        +16.2, +1.1       +20.6, +4.2       +20.6, +4.2
Skew at SS, top; flat spread at SS          44.3; 71.6        55.6; 84.6        36.0; 55.8        32.2; 61.8
Flat setup of ``advance`` at SS             +188.7            +160.4            +126.8            +238.3
Cells synthesized, routed                   18,899; 24,480    21,100; 28,712    19,654; 25,045    21,333; 28,441
Hold cells at the top                       1,309             1,817             1,108             1,476
Cell area routed (um2)                      4,042.1           4,596.0           4,106.6           4,619.1
Placed utilization of the top               57.3%             59.5%             57.8%             60.4%
Power at TT, bench workload                 31.573 mW         32.059 mW         32.982 mW         33.344 mW
Static IR drop, worst rail                  0.80%             0.72%             0.83%             0.82%
SLVT share of the top                       10.0%             11.0%             9.6%              10.2%
Coverage, lines and branches                99.65%, 99.07%    99.68%, 99.13%    99.65%, 99.07%    99.68%, 99.13%
Mutants, all and control                    27/30, 19/20      28/30, 19/20      27/30, 19/20      28/30, 19/20
Gamma, beta, layer-norm rows, cycles a row  328.92            256.00            328.92            256.00
==========================================  ================  ================  ================  ================

The ECO 4 tops carry the two copy engines, with a 128-bit word register
and a three-way buffer select each, and two 128-bit buses from the row
buffers at the west end to the stores at the east end, where release 1.6
had one. The repair and hold cells that the longer buses and the busier
row buffer outputs drew take the 850 MHz top's hold cells up by 508 and
its placed utilization over the floorplan check's 59%. Hold at FF at the
850 MHz top is +1.5 ps in sign-off and +1.1 ps flat, the thinnest margin
of any signed-off top.

Benches
-------

Sign-off's benches gave 256 cycles a row in ``workload``, latency 49 in an
empty block and in RMS normalization, ``reset_transfers`` over 798 cases
at 1.176 ns and 858 at 1.111 ns, the 60 port reset cases of
``port_faults`` with every port output low 5 ps after the fall, 16 rows
behind gamma or beta rows at 49 worst, and in ``parameter_stream``
256.00 cycles a row for every stream with both stores, 258.42 to 260.25
for the three streams with one store, and latency 53 worst. The grade's
bench also refused 50 ``MODE`` writes of 2. ``make eco4-faults`` took ECO
4's RTL patch back off both copies and saw ``parameter_stream`` fail with
10 throughput errors on each.

CI
--

``.ci/run`` on a clean checkout of b928136 with an empty HOME passed 26
steps in 16.5 minutes, beside the record run. On a clean checkout of eaf2d93, the release run's commit, it passed 26
steps in 16.0 minutes, beside the release run.

What was not run
----------------

- ECO 3's tops, release 1.6, are not built or signed off by release 1.7's
  ``make signoff``. Their rules stay in ``tools/eco3.mk`` and ``make
  signoff`` at b45aa04 runs them.
- Release 1.1's top and release 1.4's grade top are built as the slots
  that ``frozen`` holds and are not signed off again; their DEFs are
  release 1.6's.
- The withheld-credit acceptance runs (``make eco4-bench-credits``, eight
  seeds) were not run for release 1.7; sign-off's ``credits`` runs with
  withheld credits passed at one seed each.
- No bench run shows the design review's cases DR-47 and DR-48.
- Each ECO 4 top was laid out once with its final settings; the trials of
  the run record *ECO 4* ran one placement seed each.

Known weaknesses
----------------

- The placed utilization of both ECO 4 tops is over the floorplan check's
  59%, an open item.
- Hold at FF at the 850 MHz top is +1.5 ps in sign-off and +1.1 ps flat.
- Streams with rows for one store alone between data rows run at up to
  260.25 cycles a row, the specification's exception.
- The spare groups of the grade's top reach every cell within 20.26 um,
  but cells that the flow adds after the groups stand are checked only
  by the spare check on the routed top.
- Which mutants survive in the ECO 4 copies was not compared with the run
  record *Mutant survivors*; the scores are 28 of 30 and 19 of 20.
