#!/usr/bin/env python3
"""Floorplan and scan check of a placed chest."""

import argparse
import os
import re
import sys
import tomllib

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
CHANNEL_UM = 80.0
CHAIN_COUNT = 8
ASYNCHRONOUS_INPUTS = {"rst_n", "s_axi_aresetn"}
PIN_EDGE_UM = 0.005
OUTLINE_UM = 0.005
ROW_HEIGHT_UM = 3.78
NOTCH_PIN_REACH_UM = 100.0
MACRO_COUNT = 13
SPARE_CELLS = {
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "mux": ("sg13g2_mux2_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "aoi": ("sg13g2_a21oi_1", 1),
    "buf": ("sg13g2_buf_4", 1),
    "flop": ("sg13g2_sdfrbpq_1", 2),
}
SPARE_TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
SPARE_FLOP_LOW = ("D", "SCD", "SCE", "RESET_B")
SPARE_AXI_GROUPS = 2
SPARE_TIE_FANOUT = 8
SPARE_SPREAD_UM = 40.0
SPARE_BESIDE_UM = 30.0
SIDES = [
    ("west", re.compile(r"sym_")),
    ("notch", re.compile(r"tap_")),
    ("south", re.compile(r"s_axi_|irq$|clk$|rst_n$|scan_|test_mode$")),
]


class Layout:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.unplaced = re.findall(r"^\s*- (\S+) (\S+) +;", self.section(text, "COMPONENTS"), re.M)
        self.pins = {}
        self.pin_direction = {}
        for statement in self.statements(self.section(text, "PINS")):
            name = statement.split()[1]
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            shapes = []
            for (layer, *box), (x, y, _) in zip(layers, places):
                shapes.append((layer, *(int(v) / self.dbu for v in box), int(x) / self.dbu, int(y) / self.dbu))
            self.pins[name] = (net, shapes)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            self.pin_direction[name] = direction.group(1) if direction else None
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x, y, x + int(count) * int(step) / self.dbu, y + ROW_HEIGHT_UM))
        self.blockages = []
        for statement in self.statements(self.section(text, "BLOCKAGES")):
            kind = statement.split()[1]
            layer = statement.split()[2] if kind == "LAYER" else None
            soft = "+ SOFT" in statement
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                self.blockages.append((kind, layer, soft, [int(v) / self.dbu for v in box]))
        self.vias = {}
        for statement in self.statements(self.section(text, "VIAS")):
            name = statement.split()[1]
            layers = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement) and
                         re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups())
            layers |= set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
            self.vias[name] = layers
        self.special = {}
        for statement in self.statements(self.section(text, "SPECIALNETS")):
            name = statement.split()[1]
            self.special[name] = self.wires(statement, extended=False)
        self.nets = {}
        self.net_wires = {}
        for statement in self.statements(self.section(text, "NETS")):
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.net_wires[name] = self.wires(statement)

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return ""
        end = text.find(f"END {name}", start.end())
        return text[start.end():end]

    @staticmethod
    def statements(section):
        return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]

    def wires(self, statement, extended=True):
        """Wires as (layer, x0, y0, x1, y1) in um, and vias as (via, x, y).

        Regular wires run half their width past their end points, and special
        wires end at them.
        """
        shapes = []
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", statement)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) / self.dbu if len(words) > 1 and words[1].isdigit() else 0.0
            points = []
            last = [None, None]
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = [last[0] if x == "*" else int(x) / self.dbu, last[1] if y == "*" else int(y) / self.dbu]
                points.append(tuple(last))
            via = re.search(r"\)\s+(\w+)\s*$", segment)
            if via and via.group(1) in self.vias and points:
                shapes.append(("via", via.group(1), *points[-1]))
            for start, end in zip(points, points[1:]):
                half = width / 2
                along = half if extended else 0.0
                across_x = half if start[0] == end[0] else along
                across_y = half if start[1] == end[1] else along
                shapes.append(("wire", layer, min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                               max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y))
        return shapes


class Library:
    """Sizes and pin directions of the cells."""

    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        for path in paths:
            text = open(path).read()
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                self.size[name] = (float(size.group(1)), float(size.group(2)))
                self.direction[name] = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))


