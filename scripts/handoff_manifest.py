#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

import klayout.db as db

CORNERS = {
    "slow": ("SS", 0.63, 100.0),
    "typical": ("TT", 0.7, 25.0),
    "fast": ("FF", 0.77, 0.0),
}
MODES = ("func", "shift")


class Fault(Exception):
    pass


def text_head(path, size=1 << 20):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def check_gds(path, design, blocks, empty):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise Fault(f"top cells are {tops}, not {design}")
    for name in blocks:
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            raise Fault(f"{name} has no layout in it")
    for name in empty:
        cell = layout.cell(name)
        if cell is not None and not cell.is_empty():
            raise Fault(f"{name} was expected empty")
    merged = f", with {', '.join(blocks)}" if blocks else ""
    return f"top cell {design}{merged}"


def check_lef(path, design):
    text = text_head(path, 1 << 26)
    match = re.search(r"^MACRO (\S+)", text, re.MULTILINE)
    if not match or match.group(1) != design:
        raise Fault(f"holds no MACRO {design}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    pins = len(re.findall(r"^\s*PIN \S+", text, re.MULTILINE))
    if not size or pins == 0:
        raise Fault("has no SIZE or no PIN")
    return f"{size.group(1)} x {size.group(2)} um, {pins} pins"


def check_liberty(path, design, view):
    text = text_head(path)
    name, volts, celsius = CORNERS[view]
    library = re.search(r"^library \((\S+)\)", text, re.MULTILINE)
    voltage = re.search(r"nom_voltage : (\S+);", text)
    temperature = re.search(r"nom_temperature : (\S+);", text)
    if not library or library.group(1) != f"{design}_{view}":
        raise Fault(f"library is not {design}_{view}")
    if not voltage or not temperature:
        raise Fault("has no nominal voltage or temperature")
    if abs(float(voltage.group(1)) - volts) > 1e-6 or abs(float(temperature.group(1)) - celsius) > 1e-6:
        raise Fault(f"is at {voltage.group(1)} V {temperature.group(1)} C, not {name}")
    if not re.search(rf'^\s*cell \("?{design}"?\)', text_head(path, 1 << 28), re.MULTILINE):
        raise Fault(f"has no cell {design}")
    return f"{name}, {volts:g} V, {celsius:g} C"


def check_netlist(path, design):
    modules = re.findall(r"^module (\S+)", text_head(path, 1 << 28), re.MULTILINE)
    if modules != [design]:
        raise Fault(f"modules are {modules}, not {design}")
    return f"module {design}"


def check_spef(path, design):
    match = re.search(r'^\*DESIGN "([^"]*)"', text_head(path, 4096), re.MULTILINE)
    if not match or match.group(1) != design:
        raise Fault(f"is not for {design}")
    return "SS, TT and FF, one rule set"


def check_sdc(path, design, mode):
    text = text_head(path, 1 << 26)
    if not re.search(rf"^current_design {design}$", text, re.MULTILINE):
        raise Fault(f"is not for {design}")
    clocks = re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.MULTILINE)
    if not clocks:
        raise Fault("creates no clock")
    periods = ", ".join(f"{name} {float(period):g} ps" for name, period in clocks)
    return f"{mode}, {periods}"


def check_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Fault(f"has a line that is not chain, position and instance: {line.strip()}")
            chain = int(fields[0])
            lengths[chain] = max(lengths.get(chain, 0), int(fields[1]) + 1)
    if not lengths:
        raise Fault("lists no chain")
    return f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Fault(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def level_files(design, blocks, empty):
    files = [
        (f"{design}.gds", "GDS", lambda path: check_gds(path, design, blocks, empty)),
        (f"{design}.lef", "LEF", lambda path: check_lef(path, design)),
    ]
    for view in CORNERS:
        files.append((f"{design}_{view}.lib", "Liberty", lambda path, view=view: check_liberty(path, design, view)))
    files.append((f"{design}.v", "netlist", lambda path: check_netlist(path, design)))
    files.append((f"{design}.spef", "SPEF", lambda path: check_spef(path, design)))
    for mode in MODES:
        files.append((f"{design}.{mode}.sdc", "SDC", lambda path, mode=mode: check_sdc(path, design, mode)))
    files.append((f"{design}_scan_chains.txt", "chains", check_chains))
    return files


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and list them with their corners.")
    parser.add_argument("--folder", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--tile", required=True, help="hardened block's name")
    parser.add_argument("--top", required=True, help="top's name")
    parser.add_argument("--tile-layout", required=True, help="folder that the tile's views came from")
    parser.add_argument("--top-layout", required=True, help="folder that the top's views came from")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    levels = [
        (arguments.tile, arguments.tile_layout, level_files(arguments.tile, [], [])),
        (arguments.top, arguments.top_layout, level_files(arguments.top, [arguments.tile], arguments.black_box)),
    ]

    # Check each file and note its corner or mode
    rows = []
    faults = 0
    for design, _, files in levels:
        for name, kind, check in files:
            relative = os.path.join(design, name)
            path = os.path.join(arguments.folder, relative)
            try:
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise Fault("is missing or empty")
                detail = check(path)
            except Fault as fault:
                print(f"handoff: FAIL, {relative} {fault}")
                faults += 1
                continue
            rows.append((relative, kind, detail, f"{os.path.getsize(path):,}", sha256(path)))
            print(f"handoff: {relative}: {kind}, {detail}")
    if faults:
        print(f"handoff: FAIL, {faults} of {faults + len(rows)} files are wrong, no manifest written")
        return 1

    # Write the manifest
    try:
        commit = git("rev-parse", "--short", "HEAD").strip()
        changed = len(git("status", "--porcelain").splitlines())
    except Fault as fault:
        print(f"handoff: FAIL, {fault}")
        return 1
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    widths = [max(len(row[column]) for row in rows + [("File", "View", "Corner, mode or content", "Bytes", "SHA-256")])
              for column in range(5)]
    lines = [
        "Cashel-SFU hand-off views",
        "",
        f"Checkout: commit {commit}, {changed} files changed or new",
        f"Written: {written}",
    ]
    for design, layout, _ in levels:
        database = os.path.join(layout, "final.odb")
        if os.path.isfile(database):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
            lines.append(f"{design} layout from: {layout}, final database of {stamp:%Y-%m-%d %H:%M UTC}")
        else:
            lines.append(f"{design} layout from: {layout}")
    lines.append("")
    header = ("File", "View", "Corner, mode or content", "Bytes", "SHA-256")
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [
        "",
        "The kit has one set of extraction rules (rcx_patterns.rules), so each level has one SPEF, which",
        "serves the SS, TT and FF corners alike.",
        "The Liberty views are of the functional mode, written one corner a session from the constraints",
        "without set_driving_cell. The SDC files are the constraints of each mode, resolved on the routed",
        "clock tree.",
        f"The SRAMs ({', '.join(arguments.black_box)}) have one typical Liberty view and no layout. The top's",
        "GDS holds them as empty cells, and its timing views rest on their typical view under a 10% derate,",
        "so their figures are estimates.",
        "The folder work/ holds the sessions' logs and is not part of the hand-off.",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {arguments.output}, {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
