#!/usr/bin/env python3
"""Power of the memory test groups."""

import argparse
import csv
import hashlib
import json
import math
import mmap
import re
import sys
from pathlib import Path

INSTANCES = (
    [f"u_buf0_bank{bank}.u_sram" for bank in range(4)]
    + [f"u_buf1_bank{bank}.u_sram" for bank in range(4)]
    + ["u_ref_port.u_ref_ram.u_sram"]
    + [f"u_bin.u_avg_bank{bank}.u_sram" for bank in range(4)]
)

# Virus power of release 1.4, taken while no sign-off report of the current layout exists
RELEASE_VIRUS_MW = {1: 23.97, 4: 63.35}

WRITE_WHEN = "A_MEN&A_WEN&!A_REN"
READ_WHEN = "A_MEN&!A_WEN&A_REN"
GROUP_LINE = re.compile(r"^mbist_power: group (\d+) at LANES (\d+), memories 0x([0-9a-f]+), (\d+) cycles")
WINDOW_LINE = re.compile(r"^mbist_power: window (\d+) cycles")
POWER_GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Total")
DUMP_SCOPE = ("mbist_power_tb", "dut")

# Folder of each engine's run and its name in the tables
ENGINES = {"layout": "Layout tool", "openroad": "OpenROAD"}


class Failure(Exception):
    pass


def progress(message):
    print(f"mbist_power: {message}", flush=True)


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def number(value, where):
    try:
        result = float(value)
    except (TypeError, ValueError):
        result = math.nan
    if not math.isfinite(result):
        raise Failure(f"{where}: '{value}' is not a number")
    return result


def clock_period(design):
    for clock in json.loads(existing(design).read_text())["clocks"]:
        if clock["port"] == "clk":
            return number(clock["period_ns"], f"{design} clk period")
    raise Failure(f"{design} gives no period for clk")


def access_energy(liberty):
    """Write, read and mean access energy in pJ from the A_CLK pin of a typical Liberty."""
    text = existing(liberty).read_text()

    # Require pJ as the energy unit of the internal power tables
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise Failure(f"{liberty}: energy is not in pF times V squared")

    # Cut out the clock pin's group
    start = text.find("pin(A_CLK)")
    if start < 0:
        raise Failure(f"{liberty}: no pin A_CLK")
    end = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, start + 1)
    block = text[start:end.start() if end else len(text)]

    # Add rise and fall energy of each condition
    energies = {}
    for part in re.split(r"internal_power\s*\(\s*\)", block)[1:]:
        when = re.match(r'\s*\{\s*when\s*:\s*"([^"]*)"\s*;', part)
        if not when:
            raise Failure(f"{liberty}: an A_CLK internal power without a condition")
        condition = re.sub(r"\s+", "", when.group(1))
        values = re.findall(r'(rise|fall)_power\("scalar"\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', part)
        if len(values) != 2:
            raise Failure(f"{liberty}: A_CLK power when {condition} is not a scalar rise and fall pair")
        energies[condition] = sum(number(value, f"{liberty} {condition}") for _, value in values)
    for condition in (WRITE_WHEN, READ_WHEN):
        if condition not in energies:
            raise Failure(f"{liberty}: no A_CLK power when {condition}")
    write = energies[WRITE_WHEN]
    read = energies[READ_WHEN]

    # Take the mean, since the test reads and writes every word 12 times each
    return write, read, (write + read) / 2


def read_bench(log):
    text = existing(log).read_text()
    if not re.search(r"^mbist_power: pass$", text, re.M):
        raise Failure(f"{log}: the group run did not pass")
    group = next((GROUP_LINE.match(line) for line in text.splitlines() if GROUP_LINE.match(line)), None)
    window = next((WINDOW_LINE.match(line) for line in text.splitlines() if WINDOW_LINE.match(line)), None)
    if not group or not window:
        raise Failure(f"{log}: no group or window line")
    members = int(group.group(3), 16)
    return {
        "group": int(group.group(1)),
        "lanes": int(group.group(2)),
        "members": [memory for memory in range(len(INSTANCES)) if members >> memory & 1],
        "cycles": int(group.group(4)),
        "window": int(window.group(1)),
    }


