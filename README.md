# Cashel-SFU

Cashel-SFU is the softmax and layer-normalization unit of a wafer-scale
training engine. Rows of up to 2,048 BF16 elements arrive on a 128-bit
credit-based stream, eight elements a cycle, and leave normalized on a
matching stream, at one 2,048-element row every 256 cycles of an 850 MHz
clock. It is built in ASAP7 as two hardened levels: eight copies of the
lane tile `sfu_tile`, and the top `cashel_sfu` with six SRAM macros, the
reduction, the Newton unit and the stream and register logic.

![Top level after routing](runs/pictures/cashel_sfu_route.png)

Both levels are signed off: `signoff run` gave SIGNOFF PASS for
`sfu_tile` and then for `cashel_sfu`, on a clean checkout (the tile at
16f9b63, the top at 0c7bab3, whose tile files are the same), and their
figures stand in [runs/signoff.csv](runs/signoff.csv). The RTL is frozen at
a43254c: a later RTL change needs a reason from a report, a review finding
or a failing test. `tb/pending` is empty. The top is 115,558 cells with its
eight tiles, well under the 239,000 of the estimate, because the tile came
out at 43% of its planned size (see below).

## Targets and measured results

Figures name the commit and the run of [runs/index.rst](runs/index.rst)
that gave them. "Bench" figures come from `make bench` and from the
sign-off command's bench check on the same commit.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 1.176 ns, WNS >= 0 | tile +48.0 ps, top +45.8 ps, flat +32.8 ps | 16f9b63 `tile_signoff_pass`; 0c7bab3 `top_signoff_pass`, `flat_timing` |
| Scale and stall paths, flat | met at both corners | row broadcast +455.2 ps setup (SS), +42.9 ps hold (FF); `advance` +403.2 ps, +140.2 ps | 0c7bab3 `flat_timing` |
| Hold at FF | >= 0 | tile +13.3 ps, top +9.1 ps, flat +7.2 ps | 16f9b63 `tile_signoff_pass`; 0c7bab3 `top_signoff_pass`, `flat_timing` |
| Throughput | one 2,048-element row every 256 cycles | 256.00 cycles a row | 16f9b63 bench `workload` |
| Latency | at most 64 cycles | 49 worst over all runs and seeds tried, 48 to 49 without stall | 16f9b63 bench, all runs |
| Outline | near 3:2, long side west to east | core 285.0 x 182.0 um (1.57) | e6bf6e8 `top_place` |
| Starting utilization | tile 60%, top 54% | tile 60.0% at floorplan, 62.2% placed; top 48.1% at floorplan, 50.8% placed | e6bf6e8 `tile_place`, `top_place` |
| Channel between tile rows | at most 12 um | 11.88 um | e6bf6e8 `top_place` |
| Skew within `clk` | 100 ps across both levels | 59.7 ps flat at SS over every register and SRAM clock pin of both levels (43.2 ps at FF; 105.1 ps if the 5% derates are counted on both sides); 12.2 ps in the tile, 46.2 ps at the top | 0c7bab3 `flat_timing`; `tile_signoff_pass`, `top_signoff_pass` |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile signals M2 to M5; top signals M2 to M7 | 16f9b63 `tile_signoff_pass`; 0c7bab3 `top_signoff_pass` |
| SLVT share | at most 28% | tile 7.6%, top 16.6% | `tile_signoff_pass`, `top_signoff_pass` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.06%, top 1.72% | `tile_signoff_pass`, `top_signoff_pass` |
| Scan chains | at most 450 flops, inside one tile or domain | tile 16 chains of 179 to 180; top 13 of 400 to 401 on `clk`, one of 252 on `clk_cfg`; all 142 shift clean | 0c7bab3 `make top-scan` |
| Cells | tile 28,000, top 15,000 of its own | tile 11,960 synthesized, 14,888 routed; top 20,030 synthesized, 29,209 placed | `tile_signoff_pass`, `top_signoff_pass` |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | tile 100%, 99.1%, 29 of 30, 20 of 20; top 27 of 30, 19 of 20 | `tile_signoff_pass`; `top_signoff_pass` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top PASS (levels, coverage 99.4% and 98.5%, IR drop 1.73%) | 16f9b63 `tile_signoff_pass`; 0c7bab3 `top_signoff_pass` |

The tile is well under its planned size because the arithmetic that the
specification fixes is narrow (the widest multiplier is 24 by 25 bits);
the exp2 segment count is already at its largest accepted value, 32. The
top is over its planned 15,000 cells because the reduction and the
scalar unit alone take about 11,000.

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
| `make ci` | The test command: model tests, case files current, bench and mutants through `signoff`, the tile through detailed placement, equivalence, early sign-off of both levels, floorplan and scan checks |
| `make bench` | All eleven bench runs in two states |
| `make bench-4state` | The same runs in four states |
| `make tile-place` | Tile synthesis through detailed placement |
| `make tile-final` | Tile clock tree, routing, GDS and views |
| `make top-final` | Top scan, clock tree, routing and GDS |
| `make signoff` | Both levels to GDS, the sign-off command on each, flat timing, scan shift, reset, floorplan and SLVT checks |
| `make flat-timing` | Both levels timed flat at SS and FF in both modes |
| `make top-flow` | Top synthesis, floorplan, placement and global route trial |
| `python3 model/gen_cases.py` | Regenerate the bench cases in `tests/cases/` |

Make `build/` a link to a folder outside the checkout to keep results
between checkouts. Sign-off runs are `signoff run signoff/NAME.toml`, each
with its own `--out` folder when `--only` is given.
