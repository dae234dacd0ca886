#!/usr/bin/env python3
"""Static IR drop map at scaled power."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = {"VDD": True, "VSS": False}


def read_rail(path, supply, is_power):
    """Return (x, y, drop in volts, instance) for every row of an analysis voltage file."""
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if is_power else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"].strip()))
    return points


def colour(share):
    """Blue through green and yellow to red for a share from 0 to 1, dark red above 1."""
    if share > 1.0:
        return (128, 0, 0)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# Glyphs of 5 x 7 pixels for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}


def draw_text(pixels, left, top, text, scale=2):
    """Draw text in black at a pixel position, each glyph pixel as a square."""
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            y = top + row * scale + dy
                            x = left + (index * 6 + column) * scale + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = (0, 0, 0)


def write_png(path, width, height, pixels):
    """Write rows of RGB tuples as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_netlist(path):
    """Return the clock buffers whose output drives an SRAM clock pin."""
    text = Path(path).read_text()
    drivers = {}
    for match in re.finditer(r"sg13g2_buf_\d+\s+(\S+)\s*\(\.A\([^)]*\),\s*\.X\(([^)]*)\)\)", text):
        drivers[match.group(2).strip()] = match.group(1).lstrip("\\")
    macro_clocks = set(net.strip() for net in re.findall(r"\.A_CLK\(([^)]*)\)", text))
    if not macro_clocks:
        raise ValueError(f"{path} has no SRAM clock pin")
    return {drivers[net] for net in macro_clocks if net in drivers}


