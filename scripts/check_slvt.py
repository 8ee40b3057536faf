#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|SL|R))\s+\S+\s*\(")


def count(path):
    cells = {"L": 0, "SL": 0, "R": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                cells[match.group(2)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Hold a netlist's SLVT cells to a share of its standard cells.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()

    # Count the standard cells by flavour
    try:
        cells = count(args.netlist)
    except OSError as error:
        print(f"check_slvt: FAIL, cannot read {args.netlist}: {error}")
        return 1
    total = sum(cells.values())
    name = args.name or args.netlist
    if total == 0:
        print(f"check_slvt: FAIL, no standard cell found in {args.netlist}")
        return 1

    # Compare the share with the limit
    share = 100.0 * cells["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  slvt/{name}: {cells['SL']} of {total} standard cells are SLVT, {share:.1f}% against {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
