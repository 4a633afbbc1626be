# Integration note positions

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "obstacle_extractor"
PARTITION = "disparity_histogram"
RAILS = ("VDD", "VSS")

# Top pin groups, as the notes list them
PIN_GROUPS = [
    ("``clk``, ``rst_n``", "listed", ["clk", "rst_n"], 2),
    ("``px0_valid``, ``px0_disparity[6:0]``, ``px0_sof``, ``px0_eol``", "range", ["px0_"], 10),
    ("``px1_*``, as stripe 0", "range", ["px1_"], 10),
    ("``px2_*``, as stripe 0", "range", ["px2_"], 10),
    ("``px3_*``, as stripe 0", "range", ["px3_"], 10),
    ("``obs_valid``, ``obs_ready``, ``obs_last``", "listed", ["obs_valid", "obs_ready", "obs_last"], 3),
    ("``obs_data[63:0]``", "range", ["obs_data["], 64),
    ("``reg_req``, ``reg_write``, ``reg_ack``", "listed", ["reg_req", "reg_write", "reg_ack"], 3),
    ("``reg_addr[7:0]``", "range", ["reg_addr["], 8),
    ("``reg_wdata[31:0]``", "range", ["reg_wdata["], 32),
    ("``reg_rdata[31:0]``", "range", ["reg_rdata["], 32),
    ("``scan_en``, ``test_mode``, ``test_clk``", "listed", ["scan_en", "test_mode", "test_clk"], 3),
    ("``scan_in[19:0]``", "range", ["scan_in["], 20),
    ("``scan_out[19:0]``", "range", ["scan_out["], 20),
]

ORIENT_NOTE = {"N": "N (R0)", "FS": "FS (MX)", "S": "S (R180)", "FN": "FN (MY)"}
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    sys.exit(f"integration_positions: {message}")


def um(value):
    return value / 1000.0


