#!/usr/bin/env python3
"""Picture of the spare groups over the placed cells and macros."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import write_png  # noqa: E402

UNIT_COLOURS = {
    "bin": (220, 30, 30),
    "lane": (30, 90, 220),
    "sequencer": (240, 150, 0),
    "axi": (150, 40, 180),
    "tap": (0, 160, 80),
    "capture": (0, 170, 200),
    "agu": (120, 80, 20),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cell and macro sizes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read sizes, the die, the notch and the placed instances
    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    notch = None
    for box in re.findall(r"- PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
        box = [float(v) / units for v in box]
        if box[2] == die[2] and box[3] == die[3]:
            notch = box
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M)
    print(f"spare_map: {len(placed)} placed instances on a {die[2]:.1f} x {die[3]:.1f} um die", flush=True)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * args.width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)):
                pixels[row][column] = rgb

    # Draw the notch, the cells by density and the macros
    if notch:
        fill(*notch, (90, 90, 90))
    tile = 8
    columns, rows = args.width // tile + 1, height // tile + 1
    density = [[0.0] * columns for _ in range(rows)]
    for name, master, x, y, orient in placed:
        if master not in sizes or name.startswith("spare_") or master.startswith("RM_"):
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        column = min(columns - 1, int(float(x) / units * scale) // tile)
        row = min(rows - 1, max(0, int(height - float(y) / units * scale) - 1) // tile)
        density[row][column] += sizes[master][0] * sizes[master][1]
    tile_area = (tile / scale) ** 2
    for row in range(height):
        for column in range(args.width):
            share = min(1.0, density[row // tile][column // tile] / tile_area)
            if share > 0:
                shade = int(240 - 120 * share)
                pixels[row][column] = (shade, shade, shade)
    for name, master, x, y, orient in placed:
        if master.startswith("RM_"):
            width, tall = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            x0, y0 = float(x) / units, float(y) / units
            fill(x0, y0, x0 + width, y0 + tall, (185, 205, 225))

    # Outline the L
    outline = [(die[0], die[1], die[2], die[1]), (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3]),
               (die[0], die[3], die[2], die[3])]
    if notch:
        outline = [(die[0], die[1], die[2], die[1]), (die[0], die[1], die[0], die[3]),
                   (die[0], die[3], notch[0], die[3]), (notch[0], notch[1], notch[0], die[3]),
                   (notch[0], notch[1], die[2], notch[1]), (die[2], die[1], die[2], notch[1])]
    line = 1.0 / scale
    for x0, y0, x1, y1 in outline:
        fill(x0 - line, y0 - line, x1 + line, y1 + line, (0, 0, 0))

    # Draw each spare group as a square in its unit's colour
    groups = {}
    for name, master, x, y, orient in placed:
        found = re.fullmatch(r"spare_([a-z]+)_(\d+)_[a-z]+\d+", name)
        if found:
            groups.setdefault((found.group(1), found.group(2)), []).append((float(x) / units, float(y) / units))
    if not groups:
        sys.exit(f"spare_map: no spare groups in {args.def_file}")
    half = 5.0 / scale
    for (unit, index), points in sorted(groups.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        fill(x - half - 1.5 / scale, y - half - 1.5 / scale, x + half + 1.5 / scale, y + half + 1.5 / scale, (0, 0, 0))
        fill(x - half, y - half, x + half, y + half, UNIT_COLOURS.get(unit, (0, 0, 0)))
    write_png(args.png, args.width, height, pixels)
    print(f"spare_map: {len(groups)} groups drawn in {args.png}")


if __name__ == "__main__":
    main()
