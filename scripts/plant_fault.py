#!/usr/bin/env python3
"""Stuck-at fault planted in a copy of a gate-level netlist."""

import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
PLANTED_NET = "planted_fault_open"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}

Instance = collections.namedtuple("Instance", "cell name start end pins")
Connection = collections.namedtuple("Connection", "start end terms source_terms")


def fail(message):
    print(f"plant_fault: {message}", file=sys.stderr)
    sys.exit(1)


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_cell_pins(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([^;]*);",
                                                 match.group(3)):
                size = 1
                if width:
                    bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
                    if bounds is None:
                        break
                    size = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
                for name in names.split(","):
                    pins[name.strip()] = (kind, size)
            else:
                # Parameterized models are skipped, since a netlist never instantiates them
                cells[match.group(1)] = pins
    return cells


def split_terms(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [term.strip() for term in expression[1:-1].split(",")]
    return [expression] if expression else []


def as_written(term):
    return term + " " if term.startswith("\\") else term


def scan_connections(text, start, end):
    # Escaped names end at white space and may hold brackets, so walk them whole
    pins = {}
    position = start
    while True:
        dot = text.find(".", position, end)
        if dot < 0:
            return pins
        pin = re.match(r"\.(\w+)\s*\(", text[dot:end])
        if not pin:
            position = dot + 1
            continue
        open_at = dot + pin.end()
        index = open_at
        depth = 1
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            index += 1
        terms = split_terms(text[open_at:index - 1])
        pins[pin.group(1)] = Connection(open_at, index - 1, [plain_name(term) for term in terms], terms)
        position = index


def joined(terms):
    if len(terms) == 1:
        return as_written(terms[0])
    return "{" + ",\n    ".join(as_written(term) for term in terms) + "}"


def read_netlist(text):
    instances = {}
    header = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in header.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        end = text.index(");", match.end())
        while text.count("(", match.end(), end) > text.count(")", match.end(), end):
            end = text.index(");", end + 1)
        name = plain_name(match.group(2))
        instances[name] = Instance(match.group(1), name, match.start(), end, scan_connections(text, match.end(), end))
    return instances


def net_graph(instances, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for instance in instances.values():
        pins = cells.get(instance.cell)
        if pins is None:
            fail(f"no model gives the pins of cell {instance.cell} ({instance.name})")
        for pin, connection in instance.pins.items():
            if pin not in pins:
                fail(f"{instance.name} connects pin {pin}, which cell {instance.cell} lacks")
            kind = pins[pin][0]
            for net in connection.terms:
                if kind == "output":
                    drivers[net] = (instance.name, pin)
                else:
                    loads[net].append((instance.name, pin))
    return drivers, loads


def single_input(instance):
    return instance.pins["A"].terms[0]


def single_output(instance):
    return (instance.pins.get("X") or instance.pins["Y"]).terms[0]


def trace_back(net, instances, drivers):
    while net in drivers:
        instance = instances[drivers[net][0]]
        if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
            return net, instance
        net = single_input(instance)
    return net, None


def list_chains(instances, cells):
    drivers, _ = net_graph(instances, cells)
    following = collections.defaultdict(list)
    for instance in instances.values():
        if SCAN_FLOP.match(instance.cell) and "SCD" in instance.pins:
            net, source = trace_back(instance.pins["SCD"].terms[0], instances, drivers)
            key = source.name if source is not None and SCAN_FLOP.match(source.cell) else net
            following[key].append(instance.name)

    # Walk each chain from its scan input
    chain = 0
    chain_lines = []
    cell_lines = []
    while f"scan_in[{chain}]" in following:
        cells_of_chain = []
        key = f"scan_in[{chain}]"
        while following.get(key):
            if len(following[key]) > 1:
                fail(f"{key} feeds the scan data of {len(following[key])} flip-flops")
            key = following[key][0]
            if key in cells_of_chain:
                fail(f"chain {chain} closes a loop at {key}")
            cells_of_chain.append(key)
        chain_lines.append(f"chain {chain} {len(cells_of_chain)} scan_in[{chain}] scan_out[{chain}]")
        cell_lines.extend(f"cell {chain} {index} {name}" for index, name in enumerate(cells_of_chain))
        chain += 1
    if chain == 0:
        fail("no scan flip-flop takes its scan data from scan_in[0]")
    return chain_lines + cell_lines


def list_tree(instances, cells, port):
    _, loads = net_graph(instances, cells)
    lines = []
    level = 0
    front = [(port, False)]
    while front:
        level += 1
        following = []
        for net, inverted in front:
            for name, pin in loads.get(net, []):
                instance = instances[name]
                inverting = bool(INVERTER.match(instance.cell))
                if not (inverting or BUFFER.match(instance.cell)):
                    continue
                output = single_output(instance)
                polarity = inverted != inverting
                output_loads = loads.get(output, [])
                scan_enables = sum(1 for _, load_pin in output_loads if load_pin == "SCE")
                lines.append(f"buffer {name} {instance.cell} level {level} "
                             f"{'inverted' if polarity else 'same'} loads {len(output_loads)} "
                             f"scan_enable_loads {scan_enables}")
                following.append((output, polarity))
        front = following
    if not lines:
        fail(f"no buffer hangs on {port}")
    return lines


def plant(text, instances, cells, name, pin, value):
    instance = instances.get(name)
    if instance is None:
        fail(f"no instance {name} in the netlist")
    pins = cells.get(instance.cell, {})
    bit = None
    base = pin
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bus:
        base, bit = bus.group(1), int(bus.group(2))
    if base not in pins:
        fail(f"cell {instance.cell} of {name} has no pin {base}")
    kind, width = pins[base]
    if (bit is None) != (width == 1) or (bit is not None and bit >= width):
        fail(f"pin {base} of {instance.cell} is {width} bits wide, so give it as {base}" +
             ("" if width == 1 else f"[0] to {base}[{width - 1}]"))
    constant = f"1'b{value}"
    connection = instance.pins.get(base)

    # Tie an input pin, or an unconnected one, to the constant
    if kind == "input":
        if connection is None:
            if width != 1:
                fail(f"bus pin {base} of {name} is unconnected")
            close = text.rindex(")", instance.start, instance.end + 1)
            return text[:close] + f",\n    .{base}({constant})" + text[close:], f"{name}/{pin} tied to {constant}"
        terms = list(connection.source_terms)
        if len(terms) != width:
            fail(f"pin {base} of {name} has {len(terms)} nets for {width} bits")
        index = 0 if width == 1 else width - 1 - bit
        terms[index] = constant
        return text[:connection.start] + joined(terms) + text[connection.end:], f"{name}/{pin} tied to {constant}"

    # Move an output pin to an open net and drive its net with the constant
    if connection is None or len(connection.terms) != width:
        fail(f"output {base} of {name} drives no net" if connection is None or not connection.terms
             else f"output {base} of {name} has {len(connection.terms)} nets for {width} bits")
    if PLANTED_NET in text:
        fail(f"the netlist already holds {PLANTED_NET}")
    index = 0 if width == 1 else width - 1 - bit
    net = connection.terms[index]
    terms = list(connection.source_terms)
    terms[index] = PLANTED_NET
    body = text[:connection.start] + joined(terms) + text[connection.end:]
    first_wire = re.search(r"^[ \t]*wire\b", body, re.M)
    if first_wire is None:
        fail("the netlist declares no wire, so there is nowhere to add the open net")
    body = body[:first_wire.start()] + f" wire {PLANTED_NET};\n" + body[first_wire.start():]
    end = body.rindex("endmodule")
    body = body[:end] + f" assign {as_written(connection.source_terms[index])} = {constant};\n" + body[end:]
    return body, f"{name}/{pin} stuck at {value}: net {net} driven by {constant}, the pin left on {PLANTED_NET}"


def main():
    parser = argparse.ArgumentParser(description="Plant a stuck-at fault in a copy of a netlist, or list its "
                                     "scan chains or the buffer tree of a port.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--instance")
    parser.add_argument("--pin", help="pin name, a bus pin's bit as PIN[N]")
    parser.add_argument("--value", choices=("0", "1"))
    parser.add_argument("--out", help="netlist copy with the fault")
    parser.add_argument("--chains", action="store_true", help="print the chains as the pattern file's chain and cell lines")
    parser.add_argument("--tree", metavar="PORT", help="print the buffers of the tree on PORT")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = read_cell_pins(args.models)
    instances = read_netlist(text)
    if not instances:
        fail(f"no instance found in {args.netlist}")

    if args.chains:
        print("\n".join(list_chains(instances, cells)))
        return
    if args.tree:
        print("\n".join(list_tree(instances, cells, args.tree)))
        return

    if not (args.instance and args.pin and args.value and args.out):
        parser.error("planting needs --instance, --pin, --value and --out")
    planted, summary = plant(text, instances, cells, plain_name(args.instance), args.pin, args.value)
    with open(args.out, "w") as output:
        output.write(planted)
    print(f"plant_fault: {summary}, written to {args.out}")


if __name__ == "__main__":
    main()
