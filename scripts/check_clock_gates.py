#!/usr/bin/env python3
"""Clock gate and macro control check on a layout netlist of chest."""

import argparse
import fnmatch
import re
import sys

CLOCK = "clk"
AXI_CLOCK = "s_axi_aclk"
SCAN_ENABLE = "scan_en"
GATE_CELL = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")
ANTENNA = re.compile(r"^sg13g2_antenna")
CONTROL_PINS = ("A_MEN", "A_WEN", "A_REN")
MAXIMUM_DIRECT_LOADS = 8

# Working banks of each lane count; at four lanes a one-point write drives the bit mask
BANK_MACROS = {1: "RM_IHPSG13_1P_256x32_c2_bm_bist", 2: "RM_IHPSG13_1P_256x32_c2_bm_bist",
               4: "RM_IHPSG13_1P_256x64_c2_bm_bist"}
BANK_COUNT = 8
MASK_BITS = {4: 64}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[().,;:\[\]{}=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise NetlistError(f"line {line}: expected a number, found {value!r}")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # Expand an expression into its bits, least significant first
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return [bit for part in reversed(parts) for bit in part]
        if kind == "constant":
            self.take()
            return constant_bits(value, line)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return select(name, high, low)
        return self.bits_of(name)

    def declaration(self, keyword):
        width = self.optional_range()
        while True:
            name = self.identifier()
            if width is not None:
                self.widths[name] = width
            if keyword != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        return select(name, *self.widths[name])

    def instance(self, cell, line):
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on {cell} are not read")
        name = self.identifier()
        if name in self.instances:
            raise NetlistError(f"line {line}: instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"line {line}: {name} connects by position, which is not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{position}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins, line)

    def module(self):
        self.take("module")
        top = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.take()
            if value == "endmodule":
                return top
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"line {line}: assign of {len(source)} bits to {len(target)}")
                self.assigns.extend(zip(target, source, [line] * len(target)))
            elif kind in ("name", "escaped") and (value.startswith("sg13g2_") or MACRO.match(value)):
                self.instance(value, line)
            else:
                raise NetlistError(f"line {line}: cannot read a statement that starts with {value!r}")


def select(name, left, right):
    step = 1 if left >= right else -1
    return [f"{name}[{bit}]" for bit in range(right, left + step, step)]