def read_def(path, design):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    print(f"reading {path}", file=sys.stderr)
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not (name and units and die):
        fail(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA at the origin")
    if name.group(1) != design:
        fail(f"{path} holds {name.group(1)}, not {design}")
    if units.group(1) != "1000":
        fail(f"{path} has {units.group(1)} units per um, not 1000")
    return text, int(die.group(1)), int(die.group(2))


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


def parse_pins(text, path):
    count, body = section(text, "PINS", path)
    pins = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = PLACEMENT.search(port)
            if not layers or not place:
                fail(f"pin {name} in {path} has a port without a shape or a placement")
            if place.group(3) != "N":
                fail(f"pin {name} in {path} is placed {place.group(3)}, and only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            shapes += [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in layers]
        pins[name] = shapes
    if len(pins) != count:
        fail(f"{path} declares {count} pins and lists {len(pins)}")
    return pins


def parse_macros(text, path):
    count, body = section(text, "COMPONENTS", path)
    macros = []
    listed = 0
    for line in body.splitlines():
        fields = line.split()
        if fields[:1] != ["-"]:
            continue
        listed += 1
        if fields[2].startswith("sg13g2_"):
            continue
        place = PLACEMENT.search(line)
        if not place:
            fail(f"macro {fields[1]} in {path} has no placement on its line")
        macros.append((fields[1].replace("\\/", "/"), fields[2], int(place.group(1)), int(place.group(2)),
                       place.group(3)))
    if listed != count:
        fail(f"{path} declares {count} components and lists {listed}")
    return macros


def edge_centre(name, pins, width, height):
    if len(pins[name]) != 1:
        fail(f"signal pin {name} has {len(pins[name])} shapes")
    layer, x0, y0, x1, y1 = pins[name][0]
    if x0 == 0:
        return "west", layer, (y0 + y1) / 2
    if x1 == width:
        return "east", layer, (y0 + y1) / 2
    if y0 == 0:
        return "south", layer, (x0 + x1) / 2
    if y1 == height:
        return "north", layer, (x0 + x1) / 2
    fail(f"signal pin {name} does not touch the die edge")


def pin_rows(pins, width, height):
    signals = sorted(name for name in pins if name not in RAILS)
    grouped = set()
    rows = []
    for label, kind, names, size in PIN_GROUPS:
        if kind == "listed":
            members = names
        else:
            members = [name for name in signals if name.startswith(names[0])]
        missing = [name for name in members if name not in pins]
        if missing or len(members) != size:
            fail(f"group {label} has {len(members)} pins, not {size} (missing {missing})")
        grouped.update(members)

        # One edge and one layer per group
        placed = [edge_centre(name, pins, width, height) for name in members]
        edges = {edge for edge, _, _ in placed}
        layers = {layer for _, layer, _ in placed}
        if len(edges) != 1 or len(layers) != 1:
            fail(f"group {label} spans edges {sorted(edges)} and layers {sorted(layers)}")
        edge = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        centres = [centre for _, _, centre in placed]
        if kind == "listed":
            values = [f"{um(centre):.2f}" for centre in centres]
            text = ", ".join(values[:-1]) + " and " + values[-1]
        else:
            text = f"{um(min(centres)):.2f} to {um(max(centres)):.2f}"
        rows.append([label, str(size), edge, layers.pop(), f"{axis} {text}"])

    sizes = sorted({(shape[0], shape[3] - shape[1], shape[4] - shape[2]) for name in signals for shape in pins[name]})
    print("pin shapes " + ", ".join(f"{layer} {um(w):.2f} x {um(h):.2f} um" for layer, w, h in sizes))
    ungrouped = sorted(set(signals) - grouped)
    if ungrouped:
        fail(f"pins in no group: {ungrouped}")
    return rows


def tap_rows(pins, height):
    rows = []
    sizes = set()
    for rail in RAILS:
        if rail not in pins:
            fail(f"no {rail} pin")
        sites = {"north": [], "south": []}
        for layer, x0, y0, x1, y1 in pins[rail]:
            if layer != "TopMetal2":
                fail(f"{rail} tap on {layer}")
            if y1 == height:
                sites["north"].append((x0 + x1) / 2)
            elif y0 == 0:
                sites["south"].append((x0 + x1) / 2)
            else:
                fail(f"{rail} tap at y {um(y0):.2f} does not start at the die edge")
            sizes.add((x1 - x0, y1 - y0))
        for edge in ("north", "south"):
            rows.append([rail, edge, ", ".join(f"{um(x):.3f}" for x in sorted(sites[edge]))])
    print("tap size " + ", ".join(f"{um(w):.2f} x {um(h):.2f} um" for w, h in sorted(sizes)))
    return rows


def macro_rows(macros, width, height):
    partitions = sorted(macro for macro in macros if macro[1] == PARTITION)
    memories = sorted((macro for macro in macros if macro[1] != PARTITION), key=lambda macro: macro[2])
    rows = []
    for name, master, x, y, orient in partitions + memories:
        side = "west" if x < width / 2 else "east"
        if master == PARTITION:
            place = ("north" if y > height / 2 else "south") + "-" + side
        else:
            place = f"band, {side} end"
        rows.append([f"``{name}``", f"``{master}``", f"({um(x):.2f}, {um(y):.2f})", ORIENT_NOTE.get(orient, orient),
                     place])
    return rows


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def partition_frame(path):
    text, width, height = read_def(path, PARTITION)
    pins = parse_pins(text, path)
    print(f"partition {um(width):.2f} x {um(height):.2f} um")

    # Signal pins
    placed = [edge_centre(name, pins, width, height) for name in pins if name not in RAILS]
    edges = sorted({edge for edge, _, _ in placed})
    layers = sorted({layer for _, layer, _ in placed})
    centres = [centre for _, _, centre in placed]
    print(f"partition signal pins {len(placed)} on edge {', '.join(edges)}, layer {', '.join(layers)}, "
          f"centres {um(min(centres)):.2f} to {um(max(centres)):.2f} um")

    # Full-height supply straps
    for rail in RAILS:
        straps = sorted({shape for shape in pins[rail] if shape[2] == 0 and shape[4] == height})
        starts = [shape[1] for shape in straps]
        pitches = sorted({b - a for a, b in zip(starts, starts[1:])})
        print(f"partition {rail} straps {len(straps)} on {', '.join(sorted({shape[0] for shape in straps}))}, "
              f"width {', '.join(f'{um(w):.2f}' for w in sorted({s[3] - s[1] for s in straps}))} um, "
              f"pitch {', '.join(f'{um(p):.2f}' for p in pitches)} um")
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Position tables of the integration notes from the final DEF")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", TOP, "final.def"))
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", PARTITION, "final.def"))
    parser.add_argument("--commit", required=True, help="commit of the build, named in the captions")
    args = parser.parse_args()

    text, width, height = read_def(args.top, TOP)
    pins = parse_pins(text, args.top)
    macros = parse_macros(text, args.top)
    print(f"top die {um(width):.2f} x {um(height):.2f} um")
    part_width, part_height = partition_frame(args.partition)

    # Channels and band
    partitions = [macro for macro in macros if macro[1] == PARTITION]
    columns = sorted({macro[2] for macro in partitions})
    rows = sorted({macro[3] for macro in partitions})
    if len(partitions) != 4 or len(columns) != 2 or len(rows) != 2:
        fail(f"{len(partitions)} partitions, not four placed two by two")
    print(f"channels west {um(columns[0]):.2f}, east {um(width - columns[1] - part_width):.2f}, "
          f"south {um(rows[0]):.2f}, north {um(height - rows[1] - part_height):.2f}, "
          f"between columns {um(columns[1] - columns[0] - part_width):.2f} um")
    print(f"band y {um(rows[0] + part_height):.2f} to {um(rows[1]):.2f} um")

    # Tables
    pin_table = pin_rows(pins, width, height)
    tap_table = tap_rows(pins, height)
    macro_table = macro_rows(macros, width, height)
    source = f"``scripts/integration_positions.py`` on the final DEF of the top, commit {args.commit}"
    print()
    print(list_table(f"Top pins ({source})", [40, 8, 9, 10, 33],
                     ["Ports", "Pins", "Edge", "Layer", "Centres (um)"], pin_table))
    print()
    print(list_table(f"Supply taps ({source})", [14, 14, 72], ["Rail", "Edge", "Tap centres, x (um)"], tap_table))
    print()
    print(list_table(f"Macros of the top ({source})", [30, 24, 17, 12, 17],
                     ["Instance", "Master", "Origin (um)", "DEF orientation", "Place"], macro_table))
    print(f"wrote {len(PIN_GROUPS)} pin groups, {2 * len(RAILS)} tap rows and {len(macros)} macros", file=sys.stderr)


if __name__ == "__main__":
    main()
