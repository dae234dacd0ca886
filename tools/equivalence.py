#!/usr/bin/env python3
"""Equivalence of a netlist of chest with its RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
CLOCKS = ["clk", "s_axi_aclk"]
RESETS = {"rst_n": 0, "s_axi_aresetn": 0}
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def libraries(macros):
    files = [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    files += [f"{SRAM}/lib/{macro}_slow_1p08V_125C.lib" for macro in macros]
    return files


def strip_scan_outputs(source, target):
    """Copy the netlist with scan_out turned into an inner wire."""
    text = open(source).read()
    head = re.search(r"module\s+chest\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in head.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:head.start(1)] + kept + text[head.end(1):]
    text, count = re.subn(r"\boutput\s+(\[7:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit("equivalence: scan_out is not declared once as an output")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--defines", required=True, help="NAME=VALUE of the design description")
    parser.add_argument("--macros", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="1800")
    args = parser.parse_args()

    # Work in the real folder, with the inputs one folder below
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))

    # Write the reference without the scan outputs
    defines = args.defines.split()
    macros = args.macros.split()
    if not macros:
        sys.exit("equivalence: no macros given")
    print(f"equivalence: writing the reference for {args.name} with {' '.join(defines) or 'no defines'}", flush=True)
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", "chest", "-o", reference, "--remove-port", "scan_out",
               "--findings", os.path.join(work, "findings.txt")]
    for define in defines:
        command += ["-D", define]
    for library in libraries(macros):
        command += ["--lib", library]
    command += [os.path.abspath(path) for path in args.rtl.split()]
    subprocess.run(command, check=True)

    # Refuse an RTL that leaves a value open, since a relaxed proof would not prove it
    findings = open(os.path.join(work, "findings.txt")).read().splitlines()
    open_values = [line for line in findings if line.split(" ", 1)[0] in OPEN_VALUES]
    for line in open_values:
        print(f"equivalence: the RTL leaves a value open: {line}", flush=True)
    if open_values:
        sys.exit(f"equivalence: {args.name} not run, {len(open_values)} open values in the RTL")

    # Write the job
    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        handle.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        handle.write("verilog_design1_top: chest\n")
        handle.write("verilog_design2_top: chest\n")
        handle.write(f"liberty_files: {listed(libraries(macros))}\n")
        handle.write("mode: replace\n")
        handle.write("golden_x: free\n")
        handle.write("reset: {" + ", ".join(f"{port}: {level}" for port, level in RESETS.items()) + "}\n")
        handle.write("reset_cycles: 8\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: {listed(CLOCKS)}\n")
        handle.write("control_rule: off\n")
        handle.write("constants: {scan_en: 0}\n")
        handle.write("hints: ['in/stages']\n")
        handle.write("report_json: report.json\n")
        handle.write("log_file: eqcheck.log\n")
        handle.write(f"threads: {args.threads}\n")
        handle.write(f"budget_wall_s: {args.budget}\n")

    print(f"equivalence: proving {args.netlist}", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"equivalence: {args.name} {verdict} (exit {result.returncode})", flush=True)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
