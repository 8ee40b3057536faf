# Cashel-SFU

Cashel-SFU is the softmax and layer-normalization unit of a wafer-scale
training engine, with RMS normalization from release 1.2. Rows of up to
2,048 BF16 elements arrive on a 128-bit credit-based stream, eight elements
a cycle, and leave normalized on a matching stream, at one 2,048-element
row every 256 cycles. It is built in ASAP7 as two hardened levels: eight
copies of the lane tile `sfu_tile`, and the top `cashel_sfu` with six SRAM
macros, the reduction, the Newton unit and the stream and register logic.
It comes in two speed grades, 850 MHz and 900 MHz, which share the
outline, pins, pin order and ports at both levels.

![Routed top of the 900 MHz grade, release 1.8](runs/pictures/cashel_sfu_900mhz_eco5.png)

*The 900 MHz grade's routed top of release 1.8: the eight tiles (blue) in
two rows about the spine, the six SRAMs (green) at the west and east ends,
the placed cells (grey), the 36 spare groups (red) and the pins (orange)
on the west, east and north edges. The 850 MHz part's top of release 1.8
is drawn in [runs/pictures/cashel_sfu_eco5.png](runs/pictures/cashel_sfu_eco5.png).*

Release 1.8 keeps one 2,048-element row every 256 cycles and every data
row within 64 cycles in every order of gamma, beta and data rows, at both
speed grades. In release 1.7 a data row waited for the copy of every
gamma or beta row parked ahead of it, and a layer-norm or RMS row waited
at the head of the input FIFO while such a copy could fall behind, so
short data rows around a parked 256-word row left up to 262 cycles after
the previous row's last word out, and streams with rows for one store
alone between the data rows, such as gamma and RMS rows repeated, ran at
257.20 to 260.25 cycles a row. In release 1.8 a data row reads the words
that a copy has not yet written from the parked row's buffer, the copy
leaves a row's first words for last, a row whose store frees while it
arrives goes on straight into the store, parameter rows for one store
join in one buffer, and every row takes the first free buffer: every
stream of full rows runs at 256.00 cycles a row and every data row leaves
within 53 cycles in the bench. One case still slows data rows: a gamma or
beta row shorter than 2,048 elements between full data rows starts the
data row after next about 27 cycles late (specification, section Pipeline
and latency). The change, ECO 5, is a set of patches in
[eco/eco5](eco/eco5) that make applies after ECO 4's to both parts'
copies, and both tops are laid out anew from those copies for new base
masks: `cashel_sfu_eco5` against release 1.2's tile and
`cashel_sfu_900mhz_eco5` against release 1.4's grade tile, each in its
part's outline, ports, pins and pin order, with their registers started
from the ECO 4 tops' places. The bench run `parameter_stream` fails on
both copies without ECO 5's RTL and passes with it, and `make
eco5-faults` shows that in every `make signoff` and CI run. The tops
place at 60.6% and 61.4%, over the floorplan check's 59%, an item that
stays open ([runs/eco5.rst](runs/eco5.rst), specification, section
Release 1.8 and ECO 5). ECO 4's tops, release 1.7, are built by `make
signoff` as the ECO 5 tops' starting places and signed off by `make
signoff` at eaf2d93.

`make signoff` on a clean checkout of add471e beside the locked limits
built release 1.2's tile, release 1.1's top, release 1.4's grade tile and
grade top, both ECO 4 tops and both ECO 5 tops, and signed off the two
tiles and the two ECO 5 tops in 70 minutes: SIGNOFF PASS at all four
levels, with `lock` and `frozen` on each top's outline, pins, pin order
and ports; 29 own steps passed and 2 are open, the floorplan steps of the
two ECO 5 tops, on their placed utilization (`record_1_8`). The two
tiles, the two released tops and the two ECO 4 tops rebuilt
byte-identical to release 1.7's. Release 1.8 therefore passes the
sign-off command at every level, but it is not signed off while the
placed utilization of its two tops stays open. The release run under the
release bars, `RELEASE=1 make signoff` on a clean checkout of 9d67247
beside the locked limits, gave SIGNOFF PASS at all four levels, with
`lock`, `frozen`, `levels`, `equiv` and the record check, the same eight
routed DEFs and the same 29 own steps passed and 2 open, in 58 minutes
(`release_1_8`). The release record
is [runs/release_1_8.rst](runs/release_1_8.rst).

Release 1.7 lets gamma and beta rows follow layer-norm and RMS rows
without stopping the input stream, at both speed grades. Release 1.6 held
such a row at the head of the input FIFO while an earlier layer-norm or
RMS row still had to read its store, about 293 cycles without an input
credit, so gamma, beta and layer-norm rows of 2,048 elements ran at 328.92
cycles a row. Release 1.7 parks such a row in a row buffer and copies it
into its store beside the replay, with a copy engine per store, and runs
those streams at 256.00 cycles a row, with every data row within 53
cycles of its last word. Where rows for one store alone sit between the
data rows that read it, such as gamma and RMS rows repeated, the store's
single port cannot take the writes and the reads at the rate of the
input, and such streams ran at 258.42 to 260.25 cycles a row, which
release 1.8 mends.
The change, ECO 4, is a set of patches in [eco/eco4](eco/eco4) that make
applies after ECO 3's to both parts' copies, and both tops are laid out
anew from those copies for new base masks: `cashel_sfu_eco4` against
release 1.2's tile and `cashel_sfu_900mhz_eco4` against release 1.4's
grade tile, each in its part's outline, ports, pins and pin order. The
bench run `parameter_stream` fails on both copies without ECO 4's RTL and
passes with it, and `make eco4-faults` shows that in every `make signoff`
and CI run. ECO 4's logic takes both tops over the floorplan check's
placed utilization of 59% (59.5% and 60.4%), an item that stays open
([runs/eco4.rst](runs/eco4.rst), specification, section Release 1.7 and
ECO 4). ECO 3's tops, release 1.6, are built and signed off by `make
signoff` at b45aa04.

`make signoff` on a clean checkout of b928136 beside the locked limits
built release 1.2's tile, release 1.1's top, release 1.4's grade tile and
grade top, and both ECO 4 tops, and signed off the two tiles and the two
ECO 4 tops in 54 minutes: SIGNOFF PASS at all four levels, with `lock`
and `frozen` on each top's outline, pins, pin order and ports; 26 own
steps passed and 2 are open, the floorplan steps of the two ECO 4 tops,
on their placed utilization (`record_1_7`). The two tiles and the two
released tops rebuilt byte-identical to release 1.6's, and the ECO 4 DEFs
equal those of the working build. `RELEASE=1 make signoff` on a clean
checkout of eaf2d93 beside the locked limits gave SIGNOFF PASS under the
release bars at all four levels, with `lock`, `frozen`, `levels`, `equiv`
and the record check, the same six routed DEFs, 26 own steps passed and
the same 2 open, in 54 minutes (`release_1_7`). Release 1.7 therefore
passes the sign-off command at every level, but it is not signed off
while the placed utilization of its two tops stays open.The release record is
[runs/release_1_7.rst](runs/release_1_7.rst).

Release 1.6 mends three faults at the ports and counts the latency as the
requirements count it, at both speed grades. A gamma or beta row of 1 to
256 words leaves `STATUS.length_error` clear, `in_credit`, `cfg_ack`,
`cfg_error` and `cfg_rdata` fall as soon as their reset falls, and a gamma
or beta row is written into its store as it arrives, or waits at the head
of the input FIFO while an earlier layer-norm or RMS row still has to read
that store, so that every data row leaves within 64 cycles of its last
word in (interface, section Parts before release 1.8). The change, ECO 3,
is a set of patches in [eco/eco3](eco/eco3) that make applies after ECO
1's to the 850 MHz part's copy of the sources and after ECO 1's and ECO
2's to the 900 MHz grade's, and both parts' tops are laid out anew from
those copies for new base masks: `cashel_sfu_eco3` against release 1.2's
tile and `cashel_sfu_900mhz_eco3` against release 1.4's grade tile, each
in its part's outline, ports, pins and pin order. The grade still refuses
a `MODE` write of 2. The bench run `port_faults` fails on both copies
without ECO 3's RTL patch and passes with it, and `make eco3-faults` shows
that in every `make signoff` and CI run. ECO 1's and ECO 2's layout
scripts, which make the ECO levels of releases 1.2 and 1.5 on their routed
starts, stay in the tree, and `make signoff` runs them at f978513
([runs/eco3.rst](runs/eco3.rst), specification, section Release 1.6 and
ECO 3).

`make signoff` on a clean checkout of f6d8de5 built release 1.2's tile,
release 1.1's top, release 1.4's grade tile and grade top, and both ECO 3
tops, and signed off the two tiles and the two ECO 3 tops in 50 minutes:
SIGNOFF PASS at all four levels, with `frozen` on each top's outline, pins,
pin order and ports, and all 26 own steps passed (`record_1_6`). The two
tiles and the two released tops rebuilt byte-identical to release 1.5's.
Release 1.6 is signed off at b45aa04: `RELEASE=1 make signoff` on a clean
checkout of it beside the locked limits gave SIGNOFF PASS under the release
bars at all four levels, with `lock`, `frozen`, `levels`, `equiv` and the
record check, all 26 own steps passed and the same six routed DEFs, in 51
minutes (`release_1_6`). The release record is
[runs/release_1_6.rst](runs/release_1_6.rst).

Release 1.5 is release 1.4 with ECO 2 on the 900 MHz grade's top, the
level `cashel_sfu_900mhz_eco2`. ECO 2 makes the register file refuse a
`MODE` write whose bits 1:0 are 2, the reserved value, with `cfg_error`
and without writing anything. Only the 900 MHz grade from release 1.5
refuses it; release 1.2 and release 1.4's grade accept it and normalize by
softmax, so software should write only 0, 1 and 3 to `MODE` on every part
(interface, section Register port). The change is made in metal alone, the
way a production part is changed after its base layers are made:
[eco/eco2/eco.tcl](eco/eco2/eco.tcl) rewires a NAND2, a NOR2 and an AO22
of the spare group at the register file on release 1.4's routed grade top,
adds, removes, moves and resizes no cell, and draws 30 um of new wire on M2
to M4. Every other net keeps its wiring, and M5 to M9 and V4 to V9 are
unchanged, so the part needs seven new masks (M1, V1, M2, V2, M3, V3 and
M4; M1 changes only by the enclosures of V1 vias on cell pins). The top
keeps 438 of its 441 spares for later changes, within 24.29 um of every
cell ([runs/eco2.rst](runs/eco2.rst), specification, section Release 1.5
and ECO 2). The picture shows the register file's area before and after
the change, with the three used spares hatched and the new wires bright:

![ECO 2 at the register file](runs/pictures/cashel_sfu_900mhz_eco2_regfile.png)

`make signoff` on a clean checkout of 2ce92ee beside the locked limits
built and signed off all six levels, release 1.2's three, release 1.4's
grade tile and top and the ECO 2 level, in 61 minutes: SIGNOFF PASS at
every level, with `frozen`, `equiv` and the ECO goals at the ECO level,
and all 46 own steps passed, the spare check of the changed level, its
mask list and the mutants of the new term among them. The five routed
DEFs of release 1.4 came out byte-identical to its record, and the ECO
level's DEF is 902e58ca0aac. Release 1.5 is signed off at 0bef620:
`RELEASE=1 make signoff` on a clean checkout of it beside the locked
limits gave SIGNOFF PASS under the release bars for all six levels, with
`lock`, `frozen`, `equiv`, the goals and the record check, all 46 own
steps passed, and the same six routed DEFs. The release record, with the
ECO level's figures beside release 1.4's grade top and the mask list, is
[runs/release_1_5.rst](runs/release_1_5.rst).

Release 1.4 is release 1.2 and the 900 MHz grade, `sfu_tile_900mhz` and
`cashel_sfu_900mhz`, laid out again with spare cells for changes in metal
alone. Each spare group holds two INVx1, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI22x1, an XOR2x2, an AO22x1, a BUFx4f, an SDFHx1 scan flop
and its own tie cells, and every fourth group a clock gate, with every
input tied and every output open. The tile holds 24 groups on a 4 x 6 grid
(342 cells, 39.7 um2, every cell within 12.0 um of a group), which are in
all eight tile instances, and the top 36 groups at its control units and
where its cells stand (513 cells, 59.6 um2, within 24.3 um). `make
grade-spares` checks them on the routed DEFs, and the hand-off views of
the grade carry a spare map of each level (specification, section Spare
cells; [runs/spare_cells.rst](runs/spare_cells.rst)). The function, RTL,
outline, pins and ports are release 1.3's, and every target of the grade
holds at 1.111 ns. The testbench now simulates exactly the period that it
is given, 1.111 ns in every run of the grade, and its reset sweep places
each access at the clk_cfg phase that it wants, so it runs at any ratio of
the two clocks (858 cases at 1.111 ns, 798 at 1.176 ns, 960 at 1.000 ns
and 798 at 1.250 ns; [runs/bench_clocks.rst](runs/bench_clocks.rst)).
Release 1.2's three routed DEFs rebuild byte-identical to the released
ones. Release 1.4 is signed off at a3c0b2c: `RELEASE=1 make signoff` on a
clean checkout of it beside the locked limits gave SIGNOFF PASS under the
release bars for all five levels, with `lock`, `frozen`, `equiv`, the
goals and the record check, and all 33 own steps passed, the spare check
among them. The release record, with each
figure beside release 1.3's grade, is [runs/release_1_4.rst](runs/release_1_4.rst).

Release 1.3, the 900 MHz grade without spare cells, is signed off at
b71bbdc and stays buildable from that commit, whose routed DEFs are those
of its record ([runs/release_1_3.rst](runs/release_1_3.rst); tile
3fb42221042c, top 1f1aa771370c). The grade is release 1.2's function
implemented again from synthesis with `clk` at 1.111 ns: the tile from the
released tile RTL on release 1.2's core of 278 rows of 862 sites, and the
top from ECO 1's patched copy in release 1.2's outline, against the
grade's own tile views. The period and the tile's budgets are set once per
grade in `constraints/grade_850mhz.tcl` and `constraints/grade_900mhz.tcl`.
The grade closed at its first attempt, with no RTL change: synthesis at
the shorter period, and at the top the global placement legalized ahead
of repair ([runs/grade_legalization.rst](runs/grade_legalization.rst),
[runs/grade_900mhz.rst](runs/grade_900mhz.rst)).

Release 1.2 (fc9caf8) is release 1.1 with ECO 1, which adds RMS
normalization (`MODE` = 3) as a scripted change to release 1.1's routed
top. make rebuilds release 1.1 from its locked files, applies the RTL,
model and testbench patches of [eco/eco1](eco/eco1) to a copy, and runs
[eco/eco1/eco.tcl](eco/eco1/eco.tcl) on the routed top, which adds 70
cells and keeps every start cell, the clock tree, the pins and the
outline in place. The ECO clears S1 at the root register of the
reduction's tree rather than in the moments unit, where the ECO plan had
it, so that the shared multiplier stays as released and sign-off's
equivalence passes ([runs/eco1_equivalence.rst](runs/eco1_equivalence.rst),
[runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.1 (074d34d) changed
only the layout flow of release 1.0.1: hold is repaired where it is
missed, and SLVT cells with setup slack go back to LVT after routing
([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/hold_cells.rst](runs/hold_cells.rst)). Release 1.0.1 is built from
a468d1b ([runs/release_1_0_1.rst](runs/release_1_0_1.rst)); release 1.0
(c2da805) was not signed off, because flat timing missed the row-broadcast
budget ([runs/release_1_0.rst](runs/release_1_0.rst),
[runs/row_budget.rst](runs/row_budget.rst)). The RTL was frozen at a43254c
and changed twice since, in 04bb19c and 8908e1b, each time for a failure
that a reset run showed.

## Targets and measured results

Figures name the commit and the run of [runs/index.rst](runs/index.rst)
that gave them. They are those of release 1.8, from `make signoff` on a
clean checkout of add471e (`record_1_8`): the tiles' sign-off
(`tile_signoff_1_8`, `grade_tile_signoff_1_8`), the ECO 5 tops' sign-off
(`eco5_signoff_1_8`, `eco5_grade_signoff_1_8`), flat timing of each part
(`flat_timing_eco5_1_8`, `flat_timing_eco5_grade_1_8`) and the own steps.
The tiles are release 1.2's and release 1.4's, unchanged. Release 1.7's
figures, and those of earlier releases, are in their release records.
The top's figures that rest on the SRAMs' timing or power are estimates
(see below).

| Target | Specification | 850 MHz part, release 1.8 | 900 MHz grade, release 1.8 | Commit, run |
|---|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 1.176 ns (850 MHz), 1.111 ns (900 MHz), WNS >= 0 | tile +28.2 ps, top +20.1 ps, flat +8.2 ps | tile +27.5 ps, top +22.5 ps, flat +7.9 ps | add471e `tile_signoff_1_8`, `eco5_signoff_1_8`, `flat_timing_eco5_1_8`; `grade_tile_signoff_1_8`, `eco5_grade_signoff_1_8`, `flat_timing_eco5_grade_1_8` |
| Hold at FF | >= 0 | tile +3.9 ps, top +6.2 ps, flat +4.2 ps | tile +3.6 ps, top +1.2 ps, flat +4.2 ps | same runs |
| Scale and stall paths, flat | met at both corners, within the tile's input budgets | row broadcast +550.2 ps setup (SS), +19.5 ps hold (FF); `advance` +55.6 ps, +36.8 ps | row broadcast +508.0 ps, +17.6 ps; `advance` +83.4 ps, +32.8 ps | `flat_timing_eco5_1_8`, `flat_timing_eco5_grade_1_8` |
| Throughput | one 2,048-element row every 256 cycles | 256.00 cycles a row in `workload`; `parameter_stream` 256.00 for every stream of full gamma, beta and data rows, one-store streams among them; a short gamma or beta row between full data rows starts the data row after next about 27 cycles late (specification, DR-51) | the same at 1.111 ns | add471e sign-off benches |
| Latency | at most 64 cycles, from the row's last element in | 49 into an empty block; 53 worst over `parameter_stream`, short rows around parked gamma and beta rows and random short-row streams among them; 49 behind gamma and beta rows in `port_faults`, RMS normalization 49 | the same | same runs |
| Resets | minimum length, alone and together, from a random start and in every cycle of a transfer; ports low while their reset is low | `reset_random`, `reset_transfers` 798 cases, four-state reset check; `port_faults` drops each reset 30 times inside an active cycle, every port output low 5 ps after the fall | `reset_transfers` 858 cases at 1.111 ns, `reset_random`, four-state reset check, the same 60 port cases, and 50 refused `MODE` writes | sign-off benches; `make eco4-reset-check`, `make eco4-grade-reset-check` in `make signoff` |
| Outline | near 3:2, long side west to east; die goals tile 3,770 um2, top 51,600 um2 | tile 48.708 x 77.220 um (3,761 um2); top 276.426 x 186.300 um (51,498 um2, 1.48); `frozen` keeps release 1.2's outline, pins, pin order and ports | the same; `frozen` keeps release 1.4's grade top's | sign-off runs above |
| Starting utilization | tile 60%, top 54% | tile 60.0% set, 62.2% placed; top 54.0% set, 54.7% needed by the netlist in the held outline, 60.6% placed, over the floorplan check's 59% (open) | tile 60.0% set, 63.7% placed with the spares (62.6% without); top 54.0% set, 54.8% needed, 61.4% placed with the spares (61.1% without), open | `make signoff` floorplan steps |
| Channel between tile rows | at most 12 um | 11.88 um | 11.88 um | the held floorplan |
| Skew within `clk` | 100 ps across both levels | 65.6 ps flat at SS, 58.7 ps at FF (112.0 ps with both 5% derates) | 76.2 ps flat at SS, 60.1 ps at FF (124.6 ps with both derates) | flat timing runs above |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile signals M2 to M5; top signals M2 to M7 | the same | sign-off runs above |
| SLVT share | at most 28% | tile 3.7%, top 11.2% | tile 4.1%, top 13.7% | `make signoff` SLVT steps |
| Static IR drop | 3% per rail (tile 0.5%, top 2.5%), SRAMs at 4 mW and 1.5 mW | tile 0.07%; top 0.75%, fed at the bumps, each 256x128 SRAM at 4.0 mW | tile 0.06%; top 0.82% | sign-off runs above |
| Power, typical corner | none | 32.1 mW on the bench workload, with the eight tiles (6.7 mW) (estimate) | 33.5 mW at 1.111 ns, with the eight tiles (7.2 mW) (estimate) | sign-off runs above, `make eco5-power`, `make eco5-grade-power` |
| Scan chains | at most 450 flops, inside one tile or domain | tile 16 chains of 179 to 180; top 14, the longest 444 flops; all 142 shift clean | the same counts; no spare flop in a chain; all 142 shift clean | `make signoff` scan and floorplan steps |
| Cells | tile limit 24,000, top 30,000 | tile 11,960 synthesized, 12,999 routed (101 hold cells); top 22,195 synthesized, 30,637 placed (1,840 hold cells) | tile 12,103 and 13,528 with 342 spares (128 hold cells); top 22,693 and 31,846 with 513 spares (1,342 hold cells) | sign-off runs, `make eco5-hold-trace`, `make eco5-grade-hold-trace` |
| Spare cells | a group within 15 um of every cell in the tile and 25 um at the top, 1% to 2% of the cell area | none | tile 24 groups, every cell within 12.0 um; top 36 groups, 59.6 um2, every cell within 21.45 um; all ties, open outputs and no clock or chain | step `eco5_grade_spares` |
| Parameter stream (ECO 4, ECO 5) | the fault fails a test before the change and passes after it | `parameter_stream` without ECO 5's RTL: 15 latency errors (up to 262 cycles) and 4 row-rate errors (257.20 to 260.25 cycles a row); with it none; without ECO 4's RTL: 10 throughput errors | the same, 14 latency errors | steps `eco5_faults`, `eco4_faults`, CI |
| Port faults (ECO 3) | each fault fails a test before the change and passes after it | `port_faults` without ECO 3's RTL: 7 `STATUS` errors, 60 `in_credit`, 60 `cfg_ack`, 7 rows over the latency bound; with it none | the same | step `eco3_faults`, CI |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | tile 100%, 99.1%, 29 of 30, 20 of 20; top 99.70%, 99.22%, 28 of 30, 19 of 20 | tile the same; top 99.70%, 99.22%, 28 of 30, 19 of 20 | sign-off runs above |
| Sign-off | SIGNOFF PASS at every level | tile and top PASS under the release bars, with `lock`, `frozen` on the outline, pins, pin order and ports, `levels`, `equiv` and `record`; own floorplan step open (utilization) | the same | add471e `record_1_8`; 9d67247 `release_1_8` |

CI (`.ci/run` on a clean checkout of 8a7b5e3 with an empty HOME) took
20.3 minutes, beside the record run, against a bound of 40: 30 steps
passed, 0 failed, among them the ECO 3, ECO 4 and ECO 5 copies afresh
with their model tests and cases, `eco3-faults`, `eco4-faults` and
`eco5-faults`, the 850 MHz ECO 5 bench with coverage and mutants, the
grade's ECO 5 bench, the early sign-off of both ECO 5 tops' netlists and
the 850 MHz ECO 5 floorplan.

The tile is well under its first planned size because the arithmetic that
the specification fixes is narrow (the widest multiplier is 24 by 25
bits); the exp2 segment count is already at its largest accepted value,
32. The top is over its first planned 15,000 cells because the reduction
and the scalar unit alone take about 11,000. The top's netlist is drawn
anew whenever the tile's timing view changes, so its synthesized count
moved from 19,925 to 19,315 with the same RTL.

The SRAM macros have a typical timing view only. The top's timing carries
a 10% derate on them, and every top figure that rests on the SRAMs'
timing or power (the top's slacks, its power and IR drop) is an estimate.

## Documents

- [doc/specification.rst](doc/specification.rst): the arithmetic bit by
  bit, the pipeline, resets, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, stream and credit
  protocol, registers, and the outcome where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the cases that broke the
  plan, their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): how to use the hand-off
  views, with pins, power, clocks, budgets and resets.
- [runs/index.rst](runs/index.rst): the table of runs and their records.

## Building and testing

The project needs the sign-off command `signoff`, Verilator, OpenROAD
(`openroad`, for pictures) and Python 3 with pytest and NumPy, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`. Every file that names those tools
is kept in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, case files current, the own checks' tests, the tile through detailed placement, its equivalence, early sign-off and floorplan and scan checks, both ECO 3 and both ECO 4 copies afresh with their model tests and cases, `eco3-faults` and `eco4-faults`, the 850 MHz part's ECO 4 bench with coverage and mutants and the grade's through `signoff`, early sign-off of both ECO 4 tops' synthesized netlists and of the grade's tile, the 850 MHz ECO 4 floorplan, both ECO 4 copies' four-state reset checks, one seed of the random-start reset run and the SLVT check |
| `make bench` | All thirteen bench runs in two states |
| `make bench-reset-random` | The reset run from a random start state at eight seeds |
| `make bench-credits` | The acceptance run with withheld credits at eight seeds |
| `make bench-4state` | The same runs in four states |
| `make tile-place` | Tile synthesis through detailed placement |
| `make tile-final` | Tile clock tree, routing, the repair after routing, GDS and views |
| `make top-final` | Top scan, clock tree, routing, the repair after routing and GDS |
| `make signoff` | Release 1.2's tile and release 1.1's top, release 1.4's grade tile and grade top (the slots that `frozen` holds), both ECO 3 copies, both ECO 4 tops (the ECO 5 tops' starting places) and both ECO 5 tops to GDS, `signoff run --record` on the two tiles beside the layouts and then the two ECO 5 tops side by side (`JOBS` threads each), and each ECO 5 level's flat timing, scan shift, reset check, floorplan, SLVT, hand-off, hold cell trace and power split, the grade's spare check, `eco3-faults`, `eco4-faults` and `eco5-faults`, each step counted as passed, open or failed; `RELEASE=1` applies the release bars instead of recording. At eaf2d93 it builds and signs off release 1.7's levels, ECO 4's tops among them, at b45aa04 release 1.6's, and at f978513 release 1.5's six levels |
| `make hold-trace` | Every hold cell of both routed levels traced to its path, class and stage |
| `make pictures` | Pictures of both routed levels |
| `make top-row-trace` | The far tiles' row pin arrivals at each saved stage of the top |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, with a manifest |
| `make eco1-copy` | Apply the patches of `eco/eco1` to a copy of the sources in `build/cashel_sfu_eco1` and write the copy's cases |
| `make eco1-bench` | The copy's bench runs |
| `make eco1-final` | ECO 1 on release 1.1's routed top, with its record `eco_record.txt`, and the ECO level's GDS (release 1.2's top, run by `make signoff` at f978513) |
| `make eco1-handoff` | Release 1.2's hand-off views: the tile's and the ECO level's |
| `make flat-timing` | Both levels timed flat at SS and FF in both modes |
| `make top-flow` | Top synthesis, floorplan, placement and global route trial |
| `make grade-tile`, `make grade-top` | The 900 MHz grade's tile and top to GDS and views, in `build/sfu_tile_900mhz` and `build/cashel_sfu_900mhz` |
| `make grade-bench` | The copy's bench runs at the grade's period (also `-4state`, `-credits`, `-reset-random`) |
| `make grade-flat-timing`, `grade-scan`, `grade-reset-check`, `grade-floorplan`, `grade-slvt`, `grade-hold-trace`, `grade-power` | The own checks of the 900 MHz grade |
| `make grade-handoff` | The 900 MHz grade's GDS, LEF, Liberty, netlist, SPEF, SDC and spare maps of both levels in `build/handoff/900mhz` |
| `make grade-spares` | The spare check on both routed grade levels: every spare's cell, group and place, ties, open outputs, no chain or clock, counts, area and reach |
| `make grade-slack-table`, `make grade-pictures` | The specification's per-unit slack table from the grade's flat timing, and the pictures of the grade's routed levels with their spare groups |
| `make bench-sweep-periods` | The reset sweep at 1.111, 1.176, 1.000 and 1.250 ns |
| `make eco2-copy`, `make eco2-bench` | Apply ECO 1's and ECO 2's patches to a copy in `build/cashel_sfu_900mhz_eco2` and write ECO 2's cases; run the copy's bench at 1.111 ns (also `-4state`, `-credits`, `-reset-random`) |
| `make eco2-mutants` | The bench on five copies with the `MODE` refusal dropped, on another value or in one place, each of which must fail |
| `make eco2-final` | ECO 2 on the grade's routed top: the spare rewire, the routing with every other net held, the splice, the level's views and GDS (release 1.5's top, run by `make signoff` at f978513) |
| `make eco2-spares`, `eco2-scan`, `eco2-flat-timing`, `eco2-hold-trace`, `eco2-slvt`, `eco2-floorplan`, `eco2-power` | The own checks of the ECO 2 level, the spare check with the list of used spares among them |
| `make eco2-handoff`, `make eco2-mask-list`, `make eco2-picture` | The ECO 2 level's views with the grade tile's in `build/handoff/cashel_sfu_900mhz_eco2`, its mask list from its sign-off run, and the picture of the register file before and after |
| `make grade-top-legalize-trace` | The grade's top placed again with a probe around legalization |
| `make grade-run GOALS=...` | Any goal of the flow in the grade's folders |
| `make eco3-copy` | Apply ECO 3's patches after ECO 1's to the 850 MHz part's copy in `build/cashel_sfu_eco3`, and after ECO 1's and ECO 2's to the grade's in `build/cashel_sfu_900mhz_eco3`, and write each copy's cases |
| `make eco3-top`, `make eco3-grade-top` | Each part's ECO 3 top (release 1.6) laid out anew from its copy, synthesis to GDS, in the copy's folder; `make signoff` no longer runs them |
| `make eco3-bench`, `make eco3-grade-bench` | Every run of a copy's bench at its part's period (also `-4state`, `-credits`, `-reset-random`) |
| `make eco3-faults` | `port_faults` on both copies with ECO 3's RTL patch taken back, which must fail with every fault |
| `make eco3-flat-timing`, `eco3-scan`, `eco3-reset-check`, `eco3-floorplan`, `eco3-slvt`, `eco3-handoff`, `eco3-hold-trace`, `eco3-power` | The own checks and hand-off views of the 850 MHz part's level; `eco3-grade-...` the same of the grade's level, with `eco3-grade-spares` |
| `make eco3-pictures`, `make eco3-run GOALS=...`, `make eco3-grade-run GOALS=...` | Pictures of both ECO 3 tops; any flow goal in a part's folders |
| `make eco4-copy` | Apply ECO 4's patches after ECO 3's to both parts' copies, in `build/cashel_sfu_eco4` and `build/cashel_sfu_900mhz_eco4`, and write each copy's cases |
| `make eco4-top`, `make eco4-grade-top` | Each part's ECO 4 top laid out anew from its copy, synthesis to GDS |
| `make eco4-bench`, `make eco4-grade-bench` | Every run of an ECO 4 copy's bench at its part's period, `parameter_stream` among them (also `-4state`, `-credits`, `-reset-random`) |
| `make eco4-faults` | `parameter_stream` on both copies with ECO 4's RTL patch taken back, which must fail with its throughput errors |
| `make eco4-flat-timing`, `eco4-scan`, `eco4-reset-check`, `eco4-floorplan`, `eco4-slvt`, `eco4-handoff`, `eco4-hold-trace`, `eco4-power` | The own checks and hand-off views of the 850 MHz part's ECO 4 level; `eco4-grade-...` the same of the grade's, with `eco4-grade-spares` |
| `make eco4-pictures`, `make eco4-run GOALS=...`, `make eco4-grade-run GOALS=...` | Pictures of both ECO 4 tops; any flow goal in a part's ECO 4 folders |
| `make eco5-copy` | Apply ECO 5's patches after ECO 4's to both parts' copies, in `build/cashel_sfu_eco5` and `build/cashel_sfu_900mhz_eco5`, and write each copy's cases |
| `make eco5-top`, `make eco5-grade-top` | Each part's ECO 5 top laid out anew from its copy, synthesis to GDS, its registers started from its part's ECO 4 top |
| `make eco5-bench`, `make eco5-grade-bench` | Every run of an ECO 5 copy's bench at its part's period (also `-4state`, `-credits`, `-reset-random`) |
| `make eco5-faults` | `parameter_stream` on both copies with ECO 5's RTL patch taken back, which must fail with both its latency and its row-rate errors |
| `make eco5-flat-timing`, `eco5-scan`, `eco5-reset-check`, `eco5-floorplan`, `eco5-slvt`, `eco5-handoff`, `eco5-hold-trace`, `eco5-power` | The own checks and hand-off views of the 850 MHz part's ECO 5 level; `eco5-grade-...` the same of the grade's, with `eco5-grade-spares` |
| `make eco5-pictures`, `make eco5-run GOALS=...`, `make eco5-grade-run GOALS=...` | Pictures of both ECO 5 tops; any flow goal in a part's ECO 5 folders |
| `python3 model/gen_cases.py` | Regenerate the bench cases in `tests/cases/` |
| `python3 tests/cases/checks/make_inputs.py` | Regenerate the small layouts of the check tests in `tests/cases/checks/` |

Make `build/` a link to a folder outside the checkout to keep results
between checkouts. Sign-off runs are `signoff run signoff/NAME.toml`, each
with its own `--out` folder when `--only` is given.
