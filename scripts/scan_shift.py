#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
CASES = os.path.join(ROOT, "tests", "cases", "scan")

# Simulator
# Icarus is used rather than Verilator because it is four-state, so an open or
# undriven link shows as X or Z at scan_out, and because a small case compiles
# in well under a second. The kit's flip-flop models have no clock-to-Q delay,
# so a flop a few buffers deeper in the clock tree than its chain neighbour
# takes the neighbour's new bit at the same edge (the top's own chains lost 24
# to 113 bits each after clock tree synthesis). Every flip-flop is therefore
# put in a wrapper that delays its outputs by CLOCK_TO_Q, while the clock tree
# stays ideal. SDF would do the same, but Icarus took two minutes to annotate
# 7,800 flops and ran several times slower with specify paths.
PERIOD = 10.0
CLOCK_TO_Q = 0.2
INPUT_LEAD = 3.0
STROBE_AFTER = 4.0
FLOP_CELLS = re.compile(r"^sg13g2_s?df\w+$")
DELAYED = "_delayed"
SCAN_CELLS = re.compile(r"^sg13g2_sdf\w+$")
SNAPSHOTS = 16

# Shift timing at the top
# The slot ring runs on the top's ungated test clock, starts at slot 0 and
# turns at every rising edge while scan_en is high. The latch in each region's
# clock gate (sg13g2_lgcp_1) is open while the clock is low, so the gate passes
# an edge only if the region's slot bit was set before that edge. Region k
# thus takes edges k, k + 5, k + 10 and so on, counted from the first edge
# with scan_en high, and a shift cycle is five periods. Every scan_in changes
# once per cycle, 3 ns before the cycle's first edge (region 0). Region k's
# scan_out moves just after its own edge, so all of them are strobed once per
# cycle, 4 ns after the last edge (region 4, the top), when every region has
# shifted and none has begun the next cycle. A partition alone shifts at every
# edge of its clk, with the same input lead and strobe.
SLOTS = 5


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Chain file

class Chain:
    def __init__(self, number, scan_in, scan_out, length, region, slot):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.region = region
        self.slot = slot
        self.flops = []


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"chain file {path} not found")
    chains = []
    stagger = None
    header = re.compile(r"^chain (\d+) (\w+\[\d+\]) (\w+\[\d+\]) (\d+)(?: region (\S+) slot (\d+))?$")
    order = re.compile(r"^stagger((?: slot \d+ \S+)+)$")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            found = header.match(line)
            if order.match(line) and stagger is None and not chains:
                pairs = re.findall(r" slot (\d+) (\S+)", line)
                stagger = {int(slot): region for slot, region in pairs}
                if (sorted(stagger) != list(range(SLOTS)) or len(pairs) != SLOTS
                        or len(set(stagger.values())) != SLOTS):
                    raise Failure(f"{path}:{number}: the stagger line must give slots 0 to {SLOTS - 1}, "
                                  f"each once and with a region of its own: {line}")
            elif found:
                chain_number, scan_in, scan_out, length, region, slot = found.groups()
                chains.append(Chain(int(chain_number), scan_in, scan_out, int(length), region,
                                    None if slot is None else int(slot)))
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1].flops.append(line.strip())
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise Failure(f"{path} lists no chain")
    for chain in chains:
        if len(chain.flops) != chain.length:
            raise Failure(f"{path}: chain {chain.number} gives length {chain.length} "
                          f"but lists {len(chain.flops)} flip-flops")
    for field in ("number", "scan_in", "scan_out"):
        values = [getattr(chain, field) for chain in chains]
        if len(set(values)) != len(values):
            raise Failure(f"{path}: two chains share a {field.replace('_', ' ')}")
    if len({chain.slot is None for chain in chains}) != 1:
        raise Failure(f"{path}: some chains have a slot and some have none")

    # Hold every chain to the stagger line
    if stagger is not None:
        for chain in chains:
            if chain.slot is None or stagger.get(chain.slot) != chain.region:
                raise Failure(f"{path}: chain {chain.number} of region {chain.region} in slot {chain.slot} "
                              f"disagrees with the stagger line")
        empty = sorted(set(stagger) - {chain.slot for chain in chains})
        if empty:
            raise Failure(f"{path}: the stagger line gives slots {empty} that no chain shifts in")
    return chains


# Netlist

