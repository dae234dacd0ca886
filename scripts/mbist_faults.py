#!/usr/bin/env python3
"""Macro faults for the memory test."""

import argparse
import json
import os
import re
import sys

MEMORY_COUNT = 13
BEHAVIOUR = "i_SRAM_1P_behavioral_bm_bist"
CLOCK = "chest_tb.clk"

# Hold the model's own copy of the clock pin, because in simulation the pin is one net with the
# clock of its whole unit, and holding it would stop every register there.
CLOCK_PIN = ("A_CLK", "A_CLK_DELAY")

# Faults that the memory test cannot see, by pin and forced value, with the reason
UNDETECTABLE = {
    ("A_DLY", 0): "A_DLY selects the macro's read timing, which the functional model does not simulate",
    ("A_MEN", 1): "A_MEN without A_WEN or A_REN is no access, and every access of the wrapper raises A_MEN",
    ("A_REN", 1): "A_REN with A_WEN is a write-through, and the read register takes A_DOUT only after a read",
    ("A_BIST_CLK", 1): "the macro ignores its BIST port while A_BIST_EN is low",
    ("A_BIST_MEN", 1): "the macro ignores its BIST port while A_BIST_EN is low",
    ("A_BIST_WEN", 1): "the macro ignores its BIST port while A_BIST_EN is low",
    ("A_BIST_REN", 1): "the macro ignores its BIST port while A_BIST_EN is low",
    ("A_BIST_ADDR", 1): "the macro ignores its BIST port while A_BIST_EN is low",
    ("A_BIST_DIN", 1): "the macro ignores its BIST port while A_BIST_EN is low",
    ("A_BIST_BM", 1): "the macro ignores its BIST port while A_BIST_EN is low",
}
TIED_ADDRESS_REASON = ("the address bit is tied low, and held at 1 it moves every access into the other half "
                       "of the macro, which works alike")
MASKED_READ_REASON = ("a read drives A_BM low, so with A_WEN held high it writes no bit, and the write-through "
                      "returns the word")

# Nets of the wrappers that R27 and R29 name: the read register's gated clock and the write mask
# A mask net held at 1 first fails the mask element at word 0, in the lowest bit that it masks.
# A read clock held at 0 leaves the register with its start value, so only the memory is checked.
WRAPPER_FAULTS = [
    ("chest_bank_ram", "read_clk", 0, None),
    ("chest_bank_ram", "read_low_clk", 0, None),
    ("chest_bank_ram", "read_high_clk", 0, None),
    ("chest_bank_ram", "mask_pin[0]", 1, 0),
    ("chest_bank_ram", "mask_pin[1]", 1, 32),
    ("chest_ref_port", "word_clk", 0, None),
    ("chest_ref_ram", "byte_enable[0]", 1, 0),
    ("chest_ref_ram", "byte_enable[1]", 1, 8),
]
REQUIRED_WRAPPER_FAULTS = {"chest_bank_ram": "R27", "chest_ref_port": "R27", "chest_ref_ram": "R29"}

# Cells of the array: (word, bit) of a stuck cell, aggressor and victim, and two aliased words
STUCK_CELL = (37, 5, 1)
COUPLING = ((12, 3), (45, 20))
ALIASED_WORDS = (3, 10)

# March elements that first read D and ~D of the solid background, and the mask element
READ_SOLID = 1
READ_SOLID_INVERTED = 2
MASK_ELEMENT = 12

# Faults for the failure report's mutants: data pin bits and the stuck cell on buffer 1's bank 2
# and the reference, with bits that fall in different pairs of the lowest-bit tree
MUTANT_MEMORIES = (6, 8)
MUTANT_BITS = (0, 6, 12)


def fail(message):
    sys.exit(f"mbist_faults: {message}")


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " + "\n" * match[0].count("\n"), text, flags=re.S)


