# Cashel-SFU

Cashel-SFU is the softmax and layer-normalization unit of a wafer-scale
training engine, with RMS normalization from release 1.2. Rows of up to
2,048 BF16 elements arrive on a 128-bit credit-based stream, eight elements
a cycle, and leave normalized on a matching stream, at one 2,048-element
row every 256 cycles of an 850 MHz clock. It is built in ASAP7 as two
hardened levels: eight copies of the lane tile `sfu_tile`, and the top
`cashel_sfu` with six SRAM macros, the reduction, the Newton unit and the
stream and register logic.

![Top level after routing](runs/pictures/cashel_sfu_route_small.png)

Release 1.2 is release 1.1 with ECO 1, which adds RMS normalization
(`MODE` = 3) as a scripted change to release 1.1's routed top. make
rebuilds release 1.1 from its locked files, applies the RTL, model and
testbench patches of [eco/eco1](eco/eco1) to a copy, and runs
[eco/eco1/eco.tcl](eco/eco1/eco.tcl) on the routed top, which adds 70
cells and keeps every start cell, the clock tree, the pins and the outline
in place. The tile is release 1.1's. The hand-off views of release 1.2 are
the tile's of release 1.1 and the ECO level's, `cashel_sfu_eco1`
(`make eco1-handoff`). Release 1.2 is signed off at fc9caf8: `RELEASE=1 make signoff` on a
clean checkout of it beside the locked limits gave SIGNOFF PASS for
`sfu_tile`, `cashel_sfu` and `cashel_sfu_eco1`, with `lock` and the record
check, and every own step of the three levels passed. The ECO clears S1 at the root
register of the reduction's tree rather than in the moments unit, where
the ECO plan had it, so that the shared multiplier stays as released and
sign-off's equivalence proves the ECO's netlist equal to the patched
copy's; with the gate in the moments unit 174 registers behind the
multiplier stayed undecided
([runs/eco1_equivalence.rst](runs/eco1_equivalence.rst)). The record of
the release, the ECO's cells and paths and a comparison with release 1.1
are in [runs/release_1_2.rst](runs/release_1_2.rst).

Release 1.1 (commit 074d34d) is signed off: `RELEASE=1 make signoff` ran
once on a clean checkout of it beside the locked limits, `signoff run
--release` gave SIGNOFF PASS at both levels with `lock` and the record
check, and every own step passed. Its record, with a comparison against
release 1.0.1, is [runs/release_1_1.rst](runs/release_1_1.rst). Release
1.1 changes only the layout flow of release 1.0.1: hold is repaired where
it is missed, SLVT cells with setup slack go back to LVT after routing, and
the function, the RTL, the testbench, the outline and the die are those of
release 1.0.1. The hold cells fell from 2,033 to 101 in the tile and from
4,681 to 1,197 at the top ([runs/hold_cells.rst](runs/hold_cells.rst)).

Release 1.0.1 is built from a468d1b and was signed off there
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)). Release 1.0 (c2da805)
was not signed off, because flat timing missed the row-broadcast budget
([runs/release_1_0.rst](runs/release_1_0.rst)); the cause and fix are in
[runs/row_budget.rst](runs/row_budget.rst). The RTL was frozen at a43254c
and changed twice since, in 04bb19c and 8908e1b, each time for a failure
that a reset run showed.

## Targets and measured results