def read_netlists(paths, top):
    """Return the top's ports and, per module, its instances by name."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} not found")
        with open(path) as text:
            source = re.sub(r"//[^\n]*", "", text.read())
        for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", source, re.S):
            modules[found.group(1)] = found.group(2)
    if top not in modules:
        raise Failure(f"module {top} not found in {' '.join(paths)}")

    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             modules[top], re.M):
        direction, msb, lsb, names = found.groups()
        width = 1 if msb is None else abs(int(msb) - int(lsb)) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = {}
    for name, body in modules.items():
        instances[name] = {}
        for cell, instance in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
            if cell not in keywords:
                instances[name][instance.lstrip("\\")] = cell
    return ports, instances


def find_instance(instances, module, name):
    """Resolve a database name, flat or with a partition prefix, to its path and cell."""
    if name in instances[module]:
        return [name], instances[module][name]
    for position in [index for index, character in enumerate(name) if character == "/"]:
        head, rest = name[:position], name[position + 1:]
        child = instances[module].get(head)
        if child in instances:
            found = find_instance(instances, child, rest)
            if found:
                return [head] + found[0], found[1]
    return None


def verilog_path(parts):
    return ".".join(part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} " for part in parts)


def delay_flops(netlists, build):
    """Copy the netlists with every flip-flop behind a clock-to-Q delay."""
    models = {}
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as text:
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text.read(), re.S):
            pins = [pin.strip() for pin in found.group(2).split(",")]
            outputs = [pin.strip() for group in re.findall(r"^\s*output\s+([^;]+);", found.group(3), re.M)
                       for pin in group.split(",")]
            models[found.group(1)] = (pins, outputs)

    used = set()
    copies = []
    count = 0
    for number, path in enumerate(netlists):
        with open(path) as text:
            source = text.read()

        def rename(found):
            used.add(found.group(2))
            return f"{found.group(1)}{found.group(2)}{DELAYED}{found.group(3)}"

        source, renamed = re.subn(r"^(\s*)(sg13g2_s?df\w+)(\s+[\\A-Za-z_])", rename, source, flags=re.M)
        count += renamed
        copy = os.path.join(build, f"netlist_{number}.v")
        with open(copy, "w") as text:
            text.write(source)
        copies.append(copy)

    # The kit model stays inside, and only its outputs are delayed
    lines = ["`timescale 1ns/10ps", ""]
    for cell in sorted(used):
        if cell not in models:
            raise Failure(f"no kit model for {cell}")
        pins, outputs = models[cell]
        inputs = [pin for pin in pins if pin not in outputs]
        lines += [f"module {cell}{DELAYED} ({', '.join(pins)});",
                  f"  output {', '.join(outputs)};",
                  f"  input {', '.join(inputs)};",
                  f"  wire {', '.join('early_' + pin for pin in outputs)};",
                  f"  {cell} model (" + ", ".join(f".{pin}({'early_' + pin if pin in outputs else pin})"
                                                for pin in pins) + ");"]
        lines += [f"  assign #{CLOCK_TO_Q} {pin} = early_{pin};" for pin in outputs]
        lines += ["endmodule", ""]
    wrappers = os.path.join(build, "delayed_flops.v")
    with open(wrappers, "w") as text:
        text.write("\n".join(lines))
    return [wrappers] + copies, count


# Testbench

def port_bit(name):
    found = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not found:
        raise Failure(f"scan port {name} is not a bit of a bus")
    return found.group(1), int(found.group(2))


def write_testbench(path, top, ports, clock, cycle_edges, cycles, snapshot_cycles, flop_refs):
    inputs = [(name, width) for name, (direction, width) in sorted(ports.items()) if direction == "input"]
    edges = cycles * cycle_edges
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  reg [{width - 1}:0] {name} = 0;" for name, width in inputs]
    lines += [f"  wire [{ports['scan_out'][1] - 1}:0] scan_out;",
              f"  reg [{ports['scan_in'][1] - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer edge_count;",
              "  integer response;",
              "  integer snapshot;",
              ""]
    connections = [f".{name}({name})" for name, _ in inputs] + [".scan_out(scan_out)"]
    lines += [f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # Dump every listed flop in chain order
    lines.append("  task dump_flops;")
    lines.append("    begin")
    lines += [f'      $fwrite(snapshot, "%b", dut.{reference}.Q);' for reference in flop_refs]
    lines += ['      $fwrite(snapshot, "\\n");', "    end", "  endtask", ""]

    first, last = snapshot_cycles[0], snapshot_cycles[-1]
    lines += ["  initial begin",
              '    $readmemh("stimulus.hex", stimulus);',
              '    response = $fopen("response.txt", "w");',
              '    snapshot = $fopen("snapshot.txt", "w");',
              "",
              "    // Reset with the clocks stopped, so that no capture edge follows",
              "    test_mode = 1;",
              "    rst_n = 0;",
              "    #20 rst_n = 1;",
              "    #10 scan_en = 1;",
              f'    #{PERIOD - INPUT_LEAD} $fdisplay(response, "%b", scan_out);',
              "",
              "    // Shift, sampling just after each edge and at the strobe",
              f"    for (edge_count = 0; edge_count < {edges}; edge_count = edge_count + 1) begin",
              f"      if (edge_count % {cycle_edges} == 0)",
              f"        scan_in = stimulus[edge_count / {cycle_edges}];",
              f"      #{INPUT_LEAD} {clock} = 1;",
              f'      #{CLOCK_TO_Q / 2} $fwrite(response, "%b ", scan_out);',
              f'      #{STROBE_AFTER - CLOCK_TO_Q / 2} $fdisplay(response, "%b", scan_out);',
              f"      if (edge_count % {cycle_edges} == {cycle_edges - 1}"
              f" && edge_count / {cycle_edges} >= {first} && edge_count / {cycle_edges} <= {last})",
              "        dump_flops;",
              f"      if (edge_count % {max(1, edges // 10)} == {max(1, edges // 10) - 1}) begin",
              f'        $display("progress: %0d of {edges} clock periods at %0d ns", edge_count + 1, $time);',
              "        $fflush;",
              "      end",
              f"      #{PERIOD / 2 - STROBE_AFTER} {clock} = 0;",
              f"      #{PERIOD / 2 - INPUT_LEAD};",
              "    end",
              "    $fclose(response);",
              "    $fclose(snapshot);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def show_progress(path, shown):
    with open(path) as log:
        lines = log.read().splitlines()
    complete = len(lines) - 1
    for line in lines[shown:complete]:
        if line.startswith("progress"):
            say(line)
    return max(shown, complete)


def run_icarus(build, sources, bench, timeout):
    """Compile the sources with the kit's models in place, run them and return the log."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    for folder in (CELL_MODELS, SRAM_MODELS):
        if not os.path.isdir(folder):
            raise Failure(f"kit models not found in {folder}")

    # Compile
    # Concurrent assertions in the RTL are left to the bench, since Icarus has
    # none of them and stops on each
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-o", "bench.vvp", "-s", bench,
               os.path.join(CELL_MODELS, "sg13g2_udp.v"), os.path.join(CELL_MODELS, "sg13g2_stdcell.v"),
               "-y", SRAM_MODELS] + [os.path.join(SRAM_MODELS, core) for core in SRAM_CORES]
    command += [os.path.abspath(path) for path in sources] + [f"{bench}.v"]
    started = time.time()
    compiled = subprocess.run(command, cwd=build, capture_output=True, text=True)
    with open(os.path.join(build, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines()
                  if re.search(r"error|syntax|sorry", line) and not line.startswith((CELL_MODELS, SRAM_MODELS))]
        raise Failure(f"iverilog failed with {len(errors)} errors:\n" + "\n".join(errors[:30]))
    say(f"Compiled in {time.time() - started:.1f} s")

    # Simulate, passing on the bench's progress lines
    started = time.time()
    log_path = os.path.join(build, "simulation.log")
    with open(log_path, "w") as log_file:
        run = subprocess.Popen(["vvp", "-n", "bench.vvp"], cwd=build, stdout=log_file, stderr=subprocess.STDOUT)
        shown = 0
        while True:
            try:
                run.wait(timeout=1)
                break
            except subprocess.TimeoutExpired:
                shown = show_progress(log_path, shown)
            if time.time() - started > timeout:
                run.kill()
                run.wait()
                raise Failure(f"simulation ran past {timeout} s")
    show_progress(log_path, shown)
    with open(log_path) as log_file:
        log = log_file.read()
    if run.returncode != 0 or "$finish called" not in log:
        raise Failure("vvp failed:\n" + log[-2000:])
    say(f"Simulated in {time.time() - started:.1f} s")
    return log


# Check one level

def check_level(top, netlists, chains_file, build, timeout=7200, seed=1):
    """Shift through every chain and return the numbers of the chains that fail."""
    os.makedirs(build, exist_ok=True)
    chains = read_chains(chains_file)
    ports, instances = read_netlists(netlists, top)
    for name in ("rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise Failure(f"{top} has no port {name}")
    if "test_clk" in ports:
        clock = "test_clk"
    elif "clk" in ports:
        clock = "clk"
    else:
        raise Failure(f"{top} has no clock port")
    staggered = chains[0].slot is not None
    cycle_edges = SLOTS if staggered else 1
    if staggered and clock != "test_clk":
        raise Failure(f"{chains_file} gives slots, but {top} has no test_clk")
    for chain in chains:
        for port, direction in ((chain.scan_in, "input"), (chain.scan_out, "output")):
            base, bit = port_bit(port)
            if base not in ports or ports[base][0] != direction or bit >= ports[base][1]:
                raise Failure(f"chain {chain.number}: {port} is no {direction} of {top}")
        if staggered and not 0 <= chain.slot < SLOTS:
            raise Failure(f"chain {chain.number}: slot {chain.slot} is outside the ring")
    pacing = f"shift cycle of {SLOTS} test_clk periods" if staggered else "shift at every clk edge"
    say(f"{top}: {len(chains)} chains, {sum(chain.length for chain in chains)} flip-flops, {pacing}")

    # Find every listed flop in the netlist
    problems = {chain.number: [] for chain in chains}
    references = []
    seen = {}
    for chain in chains:
        for name in chain.flops:
            plain = unescape(name)
            found = find_instance(instances, top, plain)
            if plain in seen:
                problems[chain.number].append(f"{name} is listed on chain {seen[plain]} too")
            seen[plain] = chain.number
            if staggered and chain.region != "top" and not plain.startswith(chain.region + "/"):
                problems[chain.number].append(f"{name} lies outside region {chain.region}")
            if found is None:
                problems[chain.number].append(f"{name} not found in the netlist")
                references.append(None)
            elif not SCAN_CELLS.match(found[1]):
                problems[chain.number].append(f"{name} is a {found[1]}, no scan flip-flop")
                references.append(None)
            else:
                references.append(verilog_path(found[0]))
    flop_refs = [reference for reference in references if reference is not None]

    # Build the stimulus
    # Random bits flush every chain twice, then zeros clear it, a single 1
    # goes in and zeros follow until the 1 has left the longest chain.
    longest = max(chain.length for chain in chains)
    random_cycles = 2 * longest + SNAPSHOTS
    marker_cycle = random_cycles + longest + 2
    cycles = marker_cycle + longest + 4
    snapshot_cycles = list(range(random_cycles - SNAPSHOTS, random_cycles))
    bits = {}
    for chain in chains:
        generator = random.Random(seed * 1000 + chain.number)
        sequence = [generator.getrandbits(1) for _ in range(random_cycles)]
        sequence += [0] * (marker_cycle - random_cycles) + [1] + [0] * (cycles - marker_cycle - 1)
        bits[chain.number] = sequence
    scan_width = ports["scan_in"][1]
    with open(os.path.join(build, "stimulus.hex"), "w") as stimulus:
        for cycle in range(cycles):
            word = 0
            for chain in chains:
                word |= bits[chain.number][cycle] << port_bit(chain.scan_in)[1]
            stimulus.write(f"{word:0{(scan_width + 3) // 4}x}\n")

    # Give every flip-flop its clock-to-Q delay
    sources, count = delay_flops(netlists, build)
    say(f"Clock-to-Q delay of {CLOCK_TO_Q} ns on {count} flip-flops, "
        f"{cycles} shift cycles, {cycles * cycle_edges} clock periods")

    # Write and run the testbench
    write_testbench(os.path.join(build, "scan_shift_tb.v"), top, ports, clock, cycle_edges, cycles,
                    snapshot_cycles, flop_refs)
    run_icarus(build, sources, "scan_shift_tb", timeout)

    # Read the samples
    # The first line is scan_out before edge 0. Line e + 1 holds scan_out
    # just after edge e and at that edge's strobe.
    with open(os.path.join(build, "response.txt")) as response:
        lines = [line.split() for line in response if line.strip()]
    width = ports["scan_out"][1]
    edges = cycles * cycle_edges
    if (len(lines) != edges + 1 or len(lines[0]) != 1
            or any(len(line) != 2 for line in lines[1:])
            or any(len(value) != width for line in lines for value in line)):
        raise Failure(f"response.txt does not hold {edges + 1} samples of scan_out")
    with open(os.path.join(build, "snapshot.txt")) as snapshot:
        snapshots = [line.strip() for line in snapshot if line.strip()]
    if len(snapshots) != SNAPSHOTS or any(len(line) != len(flop_refs) for line in snapshots):
        raise Failure(f"snapshot.txt does not hold {SNAPSHOTS} dumps of {len(flop_refs)} flip-flops")

    # Compare each chain
    failed = []
    say(f"{'chain':>5} {'scan_out':>12} {'region':>14} {'slot':>4} {'expected':>8} {'measured':>8} "
        f"{'marker':>6} result")
    for chain, start in zip(chains, chain_offsets(chains, references)):
        bit = port_bit(chain.scan_out)[1]
        strobe = [lines[0][0][width - 1 - bit]] + [line[1][width - 1 - bit] for line in lines[1:]]
        early = [None] + [line[0][width - 1 - bit] for line in lines[1:]]
        found = problems[chain.number]
        measured, arrival = compare_chain(chain, bits[chain.number], strobe, early, cycle_edges, cycles,
                                          random_cycles, marker_cycle, longest, found)
        if start is not None:
            compare_snapshot(chain, bits[chain.number], snapshots, snapshot_cycles, start, found)
        result = "pass" if not found else "FAIL"
        if found:
            failed.append(chain.number)
        slot = "-" if chain.slot is None else chain.slot
        say(f"{chain.number:>5} {chain.scan_out:>12} {chain.region or '-':>14} {slot:>4} {chain.length:>8} "
            f"{measured:>8} {arrival:>6} {result}")
        for problem in found[:6]:
            say(f"      {problem}")
    return failed


def chain_offsets(chains, references):
    """Column of each chain's first flop in the snapshot, or None if a flop is missing."""
    offsets = []
    index = 0
    column = 0
    for chain in chains:
        listed = references[index:index + chain.length]
        offsets.append(column if all(listed) else None)
        column += sum(1 for reference in listed if reference)
        index += chain.length
    return offsets


def compare_chain(chain, sequence, strobe, early, cycle_edges, cycles, random_cycles, marker_cycle, longest,
                  problems):
    length = chain.length

    # Strobe once per shift cycle, after the edge of its last slot
    strobes = [strobe[cycle * cycle_edges + cycle_edges] for cycle in range(cycles)]

    # Compare with a shift register of the listed length, reset to zeros
    expected = [sequence[cycle - length + 1] if cycle >= length - 1 else 0 for cycle in range(cycles)]
    wrong = [cycle for cycle in range(cycles) if strobes[cycle] != str(expected[cycle])]
    if wrong:
        problems.append(f"{len(wrong)} of {cycles} shift cycles differ from a chain of {length}, "
                        f"first in cycle {wrong[0]}")
    unknown = sum(1 for value in strobes if value not in "01")
    if unknown:
        problems.append(f"{unknown} strobes of scan_out are X or Z")

    # Measure the length on the random part
    measured = "none"
    for delay in range(1, 2 * longest + 2):
        window = range(delay - 1, random_cycles + delay - 1)
        if all(strobes[cycle] == str(sequence[cycle - delay + 1]) for cycle in window):
            measured = str(delay)
            break

    # Follow the single 1
    ones = [cycle - marker_cycle + 1 for cycle in range(marker_cycle, cycles) if strobes[cycle] == "1"]
    arrival = str(ones[0]) if len(ones) == 1 else "-"
    if ones != [length]:
        problems.append(f"the single 1 arrived after shift cycles {ones[:5]}, not after {length}")

    # Check the edges on which scan_out moves
    # It must hold for the clock-to-Q delay after every edge, and at the top
    # move only after its own region's edge.
    early_moves = [edge for edge in range(len(early) - 1) if early[edge + 1] != strobe[edge]]
    if early_moves:
        problems.append(f"scan_out moved within {CLOCK_TO_Q / 2} ns of edge {early_moves[0]}, "
                        f"so the clock-to-Q delay is missing")
    if chain.slot is not None:
        moves = [edge for edge in range(len(strobe) - 1)
                 if strobe[edge + 1] != strobe[edge] and edge % cycle_edges != chain.slot]
        if moves:
            problems.append(f"scan_out moved after edge {moves[0]}, which is slot {moves[0] % cycle_edges}, "
                            f"and after {len(moves) - 1} more edges outside slot {chain.slot}")
    return measured, arrival


def compare_snapshot(chain, sequence, snapshots, snapshot_cycles, start, problems):
    # After shift cycle n the flop at position i from scan_in holds bit n - i
    wrong = []
    for position, name in enumerate(chain.flops):
        held = "".join(line[start + position] for line in snapshots)
        wanted = "".join(str(sequence[cycle - position]) for cycle in snapshot_cycles)
        if held != wanted:
            wrong.append(f"{position} ({name})")
    if wrong:
        problems.append(f"{len(wrong)} flip-flops hold bits out of the listed order, first at position {wrong[0]}")


# Self-test

def self_test(build, timeout):
    part = os.path.join(CASES, "small_partition.v")
    top = os.path.join(CASES, "small_top.v")
    broken = os.path.join(CASES, "small_top_broken.v")
    good_chains = os.path.join(CASES, "small_top.chains")
    os.makedirs(build, exist_ok=True)
    unparsed = os.path.join(build, "unparsed.chains")
    with open(good_chains) as source, open(unparsed, "w") as copy:
        copy.write(source.read().replace("chain 9 ", "chain 9 scan_in[9] ", 1))

    # Add a stagger line, and one with two slots swapped
    staggered = os.path.join(build, "staggered.chains")
    swapped = os.path.join(build, "swapped.chains")
    order = "stagger slot 0 u_part_0 slot 1 u_part_1 slot 2 u_part_2 slot 3 u_part_3 slot 4 top\n"
    with open(good_chains) as source:
        lines = source.read().splitlines(keepends=True)
    with open(staggered, "w") as copy:
        copy.write("".join(lines[:1] + [order] + lines[1:]))
    with open(swapped, "w") as copy:
        copy.write("".join(lines[:1] + [order.replace("u_part_1", "u_part_x").replace("u_part_2", "u_part_1")
                                        .replace("u_part_x", "u_part_2")] + lines[1:]))

    cases = [
        ("partition alone", "scan_part", [part], os.path.join(CASES, "small_partition.chains"), []),
        ("staggered top", "scan_top", [top, part], good_chains, []),
        ("wrong slot and cut link", "scan_top", [broken, part], good_chains, [4, 5, 9]),
        ("chain file one flop short", "scan_top", [top, part], os.path.join(CASES, "small_top_short.chains"), [1]),
        ("unparsed chain file", "scan_top", [top, part], unparsed, "cannot run"),
        ("stagger line", "scan_top", [top, part], staggered, []),
        ("stagger line with two slots swapped", "scan_top", [top, part], swapped, "cannot run"),
    ]
    wrong = 0
    for number, (name, module, netlists, chains, expected) in enumerate(cases):
        say(f"== case {number}: {name}")
        try:
            got = check_level(module, netlists, chains, os.path.join(build, f"case_{number}"), timeout)
        except Failure as error:
            say(f"cannot run: {error}")
            got = "cannot run"
        verdict = "as expected" if got == expected else "WRONG"
        wrong += got != expected
        say(f"== case {number}: failing chains {got or 'none'}, expected {expected or 'none'}: {verdict}")
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a netlist")
    parser.add_argument("--top", help="level name, the netlist's top module")
    parser.add_argument("--netlist", action="append", default=[], help="netlist file, once for each level")
    parser.add_argument("--chains", help="chain file of the level")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.self_test:
            wrong = self_test(os.path.join(args.build, "self_test"), args.timeout)
            say(f"Done in {time.time() - started:.1f} s")
            say("SCAN SHIFT SELF-TEST " + ("PASS" if not wrong else f"FAIL: {wrong} cases"))
            return 1 if wrong else 0
        if not (args.top and args.netlist and args.chains):
            parser.error("--top, --netlist and --chains are needed")
        failed = check_level(args.top, args.netlist, args.chains, os.path.join(args.build, args.top),
                             args.timeout)
    except Failure as error:
        say(f"SCAN SHIFT FAIL: {error}")
        return 2
    say(f"Done in {time.time() - started:.1f} s")
    if failed:
        say(f"SCAN SHIFT FAIL: chains {' '.join(str(number) for number in failed)}")
        return 1
    say("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
