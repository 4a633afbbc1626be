# Integration note sign-off figures

import argparse
import json
import math
import os
import re
import struct
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "obstacle_extractor"
PARTITION = "disparity_histogram"
RAILS = ("VDD", "VSS")
SUPPLY_V = 1.2
WORKLOAD_MARGIN = 1.25
SHIFT_SLOTS = 5

# Colour step of scripts/ir_maps.py, held to the pictures by their palettes
STEP_MV = 0.5

CORNERS = ("slow", "typ", "fast")
CORNER_WORDS = {"slow": "at the slow corner", "typ": "at typical", "fast": "at the fast corner"}
WORKLOADS = {"func": "functional", "shift": "shift"}

# A worst point this close to the band's edge is in its outer row of cells
EDGE_ROW_UM = 4.0
LINE_WIDTH = 118


def fail(message):
    sys.exit(f"integration_figures: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    print(f"reading {path}", file=sys.stderr)
    return path


def close(a, b, tolerance):
    return abs(a - b) <= tolerance


def read_report(folder, name, workload):
    path = need(os.path.join(folder, name, "report.json"))
    try:
        with open(path) as source:
            report = json.load(source)
    except ValueError as error:
        fail(f"cannot read {path}: {error}")
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')}, not of {name}")

    # Power of the workload
    checks = report.get("checks", {})
    power, ir = checks.get("power"), checks.get("ir")
    if not power or not ir or power.get("status") != "pass" or ir.get("status") not in ("pass", "fail"):
        fail(f"{path} has no finished power and ir check")
    total = [item["text"] for item in power.get("items", []) if item["name"] == "total"]
    if not total or not re.search(rf"on the run {re.escape(workload)}\b", total[0]):
        fail(f"{path} is not a run of the workload {workload}")
    figures = report.get("figures", {})
    if figures.get("power_mw") is None:
        fail(f"{path} gives no power figure")

    # Drop per rail
    rails = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+) \(([-0-9.]+), ([-0-9.]+)\)$",
                         item.get("text", ""))
        if not value:
            fail(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
        rails[match.group(1)] = float(value.group(1))
    if set(rails) != set(RAILS):
        fail(f"{path} gives the drop of {sorted(rails)}, not of {list(RAILS)}")

    databases = [digest for file, digest in report.get("inputs", {}).items() if file.endswith(".odb")]
    if len(databases) != 1:
        fail(f"{path} names {len(databases)} databases, not one")
    print(f"{name}: {report.get('verdict')}, {figures['power_mw']:.3f} mW, "
          + ", ".join(f"{rail} {rails[rail]} %" for rail in RAILS), file=sys.stderr)
    return {"path": path, "report": report, "figures": figures, "rails": rails, "database": databases[0]}


def clock_arrivals(run):
    path, report = run["path"], run["report"]
    if "clocks" in report.get("not_run", []) or "clocks" not in report.get("checks", {}):
        fail(f"{path}: the clocks check did not run")
    items = {item["name"]: item.get("text", "") for item in report["checks"]["clocks"].get("items", [])}
    arrivals = {}
    for name, value in run["figures"].items():
        match = re.match(r"clock_arrival_clk_func_(([a-z]+)_\S+)_ns$", name)
        if not match:
            continue
        full, corner = match.groups()
        if corner not in CORNERS or corner in arrivals:
            fail(f"{path}: cannot place the figure {name} in one corner of {list(CORNERS)}")

        # Spread of the port registers around the mean
        text = items.get(f"port_skew/func/{full}/clk")
        skew = re.match(r"([0-9.]+) ns \(at most [0-9.]+\), \S+ at [0-9.]+, mean ([0-9.]+);", text or "")
        if not skew:
            fail(f"{path}: no port skew item of clk in func at {full}, or it cannot be read: '{text}'")
        if not close(float(skew.group(2)), value, 0.0006):
            fail(f"{path}: the port skew at {full} has the mean {skew.group(2)}, the figure {name} {value}")
        arrivals[corner] = (value, float(skew.group(1)))
    if set(arrivals) != set(CORNERS):
        fail(f"{path} gives the clock arrival of clk in func at {sorted(arrivals)}, not at {list(CORNERS)}")
    for corner in CORNERS:
        print(f"clk at the port registers, {corner}: mean {arrivals[corner][0]:.3f} ns, "
              f"spread {arrivals[corner][1]:.3f} ns", file=sys.stderr)
    return arrivals


def read_slots(path, partition_shift):
    """Worst drop and power of each shift slot, from the log of scripts/shift_ir.tcl."""
    powers, drops, worst, regions, ended = {}, {}, {}, {}, False
    partition_mw = None
    with open(need(path)) as source:
        for line in source.read().splitlines():
            if match := re.match(r"slot (\d+): ([0-9.]+) mW in all$", line):
                powers[int(match.group(1))] = float(match.group(2))
            elif match := re.match(r"slot (\d+) (\S+): ([0-9.]+) % \([0-9.]+ mV\) at ", line):
                drops[(int(match.group(1)), match.group(2))] = float(match.group(3))
            elif match := re.match(r"worst (\S+): ([0-9.]+) % in slot (\d+)$", line):
                worst[match.group(1)] = (float(match.group(2)), int(match.group(3)))
            elif match := re.match(rf"regions 0 to {SHIFT_SLOTS - 2}: (.+)$", line):
                regions.update(enumerate(match.group(1).split()))
            elif re.match(rf"region {SHIFT_SLOTS - 1}: \d+ instances$", line):
                regions[SHIFT_SLOTS - 1] = "top"
            elif match := re.match(rf"partition {PARTITION}: ([0-9.]+) mW in shift", line):
                partition_mw = float(match.group(1))
            elif line.startswith("shift IR by slot written to "):
                ended = True
            elif line.startswith("error"):
                fail(f"{path}: the solve failed: {line}")
    if not ended:
        fail(f"{path} has no closing line, so the slots were not all solved")

    # Hold the log to the partition's shift run and to itself
    if partition_mw is None or not close(partition_mw, partition_shift["figures"]["power_mw"], 1e-4):
        fail(f"{path} was solved with a partition power of {partition_mw} mW, not that of {partition_shift['path']}")
    missing = [f"slot {slot}" for slot in range(SHIFT_SLOTS) if slot not in powers or slot not in regions]
    missing += [f"slot {slot} {rail}" for slot in range(SHIFT_SLOTS) for rail in RAILS if (slot, rail) not in drops]
    missing += [f"worst {rail}" for rail in RAILS if rail not in worst]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    for rail in RAILS:
        slot = max(range(SHIFT_SLOTS), key=lambda slot: drops[(slot, rail)])
        if worst[rail] != (drops[(slot, rail)], slot):
            fail(f"{path}: the worst {rail} line differs from its slots")
        print(f"shift slot {slot} is the worst on {rail}: {drops[(slot, rail)]} %", file=sys.stderr)
    return {"powers": powers, "drops": drops, "worst": {rail: worst[rail][1] for rail in RAILS}, "regions": regions}


def read_budget(path, runs, slots):
    """Drop of both levels added, as the IR budget step judged it."""
    sums, limits, read, judged, ended = {}, {}, set(), set(), False
    with open(need(path)) as source:
        lines = source.read().splitlines()
    for line in lines:
        if match := re.match(r"read (\S+ \S+): ([0-9.]+) mW, VDD ([0-9.]+) %, VSS ([0-9.]+) %", line):
            key = match.group(1)
            if key not in runs:
                fail(f"{path} read an unknown run: {line}")
            run = runs[key]
            read.add(key)
            logged = {"VDD": float(match.group(3)), "VSS": float(match.group(4))}
            if (not close(float(match.group(2)), run["figures"]["power_mw"], 6e-4)
                    or any(not close(logged[rail], run["rails"][rail], 6e-5) for rail in RAILS)):
                fail(f"{path} read other figures for the {key} run than {run['path']}: {line}")
        elif match := re.match(r"(func|shift) (\S+): \S+ x \(.*\)\s+([0-9.]+) %\s+at most ([0-9.]+) %\s+(PASS|FAIL)$",
                               line):
            sums[(match.group(1), match.group(2))] = float(match.group(3))
            limits[(match.group(1), match.group(2))] = float(match.group(4))
        elif match := re.match(r"shift (\S+) top: slot (\d+) at \S+\s+([0-9.]+) %", line):
            rail, slot, drop = match.group(1), int(match.group(2)), float(match.group(3))
            if slots["worst"].get(rail) != slot or not close(drop, slots["drops"][(slot, rail)], 6e-5):
                fail(f"{path} judged another shift slot than the shift IR log: {line}")
            judged.add(rail)
        elif re.match(r"IR BUDGET (PASS|FAIL)$", line):
            ended = True
    if not ended:
        fail(f"{path} has no verdict line, so the budget was not finished")
    missing = [f"read {key}" for key in runs if key not in read]
    missing += [f"{workload} {rail}" for workload in WORKLOADS for rail in RAILS if (workload, rail) not in sums]
    missing += [f"shift {rail} top" for rail in RAILS if rail not in judged]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    return sums, limits


def drop_rows(runs, slots, sums, limits):
    rows, figures = [], {}
    for workload in WORKLOADS:
        for rail in RAILS:
            if workload == "func":
                top = WORKLOAD_MARGIN * runs["top func"]["rails"][rail]
                partition = WORKLOAD_MARGIN * runs["partition func"]["rails"][rail]
                label = "functional"
            else:
                slot = slots["worst"][rail]
                top = WORKLOAD_MARGIN * slots["drops"][(slot, rail)]
                partition = WORKLOAD_MARGIN * SHIFT_SLOTS * runs["partition shift"]["rails"][rail]
                label = f"shift, slot {slot}"
            total = sums[(workload, rail)]
            if not close(top + partition, total, 1.5e-4):
                fail(f"the IR budget gives {total} % for {workload} {rail}, the runs {top + partition:.5f} %")
            figures[(workload, rail)] = (top, partition)
            rows.append([label, rail, f"{top:.4f}%", f"{partition:.4f}%", f"{total:.4f}%",
                         f"{limits[(workload, rail)]:g}%"])
    return rows, figures


def read_summary(path, commit, runs, drops):
    """Worst points of the maps that scripts/ir_maps.py wrote, held to the sign-off runs."""
    with open(need(path)) as source:
        lines = source.read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    table = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not comments or not re.search(rf"\bat (commit )?{re.escape(commit)}\b", comments[0]):
        fail(f"{path} does not name a sign-off at {commit} in its first line")
    databases = re.search(r"databases: top ([0-9a-f]+), partition ([0-9a-f]+)", "\n".join(comments))
    if (not databases or not runs["top func"]["database"].startswith(databases.group(1))
            or not runs["partition func"]["database"].startswith(databases.group(2))):
        fail(f"{path} was drawn from other databases than the sign-off runs")
    if not table:
        fail(f"{path} has no header")
    header = table[0]
    needed = ["workload", "rail", "slot", "worst_mv", "worst_pct", "where", "x_um", "y_um", "top_pct",
              "partition_pct", "budget_pct", "picture"]
    if any(column not in header for column in needed):
        fail(f"{path} lacks the columns {[column for column in needed if column not in header]}")

    points = {}
    for number, fields in enumerate(table[1:], 2):
        if len(fields) != len(header):
            fail(f"{path}: row {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        key = (row["workload"], row["rail"])
        if key not in drops or key in points:
            fail(f"{path}: row {number} is for {key}, which is unknown or given twice")
        try:
            values = {column: float(row[column]) for column in ("worst_mv", "worst_pct", "x_um", "y_um", "top_pct",
                                                               "partition_pct", "budget_pct")}
        except ValueError:
            fail(f"{path}: cannot read row {number}: {fields}")

        # The map must rest on the same drops as the table
        top, partition = drops[key]
        if not close(values["top_pct"], top, 1.5e-4) or not close(values["partition_pct"], partition, 1.5e-4):
            fail(f"{path}: {key} gives top {values['top_pct']} % and partition {values['partition_pct']} %, "
                 f"the sign-off runs {top:.4f} % and {partition:.4f} %")
        if values["worst_pct"] > values["budget_pct"] + 1e-4 or values["worst_pct"] < values["top_pct"] - 1e-4:
            fail(f"{path}: the worst point of {key} is not between the top's drop and the sum of the levels")
        if not close(100 * values["worst_mv"] / 1000 / SUPPLY_V, values["worst_pct"], 1e-4):
            fail(f"{path}: {key} gives {row['worst_mv']} mV and {row['worst_pct']} %, which disagree")
        points[key] = {**values, "slot": row["slot"], "where": row["where"].replace("\\", ""),
                       "picture": row["picture"], "mv": row["worst_mv"], "pct": row["worst_pct"]}
    missing = [key for key in drops if key not in points]
    if missing:
        fail(f"{path} has no row for {missing}")
    return points


def palette_size(path):
    with open(need(path), "rb") as source:
        data = source.read()
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        fail(f"{path} is not a PNG file")
    position = 8
    while position + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        if kind == b"PLTE":
            return length // 3
        position += 12 + length
    fail(f"{path} has no palette")


def map_scale(points, images):
    """Top of the maps' common scale, checked against the drawn colour bars."""
    worst = max(point["worst_mv"] for point in points.values())
    scale = max(STEP_MV, math.ceil(worst / STEP_MV) * STEP_MV)

    # scripts/ir_maps.py draws one colour per step of the scale and four more for the die, taps and empty areas
    for point in points.values():
        bands = palette_size(os.path.join(images, point["picture"])) - 4
        if not close(bands * STEP_MV, scale, 1e-9):
            fail(f"{point['picture']} is drawn to {bands * STEP_MV:g} mV, and its summary needs {scale:g} mV, "
                 f"so the pictures are not from that summary")
    print(f"map scale 0 to {scale:g} mV in steps of {STEP_MV:g} mV", file=sys.stderr)
    return scale


def read_floorplan(path, partition_size):
    """Die, partition boxes and band of the top, from the sign-off run's DEF."""
    dbu, die, boxes, section = None, None, {}, None
    with open(need(path)) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA") and dbu:
                die = [int(value) / dbu for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section and f" {PARTITION} " in line:
                match = re.match(rf"\s*- (\S+) {PARTITION} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"{path}: cannot read the placement '{line.strip()}'")
                x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
                boxes[match.group(1)] = (x, y, x + partition_size[0], y + partition_size[1])
    if not die or len(die) != 4:
        fail(f"{path} has no die area")
    if len(boxes) != 4:
        fail(f"{path} places {len(boxes)} instances of {PARTITION}, not four")
    rows = sorted({box[1] for box in boxes.values()})
    if len(rows) != 2:
        fail(f"{path} does not place the partitions in two rows")
    band = (rows[0] + partition_size[1], rows[1])
    print(f"band y {band[0]:.2f} to {band[1]:.2f} um", file=sys.stderr)
    return die, boxes, band


def describe(point, die, boxes, band):
    x, y, where = point["x_um"], point["y_um"], point["where"]
    instance = where.split("/")[0]
    if instance in boxes:
        left, bottom, right, top = boxes[instance]
        if not (left <= x <= right and bottom <= y <= top):
            fail(f"the worst point {where} at ({x}, {y}) lies outside {instance}")
        return f"in ``{instance}``"
    third = (die[2] - die[0]) / 3
    side = "west end" if x < die[0] + third else "east end" if x > die[2] - third else "centre"
    if not band[0] <= y <= band[1]:
        return "in a channel outside the band"
    if y >= band[1] - EDGE_ROW_UM:
        return f"in the band's top row at its {side}"
    if y <= band[0] + EDGE_ROW_UM:
        return f"in the band's bottom row at its {side}"
    return f"in the band at its {side}"


def list_table(caption, widths, header, rows):
    title = textwrap.wrap(f".. list-table:: {caption}", width=LINE_WIDTH, subsequent_indent="   ",
                          break_long_words=False, break_on_hyphens=False)
    lines = title + ["   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def listing(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def fill(paragraph):
    return textwrap.fill(" ".join(paragraph.split()), width=LINE_WIDTH, break_long_words=False,
                         break_on_hyphens=False)


def replace(text, pattern, new, name):
    found = re.findall(pattern, text, flags=re.M | re.S)
    if len(found) != 1:
        fail(f"the document has {len(found)} places for the {name}, not one")
    return re.sub(pattern, lambda _: new, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of the integration notes")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"), help="folder of make signoff")
    parser.add_argument("--commit", required=True, help="commit at which make signoff ran")
    parser.add_argument("--build-commit", required=True, help="commit of the build that it signed off, with any later stages in brackets")
    parser.add_argument("--summary", default=os.path.join(ROOT, "doc", "images", "ir_summary.tsv"),
                        help="summary of scripts/ir_maps.py on the same run")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "integration.rst"))
    parser.add_argument("--write", action="store_true", help="rewrite the document instead of printing the text")
    args = parser.parse_args()
    run = f"``make signoff`` at commit {args.commit} on the build of commit {args.build_commit}"
    steps = os.path.join(args.signoff, "steps")

    # Read the sign-off runs
    runs = {}
    for key, name, workload in (("partition func", PARTITION, "test=workload"), ("top func", TOP, "test=workload"),
                                ("partition shift", f"{PARTITION}_shift", "test=shift"),
                                ("top shift", f"{TOP}_shift", "test=shift")):
        runs[key] = read_report(args.signoff, name, workload)
    for level in ("partition", "top"):
        if runs[f"{level} func"]["database"] != runs[f"{level} shift"]["database"]:
            fail(f"the {level}'s functional and shift runs read different databases")
    arrivals = clock_arrivals(runs["top func"])

    # Read the project's steps
    slots = read_slots(os.path.join(steps, f"shift-ir-{TOP}.log"), runs["partition shift"])
    sums, limits = read_budget(os.path.join(steps, "ir-budget.log"), runs, slots)
    rows, drops = drop_rows(runs, slots, sums, limits)

    # Read the maps and the floorplan
    points = read_summary(args.summary, args.commit, runs, drops)
    scale = map_scale(points, os.path.dirname(args.summary))
    partition_size = [runs["partition func"]["figures"].get(name) for name in ("die_width_um", "die_height_um")]
    if None in partition_size:
        fail(f"{runs['partition func']['path']} gives no die size")
    die, boxes, band = read_floorplan(os.path.join(args.signoff, TOP, "layout", "final.def"), partition_size)
    top_die = [runs["top func"]["figures"].get(name) for name in ("die_width_um", "die_height_um")]
    if top_die != [die[2] - die[0], die[3] - die[1]]:
        fail(f"the top's report gives a die of {top_die} um, its DEF {die}")
    worst_rows = []
    for (workload, rail), point in points.items():
        label = WORKLOADS[workload] + (f", slot {point['slot']}" if workload == "shift" else "")
        if workload == "shift" and point["slot"] != str(slots["worst"][rail]):
            fail(f"the map of {rail} in shift is of slot {point['slot']}, the worst slot is {slots['worst'][rail]}")
        worst_rows.append([label, rail, f"{point['mv']} mV ({point['pct']}%)",
                           f"``{point['where']}`` at ({point['x_um']:.2f}, {point['y_um']:.2f}), "
                           + describe(point, die, boxes, band)])
    worst_rows.sort(key=lambda row: (row[0] != "functional", row[0], row[1]))

    # Introduction
    document = open(need(args.doc)).read()
    stated = re.search(r"whose die is\s+([0-9.]+) x\s+([0-9.]+) um", document)
    if not stated:
        fail(f"{args.doc} states no die for its positions")
    width, height = top_die
    intro = f"Unless a table says otherwise, the other figures below come from {run}. "
    if [float(stated.group(1)), float(stated.group(2))] == [round(width, 2), round(height, 2)]:
        intro += "That build has the die given above, so the worst points of the IR maps are positions in it too."
    else:
        intro += (f"That build has a die of {width:.2f} x {height:.2f} um, not the one given above, and the worst "
                  "points of the IR maps are positions in it.")

    # Clock arrival
    spread = max(CORNERS, key=lambda corner: arrivals[corner][1])
    clock = ("Port budgets count from the mean clock arrival at the block's port registers, not from the ``clk`` "
             f"pin. In {run} that arrival is "
             + listing([f"{arrivals[corner][0]:.3f} ns" + (" after the pin" if corner == CORNERS[0] else "")
                        + f" {CORNER_WORDS[corner]}" for corner in CORNERS])
             + f", and no port register is more than {arrivals[spread][1]:.3f} ns from that mean "
             f"{CORNER_WORDS[spread]}. Your clock tree must therefore deliver the block's ``clk`` pin that much "
             "ahead of the registers that talk to its ports.")

    # Worst slot and powers
    worst_slots = sorted(set(slots["worst"].values()))
    if len(worst_slots) == 1:
        slot = worst_slots[0]
        owner = "its own" if slots["regions"][slot] == "top" else f"that of ``{slots['regions'][slot]}``"
        slot_text = f"The top's worst shift slot is slot {slot}, {owner}, on both rails."
    else:
        slot_text = "The top's worst shift slot is " + listing([f"slot {slots['worst'][rail]} on {rail}"
                                                                   for rail in RAILS]) + "."
    own = [slot for slot in range(SHIFT_SLOTS) if slots["regions"][slot] == "top"]
    others = sorted({f"{slots['powers'][slot]:.2f}" for slot in range(SHIFT_SLOTS) if slot not in own})
    if len(own) != 1 or not others:
        fail("the shift IR log does not give the top one slot and each partition its own")
    partitions_mw = others[0] if len(others) == 1 else f"{others[0]} to {others[-1]}"
    powers = (f"Every figure is at {WORKLOAD_MARGIN:g} times the workload. {slot_text} On the functional workload "
              f"the block draws {runs['top func']['figures']['power_mw']:.2f} mW, with each partition at "
              f"{runs['partition func']['figures']['power_mw']:.2f} mW included. In shift it draws "
              f"{slots['powers'][own[0]]:.2f} mW within the top's own slot and {partitions_mw} mW within each "
              "partition's slot (``scripts/shift_ir.tcl``, same run).")

    # Tables
    source = (f"``scripts/integration_figures.py`` on ``make signoff`` at commit {args.commit}, build of commit "
              f"{args.build_commit}")
    drop_table = list_table(f"Static drop per rail ({source})", [22, 10, 17, 17, 17, 17],
                            ["Workload", "Rail", "Top", "Partition", "Sum", "Limit"], rows)
    worst_table = list_table(f"Worst points of the maps ({source}, summary of ``scripts/ir_maps.py``)",
                             [22, 10, 16, 52], ["Workload", "Rail", "Drop", "Where (um)"], worst_rows)

    # Map scale, inside a paragraph that is otherwise written by hand
    maps_pattern = r"^The maps show the drop over the die.*?(?=\n\n)"
    maps = re.search(maps_pattern, document, flags=re.M | re.S)
    scale_pattern = r"The colour steps are \S+ mV on a common scale of 0 to \S+ mV\."
    if not maps or len(re.findall(scale_pattern, " ".join(maps.group(0).split()))) != 1:
        fail(f"{args.doc} has no paragraph on the maps with one sentence on their colour steps")
    maps = re.sub(scale_pattern, f"The colour steps are {STEP_MV:g} mV on a common scale of 0 to {scale:g} mV.",
                  " ".join(maps.group(0).split()))

    blocks = [("introduction's run", r"^Unless a table says otherwise, the other figures below come from .*?(?=\n\n)",
               fill(intro)),
              ("clock arrival", r"^Port budgets count from the mean clock arrival .*?(?=\n\n)", fill(clock)),
              ("static drop table", r"^\.\. list-table:: Static drop per rail .*?(?=\n\n\S)", drop_table),
              ("powers", r"^Every figure is at \S+ times the workload\. .*?(?=\n\n)", fill(powers)),
              ("map scale", maps_pattern, fill(maps)),
              ("worst points table", r"^\.\. list-table:: Worst points of the maps .*?(?=\n\n\S)", worst_table)]
    if not args.write:
        for name, _, text in blocks:
            print(text + "\n")
        print(f"printed {len(blocks)} blocks; --write puts them into {args.doc}", file=sys.stderr)
        return

    # Rewrite the document
    for name, pattern, text in blocks:
        document = replace(document, pattern, text, name)
    temporary = args.doc + ".new"
    with open(temporary, "w") as output:
        output.write(document)
    os.replace(temporary, args.doc)
    print(f"rewrote {len(blocks)} blocks of {args.doc} from {run.replace('``', '')}", file=sys.stderr)


if __name__ == "__main__":
    main()