def balanced(text, start):
    """The text inside the parentheses that open at start, and the index after them."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail("unbalanced parentheses")


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_modules(paths):
    """{module: body} of the sources."""
    modules = {}
    for path in paths:
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", code_of(open(path).read()), re.S):
            modules[name] = body
    return modules


def instances(body, known):
    """(module, instance, {port: expression}) of the instances in a module body."""
    found = []
    for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
        module = match[1]
        if module not in known:
            continue
        position = match.end()
        if match[2]:
            _, position = balanced(body, position - 1)
        named = re.compile(r"\s*(\w+)\s*\(").match(body, position)
        if not named:
            continue
        ports, _ = balanced(body, named.end() - 1)
        connections = {}
        for part in split_top(ports):
            port = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, re.S)
            if not port:
                fail(f"instance {named[1]} of {module}: connection '{part}' is not named")
            connections[port[1]] = " ".join(port[2].split())
        found.append((module, named[1], connections))
    return found


def declared_width(body, name):
    match = re.search(rf"\b(?:logic|wire|reg)\b\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                      rf"(?:\w+\s*,\s*)*\b{name}\b", body)
    if not match:
        return None
    return int(match[1]) - int(match[2]) + 1 if match[1] else 1


def literal_bits(text):
    """Bits, least significant first, of a sized literal, or None."""
    match = re.fullmatch(r"(\d+)'([bBdDhHoO])([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width, base, digits = int(match[1]), match[2].lower(), match[3].replace("_", "")
    value = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base])
    return [str((value >> bit) & 1) for bit in range(width)]


def expression_bits(text, width, body):
    """Each bit of a connection, least significant first: '0' or '1' where tied, None where driven."""
    text = text.strip()
    if text in ("'0", "'1"):
        return [text[1]] * width
    constant = literal_bits(text)
    if constant is not None:
        return (constant + ["0"] * width)[:width]
    if text.startswith("{") and text.endswith("}"):
        inner = text[1:-1].strip()
        repeat = re.fullmatch(r"(\d+)\s*(\{.*\})", inner, re.S)
        if repeat:
            count = int(repeat[1])
            return expression_bits(repeat[2], width // count, body) * count
        parts = split_top(inner)
        widths = [part_width(part, body) for part in parts]
        if widths.count(None) == 1:
            widths[widths.index(None)] = width - sum(size for size in widths if size is not None)
        if None in widths or sum(widths) != width:
            fail(f"cannot size the connection {text}")
        bits = []
        for part, size in reversed(list(zip(parts, widths))):
            bits += expression_bits(part, size, body)
        return bits
    return [None] * width


def part_width(text, body):
    text = text.strip()
    if text in ("'0", "'1"):
        return None
    constant = literal_bits(text)
    if constant is not None:
        return len(constant)
    repeat = re.fullmatch(r"\{\s*(\d+)\s*(\{.*\})\s*\}", text, re.S)
    if repeat:
        inner = part_width(repeat[2], body)
        return None if inner is None else int(repeat[1]) * inner
    if text.startswith("{"):
        widths = [part_width(part, body) for part in split_top(text[1:-1])]
        return None if None in widths else sum(widths)
    select = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]", text)
    if select:
        return int(select[2]) - int(select[3]) + 1 if select[3] else 1
    if re.fullmatch(r"\w+", text):
        return declared_width(body, text)
    return None


def macro_ports(path, name):
    """[(port, width, direction)] of a macro's model, in its port order."""
    body = read_modules([path]).get(name)
    if body is None:
        fail(f"{path} does not define {name}")
    order = re.findall(r"\w+", body[body.index("(") + 1:body.index(")")])
    declared = {}
    for direction, msb, lsb, port in re.findall(r"\b(input|output)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;", body):
        declared[port] = (int(msb) - int(lsb) + 1 if msb else 1, direction)
    if not re.search(rf"\b{BEHAVIOUR}\b", body):
        fail(f"{name}'s model has no instance {BEHAVIOUR}, whose array the cell faults change")
    if not re.search(rf"\bwire\s+{CLOCK_PIN[1]}\b", body):
        fail(f"{name}'s model has no net {CLOCK_PIN[1]} to hold for its clock pin")
    return [(port, *declared[port]) for port in order if port in declared]


def memory_number(path):
    """The memory test's number of a macro instance, from its wrappers' names."""
    bank = re.search(r"u_buf(\d)_bank(\d)\.", path)
    if bank:
        return 4 * int(bank[1]) + int(bank[2])
    average = re.search(r"u_avg_bank(\d)\.", path)
    if average:
        return 9 + int(average[1])
    if "u_ref" in path:
        return 8
    fail(f"no memory number for the macro instance {path}")


def port_of(pin):
    return pin.split("[")[0]


def bit_of(pin):
    return int(pin[pin.index("[") + 1:-1]) if "[" in pin else None


def array_fault(memories, number, kind):
    path, module = memories[number][:2]
    return {"memory": number, "instance": path, "pin": kind, "value": 1, "kind": kind, "status": "run",
            "reason": "", "module": module}


