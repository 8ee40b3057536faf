#!/usr/bin/env python3
# Flow log check

import argparse
import re
import sys

FINDINGS = [
    ("unconstrained", re.compile(r"[1-9]\d* unconstrained endpoints?|untimed ends|[1-9]\d* unclocked register")),
    ("unmatched", re.compile(r"\[WARNING STA-03[5-7]\d\] .*not found|\[WARNING STA-\d+\] .*does nothing"
                             r"|matches nothing|no (?:port|pin|net|cell|instance|clock)s? match"
                             r"|[Ww]arning.*\.sdc:\d+")),
    ("macro", re.compile(r"\[(?:ERROR|WARNING) (?:MPL|DPL)-\d+\]|macro\S* .*(?:illegal|overlaps|outside the"
                         r"|off the grid|not legal)", re.I)),
    ("supply", re.compile(r"has no supply|unconnected (?:supply|power|ground)|not connected to (?:VDD|VSS|the grid)"
                          r"|\[WARNING (?:PDN|PSM)-\d+\] .*(?:unconnected|floating|not connected)", re.I)),
    ("error", re.compile(r"^\[ERROR |^Error[: ]|^ERROR[: ]")),
]


# Spare flops have their clock pins tied low, so a warning of unclocked registers that lists only their pins is
# no finding
def spare_clocks_only(lines, index):
    if not re.search(r"[1-9]\d* unclocked register", lines[index]):
        return False
    pins = []
    for line in lines[index + 1:]:
        if not line.startswith("  "):
            break
        pins.append(line.strip())
    return bool(pins) and all(re.match(r"spare_g\d+_[a-z0-9]+_\d+/", pin) for pin in pins)


def check_log(path, done):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [("missing", str(error))]
    found = []
    for index, line in enumerate(lines):
        if spare_clocks_only(lines, index):
            continue
        for name, pattern in FINDINGS:
            if pattern.search(line):
                found.append((name, line.strip()))
                break
    if done and not any(re.search(done, line) for line in lines):
        found.append(("unfinished", f"no line matches '{done}'"))
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on unconstrained ends, unmatched constraints, "
                                                 "illegal macros and unconnected supplies in flow logs.")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--done", default="", help="a line that every log must hold when its step finished")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.logs:
        found = check_log(path, arguments.done)
        if found:
            failed += 1
            print(f"FAIL  {path}: {len(found)} findings", flush=True)
            for name, line in found[:10]:
                print(f"      {name}: {line[:200]}", flush=True)
        else:
            print(f"PASS  {path}", flush=True)
    print(f"check_flow_logs: {len(arguments.logs) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