def read_inner_corner(path):
    """Return the L's inner corner, the southwest corner of the notch's placement blockage, in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    for box in re.findall(r"- PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        if box[2:] == die.groups()[2:]:
            return tuple(int(value) / int(units.group(1)) for value in box[:2])
    raise ValueError(f"{path} has no placement blockage at the northeast corner")


def unit_of(instance):
    """Name the unit of a named cell by up to two levels of its hierarchy, or None."""
    levels = instance.replace("\\", "").split(".")[:-1]
    if not levels:
        return None
    return ".".join(levels[:2])


def worst_spots(points, macro_buffers, corner, tile_um, radius_um, count):
    """Return the worst tiles of a rail, at least 100 um apart, with what lies around them."""
    tiles = {}
    for x, y, drop, instance in points:
        if not instance:
            continue
        key = (int(x / tile_um), int(y / tile_um))
        if drop > tiles.get(key, (0.0, None))[0]:
            tiles[key] = (drop, (x, y, instance))
    spots = []
    for key, (drop, (x, y, instance)) in sorted(tiles.items(), key=lambda item: -item[1][0]):
        if all(math.hypot(x - other[1], y - other[2]) >= 100.0 for other in spots):
            spots.append((drop, x, y, instance))
        if len(spots) == count:
            break
    described = []
    for drop, x, y, instance in spots:
        near = [point for point in points if point[3] and math.hypot(point[0] - x, point[1] - y) <= radius_um]
        names = {point[3] for point in near}
        units = {}
        for name in names:
            unit = unit_of(name)
            if unit:
                units[unit] = units.get(unit, 0) + 1
        clock_buffers = {name for name in names if name.startswith("clkbuf")}
        described.append({
            "drop": drop, "x": x, "y": y, "instance": instance,
            "from_corner": (x - corner[0], y - corner[1]),
            "units": sorted(units.items(), key=lambda item: (-item[1], item[0]))[:3],
            "clock_buffers": len(clock_buffers),
            "macro_clock_buffers": len(clock_buffers & macro_buffers),
        })
    return described


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv from sign-off")
    parser.add_argument("--png", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the analysed layout")
    parser.add_argument("--supply", type=float, default=1.20, help="supply of the analysed corner, V")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the drop")
    parser.add_argument("--limit-mv", type=float, default=24.0)
    parser.add_argument("--spot-mv", type=float, default=12.0, help="drop above which a spot is a hot spot")
    parser.add_argument("--def", dest="def_path", required=True, help="the analysed layout, for the inner corner")
    parser.add_argument("--pixel-um", type=float, default=5.0)
    args = parser.parse_args()

    # Read each rail and scale its drop
    rails = {}
    for net, is_power in RAILS.items():
        path = Path(args.ir) / f"{net}.voltage.csv"
        if not path.is_file():
            print(f"ir_map: FAIL, {path} is missing; run the whole sign-off first")
            return 1
        points = read_rail(path, args.supply, is_power)
        if not points:
            print(f"ir_map: FAIL, {path} has no rows")
            return 1
        rails[net] = [(x, y, drop * args.scale, instance) for x, y, drop, instance in points]
        print(f"ir_map: read {len(points)} nodes of {net} from {path}")
    macro_buffers = read_netlist(args.netlist)
    print(f"ir_map: {len(macro_buffers)} clock buffers drive SRAM clock pins in {args.netlist}")
    corner = read_inner_corner(args.def_path)
    print(f"ir_map: inner corner of the L at ({corner[0]:.2f}, {corner[1]:.2f}) in {args.def_path}")

    # Judge the worst scaled drop at a cell pin of each rail
    failures = 0
    worst_mv = {}
    for net, points in rails.items():
        pins = [point for point in points if point[3]] or points
        worst = max(pins, key=lambda point: point[2])
        worst_mv[net] = worst[2] * 1e3
        verdict = "pass" if worst[2] * 1e3 <= args.limit_mv else "FAIL"
        failures += verdict == "FAIL"
        print(f"ir_map: {net} worst drop x{args.scale:g} {worst[2] * 1e3:.2f} mV at {worst[3] or 'grid'} "
              f"({worst[0]:.1f}, {worst[1]:.1f}) against {args.limit_mv:g} mV: {verdict}")

    # List the worst spots of each rail
    for net, points in rails.items():
        for rank, spot in enumerate(worst_spots(points, macro_buffers, corner, 20.0, 40.0, 5), 1):
            dx, dy = spot["from_corner"]
            units = ", ".join(f"{unit} ({cells})" for unit, cells in spot["units"]) or "no named cells"
            hot = "hot" if spot["drop"] * 1e3 > args.spot_mv else "below the hot-spot level"
            print(f"ir_map: {net} spot {rank} {spot['drop'] * 1e3:.2f} mV at ({spot['x']:.0f}, {spot['y']:.0f}), "
                  f"{dx:+.0f}, {dy:+.0f} um from the inner corner, {hot}; within 40 um: {units}; "
                  f"{spot['clock_buffers']} clock buffers, {spot['macro_clock_buffers']} of them driving SRAM clocks")
            failures += spot["drop"] * 1e3 > args.spot_mv

    # Draw both rails side by side, north up, coloured against the limit
    x_max = max(point[0] for points in rails.values() for point in points)
    y_max = max(point[1] for points in rails.values() for point in points)
    width = int(x_max / args.pixel_um) + 1
    height = int(y_max / args.pixel_um) + 1
    gap = 8
    footer = 70
    total_width = 2 * width + gap
    pixels = [[(255, 255, 255)] * total_width for _ in range(height + footer)]
    for panel, points in enumerate(rails.values()):
        worst = {}
        for x, y, drop, _ in points:
            key = (int(x / args.pixel_um), int(y / args.pixel_um))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in worst.items():
            pixels[height - 1 - row][panel * (width + gap) + column] = colour(drop * 1e3 / args.limit_mv)

    # Label each panel with its rail and worst drop
    for panel, net in enumerate(rails):
        draw_text(pixels, panel * (width + gap) + 4, height + 4, f"{net} {worst_mv[net]:.2f} mV")

    # Draw the scale from 0 to the limit
    bar_left, bar_right, bar_top = 20, total_width - 120, height + 28
    for column in range(bar_left, bar_right + 1):
        rgb = colour((column - bar_left) / (bar_right - bar_left))
        for row in range(bar_top, bar_top + 12):
            pixels[row][column] = rgb
    for tick in range(5):
        column = bar_left + tick * (bar_right - bar_left) // 4
        for row in range(bar_top + 12, bar_top + 17):
            pixels[row][column] = (0, 0, 0)
        label = f"{args.limit_mv * tick / 4:g}"
        draw_text(pixels, column - len(label) * 6, bar_top + 19, label)
    draw_text(pixels, bar_right + 36, bar_top, "mV")
    draw_text(pixels, bar_right + 36, bar_top + 19, f"x{args.scale:g}")
    write_png(args.png, total_width, height + footer, pixels)
    print(f"ir_map: wrote {args.png} ({total_width} x {height + footer} pixels, VDD left, VSS right, "
          f"scale 0 to {args.limit_mv:g} mV)")

    if failures:
        print("ir_map: FAIL")
        return 1
    print("ir_map: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
