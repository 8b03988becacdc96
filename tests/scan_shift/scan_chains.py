#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    return text.strip().lstrip("\\")


# Read instances and assignments
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# Map each net to the cell output that drives it
def driver_map(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("QN", "Y", "GCLK"):
            if pins.get(pin):
                drivers[resolve(pins[pin], aliases)] = (name, cell)
    return drivers


# Follow a clock pin back to its port, through buffers and clock gates
def clock_root(net, instances, aliases, drivers):
    inverted = False
    for _ in range(64):
        net = resolve(net, aliases)
        if net not in drivers:
            return ("~" if inverted else "") + net
        name, cell = drivers[net]
        pins = instances[name][1]
        if cell.startswith("ICG"):
            net = pins.get("CLK", "")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            net = pins.get("A", "")
        else:
            return "?" + name
    return "?loop"


# Trace one chain back from its output port
def trace_chain(index, instances, aliases, drivers, input_port, output_port):
    start = f"{input_port}[{index}]"
    net = resolve(f"{output_port}[{index}]", aliases)
    flops = []
    inverters = 0
    seen = set()
    while net != start:
        if net in seen:
            return flops, inverters, f"loop at net {net}"
        seen.add(net)
        if net.startswith(input_port + "["):
            return flops, inverters, f"reaches {net}"
        if net not in drivers:
            return flops, inverters, f"net '{net}' has no driver"
        name, cell = drivers[net]
        pins = instances[name][1]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            inverters += 1
            net = resolve(pins.get("SI", ""), aliases)
        elif BUFFER.match(cell):
            net = resolve(pins.get("A", ""), aliases)
        elif INVERTER.match(cell):
            inverters += 1
            net = resolve(pins.get("A", ""), aliases)
        else:
            return flops, inverters, f"net {net} is driven by {cell} {name}"
    flops.reverse()
    return flops, inverters, ""


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a netlist as plusargs")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--input", default="scan_in")
    parser.add_argument("--output", default="scan_out")
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {options.netlist}")
    instances, aliases = read_netlist(options.netlist)
    drivers = driver_map(instances, aliases)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    print(f"scan_chains: {len(instances)} instances, {scan_flops} scan flops")

    # Trace every chain and name its clock
    lines = [f"+scan_flops={scan_flops}"]
    broken = 0
    for index in range(options.chains):
        flops, inverters, fault = trace_chain(index, instances, aliases, drivers,
                                              options.input, options.output)
        clocks = sorted({clock_root(instances[name][1].get("CLK", ""), instances, aliases, drivers)
                         for name in flops})
        clock = clocks[0] if len(clocks) == 1 else "mixed"
        if fault:
            broken += 1
            print(f"scan_chains: chain {index} traced back {len(flops)} flops, then {fault}")
        lines += [f"+chain_length_{index}={len(flops)}",
                  f"+chain_invert_{index}={inverters % 2}",
                  f"+chain_clock_{index}={clock}"]

    # Write the plusargs even for a broken chain, whose shift will then fail
    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: {options.chains} chains, {broken} not traced to their input, "
          f"written to {options.plusargs}")


if __name__ == "__main__":
    sys.exit(main())
