#!/usr/bin/env python3
# Deliberate test bug: a level's drop raised in its sign-off report

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give one rail of a sign-off run's ir check another drop")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("rail")
    parser.add_argument("percent", type=float)
    args = parser.parse_args()
    with open(args.report) as source:
        report = json.load(source)

    # Rewrite the rail's drop, leaving the rest of its line
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{args.rail}"]
    if len(items) != 1:
        print(f"{args.report} has no drop of {args.rail}")
        return 1
    before = items[0]["text"]
    items[0]["text"] = re.sub(r"^[-+0-9.eE]+ %", f"{args.percent:g} %", before)
    with open(args.report, "w") as target:
        json.dump(report, target, indent=1)
    print(f"{args.rail}: '{before}' is now '{items[0]['text']}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
