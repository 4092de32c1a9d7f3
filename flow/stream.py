# GDS stream-out
#
# Run by KLayout from flow/finish.tcl:
#   klayout -zz -r flow/stream.py -rd tech=LYT -rd layer_map=MAP -rd def_file=DEF \
#     -rd lefs="..." -rd gds="..." -rd top_name=NAME -rd out_file=GDS -rd allow_empty=REGEX
import re
import sys

import pya

# Read the DEF with the kit's technology, layer map and the given LEFs. The
# LEF paths are absolute, since KLayout otherwise looks for them beside the
# DEF and streams the vias as empty cells when it does not find them.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layer_map  # noqa: F821
config.lef_files = lefs.split()  # noqa: F821
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top_name)  # noqa: F821
if top_cell is None:
    print(f"stream: no cell {top_name} in the DEF")  # noqa: F821
    sys.exit(1)
print(f"stream: read the DEF, {layout.cells()} cells")

# Empty the cells that came from LEF, keeping the vias, and read the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():  # noqa: F821
    print(f"stream: reading {path}")
    layout.read(path)

# Copy the design's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top_cell)  # noqa: F821

# Every cell needs a layout, except the SRAMs' own placeholder cells
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
for cell in output.each_cell():
    if cell.is_empty() and cell.name != top_name:  # noqa: F821
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: {cell.name} is empty in the kit's layout")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
for cell in output.top_cells():
    if cell.name != top_name:  # noqa: F821
        print(f"stream: error: {cell.name} is outside the design")
        errors += 1
if errors:
    sys.exit(1)

# Write without the time of the run, so that the same database streams to the
# same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out_file, save_options)  # noqa: F821
print(f"stream: wrote {out_file}, {output.cells()} cells")  # noqa: F821
