#!/usr/bin/env python3
"""Chip trial: crossings, feeds and TopMetal2 spacing."""

import argparse
import os
import re
import sys

# Kit rule TM2.bR, in um
WIDE_LINE = 5.0
WIDE_RUN = 50.0
WIDE_SPACE = 5.0


def fail(message):
    sys.exit(f"check_chip_trial: FAIL, {message}")


def statements(text):
    """Split LEF or DEF text into statements of tokens, at each semicolon."""
    text = re.sub(r"#.*", "", text)
    return [statement.split() for statement in text.replace(";", " ; ").split(" ; ")]


def read_tech(path, dbu):
    """Layer order and types, default wire widths and via shapes of the technology LEF."""
    layers, types, widths, vias = [], {}, {}, {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0].upper()
        if key == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            layers.append(layer)
        elif key == "TYPE" and layer:
            types[layer] = words[1]
        elif key == "WIDTH" and layer and len(words) >= 2 and layer not in widths:
            widths[layer] = round(float(words[1]) * dbu)
        elif key == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif key == "VIARULE":
            via = layer = None
        elif via and key == "LAYER":
            via_layer = words[1]
        elif via and key == "RECT":
            box = tuple(round(float(value) * dbu) for value in words[1:5])
            vias[via].append((via_layer, box))
        elif key == "END" and len(words) == 2 and words[1] in (via, layer):
            via = layer = None
    if not layers or not vias:
        fail(f"no layers or vias read from {path}")
    return layers, types, widths, vias


def polygon_rectangles(points):
    """Cut a rectilinear polygon into rectangles on the grid of its own coordinates."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))

    def inside(x, y):
        crossings = 0
        for (x0, y0), (x1, y1) in edges:
            if x0 == x1 and x0 > x and min(y0, y1) < y < max(y0, y1):
                crossings += 1
        return crossings % 2 == 1

    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if inside((x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def read_abstract(path, dbu):
    """Block name, outline rectangles, obstructions by layer and pin shapes of the abstract,
    in its own frame."""
    tokens = re.sub(r"#.*", "", open(path).read()).replace(";", " ; ").split()
    name, outline, obstructions, pins = None, [], {}, {}
    pin = layer = None
    in_obstruction = False
    position = 0

    def numbers(start):
        end = tokens.index(";", start)
        return [round(float(value) * dbu) for value in tokens[start:end]], end

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            name = tokens[position + 1]
        elif word == "PIN":
            pin = tokens[position + 1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif word == "USE" and pin:
            pins[pin]["use"] = tokens[position + 1]
        elif word == "OBS":
            in_obstruction, pin = True, None
        elif word == "END" and tokens[position + 1] == pin:
            pin = None
        elif word == "END" and in_obstruction and tokens[position - 1] == ";":
            in_obstruction = False
        elif word == "LAYER" and (pin or in_obstruction) and tokens[position - 1] in (";", "PORT", "OBS"):
            layer = tokens[position + 1]
        elif word in ("RECT", "POLYGON") and (pin or in_obstruction):
            values, position = numbers(position + 1)
            if tokens[position - len(values) - 1] == "MASK":
                fail(f"masked shapes in {path} are not handled")
            if pin:
                if word == "POLYGON":
                    fail(f"polygon of pin {pin} in {path} is not handled")
                pins[pin]["shapes"].append((layer, tuple(values[:4])))
            elif layer == "OVERLAP" and word == "POLYGON":
                outline.extend(polygon_rectangles(list(zip(values[0::2], values[1::2]))))
            elif layer == "OVERLAP":
                outline.append(tuple(values[:4]))
            elif word == "POLYGON":
                fail(f"obstruction polygon on {layer} in {path} is not handled")
            else:
                obstructions.setdefault(layer, []).append(tuple(values[:4]))
        position += 1
    if name is None or not outline:
        fail(f"no block or OVERLAP outline in {path}")
    return name, outline, obstructions, pins


def read_cell_sizes(paths, dbu):
    """Width and height of each cell in the cell LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return sizes


