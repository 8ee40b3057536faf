#!/usr/bin/env python3
# Before and after picture of a metal change

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

METALS = ("M1", "M2", "M3", "M4")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?=\+\s*[A-Z]|\Z)", re.S)
TOKEN = re.compile(r"[()]|[^\s()]+")

# Layers of the picture from the bottom up: name, frame colour, fill colour, dither pattern, frame width
STYLES = [
    ("others", 0xe4e4e4, 0xe4e4e4, 0, 0),
    ("cells", 0xa0a0a0, 0xa0a0a0, 1, 1),
    ("spares", 0xe08000, 0xe08000, 1, 2),
    ("used", 0xd00000, 0xff2020, 5, 2),
    ("old_M1", 0xc2aed0, 0xc2aed0, 0, 0),
    ("old_M2", 0x97b4d8, 0x97b4d8, 0, 0),
    ("old_M3", 0xa3cc9b, 0xa3cc9b, 0, 0),
    ("old_M4", 0xe2c48e, 0xe2c48e, 0, 0),
    ("via_old", 0x6a7580, 0x6a7580, 0, 0),
    ("new_M1", 0x8e24aa, 0x8e24aa, 0, 0),
    ("new_M2", 0x1565ff, 0x1565ff, 0, 0),
    ("new_M3", 0x00a020, 0x00a020, 0, 0),
    ("new_M4", 0xff6a00, 0xff6a00, 0, 0),
    ("via_new", 0x000000, 0x000000, 0, 0),
    ("frame", 0x303030, 0x303030, 1, 1),
    ("backing", 0xffffff, 0xffffff, 0, 0),
    ("labels", 0x000000, 0x000000, 0, 0),
]


