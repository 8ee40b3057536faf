# Layout stream from DEF

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--block", nargs="*", default=[],
                        help="layouts of hardened blocks, whose cells that the others already hold are skipped")
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="macros that have no layout and stay empty cells")
    arguments = parser.parse_args()

    # Read the DEF with the platform's layer map and grid
    # The LEF files are named in full here, because those of the technology
    # file count from the DEF's folder and a miss only warns.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = arguments.lef
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")
    print(f"stream: read {arguments.def_file}, {top.child_instances()} instances in {arguments.top}")

    # Replace the cells' abstracts by their layouts
    # Via cells come from the technology LEF and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for library in arguments.gds:
        layout.read(library)
        print(f"stream: read {library}")

    # Read the hardened blocks
    # A block's layout holds its own copies of the cells and vias, which the
    # libraries and the DEF already gave, so only cells still without layout
    # take its content. An emptied abstract is marked a ghost cell, which a
    # reader always fills.
    for block in arguments.block:
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and cell.is_empty():
                cell.ghost_cell = True
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(block, block_options)
        print(f"stream: read {block}")
    for cell in layout.each_cell():
        cell.ghost_cell = False

    # Draw every pin on its metal too
    # A pin shape lies on the metal's pin datatype alone, so the level above
    # would see no metal where its wire lands on the pin. Each pin shape is
    # also drawn on the metal's drawing datatype.
    pins = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(layout.layer(info)).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(drawing).insert(shape)
                pins += 1
    print(f"stream: drew {pins} pin shapes on their metal")

    # Keep only the top and what it holds
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.name != arguments.top and cell.name not in arguments.black_box]
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != arguments.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"stream: cells outside the top: {', '.join(orphans[:10])}")
    result.write(arguments.output)
    print(f"stream: wrote {arguments.output}, {result.cells()} cells")


if __name__ == "__main__":
    main()
