#!/usr/bin/env python3
# Hold cell summary

import argparse
import statistics
import sys

COLUMNS = [
    "level", "cell", "master", "area", "stage", "class", "slack", "startpoint", "endpoint", "start_clock",
    "end_clock", "launch_leaf", "capture_leaf", "launch_clock", "capture_clock", "hold_cells", "hold_delay",
    "slack_without", "path_hold_cells",
]
STAGES = ("clock_tree", "global_route", "extracted")
BOUNDARY = ("input ", "output ", "tile pin ", "tile output ")
SKEW_BINS = ((None, 0.0), (0.0, 10.0), (10.0, 20.0), (20.0, 30.0), (30.0, 50.0), (50.0, None))


def fail(message):
    print(f"hold_summary: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read one level's table, checking every row
def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for number_of_line, line in enumerate(lines[1:], start=2):
        where = f"{path} line {number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in ("area", "slack", "hold_delay", "slack_without"):
            row[key] = number(row[key], where)
        for key in ("launch_clock", "capture_clock"):
            row[key] = None if row[key] == "-" else number(row[key], where)
        if row["stage"] not in STAGES:
            fail(f"{where}: unknown stage {row['stage']}")
        if not row["class"]:
            fail(f"{where}: no class")

        # Check the path's hold cells against the row's count and sum
        cells = []
        for item in row["path_hold_cells"].split(","):
            name, separator, delay = item.partition(":")
            if not separator or not name.startswith("hold"):
                fail(f"{where}: unparsed hold cell entry '{item}'")
            cells.append((name, number(delay, where)))
        if len(cells) != int(number(row["hold_cells"], where)):
            fail(f"{where}: {len(cells)} hold cells listed, {row['hold_cells']} counted")
        if abs(sum(delay for _, delay in cells) - row["hold_delay"]) > 0.01 * len(cells) + 0.01:
            fail(f"{where}: the listed delays do not add up to {row['hold_delay']}")
        if row["cell"] not in (name for name, _ in cells):
            fail(f"{where}: {row['cell']} is not on its own path")
        if abs(row["slack"] - row["hold_delay"] - row["slack_without"]) > 0.02:
            fail(f"{where}: slack without hold cells is not the slack less their delay")
        row["path_cells"] = cells
        rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    levels = {row["level"] for row in rows}
    if len(levels) != 1:
        fail(f"{path}: rows of several levels {sorted(levels)}")
    return levels.pop(), rows


# Tell whether a cell is needed to bring its path to 0 ps
# The path's cells are taken largest delay first until the slack without them is covered, and the rest is padding.
def needed(row):
    deficit = -row["slack_without"]
    if deficit <= 0:
        return False
    covered = 0.0
    for name, delay in sorted(row["path_cells"], key=lambda item: (-item[1], item[0])):
        if covered >= deficit:
            break
        covered += delay
        if name == row["cell"]:
            return True
    return False


def table(headings, lines):
    widths = [max(len(str(line[index])) for line in [headings] + lines) for index in range(len(headings))]
    for line in [headings] + lines:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())
    print()


def class_table(level, rows, margin):
    stages = [stage for stage in STAGES if any(row["stage"] == stage for row in rows)]
    classes = {}
    for row in rows:
        classes.setdefault(row["class"], []).append(row)
    headings = ["Class", "Cells", "Area (um2)"] + stages + ["Worst without (ps)", "Meet 0 without", f"Meet {margin:g} without"]
    lines = []
    for name, members in sorted(classes.items(), key=lambda item: (-len(item[1]), item[0])):
        lines.append(summary_line(name, members, stages, margin))
    lines.append(summary_line("all", rows, stages, margin))
    print(f"{level}: hold cells by class at FF, slack without them estimated by subtraction")
    table(headings, lines)


def summary_line(name, members, stages, margin):
    return [
        name,
        len(members),
        f"{sum(row['area'] for row in members):.2f}",
        *[sum(1 for row in members if row["stage"] == stage) for stage in stages],
        f"{min(row['slack_without'] for row in members):.1f}",
        sum(1 for row in members if row["slack_without"] >= 0),
        sum(1 for row in members if row["slack_without"] >= margin),
    ]


def cause_table(level, rows):
    stages = [stage for stage in STAGES if any(row["stage"] == stage for row in rows)]
    print(f"{level}: causes by stage (cells not needed for 0 ps are padding)")
    headings = ["Cause"] + stages + ["all"]
    groups = [
        ("padding, paths through ports or tile pins",
         lambda row: not row["needed"] and row["class"].startswith(BOUNDARY)),
        ("padding, internal paths", lambda row: not row["needed"] and not row["class"].startswith(BOUNDARY)),
        ("padding on paths that meet 0 without any cell", lambda row: row["slack_without"] >= 0),
        ("needed for 0 ps", lambda row: row["needed"]),
        ("scan hops between leaves", lambda row: row["class"] == "scan between leaves"),
        ("  needed for 0 ps", lambda row: row["class"] == "scan between leaves" and row["needed"]),
    ]
    lines = []
    for name, test in groups:
        lines.append([name] + [sum(1 for row in rows if row["stage"] == stage and test(row)) for stage in stages]
                     + [sum(1 for row in rows if test(row))])
    table(headings, lines)

    # Spread the scan hops between leaves by their clock arrival difference
    hops = [row for row in rows if row["class"] == "scan between leaves"]
    if not hops:
        return
    for row in hops:
        if row["launch_clock"] is None or row["capture_clock"] is None:
            fail(f"{level}: {row['cell']} is on a scan hop without clock arrivals")
    differences = [row["capture_clock"] - row["launch_clock"] for row in hops]
    print(f"{level}: scan hops between leaves by capture clock (late) less launch clock (early), derates included")
    print(f"  {len(hops)} cells; difference min {min(differences):.1f}, median {statistics.median(differences):.1f},"
          f" max {max(differences):.1f} ps")
    lines = []
    for low, high in SKEW_BINS:
        members = [row for row, difference in zip(hops, differences)
                   if (low is None or difference >= low) and (high is None or difference < high)]
        label = f"< {high:g}" if low is None else (f">= {low:g}" if high is None else f"{low:g} to {high:g}")
        lines.append([label, len(members), sum(1 for row in members if row["needed"]),
                      f"{statistics.median([row['slack_without'] for row in members]):.1f}" if members else "-"])
    table(["Difference (ps)", "Cells", "Needed for 0 ps", "Median without (ps)"], lines)


def main():
    parser = argparse.ArgumentParser(description="Summarize the hold cell trace of each level")
    parser.add_argument("tables", nargs="+", help="trace table of a level")
    parser.add_argument("--margin", type=float, default=15.0, help="second slack bar in ps")
    arguments = parser.parse_args()
    for path in arguments.tables:
        level, rows = read_table(path)
        for row in rows:
            row["needed"] = needed(row)
        class_table(level, rows, arguments.margin)
        cause_table(level, rows)


if __name__ == "__main__":
    main()