def tcl_words(text):
    """Words of a Tcl list whose braces balance, with braced words kept whole and their braces removed."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, start = 0, index
            while True:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            words.append(text[start + 1:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_spare_plan(paths):
    """Spare groups per unit as {unit: (clock, prefixes, groups)}, from the last file that sets spare_plan."""
    plan, source = None, None
    for path in paths:
        text = open(path).read()
        found = [match.end() for match in re.finditer(r"^\s*set spare_plan \{", text, re.M)]
        if len(found) > 1:
            sys.exit(f"check_floorplan: FAIL, {path} sets spare_plan {len(found)} times")
        if not found:
            continue
        depth, end = 1, found[0]
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        if depth:
            sys.exit(f"check_floorplan: FAIL, the spare_plan of {path} has no closing brace")
        words = tcl_words(text[found[0]:end - 1])
        if not words or len(words) % 4:
            sys.exit(f"check_floorplan: FAIL, the spare_plan of {path} is not in rows of unit, prefixes, clock and count")
        plan, source = {}, path
        for unit, prefixes, clock, count in zip(*[iter(words)] * 4):
            if unit in plan or not count.isdigit() or not prefixes.split():
                sys.exit(f"check_floorplan: FAIL, the spare_plan of {path} has a bad row for {unit}")
            plan[unit] = (clock, tuple(prefixes.split()), int(count))
    if plan is None:
        sys.exit(f"check_floorplan: FAIL, no spare_plan in {' '.join(paths)}")
    print(f"check_floorplan: spare plan of {source}: {sum(row[2] for row in plan.values())} groups in "
          f"{len(plan)} units", flush=True)
    return plan


def read_settings(paths, names):
    """Values of one-line Tcl settings, as {name: [words]}, from the last file that sets each."""
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*set (\w+) (.*?)\s*$", line)
            if found and found.group(1) in names:
                value = found.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                try:
                    settings[found.group(1)] = [float(word) for word in value.split()]
                except ValueError:
                    sys.exit(f"check_floorplan: FAIL, {path} sets {found.group(1)} to {value}, not numbers")
    missing = [name for name in names if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: FAIL, no {', '.join(missing)} in {' '.join(paths)}")
    return settings


def read_used_spares(path):
    """Spare instances that a change wires into the logic, from the first field of each line."""
    names = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    return names


def read_chains(path, faults):
    """Chain lengths in the placement log's own lines, as {index: (clock, count)} and the total."""
    lengths = {}
    total = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        chain = re.fullmatch(r"scan: chain (\d+) on (\S+) holds (\d+) flip-flops", line)
        summary = re.fullmatch(r"scan: (\d+) flip-flops in (\d+) chains", line)
        if chain:
            index = int(chain.group(1))
            if index in lengths:
                faults.append(f"{path} gives chain {index} twice")
            lengths[index] = (chain.group(2), int(chain.group(3)))
        elif summary:
            if total is not None:
                faults.append(f"{path} gives the total twice")
            total = (int(summary.group(1)), int(summary.group(2)))
        else:
            faults.append(f"{path} line {number} is not a chain length: {line}")
    return lengths, total


