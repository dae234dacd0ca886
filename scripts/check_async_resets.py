#!/usr/bin/env python3
"""Registers with an asynchronous reset, and what they feed, in a layout netlist of chest."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

# Response valids that the AXI pin clears, and the one output that each may feed
# Their clear is the pin held off by test_mode, and their release is proved safe.
ACCEPTED = {
    "u_axi_slave.bvalid": "s_axi_bvalid",
    "u_axi_slave.rvalid": "s_axi_rvalid",
}
ACCEPTED_RESET_PORTS = {"s_axi_aresetn", "test_mode"}


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the ports as {bit: direction}."""
    text = open(path).read()
    module = re.search(r"^module\s+chest\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_async_resets: no module chest in {path}")
    body = module.group(0)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        sys.exit(f"check_async_resets: no cell instances read from {path}")
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    # Read the netlist and index its nets
    instances, ports = read_netlist(args.netlist)
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    flops = [name for name, (cell, _) in instances.items() if FLIP_FLOP.match(cell)]
    print(f"check_async_resets: {len(instances)} cells, {len(flops)} flip-flops, {len(ports)} port bits "
          f"in {args.netlist}", flush=True)

    # Follow a net back through buffers and inverters to what makes it
    def source(net):
        inverted = False
        while net in drivers:
            name, pin = drivers[net]
            cell, pins = instances[name]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inverted = not inverted
            else:
                return cell, name, inverted
        return "port", net, inverted

    # Clock port of a register, through the tree's buffers and the clock gates
    def clock_port(name):
        net = instances[name][1].get("CLK")
        while net in drivers:
            driver, pin = drivers[net]
            cell, pins = instances[driver]
            net = pins["CLK"] if CLOCK_GATE.match(cell) else pins.get("A")
        return net

    # Ports and registers in the fan-in of a net
    def cone_inputs(net):
        found, queue, seen = set(), [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                found.add(net)
                continue
            name, pin = drivers[net]
            cell, pins = instances[name]
            if FLIP_FLOP.match(cell) or cell.startswith("RM_"):
                found.add(name)
            else:
                queue.extend(net for input_pin, net in pins.items() if input_pin not in OUTPUT_PINS)
        return found

    # Sort the reset pins into inactive, held and asynchronous
    kinds = {"inactive": [], "held": [], "asynchronous": []}
    for name in flops:
        net = instances[name][1].get("RESET_B")
        if net is None:
            kinds["asynchronous"].append((name, "an open RESET_B"))
            continue
        cell, source_name, inverted = source(net)
        level = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}.get(cell)
        if level is not None:
            kinds["inactive" if level != inverted else "held"].append((name, source_name))
        else:
            kinds["asynchronous"].append((name, f"{source_name} ({cell})"))
    print(f"check_async_resets: {len(kinds['inactive'])} registers with RESET_B inactive, "
          f"{len(kinds['held'])} held in reset by a tie, {len(kinds['asynchronous'])} with an asynchronous reset")

    # Trace what each asynchronously reset register feeds
    faults = []
    accepted_seen = set()
    for name, reset in kinds["asynchronous"]:
        domain = clock_port(name)
        reached = set()
        queue = [instances[name][1].get("Q")]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output":
                reached.add(f"the output {net}")
            for load, pin in loads.get(net, []):
                cell, pins = instances[load]
                if cell.startswith("RM_"):
                    reached.add(f"the macro pin {load}/{pin}")
                elif FLIP_FLOP.match(cell):
                    if clock_port(load) != domain:
                        reached.add(f"{load}/{pin} on {clock_port(load)}")
                elif not CLOCK_GATE.match(cell):
                    queue.extend(net for output, net in pins.items() if output in OUTPUT_PINS)
        print(f"check_async_resets: {name} on {domain} is reset by {reset}")

        # Accept a response valid only with its own clear and its own output
        register = name.split("$")[0]
        if register in ACCEPTED:
            accepted_seen.add(register)
            reset_ports = cone_inputs(instances[name][1]["RESET_B"])
            output = ACCEPTED[register]
            if reset_ports != ACCEPTED_RESET_PORTS:
                faults.append(f"{name}, accepted only with a clear from {', '.join(sorted(ACCEPTED_RESET_PORTS))}, "
                              f"is reset from {', '.join(sorted(reset_ports))}")
            if domain != "s_axi_aclk":
                faults.append(f"{name}, accepted only on s_axi_aclk, is clocked from {domain}")
            reached.discard(f"the output {output}")
            if not reached:
                print(f"check_async_resets: accepted {name}, cleared from {', '.join(sorted(reset_ports))}, "
                      f"feeding the output {output} and registers of its own domain")
        for target in sorted(reached):
            faults.append(f"{name}, reset by {reset}, feeds {target}")

    # Require every accepted register
    for register in sorted(set(ACCEPTED) - accepted_seen):
        faults.append(f"{register} has no asynchronous reset, but the AXI protocol wants it low throughout a reset")

    # Report
    for fault in faults:
        print(f"check_async_resets: FAIL {fault}")
    if faults:
        print(f"check_async_resets: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print(f"check_async_resets: PASS, {len(ACCEPTED)} response valids cleared by s_axi_aresetn, and no other "
          "asynchronously reset register feeds another domain, a macro pin or an output")


if __name__ == "__main__":
    main()
