#!/usr/bin/env python3
"""Power per register group."""

import argparse
import csv
import json
import math
import re
import shlex
import sys
from pathlib import Path

GROUPS = [
    ("lane", re.compile(r"u_lane\[\d+\]\.")),
    ("per-bin unit", re.compile(r"u_bin\.")),
    ("bank wrappers", re.compile(r"u_buf[01]_bank\d+\.")),
    ("sequencer", re.compile(r"u_sequencer\.")),
    ("reference port", re.compile(r"u_ref_port\.")),
    ("address generation", re.compile(r"u_agu\.")),
    ("crossbar", re.compile(r"u_xbar\.")),
    ("spares", re.compile(r"spare_")),
    ("other", re.compile(r"")),
]
GATED_GROUPS = ("bank wrappers", "sequencer", "reference port", "address generation", "crossbar")
LANE_INSTANCE = re.compile(r"u_lane\[(\d+)\]\.")

FLOP_CELL = re.compile(r"sg13g2_\w*dfrbp")
GATE_CELL = "sg13g2_slgcp_1"
MACRO_CELL = "RM_IHPSG13_"
TREE_NAMES = ("clkbuf_", "clkload")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
BREAKDOWN = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
]

# Output pins of the kit's cells and SRAMs, and the pins that take a functional clock
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK"}

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
BASE_COLUMNS = ("kind", "name", "count", "clock_on_pct", "toggles_per_cycle", "mw")


class Failure(Exception):
    pass


def progress(message):
    print(f"power_groups: {message}", flush=True)


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a number")
    return value


def read_instances(path):
    with open(existing(path)) as stream:
        # Check the header
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path} has no column {', '.join(missing)}")

        # Read each instance's total power
        instances = {}
        for line, row in enumerate(reader, start=2):
            watts = number(row["total_w"], f"{path} line {line}")
            instances[row["instance"]] = (row["cell"], watts)
    progress(f"{path}: {len(instances)} instances")
    return instances


def read_activity(path):
    # Sign-off ends the file with the loop that applies the table, so text is allowed only from there on
    activity = {}
    with open(existing(path)) as stream:
        in_loop = False
        for line, text in enumerate(stream, start=1):
            text = text.rstrip("\n")
            if text.startswith("foreach "):
                in_loop = True
            if in_loop or not text.strip():
                continue
            match = ACTIVITY_LINE.fullmatch(text)
            if not match:
                raise Failure(f"{path} line {line} is not an activity line: {text[:80]}")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = number(match.group(2), f"{path} line {line}")
    progress(f"{path}: {len(activity)} pins and ports")
    return activity


def read_breakdown(path):
    with open(existing(path)) as stream:
        report = json.load(stream)
    try:
        figures = report["checks"]["power"]["figures"]
        return {label: figures[key]["value"] for label, key in BREAKDOWN}
    except (KeyError, TypeError) as error:
        raise Failure(f"{path} has no power figure {error}") from None


