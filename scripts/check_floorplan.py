#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from collections import Counter

TILE_UTILIZATION = 60.0
TOP_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 5.0
SPINE_LIMIT_UM = 12.0
CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 450
TILE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
TILE_COUNT = 8

# DEF orientations by their OpenROAD names
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

PHYSICAL_CLASSES = {"CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST",
                    "CORE SPACER", "CORE ANTENNACELL"}


class Report:

    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.opened = 0
        self.passed = 0

    def check(self, key, good, text):
        key = f"floorplan/{key}"
        if good:
            self.passed += 1
            verdict = "PASS"
        elif key in self.pending:
            self.opened += 1
            verdict = "OPEN"
        else:
            self.failed += 1
            verdict = "FAIL"
        print(f"{verdict}  {key}: {text}", flush=True)


def read_pending(path):
    keys = set()
    if not path:
        return keys
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


# LEF sizes and classes
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "width": None, "height": None}
                elif words[0] == "SITE" and len(words) > 1 and name is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None
                    site = None
                elif words[0] == "CLASS" and name is not None and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if name is not None:
                        masters[name]["width"], masters[name]["height"] = size
                    elif site is not None:
                        sites[site] = size
    return masters, sites


# DEF statements, section by section
def def_statements(path):
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS",
                                                 "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                                                 "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                section = words[0]
                continue
            if section is not None and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None and words[:2] == ["END", "DESIGN"]:
                continue
            if section == "PROPERTYDEFINITIONS" and words[0] == "END":
                section = None
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)[:-1].strip()
                buffer = []
    if buffer:
        raise ValueError(f"{path}: statement without its ';' at the end of the file")


def transform(orient, x1, y1, x2, y2):
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        turned.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                       "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient])
    xs = [p[0] for p in turned]
    ys = [p[1] for p in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "wires": []}
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for section, text in def_statements(path):
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in point.findall(text)]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "nx": int(words[7]), "ny": int(words[9]),
                                       "sx": int(words[11]) if len(words) > 11 else 0,
                                       "sy": int(words[12]) if len(words) > 12 else 0})
        elif section == "COMPONENTS":
            name = words[1].replace("\\", "")
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
            design["components"][name] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None}
        elif section == "PINS":
            name = words[1].replace("\\", "")
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            pin = {"use": use.group(1) if use else "SIGNAL", "shapes": [], "layers": set()}
            for port in re.split(r"\+\s*PORT", text):
                layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if not layers:
                    continue
                if not place:
                    raise ValueError(f"{path}: pin {name} has a shape but no place")
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, x1, y1, x2, y2 in layers:
                    box = transform(orient, int(x1), int(y1), int(x2), int(y2))
                    pin["shapes"].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                    pin["layers"].add(layer)
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            kind = words[1]
            rects = point.findall(text)
            design["blockages"].append({"kind": kind, "soft": "SOFT" in words,
                                        "points": [(int(x), int(y)) for x, y in rects]})
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text):
                design["wires"].append(layer)
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return design


