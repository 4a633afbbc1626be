# GDS stream

import sys

import pya

# Read the routed DEF with the kit's layer map
# The LEFs are given by full path, so the DEF's own folder is never searched.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"Read {def_file}: {top.child_instances()} instances")

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    print(f"Reading {gds}")
    layout.read(gds)

# Keep the design's tree alone
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# Stop on a placed cell without layout
# Only the design's own children are checked, because the SRAM layout holds
# empty cells of its own.
placed = {streamed.cell(index) for index in streamed.top_cell().each_child_cell()}
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    print(f"Cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)
streamed.write(out_file)
print(f"Wrote {out_file} with {streamed.cells()} cells")
