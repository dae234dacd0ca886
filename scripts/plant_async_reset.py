#!/usr/bin/env python3
"""Copy of a layout netlist in which one register takes the AXI synchronized reset on RESET_B."""

import argparse
import re
import sys

SYNCHRONIZED_RESET = r"\u_axi_reset_sync.u_sync.synchronized_value "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", required=True, help="register name before its '$' suffix")
    args = parser.parse_args()

    # Find the register's instance
    text = open(args.netlist).read()
    found = list(re.finditer(r"^\s*sg13g2_\w+\s+\\" + re.escape(args.register) + r"\$\S*\s*\(", text, re.M))
    if len(found) != 1:
        sys.exit(f"plant_async_reset: {len(found)} instances of {args.register} in {args.netlist}, expected 1")
    start = found[0].start()
    end = text.index(");", start)

    # Rewire its reset pin
    block, count = re.subn(r"\.RESET_B\([^)]*\)", lambda match: f".RESET_B({SYNCHRONIZED_RESET})", text[start:end])
    if count != 1:
        sys.exit(f"plant_async_reset: {args.register} has {count} RESET_B pins, expected 1")
    open(args.out, "w").write(text[:start] + block + text[end:])
    print(f"plant_async_reset: {args.register} now reset by {SYNCHRONIZED_RESET.strip()} in {args.out}")


if __name__ == "__main__":
    main()
