#!/usr/bin/env python3
# Clock paths of a level's registers, grouped by what lies on them
#
# Reads a final netlist and the clock arrivals that scripts/physical_report.tcl
# writes, traces each register's clock pin back through buffers, clock gates
# and the stagger multiplexers to a port, and prints the arrival statistics of
# each kind of path: how many clock gates, how many of the tree builder's delay
# buffers (delaybuf_*), how many wire repeaters (wire*, from repair_clock_nets)
# and how many tree buffers. It is a report for finding where the register
# skew comes from, not a check.

import argparse
import collections
import re
import statistics
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", re.M)


def fail(message):
    print(f"CLOCK PATHS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    ports = {name.lstrip("\\") for name in PORT.findall(text)}
    cells, driver = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not cells or not ports:
        fail(f"{path}: no cells or no input ports read")
    return cells, driver, ports


def trace(cells, driver, ports, net, mux_pin):
    # Walk back to the port: a clock gate passes its CLK, a stagger
    # multiplexer the input of the clock asked for (A0 clk, A1 test_clk),
    # a buffer or inverter its A.
    path = []
    while net in driver:
        name = driver[net]
        cell, pins = cells[name]
        path.append((cell, name))
        if "gcp" in cell:
            net = pins.get("CLK")
        elif cell.startswith("sg13g2_mux2"):
            net = pins.get(mux_pin)
        else:
            net = pins.get("A")
        if net is None or len(path) > 100:
            fail(f"clock path through {name} ({cell}) cannot be followed")
    if net not in ports:
        fail(f"clock path ends on net {net}, which is neither driven nor an input port")
    return path, net


def main():
    parser = argparse.ArgumentParser(description="Group the registers' clock arrivals by the cells on their paths")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--arrivals", required=True, help="physical report (.tsv) with arrival rows")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="slow")
    args = parser.parse_args()

    cells, driver, ports = read_netlist(args.netlist)
    arrivals = {}
    try:
        lines = open(args.arrivals).read().splitlines()
    except OSError as error:
        fail(f"{args.arrivals}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "arrival" and fields[1:4] == [args.clock, args.corner, "register"]:
            arrivals[fields[4].rsplit("/", 1)[0]] = float(fields[5])
    if not arrivals:
        fail(f"{args.arrivals}: no register arrival of {args.clock} at the {args.corner} corner")

    groups = collections.defaultdict(list)
    for register, time in arrivals.items():
        if register not in cells:
            fail(f"register {register} of the arrivals is not in {args.netlist}")
        path, root = trace(cells, driver, ports, cells[register][1]["CLK"], "A1" if args.clock == "test_clk" else "A0")
        names = [name for _, name in path]
        kind = (root,
                sum("gcp" in cell for cell, _ in path),
                sum(name.startswith("delaybuf_") for name in names),
                sum(name.startswith("wire") for name in names),
                sum(name.startswith("clkbuf_") for name in names))
        groups[kind].append(time)

    values = sorted(time for times in groups.values() for time in times)
    print(f"{len(values)} registers of {args.clock} at the {args.corner} corner: arrival "
          f"{values[0]:.3f} to {values[-1]:.3f} ns, spread {values[-1] - values[0]:.3f} ns; "
          f"1st to 99th percentile {values[len(values) // 100]:.3f} to {values[-1 - len(values) // 100]:.3f} ns")
    print("root\tclock gates\tdelay buffers\twire repeaters\ttree buffers\tregisters\tmin\tmean\tmax")
    for kind, times in sorted(groups.items(), key=lambda item: statistics.mean(item[1])):
        print("\t".join(str(field) for field in kind) +
              f"\t{len(times)}\t{min(times):.3f}\t{statistics.mean(times):.3f}\t{max(times):.3f}")


if __name__ == "__main__":
    main()
