#!/usr/bin/env python3
# Floorplan and scan rules check

import argparse
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "SCANCHAINS", "NONDEFAULTRULES", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES"}
SIDES = ("west", "east", "south", "north")


class Failure(Exception):
    pass


def pattern(text):
    """Match names with * as the only wildcard."""
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def matches(name, patterns):
    return any(pattern(text).match(name) for text in patterns)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF reading

def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name, kind = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


# DEF reading

def def_statements(path):
    with open(path) as handle:
        tokens = re.sub(r"#.*", "", handle.read()).split()
    section, statement = None, []
    for index, token in enumerate(tokens):
        if token == "END" and not statement and index + 1 < len(tokens) and tokens[index + 1] in SECTIONS:
            section = "closing"
            continue
        if section == "closing":
            section = None
            continue
        if token == ";":
            if statement:
                if section is None and statement[0] in SECTIONS and len(statement) == 2:
                    section = statement[0]
                else:
                    yield section, statement
            statement = []
        else:
            statement.append(token)


def points(words, start):
    """Read '( x y )' groups from words[start:], up to the first other token."""
    found, index = [], start
    while index + 3 < len(words) + 1 and words[index] == "(":
        found.append((words[index + 1], words[index + 2]))
        index += 4 if words[index + 3] == ")" else 5
    return found, index


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special": {}}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                xs = [float(x) for x, _ in corners]
                ys = [float(y) for _, y in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": "UNPLACED", "at": None, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    component["status"] = word
                    component["at"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    offset = 2 if words[index + 1] == "SOFT" else 1
                    component["halo"] = [float(w) for w in words[index + offset:index + offset + 4]]
            design["components"][unescape(words[1])] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"use": "SIGNAL", "layers": set(), "at": []}
            for index, word in enumerate(words):
                if words[index - 1] != "+":
                    continue
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["at"].append((float(words[index + 2]), float(words[index + 3])))
            design["pins"][unescape(words[1])] = pin
        elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
            net = {"use": "SIGNAL", "pins": [], "layers": set()}
            index = 2
            while index < len(words) and words[index] == "(":
                net["pins"].append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            for position in range(index, len(words)):
                word, before = words[position], words[position - 1]
                if before == "+" and word == "USE":
                    net["use"] = words[position + 1]
                elif word == "NEW" or (before == "+" and word in ("ROUTED", "FIXED", "COVER", "RECT", "POLYGON")):
                    net["layers"].add(words[position + 1])
            design["nets" if section == "NETS" else "special"][unescape(words[1])] = net
    if design["die"] is None:
        raise Failure("the DEF has no DIEAREA")
    return design


# Geometry

def area(boxes):
    """Area of the union of boxes (x1, y1, x2, y2)."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(box, bound):
    box = (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Check:
    def __init__(self, def_path, level, settings_path, rules_path, extra_lef):
        with open(rules_path, "rb") as handle:
            rules = tomllib.load(handle)
        if level not in rules:
            raise Failure(f"no rules for level {level} in {rules_path}")
        self.common, self.rules, self.level = rules["common"], rules[level], level
        self.results = []

        lef_paths = []
        for entry in self.common["lef"] + ([] if extra_lef else self.rules.get("lef", [])):
            found = sorted(glob.glob(os.path.join(ROOT, os.path.expandvars(entry))))
            if not found:
                raise Failure(f"no LEF matches {entry}")
            lef_paths += found
        self.masters, self.sites = read_lef(lef_paths + extra_lef)
        print(f"read {len(lef_paths) + len(extra_lef)} LEF files, {len(self.masters)} masters")

        self.design = read_def(def_path)
        self.scale = self.design["units"]
        print(f"read {def_path}: {len(self.design['components'])} components, {len(self.design['pins'])} pins, "
              f"{len(self.design['nets'])} nets")

        settings_path = settings_path or os.path.join(ROOT, self.rules["settings"])
        self.settings = {}
        with open(settings_path) as handle:
            for line in handle:
                found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if found:
                    self.settings[found.group(1)] = found.group(2).strip("{}\"")
        print(f"read {settings_path}: {len(self.settings)} settings")

    def report(self, rule, verdict, text):
        self.results.append((rule, verdict))
        print(f"{verdict:<11} {rule}: {text}")

    def um(self, value):
        return value / self.scale

    def box(self, name):
        component = self.design["components"][name]
        master = self.masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Failure(f"no LEF size for {component['master']} ({name})")
        if component["at"] is None:
            return None
        width, height = (self.scale * s for s in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return (x, y, x + width, y + height)

    def kind(self, name):
        master = self.masters.get(self.design["components"][name]["master"])
        if master is None:
            raise Failure(f"no LEF for {self.design['components'][name]['master']} ({name})")
        return master["class"]

    def halo(self, name):
        component = self.design["components"][name]
        if component["halo"] is not None:
            return [value for value in component["halo"]]
        if "macro_halo" in self.settings:
            return [float(self.settings["macro_halo"]) * self.scale] * 4
        return None

    # Rules

    def check_settings(self):
        wrong = [f"{key} is {self.settings.get(key, 'not set')}, not {value}"
                 for key, value in self.rules["settings_values"].items() if self.settings.get(key) != value]
        self.report("settings", "FAIL" if wrong else "PASS",
                    "; ".join(wrong) or ", ".join(f"{k} {v}" for k, v in self.rules["settings_values"].items()))

    def check_utilization(self):
        rows = []
        for words in self.design["rows"]:
            site = self.sites.get(words[2])
            if site is None:
                raise Failure(f"no LEF site {words[2]}")
            x, y, count_x, count_y = float(words[3]), float(words[4]), int(words[7]), int(words[9])
            step_x = float(words[11]) if len(words) > 11 and float(words[11]) > 0 else site[0] * self.scale
            step_y = float(words[12]) if len(words) > 12 and float(words[12]) > 0 else site[1] * self.scale
            rows.append((x, y, x + step_x * count_x, y + step_y * (count_y - 1) + site[1] * self.scale))
        if not rows:
            self.report("utilization", "FAIL", "the DEF has no rows, so the core is unknown")
            return
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # Keep-outs are the macros' halos, or the rows that the flow cut around them
        keep_outs, macro_boxes, bare = [], [], []
        for name, component in self.design["components"].items():
            if not self.kind(name).startswith("BLOCK"):
                continue
            box = self.box(name)
            if box is None:
                self.report("utilization", "FAIL", f"macro {name} is not placed")
                return
            macro_boxes.append(box)
            halo = self.halo(name)
            if halo is None:
                if any(overlaps(box, row) for row in rows):
                    bare.append(name)
                halo = [0.0] * 4
            keep_outs.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        row_area = area(rows)
        free = row_area - area([b for row in rows for b in (clip(k, row) for k in keep_outs) if b])

        cells = start = 0.0
        for name, component in self.design["components"].items():
            if self.kind(name) == "CORE":
                size = self.masters[component["master"]]["size"]
                cells += size[0] * size[1] * self.scale ** 2
                if not matches(name, self.common["added_cells"]):
                    start += size[0] * size[1] * self.scale ** 2
        macro_area = area([b for b in (clip(box, core) for box in macro_boxes) if b])
        start_pct, all_pct = 100 * start / free, 100 * cells / free
        inclusive_pct = 100 * (cells + macro_area) / core_area
        text = (f"start {start_pct:.1f}% and with added cells {all_pct:.1f}% of the core less macros and halos "
                f"({self.um(self.um(free)):.0f} um2); {inclusive_pct:.1f}% of the whole core "
                f"({self.um(self.um(core_area)):.0f} um2) with macros counted")
        if "utilization_pct" in self.rules:
            target, tolerance = self.rules["utilization_pct"], self.rules["utilization_tolerance_pct"]
            verdict = "PASS" if abs(start_pct - target) <= tolerance else "FAIL"
            self.report("utilization", verdict, f"{text}; target {target}% +- {tolerance}")
        else:
            self.report("utilization", "REPORTED", text)

        # Every placed cell must sit on a row and outside every keep-out
        problems = [f"{name} has no halo and rows run under it" for name in bare]
        by_height = {}
        for row in rows:
            by_height.setdefault(row[1], []).append(row)
        for name, component in self.design["components"].items():
            if self.kind(name) != "CORE" or component["at"] is None:
                continue
            cell = self.box(name)
            inside = any(row[0] <= cell[0] and cell[2] <= row[2] for row in by_height.get(cell[1], []))
            if not inside:
                problems.append(f"{name} is off the rows")
            elif any(overlaps(cell, keep_out) for keep_out in keep_outs):
                problems.append(f"{name} is inside a macro's halo")
        kind = "halos" if not any(self.halo(n) is None for n in self.design["components"]
                                  if self.kind(n).startswith("BLOCK")) else "cut rows"
        self.report("keep-outs", "FAIL" if problems else "PASS",
                    f"{len(problems)} faults ({'; '.join(problems[:3])})" if problems else
                    f"{len(macro_boxes)} macros kept clear by their {kind}")

    def side(self, point):
        x1, y1, x2, y2 = self.design["die"]
        distances = (point[0] - x1, x2 - point[0], point[1] - y1, y2 - point[1])
        return SIDES[distances.index(min(distances))]

    def check_pins(self):
        wrong, count = [], 0
        for name, pin in sorted(self.design["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            wanted = next((rule["side"] for rule in self.rules["pin_sides"] if matches(name, rule["ports"])), None)
            if wanted is None:
                wrong.append(f"{name} has no side rule")
            elif not pin["at"]:
                wrong.append(f"{name} is not placed")
            elif any(self.side(point) != wanted for point in pin["at"]):
                wrong.append(f"{name} on the {self.side(pin['at'][0])} edge, not the {wanted}")
        self.report("pin sides", "FAIL" if wrong or not count else "PASS",
                    f"{count} signal pins, {len(wrong)} misplaced" + (f" ({'; '.join(wrong[:4])})" if wrong else ""))

    def check_banks(self):
        rule = self.rules["banks"]
        banks = sorted((self.box(n)[1], self.box(n)[0], n) for n, c in self.design["components"].items()
                       if c["master"] == rule["master"] and c["at"])
        wanted = rule["orientations"]
        problems = []
        if len(banks) != len(wanted):
            problems.append(f"{len(banks)} placed banks, not {len(wanted)}")
        else:
            if max(b[1] for b in banks) - min(b[1] for b in banks) > self.scale:
                problems.append("the banks do not stand in one column")
            for (_, _, name), orient in zip(banks, wanted):
                actual = self.design["components"][name]["orient"]
                if actual != orient:
                    problems.append(f"{name} is {actual}, not {orient}")
        order = ", ".join(f"{n} {self.design['components'][n]['orient']}" for _, _, n in banks)
        self.report("macro orientation", "FAIL" if problems else "PASS",
                    "; ".join(problems) if problems else f"bottom to top: {order}")

    def check_partitions(self):
        rule = self.rules["partitions"]
        blocks = sorted((self.box(n)[1], self.box(n)[0], n) for n, c in self.design["components"].items()
                        if c["master"] == rule["master"] and c["at"])
        problems, boxes = [], {}
        if len(blocks) != 4:
            self.report("macro orientation", "FAIL", f"{len(blocks)} placed partitions, not 4")
            self.report("channels", "FAIL", "the partitions are not placed two by two")
            return
        for index, (_, _, name) in enumerate(blocks):
            row = "south" if index < 2 else "north"
            actual = self.design["components"][name]["orient"]
            if actual != rule[row]:
                problems.append(f"{name} ({row}) is {actual}, not {rule[row]}")
            boxes[name] = (self.box(name), row)
        self.report("macro orientation", "FAIL" if problems else "PASS", "; ".join(problems) or
                    ", ".join(f"{n} {r} {self.design['components'][n]['orient']}" for n, (_, r) in boxes.items()))

        # channels beside the partitions and to the die edge; the band side is left out
        die, limit = self.design["die"], self.rules["channel_max_um"] * self.scale
        widths, problems = [], []
        for name, (box, row) in boxes.items():
            others = [other for other, _ in boxes.values() if other != box]
            gaps = {"west": [box[0] - die[0]] + [box[0] - o[2] for o in others if o[2] <= box[0] and
                                                 o[1] < box[3] and box[1] < o[3]],
                    "east": [die[2] - box[2]] + [o[0] - box[2] for o in others if o[0] >= box[2] and
                                                 o[1] < box[3] and box[1] < o[3]]}
            if row == "north":
                gaps["north"] = [die[3] - box[3]]
            else:
                gaps["south"] = [box[1] - die[1]]
            for side, values in gaps.items():
                width = min(values)
                widths.append(width)
                if width > limit or width < 0:
                    problems.append(f"{name} {side} {self.um(width):.1f} um")
        self.report("channels", "FAIL" if problems else "PASS",
                    (f"over {self.rules['channel_max_um']} um: " + "; ".join(problems)) if problems else
                    f"widest {self.um(max(widths)):.1f} um, at most {self.rules['channel_max_um']} um")

    def check_layers(self):
        signal, supply = set(self.rules["signal_layers"]), set(self.rules["supply_layers"])
        wrong = []
        for name, pin in self.design["pins"].items():
            allowed = supply if pin["use"] in ("POWER", "GROUND") else signal
            wrong += [f"pin {name} on {layer}" for layer in pin["layers"] - allowed]
        routed = 0
        for name, net in self.design["nets"].items():
            routed += bool(net["layers"])
            wrong += [f"net {name} on {layer}" for layer in net["layers"] - signal]
        for name, net in self.design["special"].items():
            allowed = supply if net["use"] in ("POWER", "GROUND") else signal
            wrong += [f"special net {name} on {layer}" for layer in net["layers"] - allowed]
        wiring = f"{routed} routed signal nets" if routed else "no signal wiring in this DEF yet"
        self.report("routing layers", "FAIL" if wrong else "PASS",
                    "; ".join(wrong[:4]) if wrong else
                    f"signals {self.rules['signal_layers'][0]} to {self.rules['signal_layers'][-1]}, "
                    f"supplies up to {self.rules['supply_layers'][-1]}; {wiring}")

    # Scan

    def build_connectivity(self):
        self.net_of, self.sinks = {}, {}
        for name, net in self.design["nets"].items():
            for instance, pin in net["pins"]:
                self.net_of[(instance, pin)] = name
                self.sinks.setdefault(name, []).append((instance, pin))

    def cell_pins(self, instance, table):
        if instance == "PIN" or instance not in self.design["components"]:
            return None
        master = self.design["components"][instance]["master"]
        return next((pins for text, pins in table.items() if pattern(text).match(master)), None)

    def successors(self, net, targets):
        """Chain elements that a net reaches through buffers and lockup latches."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks.get(current, []):
                flop = self.cell_pins(instance, self.common["scan_flops"])
                through = self.cell_pins(instance, self.common["chain_cells"])
                if (instance, pin) in targets or (flop and pin == flop[0]):
                    found.append((instance, pin))
                elif through and pin == through[0] and (instance, through[1]) in self.net_of:
                    queue.append(self.net_of[(instance, through[1])])
        return found

    def trace(self, start, ends):
        """Follow a chain from a net; returns its flops and the end it reaches."""
        flops, net = [], start
        while True:
            found = self.successors(net, ends)
            if len(found) != 1:
                raise Failure(f"after {len(flops)} flops the chain reaches {len(found)} elements "
                              f"({', '.join('/'.join(f) for f in found[:3])})")
            element = found[0]
            if element in ends:
                return flops, element
            if element[0] in flops:
                raise Failure(f"the chain loops at {element[0]}")
            flops.append(element[0])
            output = self.cell_pins(element[0], self.common["scan_flops"])[1]
            net = self.net_of.get((element[0], output))
            if net is None:
                raise Failure(f"{element[0]}/{output} drives nothing")

    def check_scan(self):
        self.build_connectivity()
        rule = self.rules["scan"]
        regions = rule.get("regions", 1)
        outputs = {("PIN", rule["outputs"].format(n=n, i=n)): n for n in range(regions * rule["chains"])}
        unstitched, problems, lengths, chained = [], [], {}, set()
        for n in range(regions * rule["chains"]):
            region, i = divmod(n, rule["chains"])
            port = rule["inputs"].format(n=n, i=n)
            net = self.net_of.get(("PIN", port))
            if "partition" in rule and region < regions - 1:
                partition = rule["partition"].format(k=region)
                inner_in, inner_out = (partition, f"scan_in[{i}]"), (partition, f"scan_out[{i}]")
                try:
                    if net is None or self.successors(net, {inner_in}) != [inner_in]:
                        raise Failure(f"{port} does not reach {partition}/scan_in[{i}] through buffers")
                    out_net = self.net_of.get(inner_out)
                    reached = self.successors(out_net, outputs) if out_net else []
                    if reached != [("PIN", rule["outputs"].format(n=n, i=n))]:
                        raise Failure(f"{partition}/scan_out[{i}] does not reach scan_out[{n}] through buffers")
                except Failure as error:
                    problems.append(str(error))
                continue
            if net is None or not self.successors(net, outputs):
                unstitched.append(port)
                continue
            try:
                flops, end = self.trace(net, outputs)
            except Failure as error:
                problems.append(f"{port}: {error}")
                continue
            if outputs[end] != n:
                problems.append(f"{port} ends at {end[1]}")
            lengths.setdefault(region, []).append(len(flops))
            chained.update(flops)

        judged = sum(len(v) for v in lengths.values())
        if unstitched and not judged:
            passed = " (partition chains reach their pins)" if "partition" in rule and not problems else ""
            note = f"scan is not stitched yet: {len(unstitched)} scan inputs drive no chain{passed}"
            if problems:
                self.report("scan", "FAIL", "; ".join(problems[:4]) + f"; {note}")
            else:
                self.report("scan", "NOT JUDGED", note)
            return
        if unstitched:
            problems.append(f"{len(unstitched)} scan inputs drive no chain ({', '.join(unstitched[:4])})")
        for region, values in sorted(lengths.items()):
            spread = 100.0 * (max(values) - min(values)) / max(values) if max(values) else 100.0
            if len(values) != rule["chains"]:
                problems.append(f"region {region} has {len(values)} whole chains, not {rule['chains']}")
            elif spread > rule["spread_pct"]:
                problems.append(f"region {region} chains {values} differ by {spread:.1f}%")
        flops = [n for n, c in self.design["components"].items()
                 if matches(c["master"], self.common["flip_flops"])]
        loose = [n for n in flops if n not in chained and not matches(n, self.rules["unchained"])]
        if loose:
            problems.append(f"{len(loose)} flip-flops on no chain ({', '.join(loose[:3])})")
        summary = ", ".join(f"region {r}: {v}" for r, v in sorted(lengths.items()))
        self.report("scan", "FAIL" if problems else "PASS", "; ".join(problems[:4]) if problems else
                    f"{judged} chains traced ({summary}), within {rule['spread_pct']}% in each region")

    def run(self):
        steps = [self.check_settings, self.check_utilization, self.check_pins]
        steps += [self.check_banks] if "banks" in self.rules else [self.check_partitions]
        steps += [self.check_layers, self.check_scan]
        for step in steps:
            try:
                step()
            except Failure as error:
                self.report(step.__name__.replace("check_", ""), "FAIL", str(error))
        failed = sum(verdict == "FAIL" for _, verdict in self.results)
        unjudged = sum(verdict == "NOT JUDGED" for _, verdict in self.results)
        passed = sum(verdict == "PASS" for _, verdict in self.results)
        print(f"{self.level}: {passed} rules pass, {failed} fail, {unjudged} not yet judged")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan rules.")
    parser.add_argument("def_file", help="DEF written by the flow")
    parser.add_argument("level", help="disparity_histogram or obstacle_extractor")
    parser.add_argument("--settings", help="the flow's settings (default flow/LEVEL.tcl)")
    parser.add_argument("--rules", default=os.path.join(ROOT, "scripts", "floorplan_rules.toml"))
    parser.add_argument("--lef", action="append", default=[], help="a partition's LEF in place of the rules' own")
    arguments = parser.parse_args()
    try:
        check = Check(arguments.def_file, arguments.level, arguments.settings, arguments.rules, arguments.lef)
        return check.run()
    except (Failure, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL        {arguments.level}: the check could not run: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
