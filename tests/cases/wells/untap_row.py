#!/usr/bin/env python3
# ----------------------------------------------------------------------
# untap_row.py    Copy of a GDS with one row's taps removed
# ----------------------------------------------------------------------
"""Usage: untap_row.py IN.gds OUT.gds CELL Y_UM

Removes the tap instances of CELL whose n-well lies within half a row of
Y_UM (a well's centre line in CELL's own coordinates). Every copy of CELL
then has one well without taps. Exit 2 when no tap was removed."""

import re
import sys

import klayout.db as db

source, target, name, y_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"{source} holds no cell {name}")
nwell = layout.find_layer(1, 0)

half_row = 0.135
removed = []
for inst in cell.each_inst():
    master = layout.cell(inst.cell_index)
    if not re.match(r"^TAPCELL_ASAP7_75t_", master.name):
        continue
    centre = (inst.cplx_trans * master.bbox_per_layer(nwell)).center().to_dtype(layout.dbu)
    if abs(centre.y - y_um) < half_row:
        removed.append(inst)
if not removed:
    print(f"no tap of {name} lies at y = {y_um} um")
    sys.exit(2)
for inst in removed:
    inst.delete()

layout.write(target)
print(f"removed {len(removed)} taps of {name} at y = {y_um} um, wrote {target}")
