#!/usr/bin/env python3
# Deliberate test bug: one wire of a SPEF made much longer

import argparse
import os
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Scale the resistance and capacitance of the net on one pin")
    parser.add_argument("spef")
    parser.add_argument("pin", help="instance and pin, as u_histogram_3/rd_data[31]")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    instance, pin = args.pin.rsplit("/", 1)
    with open(args.spef) as source:
        lines = source.read().split("\n")

    # Find the instance's index in the name map
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and plain(words[1]) == instance:
            index = words[0]
    connection = f"{index or instance}:{pin}"

    # Find the net that holds the pin
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*I ") and start is not None and plain(line.split()[1]) == connection:
            break
    else:
        print(f"no net of {args.spef} connects {args.pin}")
        return 1

    # Scale every resistor and capacitor of it
    section = None
    number = start
    while not lines[number].startswith("*END"):
        words = lines[number].split()
        if words[0] == "*D_NET":
            before = float(words[2])
            lines[number] = f"*D_NET {words[1]} {before * args.factor:g}"
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif section in ("*CAP", "*RES") and words[0].isdigit():
            lines[number] = " ".join(words[:-1] + [f"{float(words[-1]) * args.factor:g}"])
        number += 1
    with open(args.spef + ".tmp", "w") as target:
        target.write("\n".join(lines))
    os.replace(args.spef + ".tmp", args.spef)
    print(f"net {lines[start].split()[1]} on {args.pin}: {before:g} pF and its resistance scaled by {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