def first_failure(fault):
    """{field: value} of the first failure where the fault alone sets it, whatever the memory held at power-up."""
    if fault["status"] != "run" or fault["reason"]:
        return {}
    kind, value = fault["kind"], fault["value"]
    if kind == "pin":
        port, bit = port_of(fault["pin"]), bit_of(fault["pin"])

        # A data bit held at 1 fails the first read of D, and held at 0 the first read of ~D
        if port in ("A_DIN", "A_DOUT"):
            return {"element": READ_SOLID if value else READ_SOLID_INVERTED, "word": 0, "bit": bit}

        # Either way word 2^k reads a word that the same element has already written with ~D
        if port == "A_ADDR":
            return {"element": READ_SOLID, "word": 1 << bit, "bit": 0}

        # A mask bit held at 0 never writes its cell, so its power-up value decides between elements 1 and 2
        if port == "A_BM":
            return {"element": MASK_ELEMENT, "word": 0, "bit": bit} if value else {"word": 0, "bit": bit}
        return {}
    if kind == "cell":
        word, bit, stuck = STUCK_CELL
        return {"element": READ_SOLID if stuck else READ_SOLID_INVERTED, "word": word, "bit": bit}

    # The aggressor rises as element 1 writes ~D, ahead of the victim's read in the same sweep
    if kind == "coupling":
        (aggressor_word, _), (victim_word, victim_bit) = COUPLING
        return {"element": READ_SOLID, "word": victim_word, "bit": victim_bit} if aggressor_word < victim_word else {}
    if kind == "address":
        first, second = ALIASED_WORDS
        return {"element": READ_SOLID, "word": second, "bit": 0} if first < second else {}
    if kind == "wrapper" and fault.get("masked_bit") is not None and value == 1:
        return {"element": MASK_ELEMENT, "word": 0, "bit": fault["masked_bit"]}
    return {}


def walk(modules, macros, top):
    """Every instance below top as (path, module, parent module, connections)."""
    known = set(modules) | set(macros)
    found, waiting = [], [("", top)]
    while waiting:
        prefix, module = waiting.pop(0)
        for child, name, connections in instances(modules[module], known):
            path = f"{prefix}{name}"
            found.append((path, child, module, connections))
            if child in modules:
                waiting.append((f"{path}.", child))
    return found