def overlaps(box, other, margin=1e-6):
    return (box[0] < other[2] - margin and other[0] < box[2] - margin and
            box[1] < other[3] - margin and other[1] < box[3] - margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-settings", "--spare-plan", dest="settings", nargs="+", required=True, metavar="TCL",
                        help="flow scripts and settings files; the last one that sets spare_plan, die_size, "
                             "notch_origin or utilization_ceiling counts")
    parser.add_argument("--spares-only", action="store_true",
                        help="check only the spare cell groups, as on the final layout")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare cells that a metal change uses, exempt from the rules of untouched spares")
    parser.add_argument("--chains", metavar="FILE",
                        help="chain lengths in the placement log's format, compared with the traced chains")
    args = parser.parse_args()
    if args.chains and args.spares_only:
        parser.error("--chains needs the chain trace of the full check, which --spares-only skips")

    # Spares in use by a metal change
    faults = []
    used = set()
    if args.used_spares:
        names = read_used_spares(args.used_spares)
        used = set(names)
        if not names:
            faults.append(f"{args.used_spares} lists no spare cell")
        for name in sorted({name for name in names if names.count(name) > 1}):
            faults.append(f"{args.used_spares} lists {name} twice")
        print(f"check_floorplan: {len(used)} spare cells in use from {args.used_spares}", flush=True)

    plan = read_spare_plan(args.settings)
    config = tomllib.load(open(args.config, "rb"))
    masters = {macro["name"] for macro in config.get("macro", [])}
    if not masters:
        faults.append(f"{args.config} lists no macro")
    print(f"check_floorplan: reading {args.layout}", flush=True)
    layout = Layout(args.layout)
    library = Library(args.lef)
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0

    # Connections, drivers and clock roots
    pins_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if layout.pin_direction.get(pin) == "INPUT":
                    return "PIN", pin
            elif library.direction.get(layout.components[inst][0], {}).get(pin) == "OUTPUT":
                return inst, pin
        return None, None
    def root(net, through):
        for _ in range(32):
            inst, pin = driver(net)
            if inst in (None, "PIN"):
                return pin
            master = layout.components[inst][0]
            step = next((p for p in through if (inst, p) in pins_of), None)
            if step is None or not (master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv")
                                    or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_dlygate")):
                return None
            net = pins_of[(inst, step)]
        return None
    def reach(net):
        """Loads of a net through buffers and inverter pairs, as (instance, pin, inverted)."""
        ends, waiting, visited = [], [(net, False)], set()
        while waiting:
            net, inverted = waiting.pop()
            if (net, inverted) in visited:
                continue
            visited.add((net, inverted))
            for inst, pin in layout.nets.get(net, []):
                master = layout.components.get(inst, ("",))[0]
                if inst != "PIN" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    waiting.append((pins_of.get((inst, "X")), inverted))
                elif inst != "PIN" and master.startswith("sg13g2_inv") and pin == "A":
                    waiting.append((pins_of.get((inst, "Y")), not inverted))
                elif inst == "PIN" or library.direction.get(master, {}).get(pin) == "INPUT":
                    ends.append((inst, pin, inverted))
        return ends
    if args.spares_only:
        check_spares(layout, library, plan, pins_of, driver, root, used, faults)
        report(faults)

    # Notch of 40% of the width and half the height, blocked for cells and every layer
    notch = None
    for kind, layer, soft, box in layout.blockages:
        if kind == "PLACEMENT" and not soft and box[2] == x1 and box[3] == y1:
            notch = box
    if notch is None:
        faults.append("the notch has no hard placement blockage at the northeast corner")
        notch = [x0 + 0.6 * width, y0 + 0.5 * height, x1, y1]
    if abs((notch[2] - notch[0]) / width - 0.4) > 0.01 or abs((notch[3] - notch[1]) / height - 0.5) > 0.01:
        faults.append(f"the notch is {notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um, "
                      f"not 40% of the width by half the height")
    obstructed = {layer for kind, layer, soft, box in layout.blockages if kind == "LAYER" and box == notch}
    for layer in sorted(SUPPLY_LAYERS | {"TopMetal2"}):
        if layer not in obstructed:
            faults.append(f"the notch has no routing obstruction on {layer}")
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, notch from ({notch[0]:.2f}, {notch[1]:.2f})", flush=True)

    # Outline frozen in the flow settings
    settings = read_settings(args.settings, ("die_size", "notch_origin", "utilization_ceiling"))
    frozen_die, frozen_notch = settings["die_size"], settings["notch_origin"]
    if (x0, y0) != (0.0, 0.0) or max(abs(width - frozen_die[0]), abs(height - frozen_die[1])) > OUTLINE_UM:
        faults.append(f"the die is {width:.2f} x {height:.2f} um from ({x0:.2f}, {y0:.2f}), "
                      f"not the frozen {frozen_die[0]:.2f} x {frozen_die[1]:.2f} um from (0, 0)")
    if max(abs(notch[0] - frozen_notch[0]), abs(notch[1] - frozen_notch[1])) > OUTLINE_UM:
        faults.append(f"the notch starts at ({notch[0]:.2f}, {notch[1]:.2f}), "
                      f"not at the frozen ({frozen_notch[0]:.2f}, {frozen_notch[1]:.2f})")

    # Utilization over the L from the synthesized cells and the macros
    # The L is the core that the rows span, less its part under the notch, as the
    # floorplan stage counts it.
    if not layout.rows:
        sys.exit(f"check_floorplan: FAIL, {args.layout} has no rows")
    core = [min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows)]
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - \
        max(0.0, core[2] - notch[0]) * max(0.0, core[3] - notch[1])
    synthesized = open(args.netlist).read()
    cell_area = macro_area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", synthesized, re.M):
        if master in library.size:
            area = library.size[master][0] * library.size[master][1]
            if master.startswith("RM_"):
                macro_area += area
            else:
                cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / l_area
    ceiling = 100.0 * settings["utilization_ceiling"][0]
    placed = sum(library.size[master][0] * library.size[master][1]
                 for master, *_ in layout.components.values()
                 if master in library.size and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"check_floorplan: L {l_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"check_floorplan: utilization over the L {utilization:.1f}% synthesized (ceiling {ceiling:.1f}%), "
          f"{100.0 * placed / l_area:.1f}% placed", flush=True)
    if utilization > ceiling:
        faults.append(f"utilization over the L is {utilization:.1f}%, above the ceiling of {ceiling:.1f}%")

    # Nothing in the notch
    for name, (master, status, x, y, orient) in layout.components.items():
        size = library.size.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            size = size[::-1]
        if overlaps((x, y, x + size[0], y + size[1]), notch):
            faults.append(f"{name} lies in the notch")
    for net, shapes in list(layout.special.items()) + list(layout.net_wires.items()):
        for shape in shapes:
            if shape[0] == "wire" and overlaps(shape[2:], notch):
                faults.append(f"a wire of {net} on {shape[1]} enters the notch")
                break
            if shape[0] == "via" and notch[0] < shape[2] < notch[2] and notch[1] < shape[3] < notch[3]:
                faults.append(f"a via of {net} lies in the notch")
                break

    # Macros of the configuration's masters in R0 or MX, apart by the channel width within a row
    macros = {name: value for name, value in layout.components.items() if value[0].startswith("RM_")}
    if len(macros) != MACRO_COUNT:
        faults.append(f"{len(macros)} macros are placed, not {MACRO_COUNT}")
    for master in sorted(masters - {value[0] for value in macros.values()}):
        faults.append(f"no macro of {master} is placed")
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        if master not in masters:
            faults.append(f"{name} is a {master}, which {args.config} does not list")
        if orient not in MACRO_ORIENTATIONS:
            faults.append(f"{name} is placed in orientation {orient}, not R0 or MX")
        if status != "FIXED" and status != "FIRM":
            faults.append(f"{name} is {status}, not fixed")
        boxes[name] = (x, y, x + library.size[master][0], y + library.size[master][1])
    for name, box in boxes.items():
        for other, next_box in boxes.items():
            if name >= other:
                continue
            if overlaps(box, next_box):
                faults.append(f"{name} overlaps {other}")
            elif box[1] < next_box[3] and next_box[1] < box[3]:
                gap = max(next_box[0] - box[2], box[0] - next_box[2])
                if gap < CHANNEL_UM - 0.001:
                    faults.append(f"{name} and {other} are {gap:.2f} um apart, under {CHANNEL_UM} um")

    # Pins by interface
    for name, (net, shapes) in layout.pins.items():
        if not shapes:
            if name not in ("VDD", "VSS"):
                faults.append(f"pin {name} is not placed")
            continue
        for layer, *_ , x, y in shapes:
            allowed = SUPPLY_LAYERS if name in ("VDD", "VSS") else SIGNAL_LAYERS
            if layer not in allowed:
                faults.append(f"pin {name} is on {layer}")
        if name in ("VDD", "VSS"):
            continue
        layer, left, bottom, right, top, x, y = shapes[0]
        left, bottom, right, top = left + x, bottom + y, right + x, top + y
        side = next((side for side, pattern in SIDES if pattern.match(name)), None)
        gaps = {"west": left - x0, "south": bottom - y0}
        if notch[0] <= left and right <= notch[0] + NOTCH_PIN_REACH_UM:
            gaps["notch"] = notch[1] - top
        elif notch[1] <= bottom and top <= notch[1] + NOTCH_PIN_REACH_UM:
            gaps["notch"] = notch[0] - right
        if side is None:
            faults.append(f"pin {name} belongs to no interface")
        elif side not in gaps:
            faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not beside the {side} edge")
        elif not 0.0 <= gaps[side] <= PIN_EDGE_UM:
            faults.append(f"pin {name} ends {gaps[side]:.3f} um from the {side} edge, "
                          f"more than {PIN_EDGE_UM} um")

    # Routing and supply layers
    for net, shapes in layout.special.items():
        for shape in shapes:
            layers = {shape[1]} if shape[0] == "wire" else layout.vias.get(shape[1], set())
            if "TopMetal2" in layers or "TopVia2" in layers:
                faults.append(f"{net} has metal on TopMetal2")
                break
            if shape[0] == "wire" and shape[1] not in SUPPLY_LAYERS:
                faults.append(f"{net} has a wire on {shape[1]}")
                break
    for net, shapes in layout.net_wires.items():
        for shape in shapes:
            if shape[0] == "wire" and shape[1] not in SIGNAL_LAYERS:
                faults.append(f"signal net {net} has a wire on {shape[1]}")
                break

    # Scan chains, through the spare flip-flops in use
    scan_flops = {inst for inst, (master, *_) in layout.components.items()
                  if master.startswith("sg13g2_sdf") and (not inst.startswith("spare_") or inst in used)}
    seen = set()
    chains = 0
    traced = {}
    for index in range(CHAIN_COUNT):
        loads = reach(layout.pins.get(f"scan_in[{index}]", (None,))[0])
        members = []
        while True:
            flops = [inst for inst, pin, inverted in loads if pin == "SCD" and inst in scan_flops]
            if len(flops) != 1:
                break
            flop = flops[0]
            if any(inverted for inst, pin, inverted in loads if inst == flop):
                faults.append(f"chain {index} inverts the data into {flop}")
            if flop in seen:
                faults.append(f"chain {index} runs into {flop} a second time")
                break
            seen.add(flop)
            members.append(flop)
            loads = reach(pins_of.get((flop, "Q")))
        if not members:
            faults.append(f"chain {index} has no flip-flop behind scan_in[{index}]")
            continue
        gates = [(inst, pin) for inst, pin, inverted in loads if inst in layout.components
                 and layout.components[inst][0].startswith("sg13g2_and2")]
        gated = [gate for gate, pin in gates
                 if ("PIN", f"scan_out[{index}]", False) in reach(pins_of.get((gate, "X")))]
        if len(gated) != 1:
            faults.append(f"chain {index} does not end on scan_out[{index}] through an AND gate")
        else:
            other = next(pin for gate, pin in gates if gate == gated[0])
            other = "A" if other == "B" else "B"
            if root(pins_of.get((gated[0], other)), ["A"]) != "test_mode":
                faults.append(f"scan_out[{index}] is not gated by test_mode")
        domains = {root(pins_of.get((flop, "CLK")), ["CLK", "A"]) for flop in members}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {index} mixes or loses clock domains {sorted(map(str, domains))}")
        if root(pins_of.get((members[-1], "D")), ["A"]) in ASYNCHRONOUS_INPUTS:
            faults.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
        print(f"check_floorplan: chain {index} holds {len(members)} flip-flops on {sorted(map(str, domains))}")
        traced[index] = (len(members), domains)
        chains += 1
    if chains != CHAIN_COUNT:
        faults.append(f"{chains} scan chains, not {CHAIN_COUNT}")
    unchained = {inst for inst in scan_flops - seen if inst not in used}
    if unchained:
        faults.append(f"{len(unchained)} scan flip-flops are in no chain")
    for inst in sorted(scan_flops - seen - unchained):
        print(f"check_floorplan: {inst} is in use outside the scan chains")

    # Spare flip-flops in a chain shift on scan_en, out of reset
    for inst in sorted(seen & used):
        if root(pins_of.get((inst, "SCE")), ["A"]) != "scan_en":
            faults.append(f"{inst} is in a chain, but its SCE is not driven from scan_en")
        reset = pins_of.get((inst, "RESET_B"))
        tie = driver(reset)[0] if reset else None
        if reset is None or (tie in layout.components and layout.components[tie][0] == "sg13g2_tielo"):
            faults.append(f"{inst} is in a chain, but its RESET_B is held low or open")

    # Chain lengths against the list that the layout stage wrote
    if args.chains:
        before = len(faults)
        lengths, total = read_chains(args.chains, faults)
        for index in sorted(set(lengths) - set(range(CHAIN_COUNT))):
            faults.append(f"{args.chains} gives chain {index}, which does not exist")
        for index in range(CHAIN_COUNT):
            if index not in lengths:
                faults.append(f"{args.chains} gives no length for chain {index}")
                continue
            clock, count = lengths[index]
            length, domains = traced.get(index, (0, set()))
            if length != count:
                faults.append(f"chain {index} holds {length} flip-flops, not {count} as {args.chains} gives")
            if domains != {clock}:
                faults.append(f"chain {index} runs on {sorted(map(str, domains))}, "
                              f"not {clock} as {args.chains} gives")
        if total is None:
            faults.append(f"{args.chains} has no total line")
        else:
            if total[1] != CHAIN_COUNT:
                faults.append(f"{args.chains} gives {total[1]} chains, not {CHAIN_COUNT}")
            if total[0] != sum(count for clock, count in lengths.values()):
                faults.append(f"{args.chains} gives a total of {total[0]}, not the sum of its chains")
            if total[0] != len(seen):
                faults.append(f"the chains hold {len(seen)} flip-flops, not {total[0]} as {args.chains} gives")
        if len(faults) == before:
            print(f"check_floorplan: every chain length agrees with {args.chains}, {len(seen)} flip-flops")

    # Supply feed points on the rails' own TopMetal1 wires
    sources = config.get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if len(points) != 5:
            faults.append(f"{net} has {len(points)} feed points, not 5")
        for layer, x, y in points:
            on_wire = any(shape[0] == "wire" and shape[1] == layer and shape[2] <= x <= shape[4]
                          and shape[3] <= y <= shape[5] for shape in layout.special.get(net, []))
            if not on_wire:
                faults.append(f"feed point {layer} ({x}, {y}) is on no wire of {net}")

    check_spares(layout, library, plan, pins_of, driver, root, used, faults)
    report(faults)


