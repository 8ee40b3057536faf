#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
from collections import Counter, defaultdict

REACH_UM = {"tile": 15.0, "top": 25.0}
AREA_BAND = (1.0, 2.0)

# Cells of a group: name in the instance, library cell, count
PLAN = {
    "inv": ("INVx1_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1),
    "xor2": ("XOR2x2_ASAP7_75t_L", 1),
    "ao22": ("AO22x1_ASAP7_75t_L", 1),
    "buf": ("BUFx4f_ASAP7_75t_L", 1),
    "flop": ("SDFHx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "icg": ("ICGx1_ASAP7_75t_L", 1),
}
ICG_EVERY = 4
TIE_CELLS = {"tielo": "low", "tiehi": "high"}
CLOCKED = ("flop", "icg")
SPARE = re.compile(r"spare_(g(\d+))_([a-z0-9]+)_(\d+)")
TIE_NET = re.compile(r"spare_(g\d+)_(low|high)")
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-F]+")
NAME = re.compile(r"[A-Za-z_\\][\w.$/\[\]\\]*")
PIN_NAME = re.compile(r"[A-Za-z_]\w*")

# Filler and decap cells are CORE SPACER, tap cells CORE WELLTAP
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
DEF_SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
                "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES", "SLOTS"}


class Report:

    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def check(self, item, good, text):
        verdict = "PASS" if good else "FAIL"
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{verdict}  spares/{self.level}/{item}: {text}", flush=True)