def plan(args):
    design = json.load(open(args.design))
    macros = design["macros"]
    modules = read_modules(design["files"])
    models = {macro: macro_ports(os.path.join(args.models, f"{macro}.v"), macro) for macro in macros}
    tree = walk(modules, macros, design["top"])

    # Find the macros and number them
    memories = {}
    for path, module, parent, connections in tree:
        if module in macros:
            number = memory_number(path)
            if number in memories:
                fail(f"{path} and {memories[number][0]} both map to memory {number}")
            memories[number] = (path, module, parent, connections)
    if sorted(memories) != list(range(MEMORY_COUNT)):
        fail(f"found memories {sorted(memories)}, expected 0 to {MEMORY_COUNT - 1}")
    print(f"mbist_faults: {design['top']} holds {MEMORY_COUNT} macros: "
          + ", ".join(f"{number} {memories[number][0]}" for number in range(MEMORY_COUNT)))

    # List a fault for each pin bit and value
    faults = []
    for number in range(MEMORY_COUNT):
        path, module, parent, connections = memories[number]
        mask_width = [width for port, width, _ in models[module] if port == "A_BM"][0]
        mask_driven = None in expression_bits(connections.get("A_BM", "'1"), mask_width, modules[parent])
        for port, width, direction in models[module]:
            if port not in connections:
                fail(f"{path} leaves {port} open")
            ties = expression_bits(connections[port], width, modules[parent]) if direction == "input" else [None] * width
            for bit in range(width):
                for value in (0, 1):
                    name = f"{port}[{bit}]" if width > 1 else port
                    net = CLOCK_PIN[1] if port == CLOCK_PIN[0] else name
                    fault = {"memory": number, "instance": path, "pin": name, "value": value, "kind": "pin",
                             "net": net, "reason": ""}
                    if ties[bit] is not None and int(ties[bit]) == value:
                        fault["status"] = "tied"
                    else:
                        fault["status"] = "run"
                        fault["reason"] = UNDETECTABLE.get((port, value), "")
                        if port == "A_ADDR" and ties[bit] == "0":
                            fault["reason"] = TIED_ADDRESS_REASON
                        if port == "A_WEN" and value == 1 and mask_driven:
                            fault["reason"] = MASKED_READ_REASON
                    faults.append(fault)

    # Plant array faults in the first macro of each kind
    kinds = {}
    for number in range(MEMORY_COUNT):
        kinds.setdefault(memories[number][1], number)
    for number in kinds.values():
        for kind in ("cell", "coupling", "address"):
            faults.append(array_fault(memories, number, kind))

    # Force the wrapper nets of R27 and R29
    seen = set()
    for wrapper, net, value, masked_bit in WRAPPER_FAULTS:
        if wrapper not in modules or not re.search(rf"\b{re.escape(net.split('[')[0])}\b", modules[wrapper]):
            continue
        for path, module, parent, connections in tree:
            if module != wrapper:
                continue
            below = [number for number, entry in memories.items() if entry[0].startswith(f"{path}.")]
            if len(below) != 1:
                fail(f"{path} holds {len(below)} macros, so its net {net} names no one memory")
            faults.append({"memory": below[0], "instance": path, "pin": net, "value": value, "kind": "wrapper",
                           "net": net, "status": "run", "reason": "", "masked_bit": masked_bit})
            seen.add(wrapper)
    for wrapper, rule in REQUIRED_WRAPPER_FAULTS.items():
        if wrapper not in seen:
            fail(f"no net of {wrapper} for {rule} was found")

    # Choose the short set for CI: every array and wrapper fault, and a few pins of each kind
    if args.set == "ci":
        chosen = []
        for fault in faults:
            first = fault["memory"] in kinds.values()
            port = port_of(fault["pin"])
            if fault["kind"] != "pin":
                chosen.append(fault)
            elif first and fault["status"] == "run" and (
                    port in ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_DLY")
                    or (port in ("A_ADDR", "A_DIN", "A_DOUT", "A_BM") and bit_of(fault["pin"]) in (0, 7))):
                chosen.append(fault)
        faults = chosen

    # Choose the set for the failure report's mutants
    if args.set == "mutants":
        faults = [fault for fault in faults
                  if fault["kind"] == "pin" and fault["status"] == "run" and fault["memory"] in MUTANT_MEMORIES
                  and port_of(fault["pin"]) in ("A_DIN", "A_DOUT") and bit_of(fault["pin"]) in MUTANT_BITS]
        faults += [array_fault(memories, number, "cell") for number in MUTANT_MEMORIES]

    write_plan(args.out, faults, memories, design)


def write_plan(folder, faults, memories, design):
    os.makedirs(folder, exist_ok=True)
    for number, fault in enumerate(faults):
        fault["number"] = number
        fault["expect"] = first_failure(fault)
    runs = [fault for fault in faults if fault["status"] == "run"]

    # List every fault
    with open(os.path.join(folder, "faults.txt"), "w") as listing:
        listing.write(f"# Generated by scripts/mbist_faults.py from {design['top']}'s RTL; do not edit\n")
        for fault in faults:
            note = fault["status"] if fault["status"] == "tied" else f"run, expected undetectable: {fault['reason']}" \
                if fault["reason"] else "run"
            if fault["expect"]:
                note += ", first failure at " + ", ".join(f"{field} {value}" for field, value in fault["expect"].items())
            listing.write(f"{fault['number']} {fault['memory']} {fault['kind']} {fault['instance']} {fault['pin']} "
                          f"{fault['value']} {note}\n")

    # Give the simulator one row of plusargs a run
    with open(os.path.join(folder, "rows.txt"), "w") as rows:
        for index, fault in enumerate(runs):
            clear = "reset" if index % 2 else "start"
            expect = "".join(f" +expect_{field}={value}" for field, value in fault["expect"].items())
            rows.write(f"+test=mbist_fault +memory={fault['memory']} +fault={fault['number']} +clear={clear}{expect}\n")

    # Write the module that connects the probe and plants the faults
    macro_paths = [f"chest_tb.dut.{memories[number][0]}" for number in reversed(range(MEMORY_COUNT))]
    lines = [f"// Generated by scripts/mbist_faults.py from {design['top']}'s RTL; do not edit",
             "", "`timescale 1ns / 1ps", "", "module chest_mbist_nets;", ""]
    for name, pin in (("enable", "A_MEN"), ("write", "A_WEN"), ("read", "A_REN")):
        lines.append(f"  logic [{MEMORY_COUNT - 1}:0] {name};")
        lines.append(f"  assign {name} = {{" + ", ".join(f"{path}.{pin}" for path in macro_paths) + "};")
    lines += ["", "  chest_mbist_probe u_probe (", f"    .clk    ({CLOCK}),", "    .enable (enable),",
              "    .write  (write),", "    .read   (read)", "  );", "",
              "  // Plant the fault that +fault= names", "  int fault = -1;", "  bit aggressor = 1'b0;",
              "  bit aliased = 1'b0;", "", "  initial if ($value$plusargs(\"fault=%d\", fault)) begin", "    case (fault)"]
    for fault in runs:
        lines += plant(fault)
    lines += ["      default: chest_tb.fail($sformatf(\"no fault %0d\", fault));", "    endcase", "  end", "",
              "endmodule", "", "bind chest_tb chest_mbist_nets u_mbist_nets ();", ""]
    with open(os.path.join(folder, "chest_mbist_nets.sv"), "w") as module:
        module.write("\n".join(lines))
    undetectable = sum(1 for fault in runs if fault["reason"])
    exact = sum(1 for fault in runs if len(fault["expect"]) == 3)
    print(f"mbist_faults: {len(faults)} faults, {len(runs)} to run ({undetectable} expected undetectable, "
          f"{exact} with the element, word and bit of their first failure checked), "
          f"{len(faults) - len(runs)} tied, in {folder}")


