#!/usr/bin/env python3
# Deliberate test bug: a partition chain that drops its first bit

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "scripts"))
from scan_shift import read_chains, unescape  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement, by its plain or escaped name."""
    reference = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape(name)
    found = re.search(r"^\s*sg13g2_sdf\w+\s+" + reference + r"\s*\(.*?\);", text, re.M | re.S)
    if not found:
        raise SystemExit(f"no scan flip-flop {name} in the netlist")
    return found.start(), found.end()


def main():
    parser = argparse.ArgumentParser(description="Feed a chain's second flip-flop from the chain's scan input")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    args = parser.parse_args()

    # Find the chain's first two flip-flops
    chain = next((chain for chain in read_chains(args.chains) if chain.number == args.chain), None)
    if chain is None:
        raise SystemExit(f"no chain {args.chain} in {args.chains}")
    first, second = (unescape(name) for name in chain.flops[:2])
    with open(args.netlist) as source:
        text = source.read()

    # Move the second one's scan input to the first one's
    start, end = instance_span(text, first)
    scan_input = re.search(r"\.SCD\((.*?)\)", text[start:end], re.S).group(1)
    start, end = instance_span(text, second)
    statement, count = re.subn(r"\.SCD\(.*?\)", f".SCD({scan_input})", text[start:end], count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"{second} has no SCD pin")
    with open(args.netlist, "w") as target:
        target.write(text[:start] + statement + text[end:])
    print(f"chain {args.chain}: {second} now shifts from {scan_input.strip()}, so {first} drops out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
