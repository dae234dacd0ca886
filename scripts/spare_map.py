#!/usr/bin/env python3
"""Picture of the spare groups over the placed cells and macros."""

import argparse
import math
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
    "xbar": (230, 60, 160),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cell and macro sizes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--used", help="spare cells used by a change, one instance name first on a line")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()
    if args.window and (args.window[0] >= args.window[2] or args.window[1] >= args.window[3]):
        sys.exit(f"spare_map: the window {args.window} is empty")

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

    # Collect the spare groups and their cells
    groups = {}
    spares = {}
    for name, master, x, y, orient in placed:
        found = re.fullmatch(r"spare_([a-z]+)_(\d+)_[a-z]+\d+", name)
        if found:
            groups.setdefault((found.group(1), found.group(2)), []).append((float(x) / units, float(y) / units))
            spares[name] = ((found.group(1), found.group(2)), master, x, y, orient)
    if not groups:
        sys.exit(f"spare_map: no spare groups in {args.def_file}")
    uncoloured = sorted({unit for unit, index in groups} - set(UNIT_COLOURS))
    if uncoloured:
        sys.exit(f"spare_map: no colour for the spare groups of {', '.join(uncoloured)}")

    # Read the used spares and count them by group
    # Ties are counted apart, because a change taps them rather than using them up.
    used = []
    if args.used:
        for line in open(args.used):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] not in spares:
                sys.exit(f"spare_map: {fields[0]} in {args.used} is not a placed spare cell of {args.def_file}")
            if fields[0] not in used:
                used.append(fields[0])
        if not used:
            sys.exit(f"spare_map: {args.used} lists no spare cell")
    usage = {}
    for name in used:
        usage.setdefault(spares[name][0], set()).add(name)
    for key, names in sorted(usage.items()):
        cells = [name for name, spare in spares.items() if spare[0] == key and "_tie" not in name]
        count = len(names & set(cells))
        usage[key] = (count, len(cells))
        tapped = len(names) - count
        ties = f" and {tapped} tie{'s' if tapped > 1 else ''} tapped" if tapped else ""
        print(f"spare_map: spare_{key[0]}_{key[1]} has {count} of {len(cells)} cells used{ties}", flush=True)

    # Fit the die or the window to the width
    view = args.window or die
    origin = (view[0], view[1]) if args.window else (0.0, 0.0)
    scale = args.width / (view[2] - view[0])
    height = int((view[3] - view[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * args.width for _ in range(height)]
    if args.window:
        print(f"spare_map: window ({view[0]:.1f}, {view[1]:.1f}) to ({view[2]:.1f}, {view[3]:.1f}) um "
              f"at {scale:.2f} pixels per um", flush=True)

    def fill(x0, y0, x1, y1, rgb):
        x0, x1 = x0 - origin[0], x1 - origin[0]
        y0, y1 = y0 - origin[1], y1 - origin[1]
        for row in range(max(0, math.floor(height - y1 * scale)), min(height, math.floor(height - y0 * scale) + 1)):
            for column in range(max(0, math.floor(x0 * scale)), min(args.width, math.floor(x1 * scale) + 1)):
                pixels[row][column] = rgb

    def footprint(master, x, y, orient):
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0, y0 = float(x) / units, float(y) / units
        return x0, y0, x0 + width, y0 + tall

    # Draw the notch
    if notch:
        fill(*notch, (90, 90, 90))

    # Draw the cells one by one where a micron takes a pixel or more
    # Below that scale they are drawn by density, since single cells would blur.
    if scale >= 1.0:
        for name, master, x, y, orient in placed:
            if master not in sizes or master.startswith(("RM_", "sg13g2_fill", "sg13g2_decap")):
                continue
            x0, y0, x1, y1 = footprint(master, x, y, orient)
            if x1 < view[0] or x0 > view[2] or y1 < view[1] or y0 > view[3]:
                continue
            edge, inside = (160, 160, 160), (215, 215, 215)
            if name in spares:
                unit = UNIT_COLOURS.get(spares[name][0][0], (0, 0, 0))
                inside = tuple(int(255 - 0.4 * (255 - value)) for value in unit)
                if name in used:
                    edge, inside = (0, 0, 0), unit
            fill(x0, y0, x1, y1, edge)
            fill(x0 + 1.0 / scale, y0 + 1.0 / scale, x1 - 1.0 / scale, y1 - 1.0 / scale, inside)
    else:
        tile = 8
        columns, rows = args.width // tile + 1, height // tile + 1
        density = [[0.0] * columns for _ in range(rows)]
        for name, master, x, y, orient in placed:
            if master not in sizes or name.startswith("spare_") or master.startswith("RM_"):
                continue
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            column = math.floor((float(x) / units - origin[0]) * scale)
            row = math.floor(height - (float(y) / units - origin[1]) * scale) - 1
            if args.window and not (0 <= column < args.width and 0 <= row < height):
                continue
            column = min(columns - 1, column // tile)
            row = min(rows - 1, max(0, row) // tile)
            density[row][column] += sizes[master][0] * sizes[master][1]
        tile_area = (tile / scale) ** 2
        for row in range(height):
            for column in range(args.width):
                share = min(1.0, density[row // tile][column // tile] / tile_area)
                if share > 0:
                    shade = int(240 - 120 * share)
                    pixels[row][column] = (shade, shade, shade)

    # Draw the macros
    for name, master, x, y, orient in placed:
        if master.startswith("RM_"):
            fill(*footprint(master, x, y, orient), (185, 205, 225))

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

    # Ring each used group and put a bar below it for the share of cells used
    half = 5.0 / scale
    pixel = 1.0 / scale
    for (unit, index), (count, total) in sorted(usage.items()):
        points = groups[(unit, index)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ring = half + 5.5 * pixel
        fill(x - ring, y - ring, x + ring, y + ring, (0, 0, 0))
        fill(x - ring + pixel, y - ring + pixel, x + ring - pixel, y + ring - pixel, (255, 220, 0))
        bar = y - ring - 2 * pixel
        fill(x - ring, bar - 5 * pixel, x + ring, bar, (0, 0, 0))
        fill(x - ring + pixel, bar - 4 * pixel, x + ring - pixel, bar - pixel, (255, 255, 255))
        share = (2 * ring - 2 * pixel) * count / total
        fill(x - ring + pixel, bar - 4 * pixel, x - ring + pixel + share, bar - pixel, (0, 0, 0))

    # Draw each spare group as a square in its unit's colour
    for (unit, index), points in sorted(groups.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        fill(x - half - 1.5 / scale, y - half - 1.5 / scale, x + half + 1.5 / scale, y + half + 1.5 / scale, (0, 0, 0))
        fill(x - half, y - half, x + half, y + half, UNIT_COLOURS.get(unit, (0, 0, 0)))

    # Mark each used cell at its centre, on top of the squares
    for name in used:
        x0, y0, x1, y1 = footprint(*spares[name][1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        fill(x - 2.5 * pixel, y - 2.5 * pixel, x + 2.5 * pixel, y + 2.5 * pixel, (255, 255, 255))
        fill(x - 1.5 * pixel, y - 1.5 * pixel, x + 1.5 * pixel, y + 1.5 * pixel, (0, 0, 0))
    write_png(args.png, args.width, height, pixels)
    if used:
        print(f"spare_map: {len(used)} used cells marked in {len(usage)} groups")
    print(f"spare_map: {len(groups)} groups drawn in {args.png}")


if __name__ == "__main__":
    main()