def plant(fault):
    """The case item that plants one fault."""
    path = f"chest_tb.dut.{fault['instance']}"
    title = f"{fault['instance']} {fault['pin']} {fault['value']}"
    lines = [f"      {fault['number']}: begin", f"        $display(\"chest_mbist_faults: fault {fault['number']}, {title}\");"]
    array = f"{path}.{BEHAVIOUR}.memory"
    if fault["kind"] in ("pin", "wrapper"):
        lines.append(f"        force {path}.{fault['net']} = 1'b{fault['value']};")
    elif fault["kind"] == "cell":
        word, bit, value = STUCK_CELL
        lines += ["        fork", f"          forever @(negedge {CLOCK}) {array}[{word}][{bit}] = 1'b{value};", "        join_none"]
    elif fault["kind"] == "coupling":
        (aggressor_word, aggressor_bit), (victim_word, victim_bit) = COUPLING
        lines += ["        fork", "          forever begin", f"            @(negedge {CLOCK});",
                  f"            if ({array}[{aggressor_word}][{aggressor_bit}] === 1'b1 && !aggressor)",
                  f"              {array}[{victim_word}][{victim_bit}] = ~{array}[{victim_word}][{victim_bit}];",
                  f"            aggressor = {array}[{aggressor_word}][{aggressor_bit}] === 1'b1;", "          end",
                  "        join_none"]
    elif fault["kind"] == "address":
        first, second = ALIASED_WORDS
        lines += ["        fork", "          forever begin", f"            @(posedge {CLOCK});",
                  f"            aliased = {path}.A_MEN === 1'b1 && {path}.A_WEN === 1'b1 && {path}.A_ADDR == {first};",
                  f"            @(negedge {CLOCK});", f"            if (aliased) {array}[{second}] = {array}[{first}];",
                  "          end", "        join_none"]
    lines.append("      end")
    return lines