def report(faults):
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


def check_spares(layout, library, plan, pins_of, driver, root, used, faults):
    """Spare cell groups: count, contents, ties, clocks, open outputs and places."""
    groups = {}
    for inst, (master, status, x, y, orient) in layout.components.items():
        if not inst.startswith("spare_"):
            continue
        found = re.fullmatch(r"(spare_([a-z]+)_\d+)_(tiehi|tielo|[a-z]+)(\d+)", inst)
        if not found or (found.group(2) not in plan) or (
                found.group(3) not in SPARE_CELLS and found.group(3) not in ("tiehi", "tielo")):
            faults.append(f"{inst} is named as no spare group's cell")
            continue
        groups.setdefault(found.group(1), []).append((inst, found.group(3), master, x, y))

    # Spares in use must be cells of a group
    grouped = {member[0] for members in groups.values() for member in members}
    for name in sorted(used - grouped):
        where = "is no cell of a spare group" if name in layout.components else "is not in the layout"
        faults.append(f"{name}, listed as a spare in use, {where}")

    # Count the groups of each unit against the plan, and those of the AXI domain
    for unit, (domain, prefixes, count) in plan.items():
        have = sum(1 for name in groups if name.split("_")[1] == unit)
        if have != count:
            faults.append(f"{have} spare groups beside the {unit} unit, not {count} as the plan gives")
    axi_groups = sum(1 for name in groups if plan[name.split("_")[1]][0] == "s_axi_aclk")
    if axi_groups < SPARE_AXI_GROUPS:
        faults.append(f"{axi_groups} spare groups in the s_axi_aclk domain, not {SPARE_AXI_GROUPS} or more")

    # Registers of each unit, where the groups must stand
    registers = {}
    for inst, (master, status, x, y, orient) in layout.components.items():
        if "CLK" not in library.direction.get(master, {}) or inst.startswith("spare_"):
            continue
        for unit, (domain, prefixes, count) in plan.items():
            if any(re.match(re.escape(prefix) + r"(\\?\[\d+\\?\])?[./]", inst) for prefix in prefixes):
                registers.setdefault(unit, []).append((x, y))

    cells = 0
    flops = 0
    for name, members in sorted(groups.items()):
        unit = name.split("_")[1]
        domain = plan[unit][0]
        cells += sum(1 for member in members if member[1] in SPARE_CELLS)

        # Contents
        for kind, (master, count) in SPARE_CELLS.items():
            have = [member for member in members if member[1] == kind]
            if len(have) != count or any(member[2] != master for member in have):
                faults.append(f"{name} holds {len(have)} {kind} cells "
                              f"({sorted({member[2] for member in have})}), not {count} {master}")
        ties = {member[0] for member in members if member[2] in SPARE_TIES}
        if not ties:
            faults.append(f"{name} holds no tie cell")

        # Inputs on the group's own ties, outputs open, flip-flops in reset on their clock
        for inst, kind, master, x, y in members:
            pins = library.direction.get(master, {})
            if master in SPARE_TIES:
                net = next((pins_of.get((inst, pin)) for pin, way in pins.items() if way == "OUTPUT"), None)
                loads = [load for load in layout.nets.get(net, []) if load[0] != inst]
                if len(loads) > SPARE_TIE_FANOUT:
                    faults.append(f"{inst} drives {len(loads)} pins, over {SPARE_TIE_FANOUT}")

                # A tie in use may also hold a pin of the logic
                if inst not in used and any(load[0] not in {member[0] for member in members} for load in loads):
                    faults.append(f"{inst} drives a pin outside {name}")
                continue
            for pin, way in sorted(pins.items()):
                net = pins_of.get((inst, pin))

                # A spare in use keeps only the clock rule
                if inst in used and pin != "CLK":
                    continue
                if way == "OUTPUT":
                    if net is not None and [load for load in layout.nets.get(net, []) if load[0] != inst]:
                        faults.append(f"{inst} {pin} is not open")
                    continue
                if way != "INPUT":
                    continue
                if pin == "CLK":
                    if root(net, ["CLK", "A"]) != domain:
                        faults.append(f"{inst} CLK is not on the {domain} clock tree")
                    continue
                tie, tie_pin = driver(net) if net is not None else (None, None)
                if net is None or tie not in ties:
                    faults.append(f"{inst} {pin} is not tied by a tie cell of {name}")
                elif kind == "flop" and pin in SPARE_FLOP_LOW and layout.components[tie][0] != "sg13g2_tielo":
                    faults.append(f"{inst} {pin} is not tied low")
            if kind == "flop":
                flops += 1

        # Places: together, and beside a register of the unit
        xs = [member[3] for member in members]
        ys = [member[4] for member in members]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = max(((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5 for x, y in zip(xs, ys))
        if spread > SPARE_SPREAD_UM:
            faults.append(f"{name} spreads {spread:.1f} um from its centre, over {SPARE_SPREAD_UM}")
        nearest = min((((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5
                       for x, y in registers.get(unit, [])), default=float("inf"))
        if nearest > SPARE_BESIDE_UM:
            faults.append(f"{name} stands {nearest:.1f} um from the nearest register of the {unit} unit")
        in_use = sum(1 for member in members if member[0] in used)
        note = f" ({in_use} in use)" if in_use else ""
        print(f"check_floorplan: {name} at ({centre[0]:.1f}, {centre[1]:.1f}) on {domain}, "
              f"{len(members)} cells{note}, {nearest:.1f} um from the unit, spread {spread:.1f} um")
    print(f"check_floorplan: {len(groups)} spare groups, {cells} spare cells with {flops} flip-flops, "
          f"{axi_groups} groups on s_axi_aclk")


if __name__ == "__main__":
    main()
