#!/usr/bin/env python3
# IR drop across the levels

import argparse
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Requirements, floorplan: 2% per rail at 1.25 times each workload
TOTAL_LIMIT_PCT = 2.0
WORKLOAD_MARGIN = 1.25
SHIFT_SLOTS = 5


class Failure(Exception):
    pass


def read_run(path, workload):
    """Per-rail drop in percent, and the power figures, of one sign-off run."""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    power, ir = checks.get("power"), checks.get("ir")
    if not power or not ir:
        raise Failure(f"{path} has no power or ir check")
    if power.get("status") != "pass" or ir.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: power is {power.get('status')} and ir is {ir.get('status')}, so the drop is not known")
    total = [item["text"] for item in power.get("items", []) if item["name"] == "total"]
    if not total or not re.search(rf"on the run {re.escape(workload)}\b", total[0]):
        raise Failure(f"{path} is not a run of the workload {workload}: {total[0] if total else 'no total'}")
    rails = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise Failure(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
        rails[match.group(1)] = float(value.group(1))
    if not rails:
        raise Failure(f"{path} gives no drop per rail")
    figures = report.get("figures", {})
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    return {"rails": rails, "power_mw": figures.get("power_mw"), "leakage_mw": figures.get("leakage_power_mw"),
            "name": report.get("name"), "databases": databases}


def read_slots(path, top_run, partition_run):
    """Worst drop per rail over the five shift slots that scripts/shift_ir.tcl solved."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    slots, summary, database, partition, ended = {}, {}, None, None, False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "error" and len(fields) == 2:
                raise Failure(f"{path}: the solve failed: {fields[1]}")
            if fields[0] == "partition" and len(fields) == 4:
                partition = (float(fields[2]), float(fields[3]))
            elif fields[0] == "database" and len(fields) == 3:
                database = fields[1:]
            elif fields[0] == "slot" and len(fields) == 6 and fields[2] in ("VDD", "VSS"):
                key = (fields[2], int(fields[1]))
                if key in slots:
                    raise Failure(f"{path}:{number}: slot {key[1]} of {key[0]} given twice")
                slots[key] = (float(fields[3]), fields[5])
                if not math.isfinite(slots[key][0]) or slots[key][0] < 0:
                    raise ValueError
            elif fields[0] == "worst" and len(fields) == 4 and fields[1] in ("VDD", "VSS"):
                summary[fields[1]] = (float(fields[2]), int(fields[3]))
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise Failure(f"{path} has no end line, so the solve did not finish")

    # Hold the file to the runs that it was solved from
    if database is None or partition is None:
        raise Failure(f"{path} names no database or no partition power")
    if not top_run.get("databases"):
        raise Failure("the top's shift run names no database, so the slots cannot be matched to it")
    if database[1] not in top_run["databases"].values():
        raise Failure(f"{path} was solved on another database ({database[0]}) than the top's shift run")
    if (partition_run["power_mw"] is None or partition_run["leakage_mw"] is None
            or abs(partition[0] - partition_run["power_mw"]) > 1e-6 * partition_run["power_mw"]
            or abs(partition[1] - partition_run["leakage_mw"]) > 1e-6 * max(partition_run["leakage_mw"], 1e-9)):
        raise Failure(f"{path} was solved with a partition power of {partition[0]} mW, not that of its shift run")

    # Take each rail's worst slot
    worst = {}
    for rail in ("VDD", "VSS"):
        missing = [str(slot) for slot in range(SHIFT_SLOTS) if (rail, slot) not in slots]
        if missing:
            raise Failure(f"{path} has no slot {', '.join(missing)} of {rail}")
        slot = max(range(SHIFT_SLOTS), key=lambda slot: slots[(rail, slot)][0])
        if rail not in summary or abs(summary[rail][0] - slots[(rail, slot)][0]) > 1e-5:
            raise Failure(f"{path}: the summary of {rail} differs from its slots")
        worst[rail] = (slots[(rail, slot)][0], slot, slots[(rail, slot)][1])
    return worst


def share(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as source:
        return tomllib.load(source)["limits"]["ir_drop_pct"]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both workloads summed over the levels")
    parser.add_argument("--partition-func", default="build/signoff/disparity_histogram/report.json")
    parser.add_argument("--top-func", default="build/signoff/obstacle_extractor/report.json")
    parser.add_argument("--partition-shift", default="build/signoff/disparity_histogram_shift/report.json")
    parser.add_argument("--top-shift", default="build/signoff/obstacle_extractor_shift/report.json")
    parser.add_argument("--top-shift-slots", help="the top's shift drop by slot, from scripts/shift_ir.tcl")
    args = parser.parse_args()
    os.chdir(ROOT)
    failed = False

    def verdict(name, value, limit):
        nonlocal failed
        ok = value <= limit
        failed |= not ok
        print(f"{name:<52} {value:8.4f} %  at most {limit:.2f} %  {'PASS' if ok else 'FAIL'}")

    # Read the four runs
    shares = {"partition": share("disparity_histogram"), "top": share("obstacle_extractor")}
    runs = {}
    for key, path, workload in (("partition func", args.partition_func, "test=workload"),
                                ("top func", args.top_func, "test=workload"),
                                ("partition shift", args.partition_shift, "test=shift"),
                                ("top shift", args.top_shift, "test=shift")):
        try:
            runs[key] = read_run(path, workload)
            rails = ", ".join(f"{rail} {drop:.4f} %" for rail, drop in sorted(runs[key]["rails"].items()))
            print(f"read {key}: {runs[key]['power_mw']:.3f} mW, {rails} ({path})")
        except Failure as error:
            print(f"cannot use {key}: {error}")
            failed = True

    # Judge the functional workload
    # The command solves each level's drop at the workload's own power, fed at the level's supply pins on their
    # top layer. The partition's pins sit on the top's grid, so the two drops add on each rail.
    if "partition func" in runs and "top func" in runs:
        for rail in sorted(runs["partition func"]["rails"]):
            part = runs["partition func"]["rails"][rail]
            top = runs["top func"]["rails"].get(rail)
            if top is None:
                print(f"the top's run has no drop on {rail}")
                failed = True
                continue
            verdict(f"func {rail}: 1.25 x ({part:.4f} + {top:.4f})", WORKLOAD_MARGIN * (part + top), TOTAL_LIMIT_PCT)

    # Judge the shift workload by the five-slot bound
    # Region k takes one test_clk edge in five, so the dynamic power that its run averages over all edges is drawn
    # within one 10 ns slot in five. The drop is linear in the instance currents, and every current raises the
    # drop at every node, so the drop with a level's dynamic power times five and its leakage unscaled never
    # exceeds five times the drop of its shift run. The bound holds for the top's grid carrying a partition's slot
    # current too, because the top's run counts each partition at its functional power, which is above its shift
    # power. Where the bound is too coarse, scripts/shift_ir.tcl solves the top's drop slot by slot, and its
    # result (--top-shift-slots) then stands in place of the bound at the top.
    for level in ("partition", "top") if not args.top_shift_slots else ("partition",):
        run = runs.get(f"{level} shift")
        if run:
            for rail, drop in sorted(run["rails"].items()):
                verdict(f"shift {rail} {level}: {SHIFT_SLOTS} x {drop:.4f}", SHIFT_SLOTS * drop, shares[level])
    if "partition shift" in runs and "top shift" in runs and not args.top_shift_slots:
        for rail in sorted(runs["partition shift"]["rails"]):
            part = runs["partition shift"]["rails"][rail]
            top = runs["top shift"]["rails"].get(rail)
            if top is None:
                print(f"the top's shift run has no drop on {rail}")
                failed = True
                continue
            verdict(f"shift {rail}: 1.25 x {SHIFT_SLOTS} x ({part:.4f} + {top:.4f})",
                    WORKLOAD_MARGIN * SHIFT_SLOTS * (part + top), TOTAL_LIMIT_PCT)

    # Judge the top's shift drop from its solved slots
    # The partition's own drop still counts five times its shift run, as in its own slot, and is added to the
    # top's worst slot whichever slot that is.
    if args.top_shift_slots:
        if "partition shift" not in runs or "top shift" not in runs:
            print(f"cannot use the slots {args.top_shift_slots}: the shift runs that they rest on were not read")
            failed = True
        else:
            try:
                slots = read_slots(args.top_shift_slots, runs["top shift"], runs["partition shift"])
            except Failure as error:
                print(f"cannot use the slots: {error}")
                failed = True
                slots = {}
            for rail, (top, slot, where) in sorted(slots.items()):
                verdict(f"shift {rail} top: slot {slot} at {where.split(' ')[0]}", top, shares["top"])
            for rail, (top, slot, where) in sorted(slots.items()):
                part = runs["partition shift"]["rails"].get(rail)
                if part is None:
                    print(f"the partition's shift run has no drop on {rail}")
                    failed = True
                    continue
                verdict(f"shift {rail}: 1.25 x ({SHIFT_SLOTS} x {part:.4f} + {top:.4f})",
                        WORKLOAD_MARGIN * (SHIFT_SLOTS * part + top), TOTAL_LIMIT_PCT)

    if failed:
        print("IR BUDGET FAIL")
        return 1
    print("IR BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
