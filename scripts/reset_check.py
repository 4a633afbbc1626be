#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

from scan_shift import CLOCK_TO_Q, PDK_ROOT, Failure, delay_flops, read_netlists, run_icarus

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "reset")

CONTROL_OUTPUTS = {
    "obstacle_extractor": ["obs_valid", "obs_last", "reg_ack", "scan_out"],
    "disparity_histogram": ["rd_valid", "hist_ready", "hist_busy", "hist_frame_done", "hist_overrun",
                            "hist_error", "scan_out"],
}
# Reset timing
# rst_n is held low for five clk periods and released 2 ns after a rising
# edge, away from the edges of both clocks. Every control output is sampled at
# each falling edge of clk and must be 0 or 1 from the fifth sample on, when
# the two-flop reset synchronizers have let go.
CLOCK_PERIODS = {"clk": 8.695, "test_clk": 10.0}
RESET_CYCLES = 5
SETTLE_CYCLES = 4


def say(text):
    print(text, flush=True)


def rtl_sources(items):
    """Expand folders to their SystemVerilog files and put packages first."""
    files = []
    for item in items:
        if os.path.isdir(item):
            files += sorted(glob.glob(os.path.join(item, "*.sv")))
        elif os.path.isfile(item):
            files.append(item)
        else:
            raise Failure(f"RTL source {item} not found")
    if not files:
        raise Failure(f"no SystemVerilog files in {' '.join(items)}")
    return [path for path in files if path.endswith("_pkg.sv")] + [path for path in files
                                                                     if not path.endswith("_pkg.sv")]