Figures name the commit and the run of [runs/index.rst](runs/index.rst)
that gave them. `tile_signoff_1_1`, `top_signoff_1_1` and
`flat_timing_1_1` are the sign-off runs and `make flat-timing` inside
`make signoff` on the clean checkout of cd33526 (release 1.1).
`eco1_signoff_1_2` and `flat_timing_1_2` are the ECO level's sign-off and
flat timing inside `make signoff` on the clean checkout of 54cef31
(release 1.2), whose tile and top gave release 1.1's figures again. The
top's figures that rest on the SRAMs' timing or power are estimates (see
below).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 1.176 ns, WNS >= 0 | tile +28.2 ps, top +30.7 ps, flat +20.6 ps; ECO level +22.6 ps on its new path (through the S1 gate into `root_s1_q[42]`), flat +6.6 ps | cd33526 `tile_signoff_1_1`, `top_signoff_1_1`, `flat_timing_1_1`; 54cef31 `eco1_signoff_1_2`, `flat_timing_1_2` |
| Hold at FF | >= 0 | tile +3.9 ps, top +4.1 ps, flat +4.2 ps; ECO level +4.1 ps, flat +4.2 ps | same runs |
| Scale and stall paths, flat | met at both corners, within the tile's input budgets | row broadcast +556.3 ps setup (SS), +28.2 ps hold (FF); `advance` +68.6 ps, +39.5 ps; tile pins reached by 476.8 ps (row broadcast, u_tile3) and 494.8 ps (`advance`, u_tile0) against 600 ps, and no earlier than 34.9 ps (row broadcast, u_tile5) against 20 ps; at the ECO level the same pins, with `advance` +68.3 ps | cd33526 `flat_timing_1_1`; 54cef31 `flat_timing_1_2` |
| Throughput | one 2,048-element row every 256 cycles | 256.00 cycles a row; 256.00 mean and 256 worst over 82 back-to-back pairs with credits withheld at random, 8 seeds; RMS normalization 256.00 with credits withheld, one seed | 8908e1b bench `workload`, `make bench-credits`; 2e54398 the copy's bench `credits+rms_credits` (`make eco1-bench`) |
| Latency | at most 64 cycles | 49 worst over all runs and seeds, 49 in RMS normalization | 8908e1b bench, all runs; 2e54398 the copy's bench |
| Resets | minimum length, alone and together, from a random start and in every cycle of a transfer | `reset_random` passes at seeds 1 to 8, `reset_transfers` 621 cases with the coefficient read-back | 8908e1b `make bench-reset-random`, `make bench` |
| Outline | near 3:2, long side west to east; die goals tile 3,770 um2, top 51,600 um2 | tile 48.708 x 77.220 um (3,761 um2); top 276.426 x 186.300 um (51,498 um2, 1.48), held as released, and the ECO level's the same | cd33526 `tile_signoff_1_1`, `top_signoff_1_1`; 54cef31 `eco1_signoff_1_2` |
| Starting utilization | tile 60%, top 54% | tile 60.0% at floorplan; top 53.7% at floorplan in the held outline (54.0% at release 1.0.1, which set it), 58.1% placed; ECO level 58.2% placed (the top's placed cells and the 70 that the ECO added) | cd33526 and 54cef31 `make signoff` floorplan checks |
| Channel between tile rows | at most 12 um | 11.88 um | 44acff5 `top_route_54` |
| Skew within `clk` | 100 ps across both levels | 56.3 ps flat at SS over every register and SRAM clock pin (49.2 ps at FF; 104.9 ps with the 5% derates on both sides); 12.8 ps in the tile, 54.4 ps at the top; ECO level 54.5 ps, flat 56.3 ps (104.9 ps derated) | cd33526 `flat_timing_1_1`, `tile_signoff_1_1`, `top_signoff_1_1`; 54cef31 `eco1_signoff_1_2`, `flat_timing_1_2` |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile signals M2 to M5; top signals M2 to M7 | same runs |
| SLVT share | at most 28% | tile 3.7%, top 9.1%, ECO level 9.2% | cd33526 and 54cef31 `make signoff` SLVT checks |
| Static IR drop | 3% per rail (tile 0.5%, top 2.5%), SRAMs at 4 mW and 1.5 mW | tile 0.07%; top 0.78% (VDD) and 0.62% (VSS), fed at the bumps, each 256x128 SRAM at 4.0 mW (1.6 mW added to its Liberty power), the 128x64 at 2.42 mW; the ECO level the same | `tile_signoff_1_1`, `top_signoff_1_1`, `eco1_signoff_1_2` |
| Power, typical corner | none | 31.9 mW on the bench workload with the eight tiles (6.7 mW), of it 22.5 mW in the SRAMs (estimate), at the top and at the ECO level alike; by group in the release records | `top_signoff_1_1`, `eco1_signoff_1_2` |
| Scan chains | at most 450 flops, inside one tile or domain | tile 16 chains of 179 to 180; top 13 of 400 to 401 on `clk`, one of 285 on `clk_cfg`; ECO level 13 of 400 to 403 and one of 286; all 142 shift clean at both | cd33526 and 54cef31 `make signoff` scan steps |
| Cells | tile 11,960, top 20,030 of its own (corrected at the freeze); tile limit 24,000; ECO 60 to 200 estimated, at most 400 | tile 11,960 synthesized, 12,999 routed, of them 101 hold cells; top 19,315 synthesized, 26,004 routed, of them 1,197 hold cells; ECO level 19,413 synthesized, 26,074 routed, 70 added by the ECO, none moved or removed | `tile_signoff_1_1`, `top_signoff_1_1`, `make hold-trace`, `eco1_signoff_1_2` |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | tile 100%, 99.1%, 29 of 30, 20 of 20; top 99.65%, 99.09%, 27 of 30, 19 of 20; the ECO's copy the same as the top | `tile_signoff_1_1`, `top_signoff_1_1`, `eco1_signoff_1_2` |
| Sign-off | SIGNOFF PASS at every level | tile PASS, top PASS (with `lock`, `levels` and both die-area goals), ECO level PASS (with `lock`, `frozen`, `equiv` and the ECO goals: 70 cells added, none moved or removed) | cd33526 `tile_signoff_1_1`, `top_signoff_1_1`; 074d34d `release_1_1`; fc9caf8 `release_1_2` |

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
| `make ci` | The test command: model tests, case files current, bench, coverage and mutants through `signoff`, the tile through detailed placement, equivalence, early sign-off of both levels, the top's floorplan, the floorplan, scan, reset and SLVT checks, one seed of the random-start reset run, and for ECO 1 the patches on a fresh copy, the copy's model tests and cases, its bench with coverage and mutants, and early sign-off of its synthesized netlist |
| `make bench` | All thirteen bench runs in two states |
| `make bench-reset-random` | The reset run from a random start state at eight seeds |
| `make bench-credits` | The acceptance run with withheld credits at eight seeds |
| `make bench-4state` | The same runs in four states |
| `make tile-place` | Tile synthesis through detailed placement |
| `make tile-final` | Tile clock tree, routing, the repair after routing, GDS and views |
| `make top-final` | Top scan, clock tree, routing, the repair after routing and GDS |
| `make signoff` | The tile, the top and the ECO level to GDS, `signoff run --record` on each, flat timing, scan shift, reset, floorplan, SLVT, hand-off, the hold cell trace and the power split on each level, each step counted as passed, open or failed; `RELEASE=1` applies the release bars instead of recording |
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
| `python3 model/gen_cases.py` | Regenerate the bench cases in `tests/cases/` |
| `python3 tests/cases/checks/make_inputs.py` | Regenerate the small layouts of the check tests in `tests/cases/checks/` |

Make `build/` a link to a folder outside the checkout to keep results
between checkouts. Sign-off runs are `signoff run signoff/NAME.toml`, each
with its own `--out` folder when `--only` is given.
