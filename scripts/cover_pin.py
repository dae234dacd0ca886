#!/usr/bin/env python3
"""Abstract with one pin under an obstruction."""

import argparse
import re
import sys

from check_chip_trial import polygon_rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to copy")
    parser.add_argument("--pin", required=True, help="pin to cover")
    parser.add_argument("--margin", type=float, default=0.0, help="cover beyond the pin, um")
    parser.add_argument("--out", required=True, help="copy with the pin covered")
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    name = re.escape(arguments.pin)
    pin = re.search(rf"^\s*PIN {name}\n(.*?)^\s*END {name}\n", text, re.S | re.M)
    if not pin:
        sys.exit(f"cover_pin: FAIL, no pin {arguments.pin} in {arguments.lef}")
    shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;", pin.group(1))
    if not shapes:
        sys.exit(f"cover_pin: FAIL, pin {arguments.pin} has no rectangle")
    obstruction = re.search(r"^(\s*)OBS\n", text, re.M)
    if not obstruction:
        sys.exit(f"cover_pin: FAIL, no OBS section in {arguments.lef}")

    # Outline of the L
    polygon = re.search(r"LAYER OVERLAP ;\s*POLYGON ([-\d. ]+) ;", text[obstruction.end():])
    if not polygon:
        sys.exit(f"cover_pin: FAIL, no OVERLAP polygon in {arguments.lef}")
    values = [float(value) for value in polygon.group(1).split()]
    outline = polygon_rectangles(list(zip(values[0::2], values[1::2])))

    # Cover each shape of the pin and its opening, within the L
    indent = obstruction.group(1)
    cover = ""
    for layer, box in shapes:
        x0, y0, x1, y1 = (float(value) for value in box.split())
        grown = (x0 - arguments.margin, y0 - arguments.margin, x1 + arguments.margin, y1 + arguments.margin)
        for part in outline:
            clipped = (max(grown[0], part[0]), max(grown[1], part[1]), min(grown[2], part[2]), min(grown[3], part[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                corners = " ".join(f"{value:g}" for value in clipped)
                cover += f"{indent}  LAYER {layer} ;\n{indent}    RECT  {corners} ;\n"
                print(f"cover_pin: {arguments.pin} covered on {layer} from ({clipped[0]:g}, {clipped[1]:g})"
                      f" to ({clipped[2]:g}, {clipped[3]:g})")
    header = f"# copy of {arguments.lef} with pin {arguments.pin} covered, written by scripts/cover_pin.py\n"
    with open(arguments.out, "w") as stream:
        stream.write(header + text[:obstruction.end()] + cover + text[obstruction.end():])


if __name__ == "__main__":
    main()