def dump_clock_periods(vcd, clocks):
    """Period in ns of each clock port in the dump, from its transitions over the dump's span."""
    with open(existing(vcd), "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as dump:
        # Find the clock ports' codes under the bench's instance of the design
        header_end = dump.find(b"$enddefinitions")
        if header_end < 0:
            raise Failure(f"{vcd}: no end of definitions")
        scope = []
        codes = {}
        unit = None
        for line in dump[:header_end].decode().splitlines():
            words = line.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$timescale"]:
                unit = " ".join(words[1:-1])
            elif words[:1] == ["$var"] and tuple(scope) == DUMP_SCOPE and words[4] in clocks:
                codes[words[4]] = words[3].encode()
        scales = {"1 ps": 1e-3, "1 ns": 1.0, "1 fs": 1e-6}
        if unit not in scales:
            raise Failure(f"{vcd}: timescale '{unit}' is not 1 fs, 1 ps or 1 ns")
        missing = [clock for clock in clocks if clock not in codes]
        if missing:
            raise Failure(f"{vcd}: no {', '.join(missing)} under {'.'.join(DUMP_SCOPE)}")

        # Take the span from the first and last time stamps
        first = dump.find(b"\n#", header_end)
        last = dump.rfind(b"\n#")
        if first < 0:
            raise Failure(f"{vcd}: no time stamp")
        start = int(dump[first + 2:dump.find(b"\n", first + 1)])
        end = int(dump[last + 2:dump.find(b"\n", last + 1)])
        span = (end - start) * scales[unit]

        # Count each clock's value lines after the initial one
        periods = {}
        for clock, code in codes.items():
            lines = 0
            for value in (b"0", b"1"):
                pattern = b"\n" + value + code + b"\n"
                position = dump.find(pattern, header_end)
                while position >= 0:
                    lines += 1
                    position = dump.find(pattern, position + 1)
            transitions = lines - 1
            periods[clock] = 2 * span / transitions if transitions > 0 and span > 0 else math.inf
    return periods


def read_run(folder):
    groups = json.loads(existing(folder / "power.json").read_text())
    run = {}
    for name in POWER_GROUPS:
        if name not in groups or "total" not in groups[name]:
            raise Failure(f"{folder}/power.json has no {name} total")
        run[name] = number(groups[name]["total"], f"{folder}/power.json {name}") * 1e3
    macros = {}
    for entry in json.loads(existing(folder / "memories.json").read_text()):
        macros[entry["name"]] = number(entry["total"], f"{folder}/memories.json {entry['name']}") * 1e3
    with open(existing(folder / "memories.tsv")) as stream:
        activity = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
    for instance in INSTANCES:
        if instance not in macros or instance not in activity:
            raise Failure(f"{folder}: no power or activity of {instance}")
    with open(existing(folder / "clocks.tsv")) as stream:
        clocks = {row["clock"]: number(row["period_ns"], f"{folder}/clocks.tsv {row['clock']}")
                  for row in csv.DictReader(stream, delimiter="\t")}
    return run, macros, activity, clocks


def virus_power(report, final, lanes):
    """Virus power of the layout's own sign-off run, or release 1.4's figure."""
    release = RELEASE_VIRUS_MW[lanes]
    if not report.is_file():
        return release, f"release 1.4's {release:.2f} mW, since {report} does not exist"
    data = json.loads(report.read_text())
    timing_view = final / "chest_typ.lib"
    recorded = next((digest for path, digest in data.get("inputs", {}).items() if path.endswith("final/chest_typ.lib")), None)
    current = hashlib.sha256(existing(timing_view).read_bytes()).hexdigest()
    if recorded != current:
        return release, f"release 1.4's {release:.2f} mW, since {report} is of another layout than {final}"
    power = number(data.get("figures", {}).get("power_mw"), f"{report} power_mw")
    return power, f"{power:.2f} mW from {report}, the sign-off run of this layout"


def judge(arguments):
    period = clock_period(arguments.design)
    frequency_mhz = 1e3 / period
    lanes = arguments.lanes

    # Take each macro kind's access energy from the typical Liberty
    energy = {}
    for macro in arguments.macros.split():
        write, read, mean = access_energy(Path(arguments.liberty_dir) / f"{macro}_typ_1p20V_25C.lib")
        energy[macro] = mean
        progress(f"{macro}: write {write:.2f} pJ, read {read:.2f} pJ, access {mean:.2f} pJ")

    # Find the limit
    if arguments.limit is not None:
        limit = arguments.limit
        source = f"{limit:.2f} mW given on the command line"
    else:
        limit, source = virus_power(Path(arguments.signoff_report), Path(arguments.final), lanes)
    progress(f"virus power {source}")

    # Count each group's power in each engine
    rows = []
    failures = []
    tested = []
    for group in arguments.groups:
        folder = Path(arguments.runs) / f"group{group}"
        bench = read_bench(folder / "sim.log")
        if bench["group"] != group or bench["lanes"] != lanes:
            raise Failure(f"{folder}/sim.log ran group {bench['group']} at LANES {bench['lanes']}")
        tested += bench["members"]
        engines = {}
        for engine, name in ENGINES.items():
            run, macros, activity, clocks = read_run(folder / engine)

            # Check that the dump's clocks ran at the periods that the power run assumed
            # Clock pins take their activity from the constraints, so the dump must agree with them.
            for clock, dump_period in dump_clock_periods(folder / "window.vcd", sorted(clocks)).items():
                if abs(dump_period - clocks[clock]) > 0.005 * clocks[clock]:
                    failures.append(f"group {group}: {clock} runs at {dump_period:.4f} ns in the dump, "
                                    f"not {clocks[clock]} ns as in the {name} run")
            if abs(clocks.get("clk", math.inf) - period) > 1e-6:
                failures.append(f"group {group}: the {name} run times clk at {clocks.get('clk')} ns, not {period} ns")

            # Check that the group's memories ran alone
            for memory, instance in enumerate(INSTANCES):
                duty = number(activity[instance]["enable_duty"], f"{instance} enable duty")
                if memory in bench["members"] and duty < 0.25:
                    failures.append(f"group {group}: memory {memory} enabled in {100 * duty:.1f}% of the window")
                if memory not in bench["members"] and duty > 0.0:
                    failures.append(f"group {group}: memory {memory} enabled outside its group")

            # Replace the members' power in the run by their Liberty access power
            masters = {activity[INSTANCES[memory]]["master"] for memory in bench["members"]}
            unknown = masters - set(energy)
            if unknown:
                raise Failure(f"group {group}: no Liberty energy of {', '.join(sorted(unknown))}")
            liberty = sum(energy[activity[INSTANCES[memory]]["master"]] for memory in bench["members"]) \
                * frequency_mhz * 1e-3
            members_run = sum(macros[INSTANCES[memory]] for memory in bench["members"])
            engines[engine] = dict(run=run, members_run=members_run, counted=run["Total"] - members_run + liberty)
            progress(f"group {group}: {name} total {run['Total']:.2f} mW with {members_run:.2f} mW in the members, "
                     f"counted {engines[engine]['counted']:.2f} mW")

        # Judge the largest figure of either engine
        worst = max(max(figures["run"]["Total"], figures["counted"]) for figures in engines.values())
        verdict = "pass" if worst <= limit else "over"
        if verdict == "over":
            failures.append(f"group {group}: {worst:.2f} mW over the virus power of {limit:.2f} mW")
        rows.append(dict(bench, engines=engines, liberty=liberty, worst=worst, verdict=verdict))
        progress(f"group {group}: memories {', '.join(map(str, bench['members']))}, {bench['cycles']} cycles, "
                 f"Liberty {liberty:.2f} mW, judged {worst:.2f} mW, margin {limit - worst:.2f} mW, {verdict}")

    # Require every memory in exactly one group
    missing = sorted(set(range(len(INSTANCES))) - set(tested))
    repeated = sorted({memory for memory in tested if tested.count(memory) > 1})
    if missing:
        failures.append(f"memories {', '.join(map(str, missing))} are in no group that was run")
    if repeated:
        failures.append(f"memories {', '.join(map(str, repeated))} are in more than one group")

    # Write the tables
    heaviest = max(rows, key=lambda row: row["worst"])
    title = f"Memory test groups at LANES = {lanes}"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Clock {period} ns ({frequency_mhz:.2f} MHz), typical corner, powers in mW. Limit: {source}.",
        "",
        "Each group's window is run in two power engines, the layout tool and OpenROAD, with the same netlist,",
        "parasitics, constraints, Liberty and dump.",
        "The virus power is OpenROAD's figure, and OpenROAD counts about twice the layout tool's internal power",
        "in a clocked flip-flop, so a group is judged by the larger of the two, which compares like with like.",
        "An engine's counted power is its total with each member's power replaced by its Liberty access power",
        "at every cycle.",
        "The judged power is the largest total or counted power of either engine.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Group", "Memories", "Cycles", "Time (us)", "Liberty macros"]
    for name in ENGINES.values():
        header += [f"{name} total", f"{name} counted"]
    header += ["Judged", "Margin", "Verdict"]
    lines.append("   * - " + "\n     - ".join(header))
    for row in rows:
        cells = [str(row["group"]), " ".join(map(str, row["members"])), str(row["cycles"]),
                 f"{row['cycles'] * period / 1e3:.1f}", f"{row['liberty']:.2f}"]
        for engine in ENGINES:
            cells += [f"{row['engines'][engine]['run']['Total']:.2f}", f"{row['engines'][engine]['counted']:.2f}"]
        cells += [f"{row['worst']:.2f}", f"{limit - row['worst']:.2f}", row["verdict"]]
        lines.append("   * - " + "\n     - ".join(cells))
    lines += [
        "",
        f"Heaviest group: {heaviest['group']}, {heaviest['worst']:.2f} mW against {limit:.2f} mW "
        f"(margin {limit - heaviest['worst']:.2f} mW).",
        "",
        "Each engine's power by kind, as the run reports it:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Group", "Engine", "Clock", "Sequential", "Combinational", "Macros", "Members", "Total"]
    lines.append("   * - " + "\n     - ".join(header))
    for row in rows:
        for engine, name in ENGINES.items():
            figures = row["engines"][engine]
            run = figures["run"]
            cells = [str(row["group"]), name] + [f"{run[kind]:.2f}" for kind in POWER_GROUPS[:-1]] + \
                [f"{figures['members_run']:.2f}", f"{run['Total']:.2f}"]
            lines.append("   * - " + "\n     - ".join(cells))
    lines.append("")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    progress(f"table written to {out}")
    progress(f"heaviest group {heaviest['group']}: {heaviest['worst']:.2f} mW against {limit:.2f} mW")

    # Judge
    for failure in failures:
        print(f"mbist_power: FAIL {failure}")
    if failures:
        return 1
    progress(f"PASS, {len(rows)} groups under {limit:.2f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the clock period")
    parser.add_argument("--lanes", type=int, required=True, choices=sorted(RELEASE_VIRUS_MW))
    parser.add_argument("--groups", type=int, nargs="+", required=True)
    parser.add_argument("--runs", required=True, help="folder with one groupN folder per group")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--final", required=True, help="folder of the layout's final views")
    parser.add_argument("--limit", type=float, help="limit in mW in place of the virus power")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return judge(arguments)
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"mbist_power: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
