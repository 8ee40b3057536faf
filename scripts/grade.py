#!/usr/bin/env python3
"""Clock grade figures by name"""

import re
import sys

LINE = re.compile(r"set\s+(\w+)\s+(-?\d+(?:\.\d+)?)")

# Tile port budgets by port pattern: the grade's name of the latest arrival
TILE_BUDGETS = {
    "row_*": "tile_row_budget",
    "advance": "tile_advance_budget",
    "rst_n": "tile_reset_budget",
    "coef_*": "tile_coef_budget",
    "p1_*": "tile_lane_budget",
    "p2_*": "tile_lane_budget",
}


def read_grade(path):
    """Give {name: value} of a grade file, which holds only comments and 'set NAME NUMBER' lines."""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.fullmatch(text)
            if not match:
                raise ValueError(f"{path}:{number}: not a 'set NAME NUMBER' line: {text}")
            name, value = match.groups()
            if name in figures:
                raise ValueError(f"{path}:{number}: {name} is set twice")
            figures[name] = float(value)
    return figures


def figure(figures, name, path):
    if name not in figures:
        raise ValueError(f"{path}: the grade gives no {name}")
    return figures[name]


def tile_budgets(path):
    """Give {port pattern: {'max': ps, 'min': ps}} of the tile's budgeted inputs."""
    figures = read_grade(path)
    earliest = figure(figures, "tile_earliest_input", path)
    return {pattern: {"max": figure(figures, name, path), "min": earliest} for pattern, name in TILE_BUDGETS.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade.py GRADE_FILE NAME")
    path, name = sys.argv[1:]
    try:
        print("%g" % figure(read_grade(path), name, path))
    except (OSError, ValueError) as error:
        sys.exit(f"grade: {error}")


if __name__ == "__main__":
    main()
