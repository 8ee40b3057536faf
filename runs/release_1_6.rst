Release 1.6
===========

Release 1.6 is release 1.5 with ECO 3 at both speed grades. ECO 3 mends
three faults at the ports (the length error of gamma and beta rows, the
port outputs that stayed up into their reset, and gamma and beta rows
buffered behind data rows) and counts the latency as the requirements
count it. Both parts' tops are laid out anew from ECO 3's copies for new
base masks, as ``cashel_sfu_eco3`` (850 MHz, against release 1.2's tile)
and ``cashel_sfu_900mhz_eco3`` (900 MHz, against release 1.4's grade
tile). ``make signoff`` also builds release 1.1's top and release 1.4's
grade top, the slots whose outline, pins, pin order and ports each new top
keeps, and signs off the two tiles and the two ECO 3 tops.

Release run
-----------

``RELEASE=1 make signoff`` ran once, as one command, on a clean checkout of
b45aa04 beside the locked limits (51 minutes, beside a CI run). It built
release 1.2's tile and release 1.1's top, release 1.4's grade tile and
grade top, both ECO 3 copies and both ECO 3 tops to GDS, ran every own
step of both ECO 3 levels, signed off the two tiles and then the two ECO 3
tops side by side under the release bars, and split their power. All four
levels ended SIGNOFF PASS, with ``lock``, the record check against
``runs/signoff.csv`` of 455868a, ``frozen`` on each top's outline, pins,
pin order and ports, ``levels`` and ``equiv``, and every own step passed,
so release 1.6 is signed off at b45aa04. The six routed DEFs equal the
record run's. The verdict lines of every check are in
``runs/release_1_6_signoff.txt``::

  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sfu_tile_900mhz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cashel_sfu_eco3: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cashel_sfu_900mhz_eco3: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: 26 passed, 0 open, 0 failed

Record run
----------

``make signoff`` ran on a clean checkout of f6d8de5 in a folder without
the locked limits beside it, so ``lock`` was not applicable there (50
minutes, beside a CI run). All four levels ended SIGNOFF PASS, and its
``runs/signoff.csv`` is committed in 455868a::

  SIGNOFF PASS sfu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cashel_sfu_eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS cashel_sfu_900mhz_eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  signoff: 26 passed, 0 open, 0 failed

Routed DEFs
-----------

==================================================  ================================================================
DEF                                                 SHA-256 in both runs of release 1.6
==================================================  ================================================================
``build/sfu_tile/sfu_tile.def``                     fcc90fb54aa4bec3e2e6087c42cc14e148cc5d671340f5773a91b72b109360a4
``build/cashel_sfu/cashel_sfu.def``                 eecee996d8d722952e1a48de8944555f6ac90cacb978281ada0efbcd68bc2b40
``build/sfu_tile_900mhz/sfu_tile.def``              e8901a2a58f272ab2a73bf325a0a1d37d96c2ceb7650f8698d8cbd375d4d45b6
``build/cashel_sfu_900mhz/cashel_sfu.def``          3eab1ecaa0b25ed438e562ec243f0378fe00aee47624853aa116e9be5113368f
``build/cashel_sfu_eco3/cashel_sfu.def``            94a25c1ef5048ed239d17b951ffa06217db19a3903a73eed543d50f87c10104b
``build/cashel_sfu_900mhz_eco3/cashel_sfu.def``     d614c24cabb05a04b452f650a0decceb6c3265c593e2e2576b6dc01897ba5111
==================================================  ================================================================

The first four are release 1.5's, byte for byte, so the flow's new
settings, each behind a setting that only ECO 3's tops set, moved none of
them. On this machine ``make signoff`` at f978513 had rebuilt release
1.5's tops, ECO levels included, byte-identical too before the flow
changed. The ECO 3 DEFs equal those of the working build where the change
was laid out.

The ECO 3 tops beside the tops they replace
-------------------------------------------

Sign-off figures of ``record_1_6`` and of the release records of 1.2 and
1.5, flat figures of the flat-timing steps, in ps.

==========================================  ================  ================  ================  ================
Figure                                      1.2 ECO level     ECO 3, 850        1.5 ECO 2 level   ECO 3, 900
==========================================  ================  ================  ================  ================
Setup at SS, sign-off                       +22.6             +21.2             +33.1             +35.0
Hold at FF, sign-off                        +4.1              +3.8              +3.0              +1.4
Flat setup at SS, hold at FF                +6.6, +4.2        +8.4, +4.1        +20.6, +4.2       +20.6, +4.2
Skew at SS, top; flat spread at SS          54.5; 56.3        44.3; 71.6        53.7; 74.7        36.0; 55.8
Flat setup of ``advance`` at SS             +68.3             +188.7            +41.4             +126.8
Cells synthesized, routed                   19,413; 26,074    18,899; 24,480    20,042; 28,313    19,654; 25,045
Hold cells at the top                       1,197             1,309             1,913             1,108
Cell area routed (um2)                      \-                4,042.1           4,404.5           4,106.6
Placed utilization of the top               58.2%             57.3%             58.9%             57.8%
Power at TT, bench workload                 31.911 mW         31.573 mW         33.183 mW         32.982 mW
Static IR drop, worst rail                  0.78%             0.80%             0.78%             0.83%
SLVT share of the top                       9.2%              10.0%             11.5%             9.6%
Coverage, lines and branches                99.65%, 99.09%    99.65%, 99.07%    99.65%, 99.09%    99.65%, 99.07%
Mutants, all and control                    27/30, 19/20      27/30, 19/20      27/30, 19/20      27/30, 19/20
Latency into an empty block; worst          49; 49 [#count]_  49; 53            49; 49 [#count]_  49; 53
==========================================  ================  ================  ================  ================

.. [#count] Counted from the end of the gamma and beta rows' store writes.
   Counted as the requirements count it, releases 1.2 and 1.5 leave a
   short row behind such rows 257 to 277 cycles after its last word in
   (``make eco3-faults``).

The release 1.2 column's hold-cell count is release 1.1's top's, which
ECO 1 kept. The ECO 3 tops place without the placer's route swelling,
and the grade's top needs 805 hold cells fewer than release 1.4's; the
850 MHz top, whose clock tree is new, needs 112 more than release 1.1's.
Hold at FF at the grade's top is +1.4 ps in sign-off, the thinnest margin
of any signed-off top, and +4.2 ps flat.

Benches
-------

At 0299836 ``make eco3-bench-credits`` and ``make
eco3-grade-bench-credits`` ran the acceptance workload with output
credits withheld at random at eight seeds each: 256.00 cycles a row at
every seed, 256 worst over the back-to-back pairs, latency 49 in softmax
and 53 worst in layer normalization with credits available, 53 worst with
credits withheld. Sign-off's benches gave 256 cycles a row, latency 49 in
an empty block and in RMS normalization, ``reset_transfers`` over 798
cases at 1.176 ns and 858 at 1.111 ns, 30 falls of each reset inside an
active port cycle with every port output low 5 ps after the fall, and 16
rows behind gamma or beta rows at 53 worst. The grade's bench also
refused 50 ``MODE`` writes of 2.

CI
--

``.ci/run`` on a clean checkout of f6d8de5 with an empty HOME passed 22
steps in 14.5 minutes. On a clean checkout of b45aa04, the release run's commit, it passed 22 steps in 15.0 minutes, beside the release run.

What was not run
----------------

- Release 1.5's ECO levels, ``cashel_sfu_eco1`` and
  ``cashel_sfu_900mhz_eco2``, are not built or signed off by release
  1.6's ``make signoff``. Their scripts stay in the tree and run at
  f978513, whose record run on this machine rebuilt their DEFs
  byte-identical.
- Release 1.1's top and release 1.4's grade top are built as the slots
  that ``frozen`` holds and are not signed off again; their DEFs are
  release 1.5's.
- The benches do not check that a gamma or beta row behind softmax rows
  is written as it arrives; only the row rate of ``workload`` would see
  it held (run record *ECO 3*).
- Each ECO 3 top was laid out once with its final settings; the trials of
  the run record *ECO 3* ran one placement seed each.

Known weaknesses
----------------

- The port reset checks run only in ``port_faults``, not in the other
  reset runs, and sample each output 5 ps after the fall and 5 ps before
  the next edge.
- ``port_faults`` runs after ``gamma_beta`` in one sign-off run, and the
  run's ``latency_cycles`` figure covers ``gamma_beta`` alone;
  ``port_faults`` reports its own ``parameter_rows`` figures and holds
  every row to the bound.
- After its reset sweep ``port_faults`` leaves the bench's STATUS check
  loosened for any test that follows it.
- The spare groups of the grade's top reach every cell within 21.86 um,
  but cells that the flow adds after the groups stand are checked only
  by the spare check on the routed top.
- The mutant scores of both ECO 3 copies (27 of 30, 19 of 20 in control)
  equal the released top's; which mutants survive was not compared with
  the run record *Mutant survivors*.