def read_netlist(path):
    text = existing(path).read_text()
    ports = set()
    cells = {}
    connections = {}
    for statement in text.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "wire", "output", "inout"):
            continue
        if keyword.startswith("endmodule"):
            if statement != "endmodule":
                raise Failure(f"{path} holds more than one module")
            continue
        if keyword == "module":
            if cells:
                raise Failure(f"{path} holds more than one module")
            continue
        if keyword == "input":
            match = re.fullmatch(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not match:
                raise Failure(f"{path}: unparsed port declaration '{statement[:80]}'")
            if match.group(1) is None:
                ports.add(match.group(3))
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                ports.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
            continue

        # Read one cell and its connections
        match = re.fullmatch(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)", statement, re.S)
        if not match or keyword == "assign":
            raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        cells[name] = match.group(1)
        connections[name] = pins
    progress(f"{path}: {len(cells)} cells, {len(ports)} input ports")
    return ports, cells, connections


def clock_structure(ports, cells, connections):
    # Index drivers and loads
    drivers = {}
    loads = {}
    for name, pins in connections.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((name, pin))

    # Trace every clock pin back to its port
    roots = {}
    on_paths = set()
    for name, pins in connections.items():
        clock_nets = [nets[0] for pin, nets in pins.items() if pin in CLOCK_PINS and nets]
        if not clock_nets:
            continue
        net = clock_nets[0]
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                break
            inputs = [pin for pin in connections[driver] if pin not in OUTPUT_PINS]
            if cells[driver] == GATE_CELL:
                inputs = ["CLK"]
            if len(inputs) != 1:
                raise Failure(f"the clock of {name} passes {driver} ({cells[driver]}), "
                              "which is neither a buffer nor a clock gate")
            on_paths.add(driver)
            net = connections[driver][inputs[0]][0]
        if net not in ports:
            raise Failure(f"the clock of {name} does not reach an input port (stops at net {net})")
        roots[name] = net

    # Keep the path cells whose every load is a clock pin or another such cell
    tree = {name for name in on_paths if cells[name] != GATE_CELL}
    changed = True
    while changed:
        changed = False
        for name in sorted(tree):
            outputs = [net for pin, nets in connections[name].items() if pin in OUTPUT_PINS for net in nets]
            if any(pin not in CLOCK_PINS and load not in tree for net in outputs for load, pin in loads.get(net, [])):
                tree.discard(name)
                changed = True
    return roots, tree


def measure(run, lanes):
    run = Path(run)
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    breakdown = read_breakdown(run / "report.json")
    ports, cells, connections = read_netlist(run / "layout" / "final.v")
    roots, traced_tree = clock_structure(ports, cells, connections)

    # Check that the power table holds every flip-flop and macro of the netlist
    for name, cell in cells.items():
        if FLOP_CELL.match(cell) and name not in instances:
            raise Failure(f"flip-flop {name} of the netlist has no row in the power table")
        if cell.startswith(MACRO_CELL) and name not in instances:
            raise Failure(f"macro {name} of the netlist has no row in the power table")

    # Check that the run is of the configuration's lanes
    found = sorted({int(match.group(1)) for name, cell in cells.items()
                    if FLOP_CELL.match(cell) and (match := LANE_INSTANCE.match(name))})
    if found != list(range(lanes)):
        raise Failure(f"the netlist has flip-flops in lanes {found}, LANES {lanes} expects 0 to {lanes - 1}")
    progress(f"flip-flops in u_lane[0] to u_lane[{lanes - 1}], as LANES {lanes} expects")

    # Sort the flip-flops into groups
    members = {label: [] for label, _ in GROUPS}
    for name, (cell, watts) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        if name not in roots:
            raise Failure(f"flip-flop {name} has no traced clock in the netlist")
        port = roots[name]
        if port not in activity:
            raise Failure(f"clock port {port} has no activity")
        if f"{name}.CLK" not in activity:
            raise Failure(f"flip-flop {name} has no CLK activity")
        output = next((f"{name}.{pin}" for pin in ("Q", "Q_N") if f"{name}.{pin}" in activity), None)
        if output is None:
            raise Failure(f"flip-flop {name} has no Q activity")
        flop = (activity[f"{name}.CLK"], activity[output], activity[port], watts)
        label = next(label for label, pattern in GROUPS if pattern.match(name))
        members[label].append(flop)

    # Summarize each group
    groups = {}
    for label, flops in members.items():
        if not flops:
            raise Failure(f"group '{label}' has no flip-flops")
        count = len(flops)
        clock_on = 100 * sum(clock / reference for clock, _, reference, _ in flops) / count
        toggles = sum(output / (reference / 2) for _, output, reference, _ in flops) / count
        groups[label] = (count, clock_on, toggles, 1e3 * sum(watts for *_, watts in flops))
    progress(f"{sum(len(flops) for flops in members.values())} flip-flops in {len(groups)} groups")

    # Share of clock edges that reach the flip-flops
    edges = {}
    for label, selection in (("all flip-flops", list(members)), ("gated groups", GATED_GROUPS)):
        flops = [flop for group in selection for flop in members[group]]
        edges[label] = (len(flops), 100 * sum(flop[0] for flop in flops) / sum(flop[2] for flop in flops))

    # Clock gates, clock tree and macros
    gates = [watts for cell, watts in instances.values() if cell == GATE_CELL]
    named = {name for name in instances if name.startswith(TREE_NAMES)}
    tree = named | (traced_tree & set(instances))
    clock = {
        "gates": (len(gates), 1e3 * sum(gates)),
        "tree": (len(tree), 1e3 * sum(instances[name][1] for name in tree)),
    }
    progress(f"clock tree: {len(named)} cells named clkbuf_ or clkload, "
             f"{len(tree - named)} more that drive clock pins only")
    macros = {name: 1e3 * watts for name, (cell, watts) in sorted(instances.items()) if cell.startswith(MACRO_CELL)}
    return {"groups": groups, "edges": edges, "clock": clock, "signoff": breakdown, "macros": macros}


def write_base(result, path, command):
    with open(path, "w") as stream:
        stream.write(f"# Generated, do not edit: {command}\n")
        stream.write("\t".join(BASE_COLUMNS) + "\n")
        rows = [("group", label, *values) for label, values in result["groups"].items()]
        rows += [("edges", label, count, share, "", "") for label, (count, share) in result["edges"].items()]
        rows += [("clock", label, count, "", "", mw) for label, (count, mw) in result["clock"].items()]
        rows += [("signoff", label, "", "", "", mw) for label, mw in result["signoff"].items()]
        rows += [("macro", name, "", "", "", mw) for name, mw in result["macros"].items()]
        for row in rows:
            stream.write("\t".join(value if isinstance(value, str) else f"{value:.6g}" for value in row) + "\n")
    progress(f"wrote {path}: {len(rows)} rows")


def read_base(path):
    result = {"groups": {}, "edges": {}, "clock": {}, "signoff": {}, "macros": {}}
    with open(existing(path)) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    if tuple(reader.fieldnames or ()) != BASE_COLUMNS:
        raise Failure(f"{path} does not have the columns {', '.join(BASE_COLUMNS)}")
    for row in reader:
        where = f"{path} row {row['name']}"
        kind = row["kind"]
        if kind == "group":
            result["groups"][row["name"]] = (int(number(row["count"], where)), number(row["clock_on_pct"], where),
                                             number(row["toggles_per_cycle"], where), number(row["mw"], where))
        elif kind == "edges":
            result["edges"][row["name"]] = (int(number(row["count"], where)), number(row["clock_on_pct"], where))
        elif kind == "clock":
            result["clock"][row["name"]] = (int(number(row["count"], where)), number(row["mw"], where))
        elif kind == "signoff":
            result["signoff"][row["name"]] = number(row["mw"], where)
        elif kind == "macro":
            result["macros"][row["name"]] = number(row["mw"], where)
        else:
            raise Failure(f"{where} has the unknown kind '{kind}'")

    # Check that every row of a run is present
    expected = {
        "groups": [label for label, _ in GROUPS],
        "edges": ["all flip-flops", "gated groups"],
        "clock": ["gates", "tree"],
        "signoff": [label for label, _ in BREAKDOWN],
    }
    for kind, labels in expected.items():
        for label in labels:
            if label not in result[kind]:
                raise Failure(f"{path} has no {kind} row '{label}'")
    progress(f"{path}: {len(result['groups'])} groups, {len(result['macros'])} macros")
    return result


def print_run(result):
    print(f"{'Group':<20} {'Flip-flops':>10} {'Clock on':>9} {'Toggles per cycle':>18} {'mW':>8}")
    for label, (count, clock_on, toggles, mw) in result["groups"].items():
        print(f"{label:<20} {count:>10,} {clock_on:>8.1f}% {toggles:>18.3f} {mw:>8.3f}")
    print()
    for label, (count, mw) in result["clock"].items():
        print(f"Clock {label:<15} {count:>10,} cells {mw:>8.3f} mW")
    print("Sign-off breakdown, mW: " + ", ".join(f"{label} {mw:.3f}" for label, mw in result["signoff"].items()))
    for label, (count, share) in result["edges"].items():
        print(f"Clock edges stopped, {label} ({count:,} flip-flops): {100 - share:.1f}%")
    print(f"The gated groups are the {', '.join(GATED_GROUPS[:-1])} and {GATED_GROUPS[-1]}.")
    print()
    for name, mw in result["macros"].items():
        print(f"Macro {name:<28} {mw:>8.3f} mW")
    print()


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "   " + "  ".join(cells).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def change(before, after):
    difference = round(after - before, 3) + 0.0
    percent = f"{round(100 * (after - before) / before, 1) + 0.0:+.1f}%" if before else "-"
    return [f"{before:.3f}", f"{after:.3f}", f"{difference:+.3f}", percent]


def counted(before, after):
    return f"{after:,}" if before == after else f"{before:,} to {after:,}"


def tabulate(result):
    # Register groups
    rows = [[label, f"{count:,}", f"{clock_on:.1f}%", f"{toggles:.3f}", f"{mw:.3f}"]
            for label, (count, clock_on, toggles, mw) in result["groups"].items()]
    text = simple_table("Register groups", ["Group", "Flip-flops", "Clock on", "Toggles per cycle", "mW"], rows)

    # Clock, sign-off breakdown and edges stopped
    rows = [[f"Clock {label} ({count:,} cells)", f"{mw:.3f}"] for label, (count, mw) in result["clock"].items()]
    rows += [[f"Sign-off, {label}", f"{mw:.3f}"] for label, mw in result["signoff"].items()]
    text += "\n" + simple_table("Clock and sign-off breakdown", ["Part", "mW"], rows)
    rows = [[f"{label.capitalize()} ({count:,})", f"{100 - share:.1f}%"] for label, (count, share) in result["edges"].items()]
    text += "\n" + simple_table("Flip-flop clock edges stopped", ["Flip-flops", "Stopped"], rows)
    text += f"\nThe gated groups are the {', '.join(GATED_GROUPS[:-1])} and {GATED_GROUPS[-1]}.\n"

    # Macro instances
    rows = [[name, f"{mw:.3f}"] for name, mw in result["macros"].items()]
    text += "\n" + simple_table("Macro instances", ["Instance", "mW"], rows)
    return text


def compare(before, after):
    missing = [name for name in before["macros"] if name not in after["macros"]]
    if missing:
        raise Failure(f"macro {', '.join(missing)} of the baseline is missing in the run")

    # Register groups
    rows = []
    for label, (count, clock_on, toggles, mw) in after["groups"].items():
        old_count, old_clock_on, old_toggles, old_mw = before["groups"][label]
        rows.append([label, counted(old_count, count), f"{old_clock_on:.1f}%", f"{clock_on:.1f}%",
                     f"{old_toggles:.3f}", f"{toggles:.3f}", *change(old_mw, mw)])
    text = simple_table("Register groups", ["Group", "Flip-flops", "Clock on, before", "Clock on, after",
                                          "Toggles per cycle, before", "Toggles per cycle, after",
                                          "Before (mW)", "After (mW)", "Change (mW)", "Change"], rows)

    # Clock, sign-off breakdown and edges stopped
    rows = []
    for label, (count, mw) in after["clock"].items():
        old_count, old_mw = before["clock"][label]
        rows.append([f"Clock {label} ({counted(old_count, count)} cells)", *change(old_mw, mw)])
    for label, mw in after["signoff"].items():
        rows.append([f"Sign-off, {label}", *change(before["signoff"][label], mw)])
    text += "\n" + simple_table("Clock and sign-off breakdown", ["Part", "Before (mW)", "After (mW)",
                                                              "Change (mW)", "Change"], rows)
    rows = []
    for label, (count, share) in after["edges"].items():
        old_count, old_share = before["edges"][label]
        rows.append([f"{label.capitalize()} ({counted(old_count, count)})", f"{100 - old_share:.1f}%", f"{100 - share:.1f}%"])
    text += "\n" + simple_table("Flip-flop clock edges stopped", ["Flip-flops", "Before", "After"], rows)
    text += f"\nThe gated groups are the {', '.join(GATED_GROUPS[:-1])} and {GATED_GROUPS[-1]}.\n"

    # Macro instances
    rows = [[name, *change(before["macros"][name], mw)] if name in before["macros"] else [name, "-", f"{mw:.3f}", "-", "-"]
            for name, mw in after["macros"].items()]
    text += "\n" + simple_table("Macro instances", ["Instance", "Before (mW)", "After (mW)", "Change (mW)", "Change"],
                              rows)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run (build/signoff/chest)")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the configuration")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--base", help="baseline table to compare the run with, or none to tabulate the run alone")
    action.add_argument("--write-base", help="write the run's figures as a baseline table")
    parser.add_argument("--out", help="file for the comparison in reStructuredText")
    args = parser.parse_args()

    try:
        progress(f"reading {args.run}")
        result = measure(args.run, args.lanes)
        print_run(result)
        if args.write_base:
            write_base(result, args.write_base, "python3 " + shlex.join(sys.argv))
        elif args.base:
            text = tabulate(result) if args.base == "none" else compare(read_base(args.base), result)
            print(text)
            if args.out:
                Path(args.out).parent.mkdir(parents=True, exist_ok=True)
                Path(args.out).write_text(text)
                progress(f"wrote {args.out}")
    except Failure as failure:
        print(f"power_groups: FAIL, {failure}")
        return 1
    except OSError as error:
        print(f"power_groups: FAIL, {error}")
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