def read_settings(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += "\n" + handle.read()
    text = re.sub(r"\\\n", " ", text)
    settings = {}
    match = re.search(r"^\s*set\s+utilization\s+([0-9.]+)", text, re.M)
    if match:
        settings["utilization"] = 100.0 * float(match.group(1))
    layers = re.findall(r"^\s*set_routing_layers\s+(.*)$", text, re.M)
    if layers:
        settings["layers"] = layers
    halo_x = re.search(r"-halo_width_x\s+([0-9.]+)", text)
    halo_y = re.search(r"-halo_width_y\s+([0-9.]+)", text)
    if halo_x and halo_y:
        settings["halo"] = (float(halo_x.group(1)), float(halo_y.group(1)))
    return settings


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: not 'chain position instance': {line.strip()}")
            chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return chains


def package_value(path, name):
    with open(path) as handle:
        match = re.search(rf"\b{name}\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError(f"{path}: no {name}")
    return int(match.group(1))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def core_box(design, sites):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise ValueError(f"row site {row['site']} is in no LEF")
        width, height = (round(v * design["units"]) for v in sites[row["site"]])
        x2 = row["x"] + (row["nx"] * row["sx"] if row["sx"] else width)
        y2 = row["y"] + (row["ny"] * row["sy"] if row["sy"] else height)
        boxes.append((row["x"], row["y"], x2, y2))
    if not boxes:
        raise ValueError("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def component_box(design, masters, component):
    master = masters[component["master"]]
    width = round(master["width"] * design["units"])
    height = round(master["height"] * design["units"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(design, pin):
    left, bottom, right, top = design["die"]
    sides = set()
    for x1, y1, x2, y2 in pin["shapes"]:
        if y1 <= bottom:
            sides.add("south")
        if y2 >= top:
            sides.add("north")
        if x1 <= left:
            sides.add("west")
        if x2 >= right:
            sides.add("east")
    return sides


def area_um2(design, box):
    return (box[2] - box[0]) * (box[3] - box[1]) / design["units"] ** 2


def master_area_um2(masters, component):
    master = masters[component["master"]]
    return master["width"] * master["height"]


# Cells, split into standard cells and blocks
# Before placement only the macros, tiles and physical cells must have a place.
def split_cells(design, masters, report, stage):
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    report.check("lef/masters", not missing,
                 f"{len(missing)} masters of the DEF are in no LEF" + (f": {', '.join(missing[:5])}" if missing else ""))
    if missing:
        return None
    if stage == "floorplan":
        fixed = {n: c for n, c in design["components"].items()
                 if masters[c["master"]]["class"].startswith(("BLOCK", "RING"))
                 or masters[c["master"]]["class"] in PHYSICAL_CLASSES}
        unplaced = [n for n, c in fixed.items() if c["x"] is None]
        waiting = sum(1 for c in design["components"].values() if c["x"] is None)
        report.check("placement/fixed", fixed and not unplaced,
                     f"{len(fixed) - len(unplaced)} of {len(fixed)} macros, tiles and physical cells placed, "
                     f"{waiting - len(unplaced)} standard cells left to the placer"
                     + (f"; without a place: {', '.join(unplaced[:5])}" if unplaced else ""))
    else:
        unplaced = [n for n, c in design["components"].items() if c["x"] is None]
        report.check("placement/placed", not unplaced,
                     f"{len(unplaced)} of {len(design['components'])} instances are not placed"
                     + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    if unplaced:
        return None
    cells = {}
    blocks = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or master["class"].startswith("RING"):
            blocks[name] = component
        elif master["class"] not in PHYSICAL_CLASSES:
            cells[name] = component
    return cells, blocks


def spare_figures(cells, masters, used, free):
    spares = [c for name, c in cells.items() if name.startswith("spare_")]
    if spares and free > 0:
        spare_area = sum(master_area_um2(masters, c) for c in spares)
        print(f"check_floorplan: {len(spares)} spare cells of {spare_area:.1f} um2 are counted; without them "
              f"{len(cells) - len(spares)} cells and {100.0 * (used - spare_area) / free:.1f}% utilization", flush=True)


def check_utilization(report, key, stage, measured, target, setting):
    report.check(f"{key}/setting", setting is not None and abs(setting - target) < 0.05,
                 f"the flow sets {setting if setting is None else format(setting, '.1f') + '%'}, the target is {target:.0f}%")
    low = target - UTILIZATION_TOLERANCE
    high = target + UTILIZATION_TOLERANCE
    report.check(f"{key}/{stage}", low <= measured <= high,
                 f"{measured:.1f}% against the target {target:.0f}% (allowed {low:.0f} to {high:.0f}%)")


def check_layers(report, level, design, settings, limit):
    lines = settings.get("layers")
    if not lines:
        report.check(f"{level}/layers/setting", False, "the flow sets no routing layers (set_routing_layers)")
    else:
        highest = 0
        lowest = 99
        for line in lines:
            for low, high in re.findall(r"-(?:signal|clock)\s+M(\d+)-M(\d+)", line):
                highest = max(highest, int(high))
                lowest = min(lowest, int(low))
        good = 0 < lowest and highest <= limit and highest > 0
        report.check(f"{level}/layers/setting", good,
                     f"the flow routes on M{lowest} to M{highest}, the limit is M1 to M{limit}" if highest else
                     f"no -signal or -clock range in: {lines[0].strip()}")
    above = sorted(name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                   and any((layer_number(layer) or 99) > limit for layer in pin["layers"]))
    report.check(f"{level}/layers/pins", not above,
                 f"{len(above)} signal pins above M{limit}" + (f": {', '.join(above[:5])}" if above else ""))
    wires = sorted({layer for layer in design["wires"] if (layer_number(layer) or 0) > limit})
    report.check(f"{level}/layers/wires", not wires,
                 f"{len(design['wires'])} signal wire pieces, none above M{limit}" if not wires else
                 f"signal wires on {', '.join(wires)}")


def check_chains(report, level, design, chains_path, count):
    if not chains_path:
        report.check(f"{level}/chains/record", False, "no chain record was given (scan stitching has not run)")
        return
    try:
        chains = read_chains(chains_path)
    except (OSError, ValueError) as error:
        report.check(f"{level}/chains/record", False, str(error))
        return
    report.check(f"{level}/chains/count", len(chains) == count and sorted(chains) == list(range(count)),
                 f"{len(chains)} chains numbered {min(chains, default=0)} to {max(chains, default=0)}, {count} planned")
    longest = max((len(flops) for flops in chains.values()), default=0)
    long_chains = sorted(c for c, flops in chains.items() if len(flops) > CHAIN_LIMIT)
    report.check(f"{level}/chains/length", not long_chains and longest > 0,
                 f"longest chain {longest} flops, limit {CHAIN_LIMIT}"
                 + (f"; over it: {', '.join(map(str, long_chains))}" if long_chains else ""))
    listed = Counter(flop for flops in chains.values() for flop in flops)
    # Flops with an asynchronous reset (the reset synchronizers) have no scan twin in the kit
    unscanned = sorted(name for name, c in design["components"].items() if c["master"].startswith("DFFASR"))
    # Spare flops have their clock and scan pins tied low and stand off the chains
    flops = {name for name, c in design["components"].items()
             if re.match(r"(SDF|DFF)", c["master"]) and name not in unscanned and not name.startswith("spare_")}
    unknown = sorted(set(listed) - set(design["components"]))
    twice = sorted(flop for flop, times in listed.items() if times > 1)
    outside = sorted(flops - set(listed))
    report.check(f"{level}/chains/flops", flops and not unknown and not twice and not outside,
                 f"{len(set(listed))} of {len(flops)} flops in chains"
                 + (f", {len(unscanned)} asynchronous flops left out" if unscanned else "")
                 + (f"; not in the DEF: {', '.join(unknown[:3])}" if unknown else "")
                 + (f"; in two places: {', '.join(twice[:3])}" if twice else "")
                 + (f"; in no chain: {', '.join(outside[:3])}" if outside else ""))
    plain = sorted(name for name in flops if not design["components"][name]["master"].startswith("SDF"))
    report.check(f"{level}/chains/scan_cells", not plain,
                 f"{len(plain)} flops are not scan flops" + (f": {', '.join(plain[:3])}" if plain else ""))


def check_tile(report, design, masters, sites, settings, arguments):
    split = split_cells(design, masters, report, arguments.stage)
    if split is None:
        return
    cells, blocks = split
    core = core_box(design, sites)
    cell_area = sum(master_area_um2(masters, c) for c in cells.values())
    spare_figures(cells, masters, cell_area, area_um2(design, core))
    check_utilization(report, "tile/utilization", arguments.stage, 100.0 * cell_area / area_um2(design, core),
                      TILE_UTILIZATION, settings.get("utilization"))

    report.check("tile/macros", not blocks, f"{len(blocks)} macros in the tile")

    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = sorted(name for name, pin in signal.items() if pin_side(design, pin) != {"south"})
    report.check("tile/pins/south", signal and not wrong,
                 f"{len(signal) - len(wrong)} of {len(signal)} signal pins on the south edge"
                 + (f"; elsewhere: {', '.join(wrong[:5])}" if wrong else ""))

    check_layers(report, "tile", design, settings, TILE_TOP_LAYER)
    if arguments.stage == "placed":
        check_chains(report, "tile", design, arguments.chains,
                     package_value(arguments.package, "TILE_SCAN_CHAINS"))


def expected_side(name):
    base = name.split("[")[0]
    if base == "clk" or base.startswith("in_"):
        return "west"
    if base.startswith("out_"):
        return "east"
    if base.startswith(("cfg_", "scan_")) or base in ("clk_cfg", "rst_n", "rst_cfg_n"):
        return "north"
    return None


def find_instance(components, prefix):
    return [name for name in components if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/")]


# Cell area of an ECO level at the placement stage of its start
# The ECO keeps its start's placement, so its placed area is that of the start's placed DEF and the cells that
# the ECO added, which are those of its DEF that the start's routed DEF lacks.
def eco_placed_area(design, masters, arguments):
    placed = read_def(arguments.start_placed)
    routed = read_def(arguments.start_routed)
    start_area = sum(master_area_um2(masters, c) for c in placed["components"].values()
                     if masters[c["master"]]["class"] not in PHYSICAL_CLASSES and c["master"] != "sfu_tile")
    added = [c for name, c in design["components"].items() if name not in routed["components"]
             and masters[c["master"]]["class"] not in PHYSICAL_CLASSES]
    added_area = sum(master_area_um2(masters, c) for c in added)
    print(f"check_floorplan: {start_area:.1f} um2 placed at the start and {added_area:.1f} um2 in "
          f"{len(added)} cells that the ECO added", flush=True)
    return start_area + added_area


def check_top(report, design, masters, sites, settings, arguments):
    split = split_cells(design, masters, report, arguments.stage)
    if split is None:
        return
    cells, blocks = split
    units = design["units"]
    core = core_box(design, sites)
    die_middle_x = (design["die"][0] + design["die"][2]) / 2
    die_middle_y = (design["die"][1] + design["die"][3]) / 2

    # Utilization over the core less the tile outlines
    tiles = {name: c for name, c in blocks.items() if c["master"] == "sfu_tile"}
    rams = {name: c for name, c in blocks.items() if c["master"] != "sfu_tile"}
    tile_area = sum(area_um2(design, component_box(design, masters, c)) for c in tiles.values())
    used = sum(master_area_um2(masters, c) for c in list(cells.values()) + list(rams.values()))
    free = area_um2(design, core) - tile_area
    spare_figures(cells, masters, used, free)
    if arguments.start_placed:
        used = eco_placed_area(design, masters, arguments)
    check_utilization(report, "top/utilization", arguments.stage, 100.0 * used / free if free > 0 else 0.0,
                      TOP_UTILIZATION, settings.get("utilization"))

    # Macro places and orientations
    plan = [("u_rowbuf0", "FN", "west"), ("u_rowbuf1", "FN", "west"), ("u_rowbuf2", "FN", "west"),
            ("u_coef", "FN", "west"), ("u_gamma", "N", "east"), ("u_beta", "N", "east")]
    for prefix, orient, side in plan:
        found = [name for name in find_instance(blocks, prefix) if name in rams]
        if len(found) != 1:
            report.check(f"top/macros/{prefix}", False, f"{len(found)} macros under {prefix}, one planned")
            continue
        component = rams[found[0]]
        box = component_box(design, masters, component)
        middle = (box[0] + box[2]) / 2
        actual_side = "west" if middle < die_middle_x else "east"
        report.check(f"top/macros/{prefix}", component["orient"] == orient and actual_side == side,
                     f"{found[0]} {ORIENT_NAMES.get(component['orient'], component['orient'])} on the {actual_side}, "
                     f"planned {ORIENT_NAMES[orient]} on the {side}")

    # Tile rows
    north = sorted((c["x"], name) for name, c in tiles.items()
                   if (component_box(design, masters, c)[1] + component_box(design, masters, c)[3]) / 2 > die_middle_y)
    south = sorted((c["x"], name) for name, c in tiles.items() if (c["x"], name) not in north)
    wrong = [name for _, name in north if tiles[name]["orient"] != "N"] + \
            [name for _, name in south if tiles[name]["orient"] != "FS"]
    report.check("top/tiles/orientation", len(tiles) == TILE_COUNT and len(north) == len(south) and not wrong,
                 f"{len(north)} tiles in the north row (R0 planned), {len(south)} in the south row (MX planned)"
                 + ("; wrong: " + ", ".join(n + " " + ORIENT_NAMES.get(tiles[n]["orient"], "?") for n in wrong) if wrong else ""))
    if north and south:
        north_bottom = min(component_box(design, masters, tiles[name])[1] for _, name in north)
        south_top = max(component_box(design, masters, tiles[name])[3] for _, name in south)
        spine = (north_bottom - south_top) / units
        report.check("top/spine", 0 < spine <= SPINE_LIMIT_UM, f"spine {spine:.2f} um wide, limit {SPINE_LIMIT_UM:.0f} um")
        gaps = []
        for row in (north, south):
            boxes = [component_box(design, masters, tiles[name]) for _, name in row]
            gaps += [(boxes[i + 1][0] - boxes[i][2]) / units for i in range(len(boxes) - 1)]
        aligned = [x for x, _ in north] == [x for x, _ in south]
        report.check("top/tiles/spacing", gaps and all(0 <= gap <= CHANNEL_LIMIT_UM for gap in gaps) and aligned,
                     f"channels between tiles {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um, limit "
                     f"{CHANNEL_LIMIT_UM:.0f} um; columns {'aligned' if aligned else 'not aligned'} across the spine")

    # Keep-outs around macros and tiles
    halo = settings.get("halo")
    if halo is None:
        report.check("top/keepouts/halo", False, "the flow sets no halo around macros (-halo_width_x, -halo_width_y)")
    else:
        margin_x = round(halo[0] * units)
        margin_y = round(halo[1] * units)
        grown = [(name, (b[0] - margin_x, b[1] - margin_y, b[2] + margin_x, b[3] + margin_y))
                 for name, b in ((n, component_box(design, masters, c)) for n, c in blocks.items())]
        inside = []
        for name, component in design["components"].items():
            if name in blocks or component["x"] is None:
                continue
            box = component_box(design, masters, component)
            for block, keep in grown:
                if box[0] < keep[2] and box[2] > keep[0] and box[1] < keep[3] and box[3] > keep[1]:
                    inside.append(f"{name} by {block}")
                    break
        report.check("top/keepouts/halo", halo[0] > 0 and halo[1] > 0 and not inside,
                     f"{len(inside)} cells within {halo[0]:.1f} x {halo[1]:.1f} um of {len(blocks)} macros and tiles"
                     + (f": {', '.join(inside[:3])}" if inside else ""))
    placement = [b for b in design["blockages"] if b["kind"] == "PLACEMENT"]
    report.check("top/keepouts/blockages", bool(placement), f"{len(placement)} placement blockages")

    # Pin sides
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal.items()):
        side = expected_side(name)
        if side is None or pin_side(design, pin) != {side}:
            wrong.append(f"{name} on {'/'.join(sorted(pin_side(design, pin))) or 'no edge'}, planned {side}")
    report.check("top/pins/sides", signal and not wrong,
                 f"{len(signal) - len(wrong)} of {len(signal)} signal pins on their planned edge"
                 + (f"; {'; '.join(wrong[:4])}" if wrong else ""))

    check_layers(report, "top", design, settings, TOP_TOP_LAYER)
    if arguments.stage == "placed":
        check_chains(report, "top", design, arguments.chains, package_value(arguments.package, "TOP_SCAN_CHAINS"))


def main():
    parser = argparse.ArgumentParser(description="Hold a level's floorplan or placement to its floorplan and scan targets.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed",
                        help="floorplan: the standard cells need no place yet, and the chains are not checked")
    parser.add_argument("--def", dest="def_file", required=True, help="the stage's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", nargs="+", required=True, help="the level's flow scripts")
    parser.add_argument("--chains", help="chain record of the scan stitching: chain position instance")
    parser.add_argument("--package", default="rtl/sfu_pkg.sv")
    parser.add_argument("--pending", help="open items; a failing check listed there by its key is open")
    parser.add_argument("--start-placed", help="for an ECO level: its start's placed DEF, for utilization")
    parser.add_argument("--start-routed", help="for an ECO level: its start's routed DEF, to find the added cells")
    arguments = parser.parse_args()

    if bool(arguments.start_placed) != bool(arguments.start_routed):
        parser.error("--start-placed and --start-routed go together")
    report = Report(read_pending(arguments.pending))
    try:
        print(f"check_floorplan: {arguments.level} at the {arguments.stage} stage from {arguments.def_file}", flush=True)
        if arguments.stage == "floorplan":
            print("check_floorplan: scan chains are stitched after placement and not checked here", flush=True)
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
        print(f"check_floorplan: {len(design['components'])} instances, {len(design['pins'])} pins, "
              f"{len(masters)} LEF masters", flush=True)
        if arguments.level == "tile":
            check_tile(report, design, masters, sites, settings, arguments)
        else:
            check_top(report, design, masters, sites, settings, arguments)
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.check(f"{arguments.level}/read", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {report.passed} passed, {report.opened} open, {report.failed} failed", flush=True)
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
