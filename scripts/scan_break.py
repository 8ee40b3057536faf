#!/usr/bin/env python3
# Scan chain breaker

import argparse
import re
import sys


def fail(text):
    print(f"scan_break: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, help="flop whose scan input is cut (default: the middle one)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Find the flop in the chain record
    members = {}
    with open(args.chains) as record:
        for line in record:
            fields = line.split()
            if fields and not fields[0].startswith("#") and int(fields[0]) == args.chain:
                members[int(fields[1])] = fields[2]
    if not members:
        fail(f"chain {args.chain} is not in {args.chains}")
    position = len(members) // 2 if args.position is None else args.position
    if position not in members:
        fail(f"chain {args.chain} has no position {position}")
    instance = members[position].replace("\\", "")

    # Tie that flop's scan input low in a copy of the netlist
    with open(args.netlist) as netlist:
        text = netlist.read()
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        name = re.escape(instance) + r"\s"
    else:
        name = re.escape("\\" + instance) + r"\s"
    found = re.search(r"\bSDF\w+\s+" + name, text)
    if found is None:
        fail(f"{instance} is not in {args.netlist}")
    end = text.index(");", found.end())
    cell = text[found.start():end]
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", cell)
    if count != 1:
        fail(f"{instance} has {count} scan inputs")
    with open(args.output, "w") as output:
        output.write(text[:found.start()] + broken + text[end:])
    print(f"scan_break: chain {args.chain} cut at flop {position} ({instance}), scan input tied low")


if __name__ == "__main__":
    main()