def elaborate_rtl(sources, top, build):
    """Write the RTL as plain Verilog through Yosys and return its path.

    Icarus reads neither streaming concatenations nor part selects of an
    array element under a loop index, which the labeling unit uses, so the
    RTL is elaborated first. Its processes become registers and multiplexers,
    which pass an unknown select on as unknown where an if statement in
    Icarus would take its else branch.
    """
    if shutil.which("yosys") is None:
        raise Failure("yosys not found")
    libs = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
    liberty = [os.path.join(libs, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    liberty += sorted(glob.glob(os.path.join(libs, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    for path in liberty:
        if not os.path.isfile(path):
            raise Failure(f"kit Liberty {path} not found")
    output = os.path.abspath(os.path.join(build, "rtl_elaborated.v"))
    script = [f"read_liberty -lib -overwrite {path}" for path in liberty]
    script += [f"read_slang --top {top} --ignore-assertions " + " ".join(os.path.abspath(path) for path in sources),
               f"hierarchy -check -top {top}", "proc", "opt_clean", "bwmuxmap", f"write_verilog -noattr {output}"]
    started = time.time()
    elaborated = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], cwd=build, capture_output=True, text=True)
    with open(os.path.join(build, "elaborate.log"), "w") as log:
        log.write("\n".join(script) + "\n" + elaborated.stdout + elaborated.stderr)
    if elaborated.returncode != 0 or not os.path.isfile(output):
        errors = [line for line in (elaborated.stdout + elaborated.stderr).splitlines() if "ERROR" in line]
        raise Failure("yosys failed to elaborate the RTL:\n" + "\n".join(errors[:30]))
    say(f"Elaborated by Yosys in {time.time() - started:.1f} s")
    return output


def read_rtl_ports(sources, top):
    """Ports of the top module from an ANSI header."""
    for path in sources:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
        found = re.search(rf"\bmodule\s+{top}\b.*?\((.*?)\);", source, re.S)
        if not found:
            continue
        ports = {}
        direction, width = None, 1
        for item in found.group(1).split(","):
            declared = re.match(r"\s*(input|output|inout)?\s*(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                                item)
            if not declared:
                raise Failure(f"{path}: unparsed port declaration: {item.strip()}")
            new_direction, msb, lsb, name = declared.groups()
            if new_direction:
                direction = new_direction
                width = 1 if msb is None else abs(int(msb) - int(lsb)) + 1
            elif msb is not None:
                width = abs(int(msb) - int(lsb)) + 1
            ports[name] = (direction, width)
        return ports
    raise Failure(f"module {top} not found in the RTL")


def write_testbench(path, top, ports, outputs, cycles):
    inputs = [(name, width) for name, (direction, width) in sorted(ports.items()) if direction == "input"]
    lines = ["`timescale 1ns/100fs", "", "module reset_check_tb;", ""]
    lines += [f"  reg [{width - 1}:0] {name} = 0;" for name, width in inputs]
    lines += [f"  wire [{ports[name][1] - 1}:0] {name};" for name in outputs]
    lines += ["  integer cycle;", "  integer trace;", ""]
    connections = [f".{name}({name})" for name, _ in inputs] + [f".{name}({name})" for name in outputs]
    lines += [f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # Run every clock from time zero
    for name, period in CLOCK_PERIODS.items():
        if name in ports:
            lines.append(f"  always #{period / 2} {name} = !{name};")
    formats = " ".join("%b" for _ in outputs)
    lines += ["",
              "  initial begin",
              '    trace = $fopen("trace.txt", "w");',
              "",
              "    // Hold reset, then release it between edges",
              "    rst_n = 0;",
              f"    repeat ({RESET_CYCLES}) @(posedge clk);",
              "    #2 rst_n = 1;",
              '    $display("progress: reset released at %0d ns", $time);',
              "    $fflush;",
              "",
              "    // Sample the control outputs once per clock",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clk);",
              f'      $fdisplay(trace, "{formats}", {", ".join(outputs)});',
              "    end",
              f'    $display("progress: {cycles} clocks after release at %0d ns", $time);',
              "    $fclose(trace);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def check(top, build, cycles, timeout, netlists=None, rtl=None, outputs=None):
    """Run one reset and return the control outputs that are X or Z after it."""
    os.makedirs(build, exist_ok=True)
    outputs = outputs or CONTROL_OUTPUTS.get(top)
    if not outputs:
        raise Failure(f"no control outputs known for {top}")
    if rtl:
        sources = rtl_sources(rtl)
        ports = read_rtl_ports(sources, top)
        say(f"{top}: RTL, {len(sources)} files")
        sources = [elaborate_rtl(sources, top, build)]
    else:
        ports, _ = read_netlists(netlists, top)
        sources, count = delay_flops(netlists, build)
        say(f"{top}: netlist, clock-to-Q delay of {CLOCK_TO_Q} ns on {count} flip-flops")
    for name in ["clk", "rst_n"] + outputs:
        if name not in ports:
            raise Failure(f"{top} has no port {name}")
    for name in outputs:
        if ports[name][0] != "output":
            raise Failure(f"{name} is no output of {top}")
    held = [name for name, (direction, _) in sorted(ports.items())
            if direction == "input" and name not in CLOCK_PERIODS and name != "rst_n"]
    say("Inputs held at 0: " + " ".join(held))

    # Simulate with the kit's models
    write_testbench(os.path.join(build, "reset_check_tb.v"), top, ports, outputs, cycles)
    run_icarus(build, sources, "reset_check_tb", timeout)

    # Read the trace
    with open(os.path.join(build, "trace.txt")) as trace:
        samples = [line.split() for line in trace if line.strip()]
    if len(samples) != cycles or any(len(sample) != len(outputs) for sample in samples):
        raise Failure(f"trace.txt does not hold {cycles} samples of {len(outputs)} outputs")

    # Judge each output from a few clocks after release on
    unknown = []
    say(f"{'output':>16} {'width':>5} {'known from':>10} {'unknown at':>10} {'last change':>11} "
        f"{'last value':>20} result")
    for index, name in enumerate(outputs):
        values = [sample[index] for sample in samples]
        bad = [cycle for cycle in range(SETTLE_CYCLES, cycles) if re.search(r"[^01]", values[cycle])]
        known = next((cycle for cycle in range(cycles)
                      if all(not re.search(r"[^01]", value) for value in values[cycle:])), None)
        result = "FAIL" if bad else "pass"
        if bad:
            unknown.append(name)
        first = "-" if not bad else str(bad[0])
        change = max((cycle for cycle in range(1, cycles) if values[cycle] != values[cycle - 1]), default="-")
        say(f"{name:>16} {ports[name][1]:>5} {'never' if known is None else known:>10} {first:>10} {change:>11} "
            f"{values[-1]:>20} {result}")
    return unknown


def self_test(build, cycles, timeout):
    outputs = ["ready", "busy", "error"]
    cases = [
        ("netlist with every flop reset", "reset_good_gates", "netlists", "reset_good_gates.v", []),
        ("netlist with an unreset flop and an open output", "reset_bad_gates", "netlists", "reset_bad_gates.v",
         ["ready", "error"]),
        ("RTL with every flop reset", "reset_good", "rtl", "reset_good.sv", []),
        ("RTL with an unreset counter", "reset_bad", "rtl", "reset_bad.sv", ["busy"]),
    ]
    wrong = 0
    for number, (name, top, kind, source, expected) in enumerate(cases):
        say(f"== case {number}: {name}")
        try:
            got = check(top, os.path.join(build, f"case_{number}"), cycles, timeout, outputs=outputs,
                        **{kind: [os.path.join(CASES, source)]})
        except Failure as error:
            say(f"cannot run: {error}")
            got = "cannot run"
        verdict = "as expected" if got == expected else "WRONG"
        wrong += got != expected
        say(f"== case {number}: unknown outputs {got or 'none'}, expected {expected or 'none'}: {verdict}")
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X or Z after reset")
    parser.add_argument("--top", help="level name, the top module")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", nargs="+", help="RTL folder or files, packages first")
    source.add_argument("--netlist", action="append", help="netlist file, once for each level")
    parser.add_argument("--cycles", type=int, default=600, help="clocks simulated after release")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "reset"))
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.self_test:
            wrong = self_test(os.path.join(args.build, "self_test"), 40, args.timeout)
            say(f"Done in {time.time() - started:.1f} s")
            say("RESET CHECK SELF-TEST " + ("PASS" if not wrong else f"FAIL: {wrong} cases"))
            return 1 if wrong else 0
        if not args.top or not (args.rtl or args.netlist):
            parser.error("--top and one of --rtl or --netlist are needed")
        kind = "rtl" if args.rtl else "netlist"
        unknown = check(args.top, os.path.join(args.build, f"{args.top}_{kind}"), args.cycles, args.timeout,
                        netlists=args.netlist, rtl=args.rtl)
    except Failure as error:
        say(f"RESET CHECK FAIL: {error}")
        return 2
    say(f"Done in {time.time() - started:.1f} s")
    if unknown:
        say(f"RESET CHECK FAIL: {' '.join(unknown)} unknown after reset")
        return 1
    say("RESET CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
