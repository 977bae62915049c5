#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 netlist as a small PNG.

Each tile is painted in the colour of the top-level unit that owns most of
the cells placed in it. The unit of a cell is the first part of its
hierarchical name. A legend is written beside the picture as text.
"""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

MAX_WIDTH = 600
MAX_HEIGHT = 500

# Distinct colours, then grey for cells that belong to no unit
PALETTE = [
    ("red", (230, 25, 75)), ("green", (60, 180, 75)), ("blue", (0, 130, 200)),
    ("orange", (245, 130, 48)), ("purple", (145, 30, 180)), ("cyan", (70, 200, 220)),
    ("magenta", (240, 50, 230)), ("lime", (170, 210, 60)), ("brown", (170, 110, 40)),
    ("navy", (0, 0, 128)), ("teal", (0, 128, 128)), ("maroon", (128, 0, 0)),
    ("olive", (128, 128, 0)), ("pink", (250, 160, 180)), ("yellow", (225, 200, 25)),
    ("lavender", (190, 160, 240)),
]
UNASSIGNED = ("grey", (150, 150, 150))
BACKGROUND = (255, 255, 255)
OTHER = "(top level and unnamed)"


def unit_of(name):
    """First component of a flattened name, or OTHER for names of no unit."""
    if name.startswith("$") or "." not in name:
        return OTHER
    head = re.split(r"\.", name, maxsplit=1)[0]
    return head.lstrip("\\") or OTHER


def load_cells(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"expected one top module in {path}, found {len(tops)}")
    placed = []
    for name, cell in tops[0].get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise ValueError(f"cell {name} has an unreadable NEXTPNR_BEL {bel!r}")
        placed.append((unit_of(name), int(match.group(1)), int(match.group(2))))
    if not placed:
        raise ValueError(f"no placed cells (NEXTPNR_BEL) in {path}; is it a routed netlist?")
    return placed


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--legend", help="text file for the legend (default: PNG name with .txt)")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--grid", default="127x96", help="device tile grid, columns x rows (LFE5U-85F)")
    args = parser.parse_args()

    try:
        placed = load_cells(args.routed_json)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        return 2

    grid_columns, grid_rows = (int(part) for part in args.grid.split("x"))
    columns = max(grid_columns, max(x for _, x, _ in placed) + 1)
    rows = max(grid_rows, max(y for _, _, y in placed) + 1)
    scale = args.scale
    while scale > 1 and (columns * scale > MAX_WIDTH or rows * scale > MAX_HEIGHT):
        scale -= 1
    width, height = columns * scale, rows * scale
    if width > MAX_WIDTH or height > MAX_HEIGHT:
        print(f"FAIL device grid {columns} x {rows} does not fit {MAX_WIDTH} x {MAX_HEIGHT} pixels")
        return 2

    totals = Counter(unit for unit, _, _ in placed)
    named = sorted((unit for unit in totals if unit != OTHER), key=lambda unit: (-totals[unit], unit))
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(named)}
    colours[OTHER] = UNASSIGNED

    tiles = defaultdict(Counter)
    for unit, x, y in placed:
        tiles[(x, y)][unit] += 1

    pixels = [[*BACKGROUND] * width for _ in range(height)]
    for (x, y), units in tiles.items():
        unit = max(units, key=lambda name: (units[name], name != OTHER, name))
        colour = colours[unit][1]
        for row in range(y * scale, (y + 1) * scale):
            for column in range(x * scale, (x + 1) * scale):
                pixels[row][3 * column:3 * column + 3] = colour

    write_png(args.png, width, height, pixels)

    legend = args.legend or re.sub(r"\.png$", "", args.png) + ".txt"
    with open(legend, "w") as handle:
        handle.write(f"{width} x {height} pixels, {scale} pixels per tile, {len(placed)} placed cells\n")
        for unit in named + ([OTHER] if OTHER in totals else []):
            colour_name, rgb = colours[unit]
            handle.write(f"{unit}\t{colour_name}\t#{rgb[0]:02x}{rgb[1]:02x}{rgb[2]:02x}\t{totals[unit]}\n")
    print(f"wrote {args.png} ({width} x {height}) and {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
