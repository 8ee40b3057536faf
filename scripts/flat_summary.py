#!/usr/bin/env python3
# Flat timing summary

import argparse
import math
import re
import sys

from grade import tile_budgets

CORNERS = ("SS", "FF")
MODES = ("func", "shift")

SLACKS = [
    ("setup_wns", "Setup WNS (ps)"),
    ("setup_tns", "Setup TNS (ps)"),
    ("hold_wns", "Hold WNS (ps)"),
    ("hold_tns", "Hold TNS (ps)"),
    ("tile_setup_wns", "Setup inside tiles (ps)"),
    ("tile_hold_wns", "Hold inside tiles (ps)"),
    ("row_setup_slack", "Row broadcast setup (ps)"),
    ("row_hold_slack", "Row broadcast hold (ps)"),
    ("advance_setup_slack", "Advance setup (ps)"),
    ("advance_hold_slack", "Advance hold (ps)"),
]
CLOCK = [
    ("latency_min", "Insertion min (ps)"),
    ("latency_max", "Insertion max (ps)"),
    ("latency_spread", "Insertion spread (ps)"),
    ("latency_spread_derated", "Spread with derates (ps)"),
    ("clock_sinks", "Clock sinks"),
]
COUNTS = [
    ("row_setup_endpoints", "Row broadcast ends"),
    ("advance_setup_endpoints", "Advance ends"),
    ("advance_enables", "Tile clock gate enables"),
    ("tiles_annotated", "Tile SPEFs read"),
    ("unannotated_loaded", "Driven nets without SPEF"),
    ("session_seconds", "Session time (s)"),
]
NAMES = ["row_setup", "row_hold", "advance_setup", "advance_hold"]

# Path classes, the tile ports that carry them, and whether the top has ends of its own
CLASSES = [
    ("row", "Row broadcast", "row_*", False),
    ("advance", "Advance", "advance", True),
]

# Corner at which each check is shown per tile
CHECK_CORNERS = (("setup", "SS"), ("hold", "FF"))


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[parts[0]] = parts[1]
    return figures


# Give the path reports of a session by heading
def read_reports(path):
    reports = {}
    heading = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("== "):
                parts = line.split()
                if len(parts) != 5 or parts[1] != "path":
                    raise ValueError(f"{path}:{number}: unparsed heading: {line.rstrip()}")
                heading = tuple(parts[2:])
                if heading in reports:
                    raise ValueError(f"{path}:{number}: second report for {' '.join(heading)}")
                reports[heading] = []
            elif heading is None:
                if line.strip():
                    raise ValueError(f"{path}:{number}: text before the first heading")
            else:
                reports[heading].append(line.rstrip("\n"))
    return reports


