# Cashel-SFU

Cashel-SFU is the softmax and layer-normalization unit of a wafer-scale
training engine, with RMS normalization from release 1.2. Rows of up to
2,048 BF16 elements arrive on a 128-bit credit-based stream, eight elements
a cycle, and leave normalized on a matching stream, at one 2,048-element
row every 256 cycles. It is built in ASAP7 as two hardened levels: eight
copies of the lane tile `sfu_tile`, and the top `cashel_sfu` with six SRAM
macros, the reduction, the Newton unit and the stream and register logic.
It comes in two speed grades, 850 MHz (release 1.2) and 900 MHz, which
share the outline, pins, pin order and ports at both levels.

![Floorplan of the 900 MHz grade's top](runs/pictures/cashel_sfu_900mhz_floorplan.png)

*The 900 MHz grade's routed top: the eight tiles (blue) in two rows about
the spine, the six SRAMs (green) at the west and east ends, the placed
cells (grey), the spare groups (red) and the pins (orange) on the west,
east and north edges.*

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
that gave them. Release 1.2's are those of release 1.1's tile and top
(`tile_signoff_1_1`, `top_signoff_1_1`, `flat_timing_1_1` in `make signoff`
on a clean checkout of cd33526) and of the ECO level (`eco1_signoff_1_2`,
`flat_timing_1_2` on 54cef31). The 900 MHz grade's are those of release
1.4, with its spare cells: `grade_tile_signoff_1_4`,
`grade_top_signoff_1_4` and `flat_timing_grade_1_4`, the grade's steps of
`make signoff` on a clean checkout of 9c16931, whose release 1.2 levels
gave release 1.2's figures again. Release 1.3's grade, without spares, is
given beside them in [runs/release_1_4.rst](runs/release_1_4.rst). The
ECO 2 level's are `eco2_signoff_1_5` and `flat_timing_eco2_1_5`, its steps
of `make signoff` on a clean checkout of 2ce92ee (`record_1_5`), whose five
other levels gave release 1.4's routed DEFs and figures again. The
grade holds every target of release 1.2 with `clk` at 1.111 ns. The top's
figures that rest on the SRAMs' timing or power are estimates (see below).

| Target | Specification | Release 1.2, 850 MHz | 900 MHz grade, release 1.4, and its top with ECO 2 (release 1.5) | Commit, run |
|---|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 1.176 ns (850 MHz), 1.111 ns (900 MHz), WNS >= 0 | tile +28.2 ps, top +30.7 ps, flat +20.6 ps; ECO level +22.6 ps (through the S1 gate into `root_s1_q[42]`), flat +6.6 ps | tile +27.5 ps, top +33.1 ps, flat +20.6 ps; ECO 2 level +33.1 ps, flat +20.6 ps | cd33526, 54cef31 as above; 9c16931 `grade_tile_signoff_1_4`, `grade_top_signoff_1_4`, `flat_timing_grade_1_4`; 2ce92ee `eco2_signoff_1_5`, `flat_timing_eco2_1_5` |
| Hold at FF | >= 0 | tile +3.9 ps, top +4.1 ps, flat +4.2 ps; ECO level +4.1 ps, flat +4.2 ps | tile +3.6 ps, top +3.0 ps, flat +4.2 ps; ECO 2 level +3.0 ps, flat +4.2 ps | same runs |
| Scale and stall paths, flat | met at both corners, within the tile's input budgets | row broadcast +556.3 ps setup (SS), +28.2 ps hold (FF); `advance` +68.6 ps, +39.5 ps; tile pins reached by 476.8 ps (row, u_tile3) and 494.8 ps (`advance`, u_tile0) against 600 ps, no earlier than 34.9 ps against 20 ps; the ECO level's `advance` +68.3 ps | row broadcast +495.3 ps, +27.3 ps; `advance` +41.4 ps, +27.2 ps; tile pins reached by 470.9 ps (row, u_tile0) and 462.9 ps (`advance`, u_tile0) against 566 ps, no earlier than 30.5 ps against 20 ps; the ECO 2 level the same | `flat_timing_1_1`, `flat_timing_1_2`; `flat_timing_grade_1_4`; `flat_timing_eco2_1_5` |
| Throughput | one 2,048-element row every 256 cycles | 256.00 cycles a row; 256.00 mean and 256 worst over 82 back-to-back pairs with credits withheld at random, 8 seeds; RMS normalization 256.00 | 256.00 cycles a row, RMS normalization 256.00 with credits withheld; 8 seeds of the withheld-credit run; the ECO 2 level 256.00 and 256.00 with 50 refused `MODE` writes in its bench, 8 seeds of its withheld-credit run | 8908e1b `make bench-credits`, 2e54398 `make eco1-bench`; 9c16931 sign-off bench; 648b558 `make grade-bench-credits`; 2ce92ee sign-off bench, `make eco2-bench-credits` |
| Latency | at most 64 cycles | 49 worst over all runs and seeds, 49 in RMS normalization | 49, no pipeline stage added; the ECO 2 level 49 | same runs |
| Resets | minimum length, alone and together, from a random start and in every cycle of a transfer | `reset_random` at seeds 1 to 8, `reset_transfers` 621 cases | `reset_transfers` 858 cases at 1.111 ns exactly, and at 1.176, 1.000 and 1.250 ns; `reset_random`; four-state reset check at 1.111 ns; the ECO 2 level the same runs on its own cases, with refused `MODE` writes at the `rst_cfg_n` release and under `rst_n` | 8908e1b; 9c16931 sign-off bench, `make grade-reset-check`; 648b558 `make bench-sweep-periods`; `make eco2-reset-check` |
| Outline | near 3:2, long side west to east; die goals tile 3,770 um2, top 51,600 um2 | tile 48.708 x 77.220 um (3,761 um2); top 276.426 x 186.300 um (51,498 um2, 1.48) | the same at both levels; `frozen` keeps release 1.2's outline, pins, pin order and ports; the ECO 2 level keeps release 1.4's ports, pins, pin order, outline, placement, base layers and clock tree | cd33526, 54cef31; `grade_tile_signoff_1_4`, `grade_top_signoff_1_4`; `eco2_signoff_1_5` |
| Starting utilization | tile 60%, top 54% | tile 60.0%, top 53.7% at floorplan in the held outline; top 58.1% placed, ECO level 58.2% | tile 61.5% in the held core with the planned spares (60.3% without; the floorplan stops above 65%), 63.7% placed (62.6% without); top 54.1% at floorplan, 58.9% placed (58.6% without); the ECO 2 level the same (no cell added) | `make signoff` floorplan checks |
| Channel between tile rows | at most 12 um | 11.88 um | 11.88 um | 44acff5 `top_route_54`; the held floorplan |
| Skew within `clk` | 100 ps across both levels | 56.3 ps flat at SS (104.9 ps with the 5% derates on both sides); tile 12.8 ps, top 54.4 ps, ECO level 54.5 ps | 74.7 ps flat at SS, 56.5 ps at FF (123.4 ps with both derates); tile 13.1 ps, top 53.7 ps; the ECO 2 level the same | flat timing and sign-off runs above |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile signals M2 to M5; top signals M2 to M7 | the same | sign-off runs above |
| SLVT share | at most 28% | tile 3.7%, top 9.1%, ECO level 9.2% | tile 4.1%, top 11.5%; the ECO 2 level 11.5% | `make signoff` SLVT checks |
| Static IR drop | 3% per rail (tile 0.5%, top 2.5%), SRAMs at 4 mW and 1.5 mW | tile 0.07%; top 0.78% (VDD) and 0.62% (VSS), fed at the bumps, each 256x128 SRAM at 4.0 mW | tile 0.06%; top 0.78% (VDD) and 0.66% (VSS), the same feed and SRAM figures; the ECO 2 level 0.78% (VDD) and 0.66% (VSS) | sign-off runs above |
| Power, typical corner | none | 31.9 mW on the bench workload with the eight tiles (6.7 mW), of it 22.5 mW in the SRAMs (estimate) | 33.2 mW on the same workload at 1.111 ns, with the eight tiles (7.2 mW), of it 23.3 mW in the SRAMs (estimate); the spare cells leak 0.4 uW in each tile and 0.6 uW at the top; the ECO 2 level 33.2 mW | sign-off runs above, `make grade-power` |
| Scan chains | at most 450 flops, inside one tile or domain | tile 16 chains of 179 to 180; ECO level 13 of 400 to 403 on `clk` and one of 286 on `clk_cfg`; all 142 shift clean | tile 16 of 179 to 180; top 13 of 400 to 401 and one of 286; all 142 shift clean; no spare flop in a chain; the ECO 2 level's chains are the top's, and all 142 shift clean | `make signoff` scan and spare steps |
| Cells | tile limit 24,000, top 30,000; ECO at most 400 | tile 11,960 synthesized, 12,999 routed (101 hold cells); top 19,315 and 26,004 (1,197); ECO level 19,413 and 26,074, 70 added by the ECO | tile 12,103 synthesized, 13,528 routed with 342 spares (128 hold cells); top 20,042 and 28,313 with 513 spares (1,913); the ECO 2 level 28,313, none added, removed, moved or resized | sign-off runs, `make grade-hold-trace` |
| Spare cells | a group within 15 um of every cell in the tile and 25 um at the top, 1% to 2% of the cell area | none | tile 24 groups, 39.7 um2 (1.76%), every cell within 12.0 um; top 36 groups, 59.6 um2 (1.37%), within 24.3 um; all ties, open outputs and no clock or chain; the ECO 2 level uses 3 of the top's 441 spare gates, flops and clock gates and keeps 438, every group with unused spares, within 24.29 um | `make signoff` step `grade_spares`; step `eco2_spares` |
| Metal-only change (ECO 2) | no cell added, removed, moved or resized; at most the nets that the change connects rerouted; layers above M4 held | - | 0 cells added, removed, moved and resized; 10 nets rerouted (goal at most 10); M5 to M9, V4 to V9 and Pad unchanged by `frozen`; 30 um of new wire on M2 to M4; seven new masks (M1, V1 to V3, M2 to M4) | 2ce92ee `eco2_signoff_1_5`, mask list |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | tile 100%, 99.1%, 29 of 30, 20 of 20; top 99.65%, 99.09%, 27 of 30, 19 of 20; the ECO's copy the same | tile the same; top 99.65%, 99.09%, 27 of 30, 19 of 20; the ECO 2 level 99.65%, 99.09%, 27 of 30, 19 of 20, and five hand-made mutants of the new term all killed | sign-off runs above; `make eco2-mutants` |
| Sign-off | SIGNOFF PASS at every level | tile, top and ECO level PASS under the release bars | tile and top PASS under the release bars (with `lock`, `frozen` on outline, pins, pin order and ports, `levels`, `equiv` and `record`); the ECO 2 level PASS under the release bars, with `frozen` on placement, base layers, clock tree and the layers above M4, and the ECO goals | cd33526, 074d34d `release_1_1`; fc9caf8 `release_1_2`; a3c0b2c `release_1_4`; 0bef620 `release_1_5` |

CI (`.ci/run` on a clean checkout of 523b8f1 with an empty HOME) took 35
minutes, beside the last 29 minutes of the release run, against a bound of
40: 26 steps passed, 0 failed, ECO 2's patch step, its bench, the mutants
of its new term, its early sign-off and the spare check's failing cases
for a metal change among them. With the ECO level's coverage and sign-off
mutants in CI as well, it had taken 43 minutes on 0bef620, so those run in
`make signoff` only.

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
| `make ci` | The test command: model tests, case files current, bench, coverage and mutants through `signoff`, the tile through detailed placement, equivalence, early sign-off of both levels, the top's floorplan, the floorplan, scan, reset and SLVT checks, one seed of the random-start reset run, for ECO 1 the patches on a fresh copy, the copy's model tests and cases, its bench with coverage and mutants, and early sign-off of its synthesized netlist, early sign-off of the 900 MHz grade's synthesized tile and top, and for ECO 2 the patches on a fresh copy, the copy's model tests and cases, its bench, the mutants of the new term and early sign-off of its synthesized netlist; the check tests include the spare check's failing cases for a metal change and the mask list's |
| `make bench` | All thirteen bench runs in two states |
| `make bench-reset-random` | The reset run from a random start state at eight seeds |
| `make bench-credits` | The acceptance run with withheld credits at eight seeds |
| `make bench-4state` | The same runs in four states |
| `make tile-place` | Tile synthesis through detailed placement |
| `make tile-final` | Tile clock tree, routing, the repair after routing, GDS and views |
| `make top-final` | Top scan, clock tree, routing, the repair after routing and GDS |
| `make signoff` | The tile, the top, the ECO level, the 900 MHz grade's tile and top and the ECO 2 level to GDS, `signoff run --record` on each (the tiles, then the four tops side by side, `JOBS` threads each), flat timing, scan shift, reset, floorplan, SLVT, hand-off, the hold cell trace and the power split on each level, the spare check on the grade levels and the ECO 2 level, ECO 2's mutants and mask list, each step counted as passed, open or failed; `RELEASE=1` applies the release bars instead of recording |
| `make hold-trace` | Every hold cell of both routed levels traced to its path, class and stage |
| `make pictures` | Pictures of both routed levels |
| `make top-row-trace` | The far tiles' row pin arrivals at each saved stage of the top |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, with a manifest |
| `make eco1-copy` | Apply the patches of `eco/eco1` to a copy of the sources in `build/cashel_sfu_eco1` and write the copy's cases |
| `make eco1-bench` | The copy's bench runs |
| `make eco1-final` | ECO 1 on the routed top, with its record `eco_record.txt`, and the ECO level's GDS |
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
| `make eco2-final` | ECO 2 on the grade's routed top: the spare rewire, the routing with every other net held, the splice, the level's views and GDS |
| `make eco2-spares`, `eco2-scan`, `eco2-flat-timing`, `eco2-hold-trace`, `eco2-slvt`, `eco2-floorplan`, `eco2-power` | The own checks of the ECO 2 level, the spare check with the list of used spares among them |
| `make eco2-handoff`, `make eco2-mask-list`, `make eco2-picture` | The ECO 2 level's views with the grade tile's in `build/handoff/cashel_sfu_900mhz_eco2`, its mask list from its sign-off run, and the picture of the register file before and after |
| `make grade-top-legalize-trace` | The grade's top placed again with a probe around legalization |
| `make grade-run GOALS=...` | Any goal of the flow in the grade's folders |
| `python3 model/gen_cases.py` | Regenerate the bench cases in `tests/cases/` |
| `python3 tests/cases/checks/make_inputs.py` | Regenerate the small layouts of the check tests in `tests/cases/checks/` |

Make `build/` a link to a folder outside the checkout to keep results
between checkouts. Sign-off runs are `signoff run signoff/NAME.toml`, each
with its own `--out` folder when `--only` is given.
