# ----------------------------------------------------------------------
# gds.py    Stream of the finished top with its cells' layouts
# ----------------------------------------------------------------------

import re
import sys

import pya

# Run as klayout -zz -r gds.py -rd def=... -rd out=... and the rest below
tech_file = globals()["tech"]
tech_lef = globals()["tech_lef"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
block_files = globals().get("blocks", "").split()
empty_pattern = re.compile("|".join(globals()["empty"].split()).replace("*", ".*") or "^$")

# ----------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# The cells' LEF shapes give way to their own layouts. Vias drawn from
# the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files:
    print(f"gds: reading {path}")
    layout.read(path)

# A block's GDS brings its own copies of the kit's cells and of vias that
# the top shares. Read as they are, those shapes were added a second time
# to the cells already loaded, so the block's copy replaces the cell.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_files:
    print(f"gds: reading block {path}")
    layout.read(path, block_options)

# ----------------------------------------------------------------------
# Cells left without a layout
# ----------------------------------------------------------------------

# The kit's table and queue macros ship no layout, so they stay empty
# cells. Any other empty cell is a fault.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_pattern.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, allowed")
        else:
            missing.append(cell.name)
for name in missing:
    print(f"gds: {name} has no layout")

# Only the top's own tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(globals()["out"])
print(f"gds: wrote {globals()['out']} with {result.cells()} cells")

if missing:
    sys.exit(1)