def report_slack(lines):
    for line in lines:
        match = re.match(r"\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            return float(match.group(1))
    return None


# Give the tile's input budgets by port pattern, in ps, from the clock grade's file
def read_budgets(path, patterns):
    budgets = tile_budgets(path)
    missing = [pattern for pattern in patterns if pattern not in budgets]
    if missing:
        raise ValueError(f"{path}: no budget for {', '.join(missing)}")
    return {pattern: budgets[pattern] for pattern in patterns}


# Give the start, the crossing into the tile, the end and the slack of a path report
def excerpt(lines, tile):
    kept = [line for line in lines if line.startswith(("Startpoint:", "Endpoint:"))]
    start = kept[0].split()[1] if kept else ""
    arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), len(lines))
    launch = next((index for index, line in enumerate(lines[:arrival])
                   if start and f" {start}/" in line), None)
    if launch is not None and tile != "top":
        for index in range(launch + 1, arrival):
            if f" {tile}/" in lines[index]:
                kept += [lines[index - 1], lines[index]]
                break
    if arrival < len(lines):
        kept.append(lines[arrival - 1])
        kept.append(lines[arrival])
    kept += [line for line in lines if "slack (" in line]
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--grade", required=True, help="the clock grade's file of period and budgets")
    arguments = parser.parse_args()

    # Read the tile's input budgets
    errors = []
    budgets = {}
    try:
        budgets = read_budgets(arguments.grade, [pattern for _, _, pattern, _ in CLASSES])
    except (OSError, ValueError) as error:
        errors.append(str(error))

    # Read every run and check that each figure is a number
    runs = {}
    reports = {}
    tiles = None
    numeric = [key for key, _ in SLACKS + CLOCK + COUNTS]
    for corner in CORNERS:
        for mode in MODES:
            path = f"{arguments.folder}/{corner}_{mode}.summary"
            try:
                figures = read_summary(path)
            except (OSError, ValueError) as error:
                errors.append(str(error))
                continue
            names = figures.get("tile_names", "").split(",")
            if not names[0]:
                errors.append(f"{path}: no tile_names")
                continue
            if tiles is None:
                tiles = names
            elif names != tiles:
                errors.append(f"{path}: tiles {','.join(names)} differ from {','.join(tiles)}")
                continue
            keys = numeric + [f"{name}_{end}" for name in NAMES for end in ("from", "to")]
            per_level = []
            for name, _, _, has_top in CLASSES:
                for level in tiles + (["top"] if has_top else []):
                    for check, _ in CHECK_CORNERS:
                        per_level += [f"{name}_{level}_{check}_slack", f"{name}_{level}_{check}_endpoints"]
                        keys.append(f"{name}_{level}_{check}_to")
                for tile in tiles:
                    per_level += [f"{name}_{tile}_pin_late", f"{name}_{tile}_pin_early"]
                    keys += [f"{name}_{tile}_pin_late_at", f"{name}_{tile}_pin_early_at"]
            per_level += [f"{tile}_clock_mean" for tile in tiles]
            for key in keys + per_level:
                if key not in figures:
                    errors.append(f"{path}: no {key}")
                elif key in numeric or key in per_level:
                    try:
                        if not math.isfinite(float(figures[key])):
                            raise ValueError
                    except ValueError:
                        errors.append(f"{path}: {key} is not a number: {figures[key]}")
            runs[(corner, mode)] = figures

            # Check that each level's worst path was reported with the slack of the summary
            report_path = f"{arguments.folder}/{corner}_{mode}.paths"
            try:
                reports[(corner, mode)] = read_reports(report_path)
            except (OSError, ValueError) as error:
                errors.append(str(error))
                continue
            for name, _, _, has_top in CLASSES:
                for level in tiles + (["top"] if has_top else []):
                    for check, _ in CHECK_CORNERS:
                        lines = reports[(corner, mode)].get((name, check, level))
                        if lines is None:
                            errors.append(f"{report_path}: no {name} {check} report for {level}")
                            continue
                        slack = report_slack(lines)
                        key = f"{name}_{level}_{check}_slack"
                        if slack is None:
                            errors.append(f"{report_path}: the {name} {check} report for {level} has no slack")
                        elif key in figures and abs(slack - float(figures.get(key, "nan"))) > 0.15:
                            errors.append(f"{report_path}: the {name} {check} report for {level} gives {slack} ps, "
                                          f"the summary {figures[key]} ps")
    if errors:
        for error in errors:
            print(f"flat-timing: {error}")
        print("flat-timing: FAIL, the reports could not be read")
        return 2

    # Print the figures by corner and mode
    columns = [(corner, mode) for corner in CORNERS for mode in MODES]
    heading = f"{'Figure':30}" + "".join(f"{corner + ' ' + mode:>12}" for corner, mode in columns)
    print(heading)
    print("-" * len(heading))
    for key, label in SLACKS + CLOCK + COUNTS:
        print(f"{label:30}" + "".join(f"{runs[column][key]:>12}" for column in columns))
    print()
    for name in NAMES:
        for column in columns:
            figures = runs[column]
            print(f"{column[0]} {column[1]:5} {name:14} {figures[name + '_slack']:>7} ps  "
                  f"{figures[name + '_from']} -> {figures[name + '_to']}")
    for column in columns:
        figures = runs[column]
        print(f"{column[0]} {column[1]:5} clock latency  {figures['latency_min']} ps at "
              f"{figures['latency_min_pin']}, {figures['latency_max']} ps at {figures['latency_max_pin']}")
    print()

    # Print each class by tile, with the pin arrivals taken from the tile's mean clock arrival
    for name, label, pattern, has_top in CLASSES:
        late_budget = budgets[pattern]["max"]
        early_budget = budgets[pattern]["min"]
        for mode in MODES:
            setup = runs[("SS", mode)]
            hold = runs[("FF", mode)]
            print(f"{label}, {mode} mode, by level (tile input delay on {pattern}: "
                  f"{late_budget:g} ps max, {early_budget:g} ps min)")
            heading = (f"{'Level':9}{'SS setup':>10}{'SS pin':>9}{'Budget':>8}{'Margin':>8}"
                       f"{'FF hold':>10}{'FF pin':>9}{'Budget':>8}{'Margin':>8}{'Ends':>6}")
            print(heading)
            print("-" * len(heading))
            for level in tiles + (["top"] if has_top else []):
                row = (f"{level:9}{setup[f'{name}_{level}_setup_slack']:>10}")
                if level == "top":
                    row += f"{'':>25}{hold[f'{name}_{level}_hold_slack']:>10}{'':>25}"
                else:
                    late = float(setup[f"{name}_{level}_pin_late"])
                    early = float(hold[f"{name}_{level}_pin_early"])
                    row += (f"{late:>9.1f}{late_budget:>8g}{late_budget - late:>8.1f}"
                            f"{hold[f'{name}_{level}_hold_slack']:>10}"
                            f"{early:>9.1f}{early_budget:>8g}{early - early_budget:>8.1f}")
                row += f"{setup[f'{name}_{level}_setup_endpoints']:>6}"
                print(row)
            print()
        for level in tiles + (["top"] if has_top else []):
            print(f"{label} worst ends in {level}: setup {runs[('SS', 'func')][f'{name}_{level}_setup_to']}, "
                  f"hold {runs[('FF', 'func')][f'{name}_{level}_hold_to']}")
        for tile in tiles:
            print(f"{label} pins of {tile}: latest {runs[('SS', 'func')][f'{name}_{tile}_pin_late_at']} (SS), "
                  f"earliest {runs[('FF', 'func')][f'{name}_{tile}_pin_early_at']} (FF)")
        print()

    # Print a few lines of the worst tile's path in each class at its corner, and of the top's own
    for name, label, _, has_top in CLASSES:
        for check, corner in CHECK_CORNERS:
            mode = min(MODES, key=lambda mode: float(runs[(corner, mode)][f"{name}_{check}_slack"]))
            figures = runs[(corner, mode)]
            worst_tile = min(tiles, key=lambda tile: float(figures[f"{name}_{tile}_{check}_slack"]))
            for level in [worst_tile] + (["top"] if has_top else []):
                print(f"{label} {check}, {corner} {mode}, worst in {level}:")
                for line in excerpt(reports[(corner, mode)][(name, check, level)], level):
                    print(f"  {line}")
                print()

    # Judge slack, pin arrivals and skew in every run
    misses = []
    for column in columns:
        figures = runs[column]
        for key, label in SLACKS:
            if float(figures[key]) < 0:
                misses.append(f"{column[0]} {column[1]}: {label} is {figures[key]}")
        for name, label, pattern, _ in CLASSES:
            for tile in tiles:
                late = float(figures[f"{name}_{tile}_pin_late"])
                early = float(figures[f"{name}_{tile}_pin_early"])
                if late > budgets[pattern]["max"]:
                    misses.append(f"{column[0]} {column[1]}: {label} reaches {tile} at {late:g} ps, "
                                  f"after its {budgets[pattern]['max']:g} ps input delay")
                if early < budgets[pattern]["min"]:
                    misses.append(f"{column[0]} {column[1]}: {label} reaches {tile} at {early:g} ps, "
                                  f"before its {budgets[pattern]['min']:g} ps input delay")
        if float(figures["latency_spread"]) > arguments.skew_limit:
            misses.append(f"{column[0]} {column[1]}: insertion spread {figures['latency_spread']} ps "
                          f"is over {arguments.skew_limit:g} ps")
    for miss in misses:
        print(f"flat-timing: MISS {miss}")
    if misses:
        print(f"flat-timing: FAIL, {len(misses)} misses")
        return 1
    print(f"flat-timing: PASS, every slack met, every tile pin reached within its input delays "
          f"and the insertion spread within {arguments.skew_limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
