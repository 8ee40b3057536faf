#!/usr/bin/env python3
# Flat timing summary

import argparse
import sys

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
    ("advance_setup_endpoints", "Advance gate enables"),
    ("tiles_annotated", "Tile SPEFs read"),
    ("unannotated_loaded", "Driven nets without SPEF"),
]
NAMES = ["row_setup", "row_hold", "advance_setup", "advance_hold"]


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[parts[0]] = parts[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    arguments = parser.parse_args()

    # Read every run and check that each figure is a number
    runs = {}
    errors = []
    numeric = [key for key, _ in SLACKS + CLOCK + COUNTS]
    for corner in CORNERS:
        for mode in MODES:
            path = f"{arguments.folder}/{corner}_{mode}.summary"
            try:
                figures = read_summary(path)
            except (OSError, ValueError) as error:
                errors.append(str(error))
                continue
            for key in numeric + [f"{name}_{end}" for name in NAMES for end in ("from", "to")]:
                if key not in figures:
                    errors.append(f"{path}: no {key}")
                elif key in numeric:
                    try:
                        float(figures[key])
                    except ValueError:
                        errors.append(f"{path}: {key} is not a number: {figures[key]}")
            runs[(corner, mode)] = figures
    if errors:
        for error in errors:
            print(f"flat-timing: {error}")
        print("flat-timing: FAIL, the reports could not be read")
        return 2

    # Print the figures by corner and mode
    columns = [(corner, mode) for corner in CORNERS for mode in MODES]
    heading = f"{'Figure':28}" + "".join(f"{corner + ' ' + mode:>12}" for corner, mode in columns)
    print(heading)
    print("-" * len(heading))
    for key, label in SLACKS + CLOCK + COUNTS:
        print(f"{label:28}" + "".join(f"{runs[column][key]:>12}" for column in columns))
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

    # Judge slack and skew in every run
    misses = []
    for column in columns:
        figures = runs[column]
        for key, label in SLACKS:
            if float(figures[key]) < 0:
                misses.append(f"{column[0]} {column[1]}: {label} is {figures[key]}")
        if float(figures["latency_spread"]) > arguments.skew_limit:
            misses.append(f"{column[0]} {column[1]}: insertion spread {figures['latency_spread']} ps "
                          f"is over {arguments.skew_limit:g} ps")
    for miss in misses:
        print(f"flat-timing: MISS {miss}")
    if misses:
        print(f"flat-timing: FAIL, {len(misses)} misses")
        return 1
    print(f"flat-timing: PASS, every slack met and the insertion spread within {arguments.skew_limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