def fail(message):
    print(f"eco_window: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Draw a text as polygons of a given height in um, from its lower left corner
def label(text, x, y, height, centred=False):
    shapes = db.TextGenerator.default_generator().text(text, 0.001, height / 0.7)
    box = shapes.bbox()
    if centred:
        return shapes.moved(int(x * 1000) - box.center().x, int(y * 1000) - box.center().y)
    return shapes.moved(int(x * 1000) - box.left, int(y * 1000) - box.bottom)


# Read macro sizes, routing widths, cut layers and vias of the LEFs
def read_lef(paths):
    sizes, widths, cuts, vias = {}, {}, set(), {}
    for path in paths:
        block = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE") and len(words) >= 2 and ";" not in words:
                        block = (words[0], words[1])
                        via_layer = None
                        if words[0] == "VIA":
                            vias[words[1]] = {"cuts": [], "metals": []}
                    continue
                kind, name = block
                if words[:2] == ["END", name]:
                    block = None
                elif kind == "LAYER" and words[:2] == ["TYPE", "CUT"]:
                    cuts.add(name)
                elif kind == "LAYER" and words[0] == "WIDTH" and name not in widths:
                    widths[name] = float(words[1])
                elif kind == "MACRO" and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif kind == "VIA" and words[0] == "LAYER":
                    via_layer = words[1]
                elif kind == "VIA" and words[0] == "RECT" and via_layer:
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    box = db.DBox(*[float(value) for value in values])
                    vias[name]["cuts" if via_layer in cuts else "metals"].append((via_layer, box))
    for via in vias.values():
        via["metals"] = sorted({layer for layer, _ in via["metals"]})
        via["cuts"] = [box for _, box in via["cuts"]]
    return sizes, widths, vias


# Read the vias of a DEF VIAS section in um
def read_def_vias(text, units):
    vias = {}
    for entry in text.split(";"):
        words = TOKEN.findall(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        cuts, metals = [], set()
        if "CUTSIZE" in words:
            values = {key: words[words.index(key) + 1:words.index(key) + 3] for key in ("CUTSIZE", "CUTSPACING", "ROWCOL")
                      if key in words}
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            metals = {layers[0], layers[2]}
            cut_x, cut_y = (int(value) / units for value in values["CUTSIZE"])
            space_x, space_y = (int(value) / units for value in values.get("CUTSPACING", ["0", "0"]))
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for row in range(rows):
                for column in range(columns):
                    x = -span_x / 2 + column * (cut_x + space_x)
                    y = -span_y / 2 + row * (cut_y + space_y)
                    cuts.append(db.DBox(x, y, x + cut_x, y + cut_y))
        else:
            for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                layer = match.group(1)
                box = db.DBox(*[int(value) / units for value in match.groups()[1:]])
                if layer.startswith("V"):
                    cuts.append(box)
                else:
                    metals.add(layer)
        vias[words[1]] = {"cuts": cuts, "metals": sorted(metals)}
    return vias


# Read the parts of a DEF that the picture needs
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split(None, 2)
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unparsed NETS entry near '{entry[:60]}'")
        nets[words[1]] = entry
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    vias = read_def_vias(section.group(1), units) if section else {}
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return {"units": units, "components": components, "nets": nets, "vias": vias, "rules": rules}


# List the cells and pins that a net connects
def connections(entry):
    head = entry.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# Turn the regular wiring of a net into shape keys in DEF units
def wiring(name, entry, design, widths, vias):
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
    rule = design["rules"].get(rule.group(1), {}) if rule else {}
    shapes = set()
    for block in ROUTING.findall(entry):
        for statement in re.split(r"\bNEW\b", block):
            tokens = TOKEN.findall(statement)
            if tokens:
                try:
                    shapes |= statement_shapes(tokens, design["units"], rule, widths, vias)
                except (IndexError, TypeError, ValueError) as error:
                    raise ValueError(f"net {name}: {error} in '{' '.join(tokens)[:100]}'")
    return shapes


# Turn one routing statement into shape keys
def statement_shapes(tokens, units, rule, widths, vias):
    shapes = set()
    layer = tokens[0]
    current, extension, index, drawing = None, None, 1, False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            point_extension = int(values[2]) if len(values) > 2 else None
            if drawing:
                if layer not in rule and layer not in widths:
                    raise ValueError(f"no width for layer {layer}")
                width = rule.get(layer, round(widths.get(layer, 0) * units))
                start, end = (current, extension), ((x, y), point_extension)
                if start[0] > end[0]:
                    start, end = end, start
                shapes.add(("wire", layer, *start[0], *end[0], width,
                            width / 2 if start[1] is None else start[1],
                            width / 2 if end[1] is None else end[1]))
            current, extension, drawing = (x, y), point_extension, True
            index = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.add(("rect", layer, current[0] + values[0], current[1] + values[1],
                        current[0] + values[2], current[1] + values[3]))
            index += 7
        elif token == "VIRTUAL":
            values = tokens[index + 2:index + 4]
            current = (current[0] if values[0] == "*" else int(values[0]),
                       current[1] if values[1] == "*" else int(values[1]))
            index += 5
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            via = vias.get(token)
            if via is None:
                raise ValueError(f"unknown via {token}")
            shapes.add(("via", token, *current))

            # Carry on from the via on its other metal
            others = [metal for metal in via["metals"] if metal != layer]
            if others:
                layer = others[0]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return shapes


# Turn a shape key into boxes or polygons of the picture in um, and say whether it is a via
def geometry(shape, units, vias):
    if shape[0] == "via":
        _, via, x, y = shape
        return True, [box.moved(x / units, y / units) for box in vias[via]["cuts"]]
    if shape[0] == "rect":
        return False, [db.DBox(*[value / units for value in shape[2:6]])]
    _, layer, x1, y1, x2, y2, width, begin, end = (value if isinstance(value, str) else value / units for value in shape)
    half = width / 2
    if y1 == y2:
        return False, [db.DBox(x1 - begin, y1 - half, x2 + end, y2 + half)]
    if x1 == x2:
        return False, [db.DBox(x1 - half, y1 - begin, x2 + half, y2 + end)]
    return False, [db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width, begin, end).polygon()]


# Read the list of used spares
def read_used(path):
    used = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words:
            if len(words) < 2:
                fail(f"{path}: a spare line needs a name and a cell: '{line}'")
            used.append((words[0], words[1]))
    if not used:
        fail(f"{path}: no spare listed")
    return used


# Place a cell box by its orientation
def cell_box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Name a spare by its kind alone (nand2 for spare_g00_nand2_1)
def short_kind(name):
    match = re.match(r"spare_[^_]+_(.+?)(?:_\d+)?$", name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser(description="Draw the area of a metal change before and after it, side by side.")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="tech LEF and cell LEFs")
    parser.add_argument("--used", required=True, help="list of the spares that the change uses")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--reach", type=float, default=40.0, help="side in um of the square around the used spares")
    parser.add_argument("--fit", choices=("change", "nets"), default="change",
                        help="fit the window to the pins and wires that the change adds or removes, "
                             "or to every pin of the changed nets")
    parser.add_argument("--margin", type=float, default=1.0, help="margin in um around the default window")
    parser.add_argument("--before-title", default="release 1.4")
    parser.add_argument("--after-title", default="ECO 2")
    parser.add_argument("--no-others", action="store_true", help="leave out the wiring of the unchanged nets")
    arguments = parser.parse_args()

    sizes, widths, lef_vias = read_lef(arguments.lef)
    print(f"eco_window: {len(sizes)} macros, {len(widths)} layer widths and {len(lef_vias)} vias from the LEFs", flush=True)
    used = read_used(arguments.used)
    before = read_def(arguments.before)
    print(f"eco_window: {len(before['components'])} components and {len(before['nets'])} nets in {arguments.before}",
          flush=True)
    after = read_def(arguments.after)
    print(f"eco_window: {len(after['components'])} components and {len(after['nets'])} nets in {arguments.after}",
          flush=True)
    units = after["units"]
    if before["units"] != units:
        fail(f"the DEFs differ in units ({before['units']} and {units})")
    vias = {**lef_vias, **before["vias"], **after["vias"]}

    # Check the cells and the used spares
    missing = {master for design in (before, after) for master, *_ in design["components"].values()} - set(sizes)
    if missing:
        fail(f"cells in no LEF: {', '.join(sorted(missing)[:5])}")
    for name, master in used:
        for design, path in ((before, arguments.before), (after, arguments.after)):
            if name not in design["components"]:
                fail(f"used spare {name} is not in {path}")
            if design["components"][name][0] != master:
                fail(f"used spare {name} is a {design['components'][name][0]} in {path}, not a {master}")
    groups = {re.match(r"(spare_[^_]+)_", name).group(1) if name.startswith("spare_") else name for name, _ in used}

    # Find the changed nets
    changed = sorted(name for name in set(before["nets"]) | set(after["nets"])
                     if " ".join(before["nets"].get(name, "").split()) != " ".join(after["nets"].get(name, "").split()))
    if not changed:
        fail("no net differs between the two DEFs")
    print(f"eco_window: {len(changed)} changed nets: {', '.join(changed)}", flush=True)

    # Compare the wiring of the changed nets
    # A shape is new unless the start DEF has the same statement on that net, so a wire that the router
    # split into pieces would show as new.
    old_shapes, new_shapes = {}, {}
    try:
        for net in changed:
            old_shapes[net] = wiring(net, before["nets"].get(net, ""), before, widths, vias)
            new_shapes[net] = wiring(net, after["nets"].get(net, ""), after, widths, vias)
    except ValueError as error:
        fail(str(error))
    added = {net: new_shapes[net] - old_shapes[net] for net in changed}
    removed = {net: old_shapes[net] - new_shapes[net] for net in changed}
    for net in changed:
        print(f"eco_window: {net}: {len(old_shapes[net])} shapes before, {len(new_shapes[net])} after, "
              f"{len(added[net])} new, {len(removed[net])} removed", flush=True)

    # Choose the window
    centre = db.DBox()
    for name, _ in used:
        centre += cell_box(*after["components"][name], sizes).center()
    reach = db.DBox(centre.center(), centre.center()).enlarged(arguments.reach / 2, arguments.reach / 2)
    if arguments.window:
        window = db.DBox(*arguments.window)
        if window.width() <= 0 or window.height() <= 0:
            fail("the window is empty")
    else:
        window = db.DBox()
        for net in changed:
            pins = {design_index: set(connections(design["nets"].get(net, "")))
                    for design_index, design in enumerate((before, after))}
            if arguments.fit == "change":
                pins = {0: pins[0] - pins[1], 1: pins[1] - pins[0]}
            for design_index, design in enumerate((before, after)):
                for cell, _ in pins[design_index]:
                    if cell in design["components"]:
                        box = cell_box(*design["components"][cell], sizes)
                        if reach.contains(box.center()):
                            window += box
            if arguments.fit == "change":
                for shape in added[net] | removed[net]:
                    for box in geometry(shape, units, vias)[1]:
                        if reach.contains(box.bbox().center()):
                            window += box.bbox()
        if window.empty():
            fail("no pin of a changed net lies near the used spares")
        window = window.enlarged(arguments.margin, arguments.margin)
    print(f"eco_window: window ({window.left:.3f}, {window.bottom:.3f}) to ({window.right:.3f}, {window.top:.3f}) um, "
          f"{window.width():.2f} x {window.height():.2f} um", flush=True)

    # Lay out the panels
    # Stack the panels for a wide window, so that the wires stay a few pixels wide.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(STYLES, 1)}
    gap = max(window.width(), window.height()) / 12
    side_by_side = window.width() <= 1.5 * window.height()
    offsets = [db.DVector(0, 0), db.DVector(window.width() + gap, 0) if side_by_side
               else db.DVector(0, -(window.height() + 2 * gap))]
    clip = db.Region(db.Box(window.to_itype(0.001)))
    text_height = max(window.width(), window.height()) / 45

    def insert(panel, style, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(0.001))
        region &= clip
        top.shapes(layers[style]).insert(region.moved(offsets[panel].to_itype(0.001)))

    # Draw the cells and the spares of the group
    for panel, design in enumerate((before, after)):
        cells, spares, marked, tags = [], [], [], []
        for name, (master, x, y, orient) in design["components"].items():
            box = cell_box(master, x, y, orient, sizes)
            if not window.overlaps(box) or master.startswith(PHYSICAL):
                continue
            if name in dict(used):
                marked.append(box)
                tags.append((name, box.moved(offsets[panel])))
            elif any(name.startswith(group + "_") for group in groups):
                spares.append(box)
            else:
                cells.append(box)
        insert(panel, "cells", cells)
        insert(panel, "spares", spares)
        insert(panel, "used", marked)

        # Label the used spares above or below their boxes, which are narrower than the text
        middle = sum(box.center().y for _, box in tags) / max(len(tags), 1)
        for name, box in tags:
            above = box.center().y >= middle
            shapes = label(short_kind(name), box.center().x, box.top if above else box.bottom, text_height * 0.7, True)
            shift = (shapes.bbox().height() * 0.001 / 2 + text_height * 0.15) * (1 if above else -1)
            shapes.move(0, int(shift * 1000))
            top.shapes(layers["backing"]).insert(shapes.bbox().enlarged(int(text_height * 80), int(text_height * 40)))
            top.shapes(layers["labels"]).insert(shapes)

    # Draw the wiring of the changed nets
    counts = {"old": 0, "kept": 0, "new": 0}
    for panel, shapes in enumerate((old_shapes, new_shapes)):
        for net in changed:
            for shape in shapes[net]:
                fresh = panel == 1 and shape in added[net]
                is_via, boxes = geometry(shape, units, vias)
                if is_via:
                    style = "via_new" if fresh else "via_old"
                elif shape[1] in METALS:
                    style = ("new_" if fresh else "old_") + shape[1]
                else:
                    continue
                if any(window.overlaps(box.bbox()) for box in boxes):
                    counts["new" if fresh else "kept" if panel else "old"] += 1
                insert(panel, style, boxes)
    print(f"eco_window: {counts['old']} shapes of the changed nets in the window before, "
          f"{counts['kept']} kept and {counts['new']} new after", flush=True)

    # Draw the wiring of the other nets faintly
    others = 0
    if not arguments.no_others:
        for panel, design in enumerate((before, after)):
            boxes = []
            for net, entry in design["nets"].items():
                if net in changed:
                    continue
                try:
                    shapes = wiring(net, entry, design, widths, vias)
                except ValueError as error:
                    fail(str(error))
                for shape in shapes:
                    if shape[0] == "via" or shape[1] not in METALS:
                        continue
                    for box in geometry(shape, units, vias)[1]:
                        if window.overlaps(box.bbox()):
                            boxes.append(box)
            others = max(others, len(boxes))
            insert(panel, "others", boxes)
        print(f"eco_window: {others} wires of other nets drawn faintly", flush=True)

    # Frame and title each panel
    for panel, title in enumerate((arguments.before_title, arguments.after_title)):
        box = window.moved(offsets[panel])
        top.shapes(layers["frame"]).insert(box)
        top.shapes(layers["labels"]).insert(label(title, box.left, box.top + text_height * 0.6, text_height * 1.4))

    # Draw the legend
    entries = [("cells", "cell"), ("spares", f"spare of {', '.join(sorted(g.removeprefix('spare_') for g in groups))}"),
               ("used", "used spare")]
    entries += [(f"old_{metal}", f"{metal}") for metal in METALS] + [("via_old", "via")]
    entries += [(f"new_{metal}", f"new {metal}") for metal in METALS] + [("via_new", "new via")]
    note = "changed nets only" if arguments.no_others else "other nets' wiring faint grey"
    bounds = window.moved(offsets[1]) + window
    swatch = text_height
    x = bounds.left
    y = bounds.bottom - 2.5 * text_height
    rows = [entries[:3], entries[3:8], entries[8:]]
    for row in rows:
        x = bounds.left
        for style, text in row:
            top.shapes(layers[style]).insert(db.DBox(x, y, x + swatch, y + swatch))
            shapes = label(text, x + swatch * 1.4, y, text_height)
            top.shapes(layers["labels"]).insert(shapes)
            x = shapes.bbox().right * 0.001 + swatch * 1.5
        y -= 1.8 * text_height
    top.shapes(layers["labels"]).insert(label(note, bounds.left, y, text_height))
    y -= text_height

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, frame, fill, dither, line) in enumerate(STYLES, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    extent = (bounds + db.DBox(bounds.left, y, bounds.right, bounds.top + 3 * text_height)).enlarged(gap / 2, gap / 2)
    height = int(arguments.width * extent.height() / extent.width())
    view.zoom_box(extent)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    view.save_image(arguments.output, arguments.width, height)
    print(f"eco_window: wrote {arguments.output}, {arguments.width} x {height} pixels", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
