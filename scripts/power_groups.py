#!/usr/bin/env python3
# Power by group and threshold

import argparse
import glob
import json
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["SRAMs", "tiles", "clock tree", "registers", "combinational", "hold cells", "spare cells", "fill and tap"]
THRESHOLDS = [("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_R", "RVT")]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_g\d+_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TOLERANCE = 0.005


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_groups: {message}", file=sys.stderr, flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


# Read output pins and block masters from the LEFs
def read_lefs(paths):
    outputs = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                outputs.setdefault(master, set())
            elif master and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK" and pin is None:
                blocks.add(master)
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and len(words) > 1:
                if words[1] in ("OUTPUT", "INOUT"):
                    outputs[master].add(pin)
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    return outputs, blocks


# Read components and clock nets from the DEF
def read_def(path):
    design = None
    masters = {}
    clock_nets = []
    section = None
    header = None

    def finish(text):
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        if use and use.group(1) == "CLOCK":
            name = text.split()[1]
            pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(text) if inst != "PIN"]
            clock_nets.append((unescape(name), pins))

    for number, line in enumerate(read_lines(path), start=1):
        text = line.strip()
        if text.startswith("DESIGN "):
            design = text.split()[1]
        elif text.startswith("COMPONENTS "):
            section = "components"
        elif text.startswith("NETS "):
            section = "nets"
        elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            if header is not None:
                finish(header)
                header = None
            section = None
        elif section == "components" and text.startswith("- "):
            words = text.split()
            if len(words) < 3:
                fail(f"{path}:{number}: unparsed component '{text[:80]}'")
            masters[unescape(words[1])] = words[2]
        elif section == "nets":
            if text.startswith("- "):
                if header is not None:
                    finish(header)
                header = text
            elif header is not None:
                if text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")):
                    finish(header)
                    header = None
                    continue
                header += " " + text
            if header is not None and header.rstrip().endswith(";"):
                finish(header)
                header = None
    if design is None or not masters:
        fail(f"{path}: no DESIGN line or no COMPONENTS section")
    return design, masters, clock_nets


