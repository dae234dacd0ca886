#!/usr/bin/env python3
"""Abstract of the L-shaped block, from the layout tool's whole-die abstract."""

import argparse
import re
import sys
import tomllib

DBU = 1000


def to_dbu(text):
    return round(float(text) * DBU)


def to_um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def read_die_and_notch(def_path):
    """Die box and the notch, the blockage that every routing layer carries, in DBU."""
    die = None
    layer_boxes = {}
    scale = 1.0
    with open(def_path) as stream:
        in_blockages = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = DBU / float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [round(float(value) * scale) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                found = re.match(r"\s*- LAYER (\S+) .*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if found:
                    box = tuple(round(float(value) * scale) for value in found.groups()[1:])
                    layer_boxes.setdefault(found.group(1), set()).add(box)
    if die is None or not layer_boxes:
        sys.exit(f"abstract_lef: no die area or no layer blockages in {def_path}")
    common = set.intersection(*layer_boxes.values())
    notches = [box for box in common if box[2] == die[2] and box[3] == die[3]]
    if len(notches) != 1:
        sys.exit(f"abstract_lef: expected one blockage on every layer at the northeast corner, found {len(notches)}")
    return die, notches[0]


def read_tech_pitches(tech_path):
    """Routing pitch of each layer of the technology LEF, in DBU."""
    pitches = {}
    layer = None
    with open(tech_path) as stream:
        for line in stream:
            start = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if start:
                layer = start.group(1)
            elif layer and re.match(r"^\s*PITCH\s", line):
                pitches[layer] = to_dbu(line.split()[1])
            elif layer and re.match(rf"^END\s+{re.escape(layer)}\b", line):
                layer = None
    return pitches


def split_macro(lines):
    """Header lines, the macro's own statements, its pin blocks and the lines after it."""
    start = next(index for index, line in enumerate(lines) if line.startswith("MACRO "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END ") and index > start
               and line.split()[1] == lines[start].split()[1])
    statements, pins, index = [], [], start + 1
    while index < end:
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            close = next(i for i in range(index, end) if lines[i].split() == ["END", words[1]])
            pins.append((words[1], lines[index:close + 1]))
            index = close + 1
        elif words[:1] == ["OBS"]:
            index = next(i for i in range(index, end) if lines[i].split() == ["END"]) + 1
        else:
            statements.append(lines[index])
            index += 1
    return lines[:start], lines[start], statements, pins, lines[end:]


def pin_shapes(block):
    """Layer and box of every RECT in a pin block, in DBU."""
    shapes, layer = [], None
    for line in block:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            numbers = [word for word in words[1:] if word != "MASK"]
            if words[1:2] == ["MASK"]:
                numbers = numbers[1:]
            shapes.append((layer, tuple(to_dbu(value) for value in numbers[:4])))
        elif words[:1] == ["POLYGON"]:
            sys.exit("abstract_lef: a pin polygon is not handled")
    return shapes


def region_minus_holes(die, notch, holes):
    """Rectangles covering the L without the holes, merged along x."""
    x_low, y_low, x_high, y_high = die
    cuts = {x_low, notch[0], x_high}
    for hole in holes:
        cuts.update(min(max(value, x_low), x_high) for value in (hole[0], hole[2]))
    cuts = sorted(cuts)
    strips = []
    for left, right in zip(cuts, cuts[1:]):
        top = y_high if right <= notch[0] else notch[1]
        spans = [(y_low, top)]
        for hole in holes:
            if hole[0] <= left and hole[2] >= right:
                next_spans = []
                for low, high in spans:
                    if hole[3] <= low or hole[1] >= high:
                        next_spans.append((low, high))
                        continue
                    if hole[1] > low:
                        next_spans.append((low, hole[1]))
                    if hole[3] < high:
                        next_spans.append((hole[3], high))
                spans = next_spans
        strips.append((left, right, tuple(spans)))
    rects = []
    index = 0
    while index < len(strips):
        left, right, spans = strips[index]
        while index + 1 < len(strips) and strips[index + 1][2] == spans:
            index += 1
            right = strips[index][1]
        rects.extend((left, low, right, high) for low, high in spans)
        index += 1
    return rects


def facing_edge(box, die, notch):
    """Axis and position of the L's edge nearest a pin, among the edges that run past it."""
    x_low, y_low, x_high, y_high = box
    edges = [
        ("x", die[0], x_low - die[0], die[1] <= y_low and y_high <= die[3]),
        ("y", die[1], y_low - die[1], die[0] <= x_low and x_high <= die[2]),
        ("x", die[2], die[2] - x_high, die[1] <= y_low and y_high <= notch[1]),
        ("y", notch[1], notch[1] - y_high, notch[0] <= x_low and x_high <= die[2]),
        ("x", notch[0], notch[0] - x_high, notch[1] <= y_low and y_high <= die[3]),
        ("y", die[3], die[3] - y_high, die[0] <= x_low and x_high <= notch[0]),
    ]
    beside = [edge for edge in edges if edge[3]]
    if not beside:
        return None
    axis, position, _, _ = min(beside, key=lambda edge: abs(edge[2]))
    return axis, position


def reach_to_edge(box, edge, clearance=0):
    """A pin's box drawn out to its edge, and widened along the edge by a clearance."""
    x_low, y_low, x_high, y_high = box
    axis, position = edge
    if axis == "x":
        return (min(x_low, position), y_low - clearance, max(x_high, position), y_high + clearance)
    return (x_low - clearance, min(y_low, position), x_high + clearance, max(y_high, position))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="whole-die abstract that the layout tool wrote")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die and the notch")
    parser.add_argument("--tech", required=True, help="technology LEF, for the pitches")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the feed points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chip-layers", nargs="+", default=["TopMetal2"], help="layers left to the chip")
    args = parser.parse_args()

    # Read the die, the notch, the pitches and the feed points
    die, notch = read_die_and_notch(args.def_path)
    pitches = read_tech_pitches(args.tech)
    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    print(f"abstract_lef: die {to_um(die[2])} x {to_um(die[3])} um, notch from "
          f"({to_um(notch[0])}, {to_um(notch[1])})", flush=True)

    # Split the abstract into pins and the rest
    with open(args.lef) as stream:
        lines = stream.read().splitlines()
    header, macro_line, statements, pins, tail = split_macro(lines)
    obstruction_layers = []
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words == ["OBS"]:
            in_obstruction = True
        elif words == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"] and words[1] not in obstruction_layers:
            obstruction_layers.append(words[1])
    kept_layers = [layer for layer in obstruction_layers if layer not in args.chip_layers]
    size = next(line for line in statements if line.split()[:1] == ["SIZE"]).split()
    if (to_dbu(size[1]), to_dbu(size[3])) != (die[2] - die[0], die[3] - die[1]):
        sys.exit(f"abstract_lef: SIZE {size[1]} BY {size[3]} is not the die")
    print(f"abstract_lef: {len(pins)} pins, obstructions on {' '.join(obstruction_layers)}", flush=True)

    # Cut a hole for every signal pin on its own layer, open to the edge that the pin faces
    holes = {layer: [] for layer in kept_layers}
    reaches = []
    signal_blocks = []
    supply_blocks = {}
    for name, block in pins:
        use = next((line.split()[1] for line in block if line.split()[:1] == ["USE"]), "SIGNAL")
        if use in ("POWER", "GROUND"):
            supply_blocks[name] = (use, pin_shapes(block))
            continue
        signal_blocks.append(block)
        for layer, box in pin_shapes(block):
            if layer not in holes:
                sys.exit(f"abstract_lef: pin {name} is on {layer}, which has no obstruction")
            edge = facing_edge(box, die, notch)
            if edge is None:
                sys.exit(f"abstract_lef: pin {name} faces no edge of the L")
            holes[layer].append(reach_to_edge(box, edge, pitches[layer]))
            reaches.append((name, layer, reach_to_edge(box, edge)))

    # Put each supply pin on its strap at the feed points
    supply_lines = []
    for net, (use, shapes) in supply_blocks.items():
        if net not in sources:
            sys.exit(f"abstract_lef: supply pin {net} has no feed points in {args.config}")
        supply_lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, x_um, y_um in sources[net]:
            x, y = to_dbu(x_um), to_dbu(y_um)
            straps = [box for strap_layer, box in shapes if strap_layer == layer
                      and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not straps:
                sys.exit(f"abstract_lef: feed point {net} ({x_um}, {y_um}) on {layer} is on no strap")
            strap = straps[0]
            half = (strap[2] - strap[0]) // 2
            box = (strap[0], max(strap[1], y - half), strap[2], min(strap[3], y + half))
            supply_lines += [f"      LAYER {layer} ;",
                             f"        RECT  {to_um(box[0])} {to_um(box[1])} {to_um(box[2])} {to_um(box[3])} ;"]
            holes.setdefault(layer, []).append(box)
            print(f"abstract_lef: {net} pin at ({x_um}, {y_um}) on {layer}", flush=True)
        supply_lines += ["    END", f"  END {net}"]

    # Draw the outline as the L and obstruct the L alone
    outline = [die[0], die[1], die[2], die[1], die[2], notch[1], notch[0], notch[1], notch[0], die[3], die[0], die[3]]
    obstruction_lines = ["  OBS", "    LAYER OVERLAP ;",
                         "      POLYGON " + " ".join(to_um(value) for value in outline) + " ;"]
    for layer in kept_layers:
        rects = region_minus_holes(die, notch, holes[layer])
        for name, pin_layer, reach in reaches:
            if pin_layer == layer and any(overlaps(rect, reach) for rect in rects):
                sys.exit(f"abstract_lef: the {layer} obstruction lies between pin {name} and its edge")
        obstruction_lines.append(f"    LAYER {layer} ;")
        obstruction_lines += [f"      RECT  {' '.join(to_um(value) for value in rect)} ;" for rect in rects]
        print(f"abstract_lef: {layer} obstruction in {len(rects)} rectangles around {len(holes[layer])} pins",
              flush=True)
    obstruction_lines.append("  END")

    # Write the abstract with a first line that names its generator
    body = [line for line in header if not line.startswith("#")]
    with open(args.out, "w") as stream:
        stream.write("# generated by scripts/abstract_lef.py from the last layout\n")
        for line in body + [macro_line] + statements:
            stream.write(line + "\n")
        for block in signal_blocks:
            stream.write("\n".join(block) + "\n")
        stream.write("\n".join(supply_lines + obstruction_lines + tail) + "\n")
    print(f"abstract_lef: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
