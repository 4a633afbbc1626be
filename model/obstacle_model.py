#!/usr/bin/env python3
# Obstacle extractor model, command line

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.expect import expect_text
from model.run import run_scene
from model.scene import read_scene

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "obstacle_pkg.sv")


def package_lanes(path=PACKAGE):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise SystemExit(f"{path}: no LANES parameter")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Run a scene file through the obstacle extractor model.")
    parser.add_argument("scene", help="NAME.scene")
    parser.add_argument("--lanes", type=int, help="cells per clock (default: LANES of rtl/obstacle_pkg.sv)")
    parser.add_argument("--write", action="store_true", help="write NAME.expect beside the scene")
    parser.add_argument("--records", action="store_true", help="print every record")
    arguments = parser.parse_args()

    lanes = arguments.lanes or package_lanes()
    print(f"model: {arguments.scene} at LANES {lanes}", flush=True)
    result = run_scene(read_scene(arguments.scene), lanes, progress=lambda text: print(f"model: {text}", flush=True))

    # Print the lists
    for number, frame_list in enumerate(result.lists, 1):
        print(f"list {number}: frame {frame_list.frame + 1}, {len(frame_list.records)} records, "
              f"frame error {int(frame_list.frame_error)}, estimated list_cycles {frame_list.estimate}")
        if arguments.records:
            for record in frame_list.records:
                print(f"  {record.pack():016x}  {record}")
    for note in result.frame_notes:
        print(f"note: {note}")
    print(f"ERROR_COUNT {'unknown' if result.error_count is None else result.error_count}, "
          f"OVERRUN_COUNT {'unknown' if result.overrun_count is None else result.overrun_count}")

    if arguments.write:
        name = os.path.splitext(arguments.scene)[0]
        header = [f"Expected lists for {os.path.basename(name)}.scene, written by model/obstacle_model.py"]
        with open(name + ".expect", "w") as handle:
            handle.write(expect_text(result, header))
        print(f"model: wrote {name}.expect")


if __name__ == "__main__":
    main()