def constant_bits(text, line):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].strip().replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"line {line}: constant {text} has unknown bits")
    number = int(digits, base)
    width = int(size) if size else max(number.bit_length(), 1)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width)]


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(str(error))
        parser = Parser(tokenize(text))
        modules = []
        while parser.index < len(parser.tokens):
            modules.append(parser.module())
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules in the file, a flat netlist has one")
        if not parser.instances:
            raise NetlistError("no cell instances")
        self.top = modules[0]
        self.ports = parser.ports
        self.instances = {name: (cell, pins) for name, (cell, pins, _) in parser.instances.items()}

        # Index drivers and loads, with an assign as a buffer
        self.drivers = {}
        self.loads = {}
        self.problems = []
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drive(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for position, (target, source, line) in enumerate(parser.assigns):
            name = f"assign@{line}.{position}"
            self.instances[name] = ("assign", {"A": source, "X": target})
            self.drive(target, (name, "X"))
            if not source.startswith("1'b"):
                self.loads.setdefault(source, []).append((name, "A"))

    def drive(self, net, driver):
        if net in self.drivers:
            self.problems.append(f"net {net} is driven by both {describe(self.drivers[net])} and {describe(driver)}")
        self.drivers[net] = driver

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(driver):
    name, pin = driver
    return f"the port {pin}" if name == "port" else f"{name}/{pin}"


def clock_source(netlist, name, pin):
    """Port, clock gates and fault on the way back from a clock pin."""
    net = netlist.pins(name).get(pin)
    gates = []
    seen = set()
    while True:
        if net is None:
            return None, gates, f"{name}/{pin} is unconnected"
        if net.startswith("1'b") or net in seen or net not in netlist.drivers:
            return None, gates, f"the clock of {name}/{pin} has no source on {net}"
        seen.add(net)
        source, source_pin = netlist.drivers[net]
        if source == "port":
            return source_pin, gates, None
        cell = netlist.cell(source)
        if cell == GATE_CELL:
            gates.append(source)
            net = netlist.pins(source).get("CLK")
        elif BUFFER.match(cell) or cell == "assign":
            net = netlist.pins(source).get("A")
        else:
            return None, gates, f"the clock of {name}/{pin} passes {source} ({cell})"


def scan_enable_fault(netlist, gate):
    """Fault on the way back from a gate's SCE, and the inverters passed."""
    # Accept inverters in pairs, which the timing repair inserts as rebuffers.
    net = netlist.pins(gate).get("SCE")
    inverters = []
    seen = set()
    while True:
        if net is None:
            return "SCE is unconnected", inverters
        if net.startswith("1'b"):
            return f"SCE is tied to the constant {net}", inverters
        if net in seen or net not in netlist.drivers:
            return f"SCE has no driver on {net}", inverters
        seen.add(net)
        source, source_pin = netlist.drivers[net]
        if source == "port":
            if source_pin != SCAN_ENABLE:
                return f"SCE is driven by the port {source_pin}", inverters
            if len(inverters) % 2:
                return f"SCE is {SCAN_ENABLE} inverted, with an odd number of inverters from {inverters[0]}", inverters
            return None, inverters
        cell = netlist.cell(source)
        if INVERTER.match(cell):
            inverters.append(source)
        elif not (BUFFER.match(cell) or cell == "assign"):
            return f"SCE is driven by {source} ({cell})", inverters
        net = netlist.pins(source).get("A")


def control_register(netlist, macro, pin):
    """Register behind a macro control pin, through buffers, or the fault."""
    net = netlist.pins(macro).get(pin)
    inverters = []
    seen = set()
    while True:
        if net is None:
            return None, f"{pin} is unconnected"
        if net.startswith("1'b"):
            return None, f"{pin} is tied to the constant {net}"
        if net in seen or net not in netlist.drivers:
            return None, f"{pin} has no driver on {net}"
        seen.add(net)
        source, source_pin = netlist.drivers[net]
        if source == "port":
            return None, f"{pin} is driven by the port {source_pin}, not a register"
        cell = netlist.cell(source)
        if FLIP_FLOP.match(cell):
            if len(inverters) % 2:
                return None, f"{pin} is {source} inverted, with an odd number of inverters from {inverters[0]}"
            return source, None
        if INVERTER.match(cell):
            inverters.append(source)
        elif not (BUFFER.match(cell) or cell == "assign"):
            return None, f"{pin} is driven by {source} ({cell}), not a register"
        net = netlist.pins(source).get("A")


def gated_subtree(netlist, output):
    """Flip-flops, macros, nested gates and stray loads behind a gate output."""
    # Skip antenna diodes and the tree builder's dummy loads, whose outputs are open.
    flops, macros, nested, stray = [], [], [], []
    queue = [output]
    seen = {output}
    while queue:
        net = queue.pop()
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cell(load)
            if FLIP_FLOP.match(cell) and pin == "CLK":
                flops.append(load)
            elif MACRO.match(cell) and pin == "A_CLK":
                macros.append(load)
            elif cell == GATE_CELL and pin == "CLK":
                nested.append(load)
            elif (BUFFER.match(cell) or cell == "assign") and pin == "A":
                for output_pin, next_net in netlist.pins(load).items():
                    if output_pin in OUTPUT_PINS and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
            elif ANTENNA.match(cell) or not OUTPUT_PINS & set(netlist.pins(load)):
                continue
            else:
                stray.append(f"{load}/{pin} ({cell})")
    return sorted(flops, key=natural), sorted(macros), nested, stray


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True, choices=sorted(BANK_MACROS))
    args = parser.parse_args()

    # Read the netlist
    print(f"check_clock_gates: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        print(f"check_clock_gates: FAIL cannot read {args.netlist}: {error}")
        sys.exit(1)
    for port in (CLOCK, SCAN_ENABLE):
        if netlist.ports.get(port) != "input":
            print(f"check_clock_gates: FAIL {netlist.top} has no input port {port}")
            sys.exit(1)
    cells = netlist.instances
    gates = [name for name, (cell, _) in cells.items() if cell == GATE_CELL]
    flops = [name for name, (cell, _) in cells.items() if FLIP_FLOP.match(cell)]
    macros = [name for name, (cell, _) in cells.items() if MACRO.match(cell)]
    spares = [name for name in flops if fnmatch.fnmatchcase(name, "spare_*_flop*")]
    print(f"check_clock_gates: {len(cells)} cells, {len(flops)} flip-flops, {len(gates)} clock gates, "
          f"{len(macros)} macros and {len(spares)} spare flip-flops in {netlist.top}", flush=True)
    failures = []
    summaries = []

    def fail(message):
        failures.append(message)
        print(f"check_clock_gates: FAIL {message}", flush=True)

    for problem in netlist.problems:
        fail(problem)

    # Working banks of the configuration
    bank_macro = BANK_MACROS[args.lanes]
    banks = [name for name in macros if cells[name][0] == bank_macro]
    print(f"check_clock_gates: LANES {args.lanes}, {len(banks)} working banks of {bank_macro}", flush=True)
    if len(banks) != BANK_COUNT:
        fail(f"{len(banks)} instances of {bank_macro}, LANES {args.lanes} expects {BANK_COUNT}")
    mask_pins = tuple(f"A_BM[{bit}]" for bit in range(MASK_BITS.get(args.lanes, 0)))

    # Test inputs of the gates
    print("check_clock_gates: scan enable of every gate", flush=True)
    before = len(failures)
    paired = 0
    for gate in gates:
        fault, inverters = scan_enable_fault(netlist, gate)
        if fault:
            fail(f"{gate} {fault}, not {SCAN_ENABLE} through buffers")
            continue
        paired += bool(inverters)
        through = f" through {len(inverters)} inverters in pairs" if inverters else ""
        print(f"check_clock_gates: {gate} SCE on {SCAN_ENABLE}{through}", flush=True)
    count = len(failures) - before
    if not gates:
        fail(f"no {GATE_CELL} in the netlist")
    summaries.append(f"scan enable: {len(gates)} gates, {len(gates) - count} on {SCAN_ENABLE} "
                     f"({paired} through inverter pairs), {len(failures) - before} failed")

    # Gated subtrees
    print("check_clock_gates: subtree of every gate", flush=True)
    before = len(failures)
    gated = 0
    for gate in gates:
        source, _, fault = clock_source(netlist, gate, "CLK")
        if fault:
            fail(f"{gate}: {fault}")
        elif source != CLOCK:
            fail(f"{gate} is clocked from the port {source}, not {CLOCK}")
        output = netlist.pins(gate).get("GCLK")
        direct = netlist.loads.get(output, []) if output else []
        if not direct:
            fail(f"{gate} GCLK drives nothing")
            continue
        if len(direct) > MAXIMUM_DIRECT_LOADS:
            fail(f"{gate} GCLK drives {len(direct)} pins directly, more than {MAXIMUM_DIRECT_LOADS}")
        for load, pin in direct:
            if FLIP_FLOP.match(netlist.cell(load)) or MACRO.match(netlist.cell(load)):
                fail(f"{gate} GCLK drives {load}/{pin} directly, without a clock buffer")
        below, below_macros, nested, stray = gated_subtree(netlist, output)
        for load in stray:
            fail(f"{gate} gated clock reaches {load}")
        if not below and not below_macros:
            fail(f"{gate} clocks no flip-flop or macro")
            continue
        gated += len(below)
        loads = ", ".join(f"{load}/{pin}" for load, pin in direct)
        if len(direct) > MAXIMUM_DIRECT_LOADS:
            loads = f"{len(direct)} pins"
        more = f", {len(below_macros)} macros" if below_macros else ""
        more += f", nested gates {', '.join(nested)}" if nested else ""
        more += f", first {below[0]}, last {below[-1]}" if below else ""
        print(f"check_clock_gates: {gate} drives {loads} directly, {len(below)} flip-flops below{more}", flush=True)
    summaries.append(f"gated subtrees: {len(gates)} gates over {gated} flip-flops, {len(failures) - before} failed")

    # Macro control registers
    # Accept a register behind the same gate as its macro's clock, because a
    # pin held high does nothing while that clock is stopped. The per-bin
    # unit's gate clocks the average banks and their registers in this way.
    print("check_clock_gates: control registers of every macro", flush=True)
    before = len(failures)
    free, shared, checked = 0, 0, 0
    for macro in macros:
        pins = CONTROL_PINS + (mask_pins if macro in banks else ())
        checked += len(pins)
        macro_source, macro_gates, fault = clock_source(netlist, macro, "A_CLK")
        if fault:
            fail(f"{macro}: {fault}")
            continue
        for pin in pins:
            register, fault = control_register(netlist, macro, pin)
            if fault:
                fail(f"{macro} {fault}")
                continue
            source, register_gates, fault = clock_source(netlist, register, "CLK")
            if fault:
                fail(f"{macro} {pin} from {register}: {fault}")
            elif source != macro_source:
                fail(f"{macro} {pin} from {register} on the port {source}, the macro on {macro_source}")
            elif set(register_gates) - set(macro_gates):
                fail(f"{macro} {pin} from {register} clocked through {', '.join(register_gates)}, "
                     f"which the macro clock does not pass")
            elif register_gates:
                shared += 1
                print(f"check_clock_gates: {macro} {pin} from {register} behind {', '.join(register_gates)}, "
                      f"as the macro clock is", flush=True)
            else:
                free += 1
    if not macros:
        fail("no RM_IHPSG13 macro in the netlist")
    summaries.append(f"macro controls: {checked} pins of {len(macros)} macros, "
                     f"{free} from free-running registers, {shared} behind their macro's own gate, "
                     f"{len(failures) - before} failed")

    # Spare flip-flops
    # Expect the register file's spares on the AXI clock, whose root carries
    # delay cells.
    print("check_clock_gates: clock of every spare flip-flop", flush=True)
    before = len(failures)
    for spare in spares:
        port = AXI_CLOCK if spare.startswith("spare_axi_") else CLOCK
        source, path_gates, fault = clock_source(netlist, spare, "CLK")
        if fault:
            fail(f"{spare}: {fault}")
        elif path_gates:
            fail(f"{spare} is clocked through {', '.join(path_gates)}")
        elif source != port:
            fail(f"{spare} is clocked from the port {source}, not {port}")
    count = len(failures) - before
    if not spares:
        fail("no spare flip-flop (spare_*_flop*) in the netlist")
    on_axi = len([spare for spare in spares if spare.startswith("spare_axi_")])
    summaries.append(f"spare flip-flops: {len(spares)}, {len(spares) - count} free-running "
                     f"({len(spares) - on_axi} on {CLOCK}, {on_axi} on {AXI_CLOCK}), "
                     f"{len(failures) - before} failed")

    # Report
    for summary in summaries:
        print(f"check_clock_gates: {summary}")
    if failures:
        print(f"check_clock_gates: FAIL ({len(failures)} faults)")
        sys.exit(1)
    print("check_clock_gates: PASS")


if __name__ == "__main__":
    main()