def credit(args):
    """Join the fault list and the runs' logs into the credit file, and judge the runs."""
    listing = [line.split(" ", 6) for line in open(os.path.join(args.out, "faults.txt")) if not line.startswith("#")]
    rows = [line.strip() for line in open(os.path.join(args.out, "rows.txt"))]
    row_of = {}
    for index, row in enumerate(rows):
        row_of[int(re.search(r"\+fault=(\d+)", row)[1])] = index
    results, problems, missed, surprises = [], [], [], []
    counts = {"detected": 0, "missed": 0, "tied": 0}
    for number, memory, kind, instance, pin, value, note in listing:
        note = note.strip()
        if note == "tied":
            results.append((kind, instance, pin, value, "tied", note))
            counts["tied"] += 1
            continue
        log = os.path.join(args.logs, f"{row_of[int(number)]}.log")
        text = open(log).read() if os.path.exists(log) else ""
        planted = re.search(rf"^chest_mbist_faults: fault {number}, ", text, re.M)
        verdict = re.search(rf"^chest_tb: mbist memory {memory} (detected|missed),", text, re.M)
        passed = re.search(r"^BENCH PASS\s*$", text, re.M) and "BENCH FAIL" not in text
        if not (planted and verdict and passed):
            error = re.search(r"^\[[ 0-9.]+ us\] ERROR (.*)$", text, re.M)
            cause = f"the run failed ({error[1]})" if error else "the run failed or gave no verdict"
            problems.append(f"fault {number} ({instance} {pin} {value}): {cause}; see {log}")
            continue
        outcome = verdict[1]
        counts[outcome] += 1
        results.append((kind, instance, pin, value, outcome, note))
        expected_missed = note.startswith("run, expected undetectable")
        if outcome == "missed" and not expected_missed:
            missed.append(f"fault {number}: {instance} {pin} {value} missed")
        if outcome == "detected" and expected_missed:
            surprises.append(f"fault {number}: {instance} {pin} {value} detected, though listed as undetectable")

    # Write one credit line for each pin fault, and every result with its note
    # A tied pin is no fault, so it stands as a comment.
    with open(os.path.join(args.out, "credit.txt"), "w") as credits:
        credits.write("# Macro pin faults and what the memory test saw, from scripts/mbist_faults.py\n")
        for kind, instance, pin, value, outcome, note in results:
            if kind == "pin":
                credits.write(f"{'# ' if outcome == 'tied' else ''}{instance} {pin} {value} {outcome}\n")
    with open(os.path.join(args.out, "results.txt"), "w") as table:
        for kind, instance, pin, value, outcome, note in results:
            table.write(f"{instance} {pin} {value} {outcome}" + (f" ({note[5:]})" if outcome == "missed" else "") + "\n")

    for line in surprises:
        print(f"mbist_faults: note: {line}")
    for line in problems + missed:
        print(f"mbist_faults: FAIL {line}")
    print(f"mbist_faults: credit of the macro pins in {os.path.join(args.out, 'credit.txt')}")
    print(f"mbist_faults: {counts['detected']} detected, {counts['missed']} missed "
          f"({counts['missed'] - len(missed)} of them undetectable by design), {counts['tied']} tied, "
          f"{len(problems)} runs without a verdict")
    if problems or missed or not results:
        sys.exit(1)


def mutant(args):
    """Judge one mutant's fault runs: caught when a run fails, and never judged on a run without a verdict."""
    rows = [line.strip() for line in open(os.path.join(args.out, "rows.txt"))]
    failed, unjudged = [], []
    for index, row in enumerate(rows):
        number = re.search(r"\+fault=(\d+)", row)[1]
        log = os.path.join(args.logs, f"{index}.log")
        text = open(log).read() if os.path.exists(log) else ""
        planted = re.search(rf"^chest_mbist_faults: fault {number}, (.*)$", text, re.M)
        ending = re.search(r"^BENCH (PASS|FAIL)", text, re.M)
        if not (planted and ending):
            unjudged.append(f"fault {number}: the run gave no verdict; see {log}")
        elif ending[1] == "FAIL":
            error = re.search(r"^\[[ 0-9.]+ us\] ERROR (.*)$", text, re.M)
            failed.append(f"fault {number} ({planted[1]}): {error[1] if error else 'BENCH FAIL'}")

    # Show the runs that failed, then the verdict
    for line in failed[:args.show]:
        print(f"mbist_faults: {args.name}: {line}")
    if len(failed) > args.show:
        print(f"mbist_faults: {args.name}: {len(failed) - args.show} more runs failed")
    for line in unjudged:
        print(f"mbist_faults: {args.name}: FAIL {line}")
    if unjudged or not rows:
        print(f"mbist_faults: {args.name}: FAIL, {len(unjudged)} of {len(rows)} runs gave no verdict")
        sys.exit(2)
    if not failed:
        print(f"mbist_faults: {args.name}: FAIL, not caught, all {len(rows)} runs passed")
        sys.exit(1)
    print(f"mbist_faults: {args.name}: caught by {len(failed)} of {len(rows)} runs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan")
    planning.add_argument("--design", required=True)
    planning.add_argument("--models", required=True)
    planning.add_argument("--out", required=True)
    planning.add_argument("--set", choices=("full", "ci", "mutants"), default="full")
    crediting = commands.add_parser("credit")
    crediting.add_argument("--out", required=True)
    crediting.add_argument("--logs", required=True)
    judging = commands.add_parser("mutant")
    judging.add_argument("--name", required=True)
    judging.add_argument("--out", required=True)
    judging.add_argument("--logs", required=True)
    judging.add_argument("--show", type=int, default=3)
    args = parser.parse_args()
    {"plan": plan, "credit": credit, "mutant": mutant}[args.command](args)


if __name__ == "__main__":
    main()
