#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SUPPLY_V = 1.2
WORKLOAD_MARGIN = 1.25
SHIFT_SLOTS = 5
TOTAL_LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
PARTITION = "disparity_histogram"
TOP = "obstacle_extractor"

# Picture
BIN_UM = 5.0
STEP_MV = 0.5
FILL_PASSES = 2
NO_CELL = (222, 222, 222)
OUTLINE = (40, 40, 40)
PARTITION_EDGE = (110, 110, 110)
COLOURS = [(48, 18, 59), (65, 69, 171), (70, 117, 237), (57, 162, 252), (27, 207, 212), (36, 236, 166),
           (97, 252, 108), (164, 252, 59), (209, 232, 52), (243, 198, 58), (254, 155, 45), (243, 99, 21),
           (217, 56, 6), (177, 25, 1), (122, 4, 3)]
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["0", "0", "0", "0", "1"], " ": ["0", "0", "0", "0", "0"],
    "m": ["00000", "00000", "11110", "10101", "10101"], "V": ["101", "101", "101", "101", "010"],
}


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def read_voltages(path, rail):
    """Instance names, positions and drop in volts of one voltage file."""
    names, x, y, drop = [], [], [], []
    with open(need(path), newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path} starts with an unknown header: {header}")
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row[5])
                names.append(row[0])
                x.append(float(row[3]))
                y.append(float(row[4]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot read {row}")
            drop.append(SUPPLY_V - volts if rail == "VDD" else volts)
    if not names:
        raise Failure(f"{path} holds no terminal")
    drop = np.array(drop)
    if not np.all(np.isfinite(drop)) or drop.max() <= 0:
        raise Failure(f"{path} gives no drop above zero, so it cannot be a solved grid")
    return {"names": names, "x": np.array(x), "y": np.array(y), "drop": drop, "path": path}


def read_report(path, workload):
    """Drop per rail, power and database of one sign-off run."""
    try:
        with open(need(path)) as source:
            report = json.load(source)
    except ValueError as error:
        raise Failure(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    power, ir = checks.get("power"), checks.get("ir")
    if not power or not ir or power.get("status") != "pass" or ir.get("status") not in ("pass", "fail"):
        raise Failure(f"{path} has no finished power and ir check")
    total = [item["text"] for item in power.get("items", []) if item["name"] == "total"]
    if not total or not re.search(rf"on the run {re.escape(workload)}\b", total[0]):
        raise Failure(f"{path} is not a run of the workload {workload}")
    rails = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    if set(rails) != set(RAILS):
        raise Failure(f"{path} gives the drop of {sorted(rails)}, not of {list(RAILS)}")
    figures = report.get("figures", {})
    if figures.get("power_mw") is None or figures.get("leakage_power_mw") is None:
        raise Failure(f"{path} gives no power or leakage figure")
    databases = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")]
    if len(databases) != 1:
        raise Failure(f"{path} names {len(databases)} databases, not one")
    return {"rails": rails, "power_mw": figures["power_mw"], "leakage_mw": figures["leakage_power_mw"],
            "database": databases[0], "path": path, "top": report.get("top")}


def match_report(voltages, report, rail):
    """Fail unless the file's worst drop is the one that its run reports."""
    percent = 100 * voltages["drop"].max() / SUPPLY_V
    reported = report["rails"][rail]
    if abs(percent - reported) > max(5e-5, 1e-3 * reported):
        raise Failure(f"{voltages['path']} gives {percent:.5f} % at worst, but {report['path']} reports "
                      f"{reported} % on {rail}, so the file is not from that run")


def read_slots(path, top_shift, partition_shift):
    """Worst drop per slot and rail that scripts/shift_ir.tcl wrote, held to the runs it was solved from."""
    slots, database, partition, ended = {}, None, None, False
    with open(need(path)) as source:
        for number, line in enumerate(source.read().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "error":
                raise Failure(f"{path}: the solve failed: {line}")
            try:
                if fields[0] == "partition" and len(fields) == 4:
                    partition = (float(fields[2]), float(fields[3]))
                elif fields[0] == "database" and len(fields) == 3:
                    database = fields[2]
                elif fields[0] == "slot" and len(fields) == 6 and fields[2] in RAILS:
                    slots[(int(fields[1]), fields[2])] = float(fields[3])
                elif fields[0] == "worst" and len(fields) == 4:
                    pass
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise Failure(f"{path} has no end line, so the solve did not finish")
    if database != top_shift["database"]:
        raise Failure(f"{path} was solved on another database than {top_shift['path']}")
    if partition is None or abs(partition[0] - partition_shift["power_mw"]) > 1e-6 * partition_shift["power_mw"]:
        raise Failure(f"{path} was solved with another partition power than {partition_shift['path']}")
    missing = [f"{slot} {rail}" for slot in range(SHIFT_SLOTS) for rail in RAILS if (slot, rail) not in slots]
    if missing:
        raise Failure(f"{path} has no slot {', '.join(missing)}")
    return slots


def read_top_def(path, partition_master):
    """Die, partition placements and supply taps of the top's final DEF."""
    die, placements, taps = None, {}, {rail: [] for rail in RAILS}
    section, pin, dbu = None, None, None
    with open(need(path)) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                if dbu is None:
                    raise Failure(f"{path} gives the die area before its units")
                die = [int(value) / dbu for value in re.findall(r"-?\d+", line)]
            elif re.match(r"(COMPONENTS|PINS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and f" {partition_master} " in line:
                match = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise Failure(f"{path}: cannot read the placement '{line.strip()}'")
                placements[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
            elif section == "PINS":
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    pin = start.group(1)
                    shape = None
                if pin in RAILS:
                    box = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if box:
                        shape = [int(value) / dbu for value in box.groups()[1:]]
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", line)
                    if place and shape:
                        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
                        taps[pin].append((x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
    if die is None or len(die) != 4:
        raise Failure(f"{path} has no die area")
    if len(placements) != 4:
        raise Failure(f"{path} places {len(placements)} instances of {partition_master}, not 4")
    for rail in RAILS:
        if len(taps[rail]) != 5:
            raise Failure(f"{path} gives {rail} {len(taps[rail])} taps, not 5")
    return die, dict(sorted(placements.items())), taps


def read_die(path):
    dbu = None
    with open(need(path)) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA") and dbu:
                return [int(value) / dbu for value in re.findall(r"-?\d+", line)]
    raise Failure(f"{path} has no die area")


def place_points(x, y, outline, placement):
    """Partition coordinates to top coordinates for an unrotated orientation."""
    left, bottom, right, top = outline
    origin_x, origin_y, orientation = placement
    width, height = right - left, top - bottom
    local_x, local_y = x - left, y - bottom
    if orientation in ("FN", "S"):
        local_x = width - local_x
    if orientation in ("FS", "S"):
        local_y = height - local_y
    if orientation not in ("N", "FS", "FN", "S"):
        raise Failure(f"the orientation {orientation} of a partition is not handled")
    return origin_x + local_x, origin_y + local_y


def compose(top, partition, placements, outline, factors):
    """Drop at 1.25 times the workload over the die, both levels added.

    Inside a partition the top's drop at that instance's supply node is added
    to the partition's own drop, which factors scales per instance.
    """
    own = np.ones(len(top["names"]), dtype=bool)
    xs, ys, drops, where = [], [], [], []
    for instance, placement in placements.items():
        nodes = [index for index, name in enumerate(top["names"]) if name == instance]
        if len(nodes) != 1:
            raise Failure(f"{top['path']} gives {len(nodes)} supply nodes for {instance}, not one")
        own[nodes[0]] = False
        x, y = place_points(partition["x"], partition["y"], outline, placement)
        xs.append(x)
        ys.append(y)
        drops.append(top["drop"][nodes[0]] + factors[instance] * partition["drop"])
        where += [f"{instance}/{name}" for name in partition["names"]]
    xs.insert(0, top["x"][own])
    ys.insert(0, top["y"][own])
    drops.insert(0, top["drop"][own])
    where = [name for name, keep in zip(top["names"], own) if keep] + where
    drop = WORKLOAD_MARGIN * np.concatenate(drops)
    worst = int(drop.argmax())
    x, y = np.concatenate(xs), np.concatenate(ys)
    return {"x": x, "y": y, "drop": drop, "worst": (drop[worst], where[worst], x[worst], y[worst])}


def render(figure, die, placements, outline, taps, scale_mv):
    """Indexed picture of one map, with a colour bar."""
    width = int(math.ceil((die[2] - die[0]) / BIN_UM))
    height = int(math.ceil((die[3] - die[1]) / BIN_UM))
    column = np.clip(((figure["x"] - die[0]) / BIN_UM).astype(int), 0, width - 1)
    row = np.clip(((die[3] - figure["y"]) / BIN_UM).astype(int), 0, height - 1)
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (row, column), figure["drop"] * 1e3)

    # Spread into empty bins next to cells
    for _ in range(FILL_PASSES):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)

    # Band the drop by colour, one band per step
    bands = int(round(scale_mv / STEP_MV))
    anchors = np.array(COLOURS, dtype=float)
    positions = np.linspace(0, len(COLOURS) - 1, bands)
    colours = [tuple(int(round(np.interp(position, range(len(COLOURS)), anchors[:, channel])))
                     for channel in range(3)) for position in positions]
    band = np.clip((grid / STEP_MV).astype(int), 0, bands - 1)
    white, black, grey, edge = bands, bands + 1, bands + 2, bands + 3
    palette = colours + [(255, 255, 255), OUTLINE, NO_CELL, PARTITION_EDGE]
    margin = 52
    image = np.full((height, width + margin), white, dtype=np.uint8)
    image[:, :width] = np.where(grid < 0, grey, band)

    def to_pixel(x, y):
        return (int(round((x - die[0]) / BIN_UM)), int(round((die[3] - y) / BIN_UM)))

    def rectangle(x0, y0, x1, y1, colour, fill=False):
        (c0, r1), (c1, r0) = to_pixel(x0, y0), to_pixel(x1, y1)
        c0, c1 = max(c0, 0), min(c1, width - 1)
        r0, r1 = max(r0, 0), min(r1, height - 1)
        if fill:
            image[r0:r1 + 1, c0:c1 + 1] = colour
        else:
            image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = colour
            image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = colour

    # Draw the partitions, taps, die and worst point
    part_width, part_height = outline[2] - outline[0], outline[3] - outline[1]
    for x, y, _ in placements.values():
        rectangle(x, y, x + part_width, y + part_height, edge)
    for x0, y0, x1, y1 in taps:
        rectangle(x0, y0, x1, y1, white, fill=True)
        rectangle(x0, y0, x1, y1, black)
    rectangle(*die, black)
    column, row = to_pixel(figure["worst"][2], figure["worst"][3])
    for colour, thickness in ((white, 1), (black, 0)):
        for offset in range(-8, 9):
            for side in range(-thickness, thickness + 1):
                for r, c in ((row + offset, column + side), (row + side, column + offset)):
                    if 0 <= r < height and 0 <= c < width and abs(offset) > 1:
                        image[r, c] = colour

    # Draw the colour bar
    bar_left, bar_top, bar_height = width + 8, 10, min(height - 40, 14 * bands)
    for step in range(bar_height):
        image[bar_top + step, bar_left:bar_left + 10] = min(bands - 1, (bar_height - 1 - step) * bands // bar_height)
    rectangle_rows = slice(bar_top, bar_top + bar_height)
    image[rectangle_rows, bar_left - 1] = image[rectangle_rows, bar_left + 10] = black
    image[bar_top - 1, bar_left - 1:bar_left + 11] = image[bar_top + bar_height, bar_left - 1:bar_left + 11] = black
    text(image, "mV", bar_left, bar_top + bar_height + 4, black)
    text(image, "0", bar_left + 14, bar_top + bar_height - 9, black)
    text(image, f"{scale_mv / 2:g}", bar_left + 14, bar_top + bar_height // 2 - 5, black)
    text(image, f"{scale_mv:g}", bar_left + 14, bar_top, black)
    return image, palette


def text(image, string, left, top, colour, size=2):
    for character in string:
        glyph = GLYPHS[character]
        for r, line in enumerate(glyph):
            for c, bit in enumerate(line):
                if bit == "1":
                    image[top + r * size:top + (r + 1) * size, left + c * size:left + (c + 1) * size] = colour
        left += (len(glyph[0]) + 1) * size


def write_png(path, image, palette):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def share(level):
    with open(need(os.path.join(ROOT, "signoff", f"{level}.limits.toml")), "rb") as source:
        return WORKLOAD_MARGIN * tomllib.load(source)["limits"]["ir_drop_pct"]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps of both workloads, both levels added")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--slots", default="build/checks/shift_ir", help="folder of scripts/shift_ir.tcl")
    parser.add_argument("--build", default="build", help="build folder with both levels' final DEF")
    parser.add_argument("--out", default="doc/images")
    parser.add_argument("--run", default="", help="name of the run, for the summary's comment line")
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        # Read the sign-off runs
        runs = {}
        for key, folder, workload in (("partition func", PARTITION, "test=workload"),
                                      ("top func", TOP, "test=workload"),
                                      ("partition shift", f"{PARTITION}_shift", "test=shift"),
                                      ("top shift", f"{TOP}_shift", "test=shift")):
            runs[key] = read_report(os.path.join(args.signoff, folder, "report.json"), workload)
            print(f"read {key}: {runs[key]['power_mw']:.3f} mW, "
                  + ", ".join(f"{rail} {drop} %" for rail, drop in sorted(runs[key]["rails"].items())))
        if runs["top func"]["database"] != runs["top shift"]["database"]:
            raise Failure("the top's functional and shift runs read different databases")
        if runs["partition func"]["database"] != runs["partition shift"]["database"]:
            raise Failure("the partition's functional and shift runs read different databases")

        # Read the floorplan
        die, placements, taps = read_top_def(os.path.join(args.build, TOP, "final.def"), runs["partition func"]["top"])
        outline = read_die(os.path.join(args.build, PARTITION, "final.def"))
        for instance, (x, y, orientation) in placements.items():
            print(f"{instance} at ({x:.2f}, {y:.2f}) {orientation}")
        slots = read_slots(os.path.join(args.slots, "slots.tsv"), runs["top shift"], runs["partition shift"])
        leakage_ratio = runs["partition shift"]["leakage_mw"] / runs["partition shift"]["power_mw"]
        shares = {"partition": share(PARTITION), "top": share(TOP)}

        maps, summary = {}, []
        for rail in RAILS:

            # Compose the functional workload
            top = read_voltages(os.path.join(args.signoff, TOP, "ir", f"{rail}.voltage.csv"), rail)
            match_report(top, runs["top func"], rail)
            partition = read_voltages(os.path.join(args.signoff, PARTITION, "ir", f"{rail}.voltage.csv"), rail)
            match_report(partition, runs["partition func"], rail)
            figure = compose(top, partition, placements, outline, {name: 1.0 for name in placements})
            top_pct = WORKLOAD_MARGIN * 100 * top["drop"].max() / SUPPLY_V
            partition_pct = WORKLOAD_MARGIN * 100 * partition["drop"].max() / SUPPLY_V
            maps[("func", rail)] = figure
            summary.append(("func", rail, "-", figure, top_pct, partition_pct))
            print(f"func {rail}: worst {figure['worst'][0] * 1e3:.3f} mV at {figure['worst'][1]}")

            # Compose the shift workload slot by slot
            # In slot k region k draws five times its average dynamic power and
            # the other partitions leakage alone, whose drop is taken in
            # proportion to the partition's shift run.
            partition = read_voltages(os.path.join(args.signoff, f"{PARTITION}_shift", "ir", f"{rail}.voltage.csv"),
                                      rail)
            match_report(partition, runs["partition shift"], rail)
            worst = None
            for slot in range(SHIFT_SLOTS):
                top = read_voltages(os.path.join(args.slots, f"slot{slot}_{rail}.csv"), rail)
                solved = 100 * top["drop"].max() / SUPPLY_V
                if abs(solved - slots[(slot, rail)]) > 1e-4:
                    raise Failure(f"{top['path']} gives {solved:.5f} %, slots.tsv {slots[(slot, rail)]} %")
                factors = {name: SHIFT_SLOTS if region == slot else leakage_ratio
                           for region, name in enumerate(placements)}
                figure = compose(top, partition, placements, outline, factors)
                print(f"shift {rail} slot {slot}: worst {figure['worst'][0] * 1e3:.3f} mV at {figure['worst'][1]}")
                if worst is None or figure["worst"][0] > worst[1]["worst"][0]:
                    worst = (slot, figure, WORKLOAD_MARGIN * solved)
            slot, figure, top_pct = worst
            partition_pct = WORKLOAD_MARGIN * SHIFT_SLOTS * 100 * partition["drop"].max() / SUPPLY_V
            maps[("shift", rail)] = figure
            summary.append(("shift", rail, str(slot), figure, top_pct, partition_pct))

        # Draw the maps on one scale
        scale_mv = max(STEP_MV, math.ceil(max(figure["worst"][0] for figure in maps.values()) * 1e3 / STEP_MV)
                       * STEP_MV)
        os.makedirs(args.out, exist_ok=True)
        pictures = {}
        for (workload, rail), figure in maps.items():
            image, palette = render(figure, die, placements, outline, taps[rail], scale_mv)
            pictures[(workload, rail)] = os.path.join(args.out, f"ir_{workload}_{rail}.png")
            write_png(pictures[(workload, rail)], image, palette)
            print(f"wrote {pictures[(workload, rail)]}, {image.shape[1]} x {image.shape[0]} pixels, "
                  f"{os.path.getsize(pictures[(workload, rail)]) // 1024} kB")

        # Write the summary
        path = os.path.join(args.out, "ir_summary.tsv")
        with open(path, "w") as output:
            output.write(f"# generated by scripts/ir_maps.py{' from ' + args.run if args.run else ''}; static drop "
                         f"at {WORKLOAD_MARGIN} times each workload, of {SUPPLY_V} V\n")
            output.write("# databases: top " + runs["top func"]["database"][:12] + ", partition "
                         + runs["partition func"]["database"][:12] + "; shift slots from "
                         + os.path.join(args.slots, "slots.tsv") + "\n")
            columns = ["workload", "rail", "slot", "worst_mv", "worst_pct", "where", "x_um", "y_um",
                       "top_pct", "top_share_pct", "partition_pct", "partition_share_pct", "budget_pct",
                       "limit_pct", "picture"]
            output.write("\t".join(columns) + "\n")
            for workload, rail, slot, figure, top_pct, partition_pct in summary:
                drop, where, x, y = figure["worst"]
                fields = [workload, rail, slot, f"{drop * 1e3:.3f}", f"{100 * drop / SUPPLY_V:.4f}", where,
                          f"{x:.2f}", f"{y:.2f}", f"{top_pct:.4f}", f"{shares['top']:.2f}", f"{partition_pct:.4f}",
                          f"{shares['partition']:.2f}", f"{top_pct + partition_pct:.4f}", f"{TOTAL_LIMIT_PCT:.2f}",
                          os.path.basename(pictures[(workload, rail)])]
                output.write("\t".join(fields) + "\n")
                print(f"{workload} {rail}: map worst {drop * 1e3:.3f} mV ({100 * drop / SUPPLY_V:.4f} %) at {where}; "
                      f"top {top_pct:.4f} % of {shares['top']:.2f}, partition {partition_pct:.4f} % of "
                      f"{shares['partition']:.2f}, budget {top_pct + partition_pct:.4f} % of {TOTAL_LIMIT_PCT:.2f}")
        print(f"wrote {path}")

    except (Failure, OSError) as error:
        print(f"IR maps failed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
