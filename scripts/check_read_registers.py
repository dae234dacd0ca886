#!/usr/bin/env python3
"""Read registers and comparators beside their SRAMs."""

import argparse
import fnmatch
import re
import sys

LIMIT_UM = 100.0
MACRO_COUNT = 13
READ_PIN = re.compile(r"A_DOUT\[(\d+)\]")
CLOCK_PINS = {"CLK", "GATE"}
SCAN_AND_RESET_PINS = {"CLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B"}
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def unescape(name):
    return name.replace("\\", "")


class Library:
    """Sizes, pin directions and pin shapes of the cells and macros."""

    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        self.shapes = {}
        for path in paths:
            text = open(path).read()
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                self.size[name] = (float(size.group(1)), float(size.group(2)))
                self.direction[name] = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                    boxes = [[float(v) for v in box] for box in
                             re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", pin_body)]
                    if boxes:
                        self.shapes[(name, pin)] = boxes

    def sequential(self, master):
        return master.startswith("RM_") or bool(CLOCK_PINS & set(self.direction.get(master, {})))


class Layout:
    """Components, ports and connections of a DEF file."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.port_direction = dict(re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)",
                                              self.section(text, "PINS"), re.M))
        self.nets = {}
        self.net_of = {}
        for statement in re.split(r";\s*\n", self.section(text, "NETS")):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            sys.exit(f"read_registers: FAIL, the DEF has no {name} section")
        return text[start.end():text.find(f"END {name}", start.end())]


def transform(box, origin, size, orient):
    """A box of a master in the placed instance's frame, for the orientations of rows and macros."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF with its connections")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and the macros")
    parser.add_argument("--compare", action="append", default=[], metavar="PATTERN",
                        help="instance names of the compare result registers, as a glob; may be repeated")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    parser.add_argument("--macro-count", type=int, default=MACRO_COUNT)
    args = parser.parse_args()

    library = Library(args.lef)
    print(f"read_registers: reading {args.layout}", flush=True)
    layout = Layout(args.layout)
    faults = []

    def centre(inst):
        master, x, y, orient = layout.components[inst]
        width, height = library.size[master]
        return (x + width / 2, y + height / 2)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def kind(inst):
        if inst == "PIN":
            return "port"
        master = layout.components[inst][0]
        if master not in library.direction:
            sys.exit(f"read_registers: FAIL, no LEF gives {master} of {unescape(inst)}")
        if library.sequential(master):
            return "register"
        return "repeater" if master.startswith(REPEATERS) else "logic"

    def outputs(inst):
        master = layout.components[inst][0]
        return [pin for pin, way in library.direction[master].items() if way == "OUTPUT"]

    # Read data pins of every macro
    macros = sorted(name for name, value in layout.components.items() if value[0].startswith("RM_"))
    if len(macros) != args.macro_count:
        faults.append(f"{len(macros)} macros in the layout, not {args.macro_count}")
    pins = {}
    for macro in macros:
        master, x, y, orient = layout.components[macro]
        for pin in library.direction.get(master, {}):
            bit = READ_PIN.fullmatch(pin)
            if not bit:
                continue
            box = transform(library.shapes[(master, pin)][0], (x, y), library.size[master], orient)
            pins.setdefault(macro, {})[int(bit.group(1))] = (pin, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if macro not in pins:
            faults.append(f"{unescape(macro)} ({master}) has no A_DOUT pins")

    # Read registers: the registers that each read data pin reaches through repeaters and logic
    read_registers = {}
    read_logic = {}
    unconnected = {}
    for macro, bits in pins.items():
        for bit, (pin, place) in sorted(bits.items()):
            net = layout.net_of.get((macro, pin))
            if net is None:
                unconnected[macro] = unconnected.get(macro, 0) + 1
                continue
            waiting, seen, found = [net], set(), []
            while waiting:
                net = waiting.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, load in layout.nets[net]:
                    if inst == macro and load == pin:
                        continue
                    what = kind(inst)
                    if what == "port":
                        faults.append(f"{unescape(macro)}/{pin} reaches the port {load} without a register")
                    elif what == "register":
                        found.append(inst)
                    elif library.direction[layout.components[inst][0]].get(load) == "INPUT":
                        if what == "logic":
                            read_logic.setdefault(macro, {})[inst] = place
                        waiting.extend(layout.net_of[(inst, out)] for out in outputs(inst)
                                       if (inst, out) in layout.net_of)
            if not found:
                faults.append(f"{unescape(macro)}/{pin} reaches no register")
            for inst in found:
                previous = read_registers.setdefault(macro, {}).get(inst)
                if previous is None or distance(centre(inst), place) < distance(centre(inst), previous[1]):
                    read_registers[macro][inst] = (pin, place)
        if macro not in read_registers:
            faults.append(f"{unescape(macro)} has no read register")

    # Comparator cones: logic behind each compare result register, back to registers and ports
    owner = {inst: macro for macro, registers in read_registers.items() for inst in registers}
    cone_cells = {}
    repeaters = set()
    for pattern in args.compare:
        matches = [inst for inst in layout.components
                   if fnmatch.fnmatchcase(unescape(inst), pattern) and kind(inst) == "register"]
        if not matches:
            faults.append(f"no register matches the compare pattern {pattern}")
        for register in matches:
            master = layout.components[register][0]
            waiting = [layout.net_of[(register, pin)] for pin, way in library.direction[master].items()
                       if way == "INPUT" and pin not in SCAN_AND_RESET_PINS and (register, pin) in layout.net_of]
            seen, cells, leaves = set(), set(), set()
            while waiting:
                net = waiting.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in layout.nets[net]:
                    what = kind(inst)
                    if what == "port":
                        if layout.port_direction.get(pin) == "INPUT":
                            leaves.add(inst)
                        continue
                    if library.direction[layout.components[inst][0]].get(pin) != "OUTPUT":
                        continue
                    if what == "register":
                        leaves.add(inst)
                        continue
                    if what == "repeater":
                        repeaters.add(inst)
                    else:
                        cells.add(inst)
                    waiting.extend(layout.net_of[(inst, other)] for other, way in
                                   library.direction[layout.components[inst][0]].items()
                                   if way == "INPUT" and (inst, other) in layout.net_of)
            read = {owner[leaf] for leaf in leaves if leaf in owner}
            if len(read) != 1:
                faults.append(f"compare register {unescape(register)} reads the read registers of "
                              f"{len(read)} macros, not one")
                continue
            macro = read.pop()
            cone_cells.setdefault(macro, set()).update(cells | {register})
    shared = set()
    for macro, cells in cone_cells.items():
        for other, other_cells in cone_cells.items():
            if other != macro:
                shared |= cells & other_cells

    # Table per macro
    print(f"read_registers: Manhattan distance from each cell's centre to the centre of its read data pin, "
          f"or of the nearest one for the comparator, limit {args.limit:.0f} um")
    summary = []
    for macro in macros:
        master, x, y, orient = layout.components[macro]
        registers = read_registers.get(macro, {})
        print(f"read_registers: {unescape(macro)}, {master} at ({x:.2f}, {y:.2f}) {orient}")
        print(f"read_registers:   {'pin':<11} {'pin at (um)':<20} {'read register':<44} {'at (um)':<20} {'um':>6}")
        worst = 0.0
        over = 0
        for inst, (pin, place) in sorted(registers.items(), key=lambda item: int(READ_PIN.fullmatch(item[1][0]).group(1))):
            at = centre(inst)
            length = distance(at, place)
            worst = max(worst, length)
            mark = "  over" if length > args.limit else ""
            over += length > args.limit
            print(f"read_registers:   {pin:<11} ({place[0]:7.2f}, {place[1]:7.2f})   {unescape(inst):<44} "
                  f"({at[0]:7.2f}, {at[1]:7.2f})   {length:6.1f}{mark}")
        judged = [(inst, where) for inst, where in read_logic.get(macro, {}).items()]
        judged += [(inst, None) for inst in sorted(cone_cells.get(macro, set()) - shared)]
        comparator_worst = 0.0
        farthest = None
        read_places = [place for pin, place in pins[macro].values()] if macro in pins else []
        for inst, where in judged:
            at = centre(inst)
            length = distance(at, where) if where else min(distance(at, place) for place in read_places)
            if length > comparator_worst:
                comparator_worst, farthest = length, inst
            if length > args.limit:
                over += 1
                print(f"read_registers:   {unescape(inst)} at ({at[0]:.2f}, {at[1]:.2f}), {length:.1f} um  over")
        if judged:
            print(f"read_registers:   {len(judged)} cells of read logic and comparator, farthest "
                  f"{comparator_worst:.1f} um ({unescape(farthest)})")
        if macro in unconnected:
            print(f"read_registers:   {unconnected[macro]} read data pins unconnected")
        verdict = "FAIL" if over else "pass"
        if over:
            faults.append(f"{unescape(macro)}: {over} cells more than {args.limit:.0f} um from its read data pins")
        summary.append((unescape(macro), len(registers), worst, len(judged), comparator_worst, verdict))

    print(f"read_registers:   {'macro':<30} {'registers':>9} {'farthest':>9} {'cells':>6} {'farthest':>9}")
    for macro, count, worst, cells, comparator_worst, verdict in summary:
        print(f"read_registers:   {macro:<30} {count:9d} {worst:9.1f} {cells:6d} {comparator_worst:9.1f}  {verdict}")
    if args.compare:
        print(f"read_registers: {len(shared)} comparator cells shared between macros and {len(repeaters)} "
              f"repeaters in the cones, not judged")
    else:
        print("read_registers: no compare pattern given, so read registers alone")
    for fault in faults:
        print(f"read_registers: FAIL {fault}")
    print(f"read_registers: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
