#!/usr/bin/env python3
"""Abstract against the L, the notch, the pin order and the feed points."""

import argparse
import csv
import re
import sys
import tomllib

DBU = 1000
EDGE_TOLERANCE = 5


def to_dbu(text):
    return round(float(text) * DBU)


def read_layout(def_path):
    """Die box, the blockage that every routing layer carries at the northeast corner, and the
    signal pins' shapes as (layer, box), in DBU."""
    die, scale, layer_boxes, pins = None, 1.0, {}, {}
    pin_text, seen = [], set()
    with open(def_path) as stream:
        section = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = DBU / float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(round(float(value) * scale) for value in re.findall(r"-?\d+", line)[:4])
            elif line.startswith(("PINS ", "BLOCKAGES ")):
                section = line.split()[0]
            elif line.startswith(("END PINS", "END BLOCKAGES")):
                seen.add(section)
                section = None
                if seen == {"PINS", "BLOCKAGES"}:
                    break
            elif section == "PINS":
                pin_text.append(line)
            elif section == "BLOCKAGES":
                found = re.match(r"\s*- LAYER (\S+) .*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if found:
                    layer_boxes.setdefault(found.group(1), set()).add(
                        tuple(round(float(value) * scale) for value in found.groups()[1:]))
    if die is None or not layer_boxes or "PINS" not in seen:
        sys.exit(f"check_abstract: FAIL, no die area, layer blockages or pins in {def_path}")
    notches = [box for box in set.intersection(*layer_boxes.values()) if box[2:] == die[2:]]
    if len(notches) != 1:
        sys.exit(f"check_abstract: FAIL, no single notch blockage in {def_path}")

    # Move each port's shapes to the port's place
    number = r"(-?[\d.]+)"
    for statement in " ".join(" ".join(pin_text).split()).split(";"):
        found = re.match(r"\s*- (\S+) ", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if not found or "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        name, shapes = found.group(1), []
        for port in statement.split("+ PORT"):
            rects = re.findall(rf"\+ LAYER (\S+)[^(]*\( {number} {number} \) \( {number} {number} \)", port)
            place = re.search(rf"\+ (?:FIXED|PLACED|COVER) \( {number} {number} \) (\S+)", port)
            if rects and not place:
                sys.exit(f"check_abstract: FAIL, pin {name} has a shape without a place in {def_path}")
            if not rects:
                continue
            if place.group(3) != "N":
                sys.exit(f"check_abstract: FAIL, pin {name} is turned {place.group(3)} in {def_path}")
            x, y = (round(float(value) * scale) for value in place.groups()[:2])
            for layer, *corners in rects:
                x_low, y_low, x_high, y_high = (round(float(value) * scale) for value in corners)
                shapes.append((layer, (x + x_low, y + y_low, x + x_high, y + y_high)))
        pins[name] = shapes
    return die, notches[0], pins


def edge_gap(edge, box, die, notch):
    """Distance from a box to an edge of the L, and the box between them, or None off that edge."""
    if edge == "west" and die[1] <= box[1] and box[3] <= die[3]:
        return box[0] - die[0], (die[0], box[1], box[0], box[3])
    if edge == "south" and die[0] <= box[0] and box[2] <= die[2]:
        return box[1] - die[1], (box[0], die[1], box[2], box[1])
    if edge == "notch south edge" and notch[0] <= box[0] and box[2] <= die[2]:
        return notch[1] - box[3], (box[0], box[3], box[2], notch[1])
    if edge == "notch west edge" and notch[1] <= box[1] and box[3] <= die[3]:
        return notch[0] - box[2], (box[2], box[1], notch[0], box[3])
    return None, None


def read_macro(lef_path):
    """SIZE, pins (use and shapes) and obstructions of the LEF's macros."""
    with open(lef_path) as stream:
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", stream.read()))
    macro = {"size": None, "pins": {}, "obstructions": [], "macros": 0}
    section, pin, layer, index = None, None, None, 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ";"
        if token == "END":
            if section in ("port", "obs"):
                section = "pin" if section == "port" else None
                index += 1
            else:
                if section == "pin" and following == pin:
                    section = None
                index += 1 if following == ";" else 2
            continue
        if token == "MACRO":
            macro["macros"] += 1
            index += 2
            continue
        if token == "PIN" and section is None:
            section, pin = "pin", following
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            index += 2
            continue
        if token == "PORT" and section == "pin":
            section, layer = "port", None
            index += 1
            continue
        if token == "OBS" and section is None:
            section, layer = "obs", None
            index += 1
            continue

        # Any other statement runs to its semicolon
        end = tokens.index(";", index) if ";" in tokens[index:] else len(tokens)
        words = tokens[index:end]
        index = end + 1
        if words[0] == "SIZE" and section is None:
            macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section in ("port", "obs"):
            numbers = words[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            points = [(to_dbu(x), to_dbu(y)) for x, y in zip(numbers[0::2], numbers[1::2])]
            if words[0] == "RECT":
                (x_low, y_low), (x_high, y_high) = points
                points = [(x_low, y_low), (x_high, y_low), (x_high, y_high), (x_low, y_high)]
            if section == "port":
                macro["pins"][pin]["shapes"].append((layer, points))
            else:
                macro["obstructions"].append((layer, points))
    return macro


def clipped_area(points, box):
    """Area of a polygon inside a box, by clipping it to each side of the box."""
    x_low, y_low, x_high, y_high = box
    sides = [
        (lambda p: p[0] >= x_low, lambda a, b: (x_low, a[1] + (b[1] - a[1]) * (x_low - a[0]) / (b[0] - a[0]))),
        (lambda p: p[0] <= x_high, lambda a, b: (x_high, a[1] + (b[1] - a[1]) * (x_high - a[0]) / (b[0] - a[0]))),
        (lambda p: p[1] >= y_low, lambda a, b: (a[0] + (b[0] - a[0]) * (y_low - a[1]) / (b[1] - a[1]), y_low)),
        (lambda p: p[1] <= y_high, lambda a, b: (a[0] + (b[0] - a[0]) * (y_high - a[1]) / (b[1] - a[1]), y_high)),
    ]
    for inside, cross in sides:
        result = []
        for index, current in enumerate(points):
            previous = points[index - 1]
            if inside(current):
                if not inside(previous):
                    result.append(cross(previous, current))
                result.append(current)
            elif inside(previous):
                result.append(cross(previous, current))
        points = result
        if not points:
            return 0.0
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def polygon_area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def union_area(boxes, limit):
    """Area of a union of boxes, each clipped to a limit box."""
    boxes = [(max(b[0], limit[0]), max(b[1], limit[1]), min(b[2], limit[2]), min(b[3], limit[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({value for b in boxes for value in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def bounds(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def where(box):
    """A box in microns, for messages."""
    low = ", ".join(f"{value / DBU:g}" for value in box[:2])
    high = ", ".join(f"{value / DBU:g}" for value in box[2:])
    return f"({low}) to ({high}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die and the notch")
    parser.add_argument("--pins", required=True, help="pin order, as make pin-order writes it")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the feed points")
    parser.add_argument("--chip-layers", nargs="+", default=["TopVia2", "TopMetal2"])
    parser.add_argument("--obstructed", nargs="+",
                        default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
    args = parser.parse_args()
    findings = []

    # Read the layout's outline and pins, the abstract and the hand-off lists
    die, notch, layout_pins = read_layout(args.def_path)
    macro = read_macro(args.lef)
    with open(args.pins) as stream:
        order = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    outline = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]),
               (notch[0], die[3]), (die[0], die[3])]
    l_area = polygon_area(outline)
    shape_count = sum(len(pin["shapes"]) for pin in macro["pins"].values()) + len(macro["obstructions"])
    print(f"check_abstract: {args.lef}: {len(macro['pins'])} pins and {shape_count} shapes", flush=True)

    # Judge the size and the outline
    if macro["macros"] != 1:
        findings.append(f"{macro['macros']} macros, not one")
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        findings.append("SIZE is not the die's bounding box")
    overlaps = [points for layer, points in macro["obstructions"] if layer == "OVERLAP"]
    if len(overlaps) != 1 or set(overlaps[0]) != set(outline) or len(overlaps[0]) != len(outline):
        findings.append("the OVERLAP outline is not the L")

    # Judge every shape against the notch, the die and the chip's layers
    shapes = [(f"pin {name}", layer, points) for name, pin in macro["pins"].items()
              for layer, points in pin["shapes"]]
    shapes += [("obstruction", layer, points) for layer, points in macro["obstructions"] if layer != "OVERLAP"]
    for owner, layer, points in shapes:
        if layer in args.chip_layers:
            findings.append(f"{owner} has a shape on {layer}, which belongs to the chip")
        if clipped_area(points, notch) > 0:
            findings.append(f"{owner} has a shape on {layer} inside the notch at {where(bounds(points))}")
        if clipped_area(points, die) < polygon_area(points):
            findings.append(f"{owner} has a shape on {layer} outside the die at {where(bounds(points))}")

    # Judge the obstructions: over the L on the signal and grid layers
    for layer in args.obstructed:
        boxes = [bounds(points) for obstruction_layer, points in macro["obstructions"]
                 if obstruction_layer == layer and len(points) == 4]
        covered = union_area(boxes, (die[0], die[1], notch[0], die[3])) + \
            union_area(boxes, (notch[0], die[1], die[2], notch[1]))
        if covered < 0.99 * l_area:
            findings.append(f"obstructions cover {100 * covered / l_area:.1f}% of the L on {layer}")

    # Judge each signal pin against the pin order
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {row["pin"] for row in order}
    for name in sorted(set(signal_pins) - listed):
        findings.append(f"pin {name} is not in {args.pins}")
    for row in order:
        name, edge, layer = row["pin"], row["edge"], row["layer"]
        x, y = to_dbu(row["x_um"]), to_dbu(row["y_um"])
        if name not in signal_pins:
            findings.append(f"pin {name} of {args.pins} is missing")
            continue
        boxes = [bounds(points) for shape_layer, points in signal_pins[name]["shapes"] if shape_layer == layer]
        boxes = [b for b in boxes if b[0] <= x <= b[2] and b[1] <= y <= b[3]]
        if not boxes:
            findings.append(f"pin {name} has no shape on {layer} at ({row['x_um']}, {row['y_um']})")
            continue
        box = boxes[0]
        reach, gap = edge_gap(edge, box, die, notch)
        if reach is None or reach < 0:
            findings.append(f"pin {name} is not on the {edge}")
        elif reach > EDGE_TOLERANCE:
            findings.append(f"pin {name} ends {reach / DBU:g} um short of the {edge} in the abstract")
        for obstruction_layer, points in macro["obstructions"]:
            if obstruction_layer == layer and clipped_area(points, box) > 0:
                findings.append(f"pin {name} lies under an obstruction on {layer}")
                break
        for obstruction_layer, points in macro["obstructions"]:
            if gap and obstruction_layer == layer and clipped_area(points, gap) > 0:
                findings.append(f"an obstruction on {layer} at {where(bounds(points))} closes pin {name}'s hole "
                                f"to the {edge}")
                break

        # Judge the same pin in the layout
        layout_boxes = [shape_box for shape_layer, shape_box in layout_pins.get(name, []) if shape_layer == layer]
        if not layout_boxes:
            findings.append(f"pin {name} has no shape on {layer} in the layout")
            continue
        reaches = [edge_gap(edge, shape_box, die, notch)[0] for shape_box in layout_boxes]
        reaches = [value for value in reaches if value is not None and value >= 0]
        if not reaches:
            findings.append(f"pin {name} is not on the {edge} in the layout")
        elif min(reaches) > EDGE_TOLERANCE:
            findings.append(f"pin {name} ends {min(reaches) / DBU:g} um short of the {edge} in the layout")

    # Judge the supply pins: on their straps at the feed points and nowhere else
    for net, feeds in sources.items():
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            findings.append(f"supply pin {net} is missing")
            continue
        boxes = [(layer, bounds(points)) for layer, points in pin["shapes"]]
        for layer, x_um, y_um in feeds:
            x, y = to_dbu(x_um), to_dbu(y_um)
            if not any(shape_layer == layer and b[0] <= x <= b[2] and b[1] <= y <= b[3] for shape_layer, b in boxes):
                findings.append(f"supply pin {net} has no shape on {layer} at the feed point ({x_um}, {y_um})")
        for layer, b in boxes:
            if not any(feed_layer == layer and b[0] <= to_dbu(x_um) <= b[2] and b[1] <= to_dbu(y_um) <= b[3]
                       for feed_layer, x_um, y_um in feeds):
                findings.append(f"supply pin {net} has a shape on {layer} at {where(b)} without a feed point")

    # Report
    for finding in findings[:40]:
        print(f"check_abstract: {finding}")
    if len(findings) > 40:
        print(f"check_abstract: and {len(findings) - 40} more")
    if findings:
        print(f"check_abstract: FAIL, {len(findings)} finding{'' if len(findings) == 1 else 's'}")
        return 1
    print(f"check_abstract: {len(order)} signal pins end on their edges in the layout and the abstract, "
          f"with holes open to them, {sum(len(f) for f in sources.values())} feed points, "
          "nothing in the notch or on the chip's layers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
