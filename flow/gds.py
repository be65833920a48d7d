# GDS of a level: the final DEF with the cells' layouts merged in
import re
import sys

import pya

# Settings from the command line (-rd NAME=VALUE)
top_name = globals()["design"]
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
lyt_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "")

# Technology and layer map of the kit
# The LEF list is given in full with absolute paths, because the kit's own list counts from the
# folder of the DEF and the vias would be lost without a warning. Other LEF files beside the DEF,
# such as the level's own abstract, are not read.
tech = pya.Technology()
tech.load(lyt_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()

# Cells of the kit and of macros
for gds in gds_files:
    layout.read(gds)

# Only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_index))

# A cell without layout is an error, unless it is a macro that ships no GDS.
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
unexpected = [name for name in empty if not (allow_empty and re.fullmatch(allow_empty, name))]
for name in empty:
    cell = merged.cell(name)
    cell.ghost_cell = False
    print(f"empty cell {name}" + ("" if name in unexpected else " (allowed)"))
if unexpected:
    print(f"error: {len(unexpected)} cells have no layout", file=sys.stderr)
    sys.exit(1)

merged.write(gds_out)
print(f"wrote {gds_out}")
