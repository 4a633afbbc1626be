#!/usr/bin/env python3
# Layout picture of a placed or routed level

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Collect the kit's and the project's views
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
    for pattern in args.lef:
        lefs += sorted(os.path.abspath(path) for path in glob.glob(pattern))
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or not os.path.exists(args.def_file):
        sys.exit(f"missing input: {missing or args.def_file}")

    # Read the DEF with its LEFs
    print(f"reading {args.def_file} with {len(lefs)} LEF files")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Draw and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = max(1, int(args.width * box.height() / max(1, box.width())))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