# Read the macro additions of a configuration and its included files
def read_additions(path, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        return {}
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    additions = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        additions.update(read_additions(other, seen))
    return additions


def read_figures(run):
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: no {key} figure")
    return report.get("top", report.get("name")), figures


# Read the run's figures and instance rows
def read_run(run):
    name, figures = read_figures(run)
    table_path = os.path.join(run, "power", "instances.tsv")
    lines = read_lines(table_path)
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{table_path}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{table_path}:{number}: unparsed row '{line[:80]}'")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{table_path}:{number}: unparsed row '{line[:80]}'")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{table_path}: no instance rows")
    return name, figures["power_mw"], rows


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off run by group and threshold")
    parser.add_argument("--run", required=True, help="sign-off run folder (its --out)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block or macro, beyond the kit's")
    parser.add_argument("--config", help="sign-off configuration of the run, for its power.macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=RUN",
                        help="own sign-off run of a hardened block, for its power split")
    arguments = parser.parse_args()

    # Read the kit's LEFs and the blocks' own
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        fail(f"no ASAP7 LEF under {flow_home}/platforms/asap7/lef")
    lefs += arguments.lef
    progress(f"reading {len(lefs)} LEF files")
    outputs, blocks = read_lefs(lefs)

    progress(f"reading {arguments.def_path}")
    design, masters, clock_nets = read_def(arguments.def_path)
    progress(f"{design}: {len(masters)} components, {len(clock_nets)} clock nets")

    name, power_mw, rows = read_run(arguments.run)
    progress(f"{arguments.run}: {len(rows)} instance rows, power_mw {power_mw:.5f}")
    if name and name != design:
        fail(f"the run's top is {name} and the DEF's design {design}")

    # Find the drivers of clock nets
    clock_drivers = set()
    for net, pins in clock_nets:
        for instance, pin in pins:
            master = masters.get(instance)
            if master is None:
                fail(f"clock net {net}: instance {instance} is not among the components")
            if master not in outputs:
                fail(f"clock net {net}: master {master} of {instance} is in no LEF")
            if pin in outputs[master]:
                clock_drivers.add(instance)
    progress(f"{len(clock_drivers)} instances drive clock nets")

    # Class each instance
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    leakage = {}
    overlaps = {"hold cells": 0, "registers": 0}
    for instance, cell, internal, switching, leak, total in rows:
        if abs(internal + switching + leak - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{instance}: internal, switching and leakage do not add up to its total")
        master = masters.get(instance)
        if master is None:
            fail(f"{instance} is not among the components of {arguments.def_path}")
        if master != cell:
            fail(f"{instance} is {cell} in the run and {master} in the DEF")
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        threshold = next((label for suffix, label in THRESHOLDS if cell.endswith(suffix)), None)
        if cell in blocks:
            group = "SRAMs" if cell.startswith("fakeram") else "tiles"
            threshold = "other"
        elif threshold is None:
            fail(f"cannot class {instance}: cell {cell} is no block and has no known threshold")
        elif PHYSICAL.match(base):
            group = "fill and tap"
        elif SPARE.match(instance):
            group = "spare cells"
        elif instance in clock_drivers or CLOCK_GATE.match(base):
            group = "clock tree"
            if HOLD.match(instance):
                overlaps["hold cells"] += 1
            elif REGISTER.match(base):
                overlaps["registers"] += 1
        elif HOLD.match(instance):
            group = "hold cells"
        elif REGISTER.match(base):
            group = "registers"
        else:
            group = "combinational"
        line = totals[group]
        line[0] += 1
        line[1] += internal
        line[2] += switching
        line[3] += leak
        line[4] += total
        if group == "fill and tap":
            threshold = "fill and tap"
        entry = leakage.setdefault(threshold, [0, 0.0])
        entry[0] += 1
        entry[1] += leak
    for kind, count in overlaps.items():
        if count:
            progress(f"{count} {kind} drive clock nets and count in the clock tree")

    # Add the power that the configuration adds to each macro
    # The run adds power.macro_mw to its figures but not to the instance
    # rows. A hardened block gets the split of its own run, scaled to the
    # added figure, and an SRAM's addition stands in a row of its own.
    additions = read_additions(arguments.config) if arguments.config else {}
    block_runs = {}
    for entry in arguments.block:
        master, _, run = entry.partition("=")
        if not run:
            fail(f"--block {entry}: expected MASTER=RUN")
        block_runs[master] = read_figures(run)[1]
    counts = {}
    row_power = {}
    for instance, cell, *values in rows:
        if cell in additions or cell in block_runs:
            counts[cell] = counts.get(cell, 0) + 1
            row_power[cell] = row_power.get(cell, 0.0) + abs(float(values[-1]))
    for master, count in sorted(counts.items()):
        added_mw = additions.get(master)
        figures = block_runs.get(master)
        if added_mw is None and figures is not None and row_power[master] == 0.0:
            # Without power.macro_mw, a block whose rows are empty counts at its own run's power, as sign-off takes it
            added_mw = figures["power_mw"]
            progress(f"{count} x {master}: {added_mw} mW from its own run")
        elif added_mw is None:
            continue
        else:
            progress(f"{count} x {master}: {added_mw} mW added by power.macro_mw")
        if master.startswith("fakeram"):
            line = totals.setdefault("SRAM macro_mw", [0, None, None, None, 0.0])
            line[0] += count
            line[4] += 1e-3 * count * added_mw
            continue
        if figures is None:
            fail(f"{master} gets {added_mw} mW from power.macro_mw, and no --block run gives its split")
        if abs(figures["power_mw"] - added_mw) > TOLERANCE * added_mw:
            fail(f"{master}: its own run gives {figures['power_mw']:.5f} mW, and power.macro_mw {added_mw}")
        scale = 1e-3 * count * added_mw / figures["power_mw"]
        line = totals["tiles"]
        line[1] += scale * figures["internal_power_mw"]
        line[2] += scale * figures["switching_power_mw"]
        line[3] += scale * figures["leakage_power_mw"]
        line[4] += scale * figures["power_mw"]
        leakage.setdefault("other", [0, 0.0])[1] += scale * figures["leakage_power_mw"]
    if "SRAM macro_mw" in totals:
        GROUPS.insert(GROUPS.index("SRAMs") + 1, "SRAM macro_mw")

    # Check the sum against the run's figure
    summed_mw = 1e3 * sum(line[4] for line in totals.values())
    if abs(summed_mw - power_mw) > TOLERANCE * power_mw:
        fail(f"the rows and additions come to {summed_mw:.5f} mW, and the run gives power_mw {power_mw:.5f}")
    progress(f"rows and additions come to {summed_mw:.5f} mW, and the run gives {power_mw:.5f}")

    # Print the group table
    print(f"{design}: power at the typical corner on the workload, {arguments.run}")
    print()
    print(f"| {'group':<14} | {'instances':>9} | {'internal mW':>11} | {'switching mW':>12} | {'leakage mW':>10} | {'total mW':>9} | {'share':>6} |")
    print(f"|{'-' * 16}|{'-' * 10}:|{'-' * 12}:|{'-' * 13}:|{'-' * 11}:|{'-' * 10}:|{'-' * 7}:|")
    everything = [0, 0.0, 0.0, 0.0, 0.0]
    grand_total = sum(line[4] for line in totals.values()) or 1.0
    for group in GROUPS:
        line = totals[group]
        if line[0] == 0:
            continue
        everything = [a + (b or 0.0) for a, b in zip(everything, line)]
        share = 100 * line[4] / grand_total
        internal, switching, leak = (f"{1e3 * value:.4f}" if value is not None else "-" for value in line[1:4])
        print(f"| {group:<14} | {line[0]:>9} | {internal:>11} | {switching:>12} | {leak:>10} | {1e3 * line[4]:>9.4f} | {share:>5.1f}% |")
    everything[0] -= totals.get("SRAM macro_mw", [0])[0]
    print(f"| {'all':<14} | {everything[0]:>9} | {1e3 * everything[1]:>11.4f} | {1e3 * everything[2]:>12.4f} | {1e3 * everything[3]:>10.4f} | {1e3 * everything[4]:>9.4f} | {100.0:>5.1f}% |")
    print()

    # Print the leakage table
    all_leakage = sum(entry[1] for entry in leakage.values())
    print(f"| {'threshold':<22} | {'instances':>9} | {'leakage mW':>10} | {'share':>6} |")
    print(f"|{'-' * 24}|{'-' * 10}:|{'-' * 11}:|{'-' * 7}:|")
    labels = [("LVT", "LVT"), ("SLVT", "SLVT"), ("RVT", "RVT"), ("other", "other (SRAMs, tiles)"), ("fill and tap", "fill and tap")]
    for key, label in labels:
        entry = leakage.get(key, [0, 0.0])
        if key == "fill and tap" and entry[0] == 0:
            continue
        share = 100 * entry[1] / all_leakage if all_leakage else 0.0
        print(f"| {label:<22} | {entry[0]:>9} | {1e3 * entry[1]:>10.4f} | {share:>5.1f}% |")
    print(f"| {'all':<22} | {sum(entry[0] for entry in leakage.values()):>9} | {1e3 * all_leakage:>10.4f} | {100.0:>5.1f}% |")
    progress("done")


if __name__ == "__main__":
    main()
