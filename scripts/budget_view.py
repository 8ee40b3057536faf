#!/usr/bin/env python3
"""Tile timing view with the input budgets, for the top's layout"""

import argparse
import fnmatch
import re
import sys

from grade import TILE_BUDGETS, figure, read_grade, tile_budgets

# Ports whose budgets the top's layout must keep
BUDGETED = tuple(TILE_BUDGETS)

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"budget_view: {message}", file=sys.stderr)
    sys.exit(1)


def read_clock(path):
    """Give the grade's clk period and its setup and hold uncertainty."""
    figures = read_grade(path)
    return tuple(figure(figures, name, path) for name in ("clk_period", "clk_setup_uncertainty", "clk_hold_uncertainty"))


def group_end(text, start):
    """Give the index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("a group has no closing brace")


def clock_inside(text):
    """Give the tile's insertion delay, midway between the first entries of its clock tree arcs."""
    delays = []
    for kind in ("min", "max"):
        match = re.search(r"timing_type : %s_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\(\"([-0-9.]+)" % kind, text)
        if not match:
            fail(f"the view gives no {kind}_clock_tree_path")
        delays.append(float(match.group(1)))
    return sum(delays) / 2


def tighten(group, floor):
    """Raise every constraint value of a timing group to at least floor."""
    def values(match):
        body = NUMBER.sub(lambda number: "%.2f" % max(float(number.group(0)), floor), match.group(1))
        return f"values({body})"
    return re.sub(r"values\(([^)]*)\)", values, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the tile's timing view of one corner")
    parser.add_argument("--grade", required=True, help="the clock grade's file of period and budgets")
    parser.add_argument("--setup-margin", type=float, default=0.0,
                        help="ps taken off every budget's latest arrival")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.view) as handle:
        text = handle.read()
    try:
        period, setup_uncertainty, hold_uncertainty = read_clock(arguments.grade)
        budgets = tile_budgets(arguments.grade)
    except (OSError, ValueError) as error:
        fail(str(error))
    inside = clock_inside(text)
    print(f"budget_view: {arguments.view}: period {period}, uncertainty {setup_uncertainty}/{hold_uncertainty}, "
          f"insertion delay {inside:.1f} ps")

    # Rewrite each budgeted pin's setup and hold arcs
    # The setup value makes the latest allowed arrival the tile's mean clock arrival plus the budget, and the hold
    # value makes the earliest allowed arrival that mean plus the minimum delay. A real arc that is tighter is kept.
    pieces = []
    done = 0
    counts = {pattern: [0, 0] for pattern in BUDGETED}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        pattern = next((p for p in BUDGETED if fnmatch.fnmatchcase(name, p)), None)
        if pattern is None:
            continue
        start = match.start()
        end = group_end(text, start)
        block = text[start:end]
        latest = budgets[pattern]["max"]
        earliest = budgets[pattern]["min"]
        setup_floor = period - setup_uncertainty - inside - latest + arguments.setup_margin
        hold_floor = inside + earliest - hold_uncertainty
        rewritten = []
        position = 0
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            if timing.start() < position:
                continue
            timing_end = group_end(block, timing.start())
            group = block[timing.start():timing_end]
            rewritten.append(block[position:timing.start()])
            if re.search(r"timing_type : setup_rising;", group):
                group = tighten(group, setup_floor)
                counts[pattern][0] += 1
            elif re.search(r"timing_type : hold_rising;", group):
                group = tighten(group, hold_floor)
                counts[pattern][1] += 1
            rewritten.append(group)
            position = timing_end
        rewritten.append(block[position:])
        pieces.append(text[done:start])
        pieces.append("".join(rewritten))
        done = end
    pieces.append(text[done:])

    for pattern, (setups, holds) in counts.items():
        if setups == 0 or setups != holds:
            fail(f"{pattern}: {setups} setup and {holds} hold arcs found; every budgeted pin needs one of each")
        print(f"budget_view: {pattern}: {setups} pins, arrival within {budgets[pattern]['max']:.0f} ps "
              f"less {arguments.setup_margin:.0f} ps "
              f"and after {budgets[pattern]['min']:.0f} ps of the tile's mean clock")
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"budget_view: wrote {arguments.output}")


if __name__ == "__main__":
    main()
