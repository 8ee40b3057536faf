#!/usr/bin/env python3
# Floorplan picture from a placed or routed DEF

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")

# Layers of the picture: number, name, frame colour, fill colour, dither pattern, frame width
STYLES = [
    (1, "die", 0x404040, 0xffffff, 1, 2),
    (2, "cells", 0xb0b0b0, 0xc8c8c8, 0, 0),
    (3, "tiles", 0x1f4e9c, 0xd6e2f5, 0, 2),
    (4, "srams", 0x2e7d32, 0xd9ecd9, 0, 2),
    (5, "spares", 0xd00000, 0xff3030, 0, 2),
    (6, "pins", 0xe07000, 0xe07000, 0, 1),
    (7, "labels", 0x000000, 0x000000, 0, 0),
]


# Draw a text as polygons of a given height in um, centred on a point
def label(text, x, y, height):
    shapes = db.TextGenerator.default_generator().text(text, 0.001, height / 0.7)
    box = shapes.bbox()
    return shapes.moved(int(x * 1000) - box.center().x, int(y * 1000) - box.center().y)


# Read the sizes of the LEF macros in um
def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


# Read the die, the placed components and the pins of a DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for block in section.group(1).split(";\n"):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if place:
                pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description="Draw the die, blocks, cells, spare groups and pins of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--title", default="")
    parser.add_argument("--label", action="append", default=[], metavar="X,Y,TEXT", help="a text at a place in um")
    arguments = parser.parse_args()

    sizes = read_lef(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    print(f"draw_floorplan: {len(components)} components and {len(pins)} pins of {arguments.def_file}", flush=True)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name, *_ in STYLES}
    width = die[2] - die[0]
    top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # Draw each component by its kind
    missing = set()
    groups = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(PHYSICAL):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.DBox(x, y, x + cell_width, y + cell_height)
        if name.startswith("spare_"):
            group = name.split("_")[1]
            groups[group] = groups.get(group, db.DBox()) + box
        elif master == "sfu_tile":
            top.shapes(layers["tiles"]).insert(box)
            top.shapes(layers["labels"]).insert(label(name, box.center().x, box.center().y, width / 40))
        elif master.startswith("fakeram"):
            top.shapes(layers["srams"]).insert(box)
            top.shapes(layers["labels"]).insert(label(name.split(".")[0].removeprefix("u_"), box.center().x,
                                                      box.center().y, width / 85))
        else:
            top.shapes(layers["cells"]).insert(box)
    if missing:
        print(f"draw_floorplan: masters in no LEF: {', '.join(sorted(missing)[:5])}", flush=True)
        return 1

    # Mark each spare group a little larger than it is, so that it shows at the picture's scale
    margin = width / 400
    for group, box in sorted(groups.items()):
        top.shapes(layers["spares"]).insert(box.enlarged(margin, margin))
    print(f"draw_floorplan: {len(groups)} spare groups", flush=True)

    # Mark the pins on the die edge
    tick = width / 200
    for x, y in pins:
        top.shapes(layers["pins"]).insert(db.DBox(x - tick / 4, y - tick / 4, x + tick / 4, y + tick / 4).enlarged(tick / 2, tick / 2))
    for entry in arguments.label:
        x, y, text = entry.split(",", 2)
        top.shapes(layers["labels"]).insert(label(text, float(x), float(y), width / 50))
    if arguments.title:
        top.shapes(layers["labels"]).insert(label(arguments.title, (die[0] + die[2]) / 2, die[3] + width / 14, width / 35))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, name, frame, fill, dither, line in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - width / 12, die[1] - width / 15, die[2] + width / 12, die[3] + width / 10))
    height = int(arguments.width * (die[3] - die[1] + width / 15 + width / 10) / (width + width / 6))
    view.save_image(arguments.output, arguments.width, height)
    print(f"draw_floorplan: wrote {arguments.output}, {arguments.width} x {height} pixels", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