def segment_shapes(layer, width, points):
    """Rectangles of a path of centre-line points, each with an optional extension."""
    shapes = []
    for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
        half = width // 2
        if x0 != x1 and y0 != y1:
            fail(f"diagonal wire on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
        if y0 == y1:
            left, right = sorted([(x0, extension0), (x1, extension1)])
            shapes.append((layer, (left[0] - left[1], y0 - half, right[0] + right[1], y0 + half)))
        else:
            low, high = sorted([(y0, extension0), (y1, extension1)])
            shapes.append((layer, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
    return shapes


def read_routes(path, widths, vias, section_name, special):
    """Each net's connections and wire and via shapes in one NETS section of a DEF."""
    text = open(path).read()
    found = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
    if not found:
        fail(f"no {section_name} section in {path}")
    nets = {}
    for words in statements(found.group(1)):
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed statement in {section_name}: {' '.join(words[:6])}")
        name = words[1]
        net = nets.setdefault(name, {"pins": [], "shapes": [], "routed": False})
        position = 2
        while position < len(words) and words[position] == "(":
            net["pins"].append((words[position + 1], words[position + 2]))
            position += 4
        layer = width = None
        points = []

        def close_path():
            if layer and len(points) > 1:
                net["shapes"].extend(segment_shapes(layer, width, points))

        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER"):
                close_path()
                layer, points, position = words[position + 2], [], position + 3
                net["routed"] = True
                if special:
                    width, position = int(words[position]), position + 1
                else:
                    width = widths[layer]
            elif word == "NEW":
                close_path()
                layer, points, position = words[position + 1], [], position + 2
                if special:
                    width, position = int(words[position]), position + 1
                else:
                    width = widths[layer]
            elif word == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK") and layer:
                if words[position + 1] in ("STYLE", "MASK"):
                    fail(f"wire style on net {name} is not handled")
                position += 3
            elif word == "+" and words[position + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "VOLTAGE"):
                close_path()
                layer, points = None, []
                position += 3
            elif word == "(" and layer:
                x_text, y_text = words[position + 1], words[position + 2]
                x = points[-1][0] if x_text == "*" else int(x_text)
                y = points[-1][1] if y_text == "*" else int(y_text)
                extension = 0 if special else width // 2
                if words[position + 3] != ")":
                    extension = int(words[position + 3])
                    position += 1
                points.append((x, y, extension))
                position += 4
            elif word == "RECT" and layer:
                dx0, dy0, dx1, dy1 = (int(value) for value in words[position + 2:position + 6])
                x, y = points[-1][:2]
                net["shapes"].append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
                position += 7
            elif word in ("MASK", "TAPER") and layer:
                position += 2 if word == "MASK" else 1
            elif word == "DO" and layer:
                fail(f"via array on net {name} is not handled")
            elif layer and word in vias:
                x, y = points[-1][:2]
                for via_layer, (x0, y0, x1, y1) in vias[word]:
                    net["shapes"].append((via_layer, (x + x0, y + y0, x + x1, y + y1)))
                net.setdefault("vias", []).append((word, x, y))
                position += 1
            else:
                fail(f"unparsed word {word!r} on net {name} in {section_name}")
        close_path()
    return nets


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(box, cutters):
    """Pieces of a box that none of the cutters cover."""
    pieces = [box]
    for cutter in cutters:
        remaining = []
        for piece in pieces:
            if not overlap(piece, cutter):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            cx0, cy0, cx1, cy1 = intersection(piece, cutter)
            if y0 < cy0:
                remaining.append((x0, y0, x1, cy0))
            if cy1 < y1:
                remaining.append((x0, cy1, x1, y1))
            if x0 < cx0:
                remaining.append((x0, cy0, cx0, cy1))
            if cx1 < x1:
                remaining.append((cx1, cy0, x1, cy1))
        pieces = remaining
    return pieces


def touch(a, b):
    return min(a[2], b[2]) >= max(a[0], b[0]) and min(a[3], b[3]) >= max(a[1], b[1])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed chip DEF")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--cells", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--bottom", default="Metal1", help="lowest layer kept off the block")
    parser.add_argument("--top", default="TopMetal1", help="highest layer kept off the block")
    parser.add_argument("--stripe-layer", default="TopMetal2", help="layer of the chip's stripes")
    arguments = parser.parse_args()

    for path in [arguments.layout, arguments.abstract, arguments.tech] + arguments.cells:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(arguments.layout).read(), re.M)
    if not units:
        fail(f"no units in {arguments.layout}")
    dbu = int(units.group(1))
    layers, types, widths, vias = read_tech(arguments.tech, dbu)
    for name in (arguments.bottom, arguments.top, arguments.stripe_layer):
        if name not in layers:
            fail(f"layer {name} is not in {arguments.tech}")
    kept_off = layers[layers.index(arguments.bottom):layers.index(arguments.top) + 1]
    feed_layer = arguments.top
    block_name, outline, obstructions, pins = read_abstract(arguments.abstract, dbu)
    sizes = read_cell_sizes(arguments.cells, dbu)
    nets = read_routes(arguments.layout, widths, vias, "NETS", False)
    rails = read_routes(arguments.layout, widths, vias, "SPECIALNETS", True)

    # Place the block's outline and pins
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", open(arguments.layout).read(), re.S | re.M)
    if not components:
        fail(f"no COMPONENTS in {arguments.layout}")
    instance, cells = None, []
    for words in statements(components.group(1)):
        if not words:
            continue
        found = re.match(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not found:
            fail(f"unparsed component: {' '.join(words[:8])}")
        name, master, x, y, orient = found.groups()
        if master == block_name:
            if instance or orient != "N":
                fail(f"expected one unturned instance of {block_name}, found {name} in {orient}")
            instance, origin = name, (int(x), int(y))
        elif master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name, (int(x), int(y), int(x) + width, int(y) + height)))
        else:
            fail(f"no size for {master} of {name}")
    if instance is None:
        fail(f"no instance of {block_name} in {arguments.layout}")

    def moved(box):
        return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])

    outline = [moved(box) for box in outline]
    obstructions = {layer: [moved(box) for box in boxes] for layer, boxes in obstructions.items()}
    pin_shapes = {name: [(layer, moved(box)) for layer, box in pin["shapes"]] for name, pin in pins.items()}
    print(f"check_chip_trial: {instance} of {block_name} at ({origin[0] / dbu:.2f}, {origin[1] / dbu:.2f}),"
          f" outline of {len(outline)} rectangles, {len(pins)} pins")

    # Every signal pin on a routed net
    signal_pins = {name for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    connected = {pin for net in nets.values() if net["routed"] for part, pin in net["pins"] if part == instance}
    missing = sorted(signal_pins - connected)
    print(f"check_chip_trial: {len(signal_pins) - len(missing)} of {len(signal_pins)} signal pins on routed nets")

    # Cells outside the L
    inside_cells = [name for name, box in cells if any(overlap(box, part) for part in outline)]
    print(f"check_chip_trial: {len(cells)} cells, {len(inside_cells)} over the block")

    # Chip wires and vias over the L, other than on their own pins, and on the block's obstructions
    crossings = []
    shorted = []
    for net_name, net in list(nets.items()) + list(rails.items()):
        own = [shape for part, pin in net["pins"] if part in (instance, "*") for shape in pin_shapes.get(pin, [])]
        for layer, box in net["shapes"]:
            if layer not in kept_off:
                continue
            landing = [pin_box for pin_layer, pin_box in own if pin_layer == layer]
            if types.get(layer) == "CUT":
                index = layers.index(layer)
                landing = [pin_box for pin_layer, pin_box in own if pin_layer in layers[index - 1:index + 2]]
            pieces = [piece for part in outline if overlap(box, part)
                      for piece in subtract(intersection(box, part), landing)]
            if pieces:
                crossings.append((net_name, layer, box))
            if any(overlap(box, obstruction) for obstruction in obstructions.get(layer, [])):
                shorted.append((net_name, layer, box))
    print(f"check_chip_trial: {len(crossings)} chip shapes on {arguments.bottom} to {arguments.top}"
          f" over the block, off their own pins")
    for net_name, layer, box in crossings[:10]:
        print(f"check_chip_trial:   {net_name} on {layer} at"
              f" ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) ({box[2] / dbu:.3f}, {box[3] / dbu:.3f})")
    print(f"check_chip_trial: {len(shorted)} chip shapes on the block's obstructions")
    for net_name, layer, box in shorted[:10]:
        print(f"check_chip_trial:   {net_name} on {layer} obstruction at"
              f" ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) ({box[2] / dbu:.3f}, {box[3] / dbu:.3f})")

    # Feed squares with a via to a stripe of their own rail
    stripe_layer = arguments.stripe_layer
    unfed, squares = [], 0
    for rail_name, rail in rails.items():
        stripes = [box for layer, box in rail["shapes"] if layer == stripe_layer]
        for part, pin in rail["pins"]:
            if part not in (instance, "*"):
                continue
            for layer, square in pin_shapes.get(pin, []):
                if layer != feed_layer:
                    continue
                squares += 1
                fed = False
                for via_name, x, y in rail.get("vias", []):
                    shapes = {via_layer: (x + box[0], y + box[1], x + box[2], y + box[3])
                              for via_layer, box in vias[via_name]}
                    if feed_layer in shapes and stripe_layer in shapes and contains(square, shapes[feed_layer]) \
                            and any(contains(stripe, shapes[stripe_layer]) for stripe in stripes):
                        fed = True
                        break
                if not fed:
                    unfed.append((rail_name, square))
    listed = {pin for rail in rails.values() for part, pin in rail["pins"] if part in (instance, "*")}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and name not in listed:
            fail(f"supply pin {name} of {instance} is on no special net")
    print(f"check_chip_trial: {squares - len(unfed)} of {squares} feed squares with a via to a stripe"
          f" of their own rail")
    for rail_name, square in unfed:
        print(f"check_chip_trial:   {rail_name} square at ({square[0] / dbu:.2f}, {square[1] / dbu:.2f}) not fed")

    # Rails apart on every layer
    shorts = 0
    names = sorted(rails)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            for layer, box in rails[names[first]]["shapes"]:
                shorts += sum(1 for other_layer, other in rails[names[second]]["shapes"]
                              if other_layer == layer and overlap(box, other))
    print(f"check_chip_trial: {shorts} overlaps between rails")

    # Wide TopMetal2 lines side by side
    lines = [(net_name, box) for net_name, net in list(rails.items()) + list(nets.items())
             for layer, box in net["shapes"] if layer == stripe_layer]
    lines = [(net_name, box) for net_name, box in lines
             if not any(other_name == net_name and other != box and contains(other, box)
                        for other_name, other in lines)]
    wide = WIDE_LINE * dbu
    too_close, least = [], None
    for first in range(len(lines)):
        for second in range(first + 1, len(lines)):
            a, b = lines[first][1], lines[second][1]
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= wide:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > 0 and gap_y < 0:
                run, space = -gap_y, gap_x
            elif gap_y > 0 and gap_x < 0:
                run, space = -gap_x, gap_y
            else:
                continue
            if run <= WIDE_RUN * dbu:
                continue
            least = space if least is None else min(least, space)
            if space < WIDE_SPACE * dbu:
                too_close.append((lines[first][0], lines[second][0], a, b, space))
    least_text = "none" if least is None else f"{least / dbu:.2f} um"
    print(f"check_chip_trial: {len(lines)} {stripe_layer} lines, least space between wide lines"
          f" side by side over {WIDE_RUN:.0f} um: {least_text}, {len(too_close)} under {WIDE_SPACE:.0f} um")

    failures = []
    if missing:
        failures.append(f"{len(missing)} signal pins unrouted ({', '.join(missing[:5])})")
    if inside_cells:
        failures.append(f"{len(inside_cells)} cells over the block")
    if crossings:
        failures.append(f"{len(crossings)} shapes over the block")
    if shorted:
        failures.append(f"{len(shorted)} shapes on the block's obstructions")
    if unfed or not squares:
        failures.append(f"{len(unfed)} of {squares} feed squares unfed")
    if shorts:
        failures.append(f"{shorts} rail overlaps")
    if too_close:
        failures.append(f"{len(too_close)} wide {stripe_layer} pairs under {WIDE_SPACE:.0f} um")
    if failures:
        fail("; ".join(failures))
    print("check_chip_trial: PASS")


if __name__ == "__main__":
    main()
