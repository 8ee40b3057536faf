#!/usr/bin/env python3
# Small layouts for the floorplan check

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000


def um(value):
    return int(round(value * UNITS))


def lef():
    macros = [
        ("CELL_TINY", "CORE", 5.0, 1.0),
        ("SDFHx1_TINY", "CORE", 2.0, 1.0),
        ("ASYNC_DFFHx2_TINY", "CORE", 2.0, 1.0),
        ("TAPCELL_TINY", "CORE WELLTAP", 1.0, 1.0),
        ("sfu_tile", "BLOCK", 20.0, 25.0),
        ("fakeram_256x128", "BLOCK", 6.0, 25.0),
        ("fakeram7_128x64", "BLOCK", 6.0, 12.0),
    ]
    lines = ["VERSION 5.8 ;", "SITE tiny", "  CLASS CORE ;", "  SIZE 1.0 BY 1.0 ;", "END tiny", ""]
    for name, kind, width, height in macros:
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
                  f"END {name}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def write_def(name, design, die, rows, components, pins, blockages=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} tiny {um(x)} {um(y)} N DO {sites} BY 1 STEP {UNITS} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for instance, master, x, y, orient, status in components:
        lines.append(f"    - {instance} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for pin, use, layer, x, y in pins:
        lines.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE {use}")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {layer} ( -50 -100 ) ( 50 100 )")
        lines.append(f"        + FIXED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        for x1, y1, x2, y2 in blockages:
            lines.append(f"    - PLACEMENT + SOFT RECT ( {um(x1)} {um(y1)} ) ( {um(x2)} {um(y2)} ) ;")
        lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Tile: 8 x 8 um core, 38 of 64 um2 in cells, pins on the south edge
def tile(name, pins_north=()):
    rows = [(1.0, 1.0 + row, 8) for row in range(8)]
    components = [(f"u_lane.flop{k}", "SDFHx1_TINY", 1.0 + 2 * k, 1.0, "N", "PLACED") for k in range(2)]
    components += [(f"u_lane.gate{k}", "CELL_TINY", 1.0, 2.0 + k % 6, "N", "PLACED") for k in range(7)]
    components += [(f"tap{k}", "TAPCELL_TINY", 8.0, 1.0 + k, "N", "FIXED") for k in range(8)]
    pins = []
    for index, pin in enumerate(("clk", "din", "dout")):
        y = 9.9 if pin in pins_north else 0.1
        pins.append((pin, "SIGNAL", "M5", 2.0 + 3 * index, y))
    pins.append(("VDD", "POWER", "M6", 5.0, 5.0))
    write_def(name, "sfu_tile", (10.0, 10.0), rows, components, pins)


def tile_chains(name, length=1):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("# chain position instance\n")
        for chain in range(2):
            for position in range(length):
                flop = f"u_lane.flop{chain}" if position == 0 else f"u_lane.extra{chain}_{position}"
                handle.write(f"{chain} {position} {flop}\n")


# Top: 126 x 56 um core, two tile rows about a 6 um spine, SRAM columns at both ends
def top(name, gamma_orient="N", north_y=33.0, stray=None, pin_moves=None):
    rows = [(2.0, 2.0 + row, 126) for row in range(56)]
    components = []
    for lane in range(8):
        x = 26.0 + 22.0 * (lane % 4)
        if lane < 4:
            components.append((f"u_tile{lane}", "sfu_tile", x, north_y, "N", "FIXED"))
        else:
            components.append((f"u_tile{lane}", "sfu_tile", x, 2.0, "FS", "FIXED"))
    components += [
        ("u_rowbuf0.u_macro", "fakeram_256x128", 2.0, 33.0, "FN", "FIXED"),
        ("u_rowbuf1.u_macro", "fakeram_256x128", 2.0, 2.0, "FN", "FIXED"),
        ("u_rowbuf2.u_macro", "fakeram_256x128", 12.0, 33.0, "FN", "FIXED"),
        ("u_coef.u_macro", "fakeram7_128x64", 12.0, 2.0, "FN", "FIXED"),
        ("u_gamma.u_macro", "fakeram_256x128", 122.0, 33.0, gamma_orient, "FIXED"),
        ("u_beta.u_macro", "fakeram_256x128", 122.0, 2.0, "N", "FIXED"),
    ]
    # Stack the logic in the spine; overlaps do not matter to the check
    for k in range(166):
        components.append((f"u_logic.cell{k}", "CELL_TINY", 3.0 + 5.0 * (k % 24), 28.0 + (k // 24) % 4, "N", "PLACED"))
    components.append(("u_logic.flop0", "SDFHx1_TINY", 40.0, 29.0, "N", "PLACED"))
    components.append(("u_reset_sync.stage1", "ASYNC_DFFHx2_TINY", 44.0, 29.0, "N", "PLACED"))
    if stray:
        components.append(("u_logic.stray", "CELL_TINY", stray[0], stray[1], "N", "PLACED"))
    pins = [("clk", "west", 30.0), ("in_valid", "west", 28.0), ("in_credit", "west", 26.0),
            ("out_valid", "east", 30.0), ("out_credit", "east", 28.0),
            ("cfg_req", "north", 10.0), ("clk_cfg", "north", 12.0), ("rst_n", "north", 14.0),
            ("rst_cfg_n", "north", 16.0), ("scan_en", "north", 60.0), ("scan_in[0]", "north", 62.0),
            ("scan_out[0]", "north", 64.0)]
    placed = []
    for pin, side, position in pins:
        side = (pin_moves or {}).get(pin, side)
        x, y = {"west": (0.05, position), "east": (139.95, position), "north": (position, 59.9)}[side]
        placed.append((pin, "SIGNAL", "M4" if side != "north" else "M7", x, y))
    write_def(name, "cashel_sfu", (140.0, 60.0), rows, components, placed,
              blockages=[(8.0, 2.0, 12.0, 27.0)])


def top_chains(name):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("# chain position instance\n0 0 u_logic.flop0\n")


def main():
    with open(os.path.join(HERE, "tiny.lef"), "w") as handle:
        handle.write(lef())
    tile("tile.def")
    tile("tile_pin_north.def", pins_north=("dout",))
    tile_chains("tile_chains.txt")
    tile_chains("tile_long_chain.txt", length=451)
    top("top.def")
    top("top_gamma_flipped.def", gamma_orient="FN")
    top("top_wide_spine.def", north_y=40.0)
    top("top_cell_in_halo.def", stray=(18.5, 40.0))
    top("top_clk_north.def", pin_moves={"clk": "north"})
    top_chains("top_chains.txt")
    print(f"make_inputs: wrote the small layouts to {HERE}")


if __name__ == "__main__":
    main()