def listed(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# LEF masters: class, size and signal pins
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:] == [name]:
                    name = pin = None
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = masters[name]["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    pin[words[0].lower()] = words[1]
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise ValueError(f"LEF macro {name} has no SIZE or CLASS")
    return masters


# DEF components and the connections of nets that touch a spare
# A net's connections come before its first '+', so the routed wiring after it is skipped.
def read_def(path):
    design = {"name": None, "units": None, "components": {}, "nets": {}}
    found = set()
    section = None
    statement = []
    wiring = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                    found.add(section)
                elif words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            if words[0] == "-":
                statement = []
                wiring = False
            if not wiring:
                text = line.split("+")[0] if section == "NETS" else line
                wiring = section == "NETS" and "+" in line
                statement.append(text.replace(";", " "))
            if line.rstrip().endswith(";"):
                add_statement(design, section, " ".join(statement), path)
    missing = sorted({"COMPONENTS", "NETS"} - found)
    if missing or design["units"] is None:
        raise ValueError(f"{path} has no {' or '.join(missing or ['UNITS'])} section")
    return design


def add_statement(design, section, text, path):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise ValueError(f"{path}: cannot read the {section} statement '{text.strip()[:80]}'")
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        design["components"][name] = {
            "master": words[2], "status": place.group(1) if place else "UNPLACED",
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
        return
    pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", text)]
    if name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in pins):
        design["nets"][name] = pins


# Netlist instances and nets
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)
    instances = {}
    nets = defaultdict(list)
    outside = set()
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout", "assign"):
            outside.update(net_name(name) for name in re.findall(r"\\\S+|[A-Za-z_][\w$.\[\]]*", statement)[1:])
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
        name = net_name(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pins[pin] = net_name(net) if net else None
            if net:
                nets[pins[pin]].append((name, pin))
        instances[name] = {"master": match.group(1), "pins": pins}
    if not instances:
        raise ValueError(f"{path} holds no instance")
    return {"instances": instances, "nets": nets, "outside": outside}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_chains(path):
    flops = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: not 'chain position instance': {line.strip()}")
            flops.add(words[2].replace("\\", ""))
    if not flops:
        raise ValueError(f"{path} lists no flop")
    return flops


# Used spares: instance, library cell and the input pins taken off the ties
# A bad line is kept as a fault, so that the rest of the list is still checked.
def read_used(path):
    entries = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            pins = words[2:]
            if (len(words) < 3 or not NAME.fullmatch(words[0]) or not PIN_NAME.fullmatch(words[1])
                    or not all(PIN_NAME.fullmatch(pin) for pin in pins) or len(set(pins)) != len(pins)):
                faults.append(f"line {number} not 'instance cell pin ...': {text[:60]}")
            elif words[0].replace("\\", "") in entries:
                faults.append(f"line {number} lists {words[0]} again")
            else:
                entries[words[0].replace("\\", "")] = {"master": words[1], "pins": pins}
    return entries, faults


def centre(component, master, units):
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Tie and load faults of one view: pins of each spare, and the pins on each net
# A tie-high whose group needs no high input may have no net.
def connection_faults(spares, masters, pins_of, nets, outside=(), used=()):
    tie_faults = []
    load_faults = []
    for name, spare in spares.items():
        if name in used:
            continue
        group, cell = spare["group"], spare["cell"]
        connected = pins_of.get(name, {})
        for pin, info in masters[spare["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if cell in TIE_CELLS:
                wanted = {f"spare_{group}_{TIE_CELLS[cell]}"} | ({None} if cell == "tiehi" else set())
                if net not in wanted:
                    tie_faults.append(f"{name}/{pin} drives {net or 'no net'}")
            elif info["direction"] == "INPUT":
                wanted = f"spare_{group}_{'high' if cell == 'nand2' else 'low'}"
                if net != wanted:
                    tie_faults.append(f"{name}/{pin} on {net or 'no net'}")
            elif net is not None:
                others = loads(name, pin, net, nets, outside)
                if others:
                    load_faults.append(f"{name}/{pin} drives {', '.join(others[:2])}")
    for net, members in nets.items():
        tie = TIE_NET.fullmatch(net)
        if not tie:
            continue
        strangers = [f"{instance}/{pin}" for instance, pin in members
                     if instance not in spares or spares[instance]["group"] != tie.group(1)]
        drivers = [instance for instance, _ in members
                   if instance in spares and TIE_CELLS.get(spares[instance]["cell"]) == tie.group(2)]
        if strangers:
            tie_faults.append(f"{net} also reaches {', '.join(strangers[:2])}")
        if len(drivers) != 1:
            tie_faults.append(f"{net} has {len(drivers)} tie cells")
    return tie_faults, load_faults


# Other pins and ports on a net
def loads(name, pin, net, nets, outside=()):
    others = [f"{instance}/{other}" for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
    if net in outside or net.split("[")[0] in outside:
        others.append("a port")
    return others


# A net held at a constant: a group's tie, a net of any tie cell, or a constant of the netlist
def on_tie(net, nets, master_of, masters):
    if TIE_NET.fullmatch(net) or CONSTANT.fullmatch(net):
        return True
    return any(masters.get(master_of(instance), {}).get("class") in TIE_CLASSES for instance, _ in nets.get(net, []))


# Faults of the used spares in one view: listed pins, the pins left on the ties, and the outputs
def used_faults(used, spares, masters, pins_of, nets, master_of, outside=()):
    pin_faults = []
    tie_faults = []
    load_faults = []
    counts = Counter()
    for name, entry in used.items():
        group = spares[name]["group"]
        connected = pins_of.get(name, {})
        for pin, info in masters[spares[name]["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if info["direction"] == "INPUT" and pin in entry["pins"]:
                counts["listed"] += 1
                if net is None:
                    pin_faults.append(f"{name}/{pin} on no net")
                elif on_tie(net, nets, master_of, masters):
                    pin_faults.append(f"{name}/{pin} on the tie net {net}")
                elif not loads(name, pin, net, nets, outside):
                    pin_faults.append(f"{name}/{pin} on {net}, which reaches nothing else")
            elif info["direction"] == "INPUT":
                counts["tied"] += 1
                if net not in (f"spare_{group}_low", f"spare_{group}_high"):
                    tie_faults.append(f"{name}/{pin} on {net or 'no net'}")
            else:
                counts["outputs"] += 1
                if net is None or not loads(name, pin, net, nets, outside):
                    load_faults.append(f"{name}/{pin} drives nothing")
    return pin_faults, tie_faults, load_faults, counts


# Distance from the farthest cell to the nearest of some points
def farthest_cell(cells, masters, units, middles):
    farthest = None
    reach = 0.0
    unplaced = 0
    for name, component in cells.items():
        if component["place"] is None or not middles:
            unplaced += 1
            continue
        x, y = centre(component, masters[component["master"]], units)
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in middles.values())
        if farthest is None or distance > reach:
            farthest, reach = name, distance
    return farthest, reach, unplaced


def write_map(path, design, spares, units, source, used=None):
    rows = [("instance", "cell", "group", "x_um", "y_um", "orient") + (("used",) if used is not None else ())]
    for name, spare in sorted(spares.items(), key=lambda item: (item[1]["number"], item[0])):
        x, y, orient = spare["place"] or (None, None, "-")
        marker = () if used is None else (",".join(used[name]["pins"]) if name in used else "-",)
        rows.append((name, spare["master"], spare["group"], "-" if x is None else f"{x / units:.3f}",
                     "-" if y is None else f"{y / units:.3f}", orient) + marker)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(path, "w") as handle:
        handle.write(f"# Spare map of {design}, generated by scripts/check_spares.py from {source}\n")
        handle.write("# x and y are the lower left corner of the placed cell\n")
        if used is not None:
            handle.write("# used gives the input pins that the change takes off the ties, - marks an unused spare\n")
        for row in rows:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")


def check(arguments, report):
    level = arguments.level
    print(f"check_spares: {level} level, {arguments.def_file} and {arguments.netlist}", flush=True)
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    netlist = read_netlist(arguments.netlist)
    chained = read_chains(arguments.chains)
    components = design["components"]
    print(f"check_spares: {len(masters)} LEF masters, {len(components)} DEF instances, "
          f"{len(netlist['instances'])} netlist instances, {len(chained)} flops in chains", flush=True)
    if arguments.used:
        entries, list_faults = read_used(arguments.used)
        print(f"check_spares: {len(entries)} used spares listed in {arguments.used}", flush=True)

    # Find every master in the LEFs
    unknown = {component["master"] for component in components.values()} - set(masters)
    report.check("lef", not unknown, f"masters of the DEF in no LEF: {listed(unknown) if unknown else 'none'}")
    if unknown:
        return

    # Name each spare by group and cell
    spares = {}
    misnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match or match.group(3) not in PLAN or PLAN[match.group(3)][0] != component["master"]:
            misnamed.append(f"{name} {component['master']}")
            continue
        spares[name] = {"group": match.group(1), "number": int(match.group(2)), "cell": match.group(3),
                        "index": int(match.group(4)), "master": component["master"],
                        "status": component["status"], "place": component["place"]}
    text = f"{len(spares)} spares named spare_<group>_<cell>_<n> with their planned library cell"
    if misnamed:
        text += f"; not so: {listed(misnamed)}"
    elif not spares:
        text = "no instance named spare_* in the DEF"
    report.check("names", spares and not misnamed, text)
    if not spares:
        return

    # Match the list of used spares to the design
    # A listed spare of another cell still counts as used, so that its pins are checked as listed.
    used = {}
    if arguments.used:
        pins = sum(len(entry["pins"]) for entry in entries.values())
        report.check("used/list", entries and not list_faults,
                     f"{len(entries)} spares and {pins} pins taken off the ties in {arguments.used}"
                     + (f"; {listed(list_faults, 3)}" if list_faults else ""))
        mismatched = []
        for name, entry in entries.items():
            if name not in spares:
                mismatched.append(f"{name} is not a spare of the DEF")
                continue
            if spares[name]["cell"] in TIE_CELLS:
                mismatched.append(f"{name} is a tie cell")
                continue
            used[name] = entry
            master = spares[name]["master"]
            inputs = {pin for pin, info in masters[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")}
            in_netlist = netlist["instances"].get(name, {}).get("master")
            if master != entry["master"] or in_netlist not in (None, entry["master"]):
                mismatched.append(f"{name} is {master if master != entry['master'] else in_netlist}, "
                                 f"listed as {entry['master']}")
            mismatched += [f"{name} has no input {pin}" for pin in entry["pins"] if pin not in inputs]
        report.check("used/cells", not mismatched,
                     f"{len(used)} of {len(entries)} listed spares in the DEF with the listed library cell and inputs"
                     + (f"; not so: {listed(mismatched, 3)}" if mismatched else ""))
    if arguments.map:
        write_map(arguments.map, design["name"], spares, units, arguments.def_file,
                  used if arguments.used else None)
        print(f"check_spares: wrote the spare map {arguments.map}", flush=True)

    # Compare the spares of the DEF and the netlist
    in_netlist = {name: instance["master"] for name, instance in netlist["instances"].items()
                  if name.startswith("spare_")}
    in_def = {name: components[name]["master"] for name in components if name.startswith("spare_")}
    only_def = set(in_def) - set(in_netlist)
    only_netlist = set(in_netlist) - set(in_def)
    recast = {name for name in set(in_def) & set(in_netlist) if in_def[name] != in_netlist[name]}
    report.check("netlist", not only_def and not only_netlist and not recast,
                 f"{len(in_def)} spares in the DEF, {len(in_netlist)} in the netlist"
                 + (f"; only in the DEF: {listed(only_def)}" if only_def else "")
                 + (f"; only in the netlist: {listed(only_netlist)}" if only_netlist else "")
                 + (f"; other cell in the netlist: {listed(recast)}" if recast else ""))

    loose = [f"{name} {spare['status']}" for name, spare in spares.items() if spare["status"] != "FIXED"]
    report.check("placed", not loose, f"{len(spares) - len(loose)} of {len(spares)} spares placed and fixed"
                 + (f"; not so: {listed(loose)}" if loose else ""))

    # Check ties and loads in the DEF and in the netlist
    def_pins = defaultdict(dict)
    for net, members in design["nets"].items():
        for instance, pin in members:
            def_pins[instance][pin] = net
    # A spare missing from the netlist is reported above, so only the others are held to their ties there.
    netlist_pins = {name: netlist["instances"][name]["pins"] for name in spares if name in netlist["instances"]}
    def_ties, def_loads = connection_faults(spares, masters, def_pins, design["nets"], used=used)
    netlist_ties, netlist_loads = connection_faults({name: spares[name] for name in netlist_pins}, masters,
                                                    netlist_pins, netlist["nets"], netlist["outside"], used)
    inputs = sum(1 for name, spare in spares.items() if name not in used
                 for info in masters[spare["master"]]["pins"].values()
                 if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND"))
    unused = "inputs of unused spares" if arguments.used else "spare inputs"
    report.check("ties", not def_ties and not netlist_ties,
                 f"{inputs} {unused}, each on its group's tie net, NAND2 inputs high and the rest low"
                 + (f"; DEF: {listed(def_ties, 3)}" if def_ties else "")
                 + (f"; netlist: {listed(netlist_ties, 3)}" if netlist_ties else ""))
    exempt = "the ties' and the listed spares'" if arguments.used else "the ties'"
    report.check("outputs", not def_loads and not netlist_loads,
                 f"every spare output other than {exempt} without a load"
                 + (f"; DEF: {listed(def_loads, 3)}" if def_loads else "")
                 + (f"; netlist: {listed(netlist_loads, 3)}" if netlist_loads else ""))

    # Keep spares out of the chains and the clock tree
    stitched = sorted(set(spares) & chained)
    report.check("chains", not stitched,
                 f"spares in the chain record {arguments.chains}: {listed(stitched) if stitched else 'none'}")
    clocked = [name for name, spare in spares.items() if spare["cell"] in CLOCKED and name not in used]
    untied = {name for name in clocked
              if def_pins[name].get("CLK") != f"spare_{spares[name]['group']}_low"
              or name in netlist_pins and netlist_pins[name].get("CLK") != f"spare_{spares[name]['group']}_low"}
    report.check("clock", not untied, f"{len(clocked)} {'unused ' if arguments.used else ''}spare flops and clock "
                 f"gates with CLK on their group's low tie" + (f"; not so: {listed(untied)}" if untied else ""))

    # Hold the used spares to their list in the DEF and the netlist
    if arguments.used:
        def_faults = used_faults(used, spares, masters, def_pins, design["nets"],
                                 lambda instance: components.get(instance, {}).get("master"))
        in_netlist = {name: entry for name, entry in used.items() if name in netlist_pins}
        netlist_faults = used_faults(in_netlist, spares, masters, netlist_pins, netlist["nets"],
                                     lambda instance: netlist["instances"].get(instance, {}).get("master"),
                                     netlist["outside"])
        counts = def_faults[3]
        texts = (f"{counts['listed']} listed pins of the used spares each off every tie net and on a net "
                 f"that reaches another pin",
                 f"{counts['tied']} other inputs of the used spares each on one of its group's tie nets",
                 f"{counts['outputs']} outputs of the used spares each driving at least one pin")
        for item, text, def_list, netlist_list in zip(("used/pins", "used/ties", "used/outputs"), texts,
                                                      def_faults, netlist_faults):
            report.check(item, used and not def_list and not netlist_list, text
                         + (f"; DEF: {listed(def_list, 3)}" if def_list else "")
                         + (f"; netlist: {listed(netlist_list, 3)}" if netlist_list else ""))

    # Count the cells of each group against the plan
    groups = defaultdict(Counter)
    indices = defaultdict(set)
    for name, spare in spares.items():
        groups[spare["number"]][spare["cell"]] += 1
        indices[(spare["number"], spare["cell"])].add(spare["index"])
    wrong = []
    for number in range(max(groups) + 1):
        for cell, (_, count) in PLAN.items():
            planned = int(number % ICG_EVERY == ICG_EVERY - 1) if cell == "icg" else count
            found = groups[number][cell]
            if found != planned:
                wrong.append(f"g{number:02d} has {found} {cell} of {planned}")
            elif indices[(number, cell)] != set(range(1, found + 1)):
                wrong.append(f"g{number:02d} numbers its {cell} {sorted(indices[(number, cell)])}")
    print(f"check_spares: {'cell':6} {'library cell':20} {'count':>6} {'area um2':>9}", flush=True)
    area_by_cell = Counter()
    for cell, (master, _) in PLAN.items():
        width, height = masters[master]["size"] if master in masters else (0.0, 0.0)
        count = sum(group[cell] for group in groups.values())
        area_by_cell[cell] = count * width * height
        print(f"check_spares: {cell:6} {master:20} {count:6d} {area_by_cell[cell]:9.2f}", flush=True)
    report.check("counts", not wrong, f"{len(spares)} spares in {len(groups)} groups g00 to g{max(groups):02d}, "
                 f"{'each as planned' if not wrong else listed(wrong)}")

    # Weigh the spares against the other standard cells
    cells = {}
    skipped = Counter()
    for name, component in components.items():
        kind = masters[component["master"]]["class"]
        if kind in PHYSICAL_CLASSES:
            skipped["filler, decap and tap"] += 1
        elif not kind.startswith("CORE"):
            skipped["block"] += 1
        elif name not in spares and not name.startswith("spare_"):
            cells[name] = component
    other_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    spare_area = sum(area_by_cell.values())
    share = 100.0 * spare_area / other_area if other_area else 0.0
    print(f"check_spares: {len(cells)} other standard cells of {other_area:.1f} um2; left out: "
          + ", ".join(f"{count} {kind} cells" for kind, count in sorted(skipped.items())), flush=True)
    report.check("area", AREA_BAND[0] <= share <= AREA_BAND[1],
                 f"{spare_area:.2f} um2 of spares, {share:.2f}% of the other standard-cell area, "
                 f"planned {AREA_BAND[0]:g} to {AREA_BAND[1]:g}%")

    # Measure the reach from every other standard cell to the nearest group
    members = defaultdict(list)
    for name, spare in spares.items():
        if spare["place"]:
            members[spare["group"]].append(centre(spare, masters[spare["master"]], units))
    middles = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in members.items()}
    for group in sorted(middles):
        print(f"check_spares: {group} of {len(members[group])} cells, centre "
              f"({middles[group][0]:.2f}, {middles[group][1]:.2f}) um", flush=True)
    farthest, reach, unplaced = farthest_cell(cells, masters, units, middles)
    limit = REACH_UM[level]
    report.check("reach", farthest is not None and not unplaced and reach <= limit,
                 f"farthest standard cell {farthest} is {reach:.2f} um from the nearest group's centre, "
                 f"limit {limit:g} um" + (f"; {unplaced} cells not measured" if unplaced else ""))
    if not arguments.used:
        return

    # Count the spares left for the next change
    # Tie cells are never used, so they are left out of the counts and of the groups that still hold a spare.
    print(f"check_spares: {'cell':6} {'library cell':20} {'total':>6} {'used':>5} {'left':>5}", flush=True)
    gates = {name: spare for name, spare in spares.items() if spare["cell"] not in TIE_CELLS}
    left = Counter(spare["cell"] for name, spare in gates.items() if name not in used)
    for cell, (master, _) in PLAN.items():
        if cell in TIE_CELLS:
            continue
        total = sum(1 for spare in gates.values() if spare["cell"] == cell)
        print(f"check_spares: {cell:6} {master:20} {total:6d} {total - left[cell]:5d} {left[cell]:5d}", flush=True)
    print(f"check_spares: left {sum(left.values())} of {len(gates)} spare gates, flops and clock gates: "
          + ", ".join(f"{cell} {left[cell]}" for cell in PLAN if cell not in TIE_CELLS), flush=True)

    # Measure the reach of the groups that still hold an unused spare
    # The group centres are those of the reach item, so a group keeps its centre while any gate of it is left.
    open_groups = {spare["group"] for name, spare in gates.items() if name not in used}
    middles = {group: middle for group, middle in middles.items() if group in open_groups}
    farthest, reach, unplaced = farthest_cell(cells, masters, units, middles)
    if farthest is None:
        print(f"check_spares: left reach not measured, {len(middles)} groups hold an unused spare", flush=True)
    else:
        print(f"check_spares: left reach {reach:.2f} um from {farthest} to the nearest centre of the {len(middles)} "
              f"of {len(members)} groups with an unused spare (the reach item allows {limit:g} um)", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Show a routed level's spare cells against the plan.")
    parser.add_argument("--level", choices=sorted(REACH_UM), required=True, help="tile (reach 15 um) or top (25 um)")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--chains", required=True, help="chain record of the scan stitching: chain position instance")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--map", help="write the spare map to this file")
    parser.add_argument("--used", help="list of the spares that a metal change uses: instance cell pin ...")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        check(arguments, report)
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.check("read", False, f"{type(error).__name__}: {error}")
    print(f"check_spares: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
