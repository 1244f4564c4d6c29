"""Writes a hardened block's GDS as the top's merge reads it.

The flow's merge reads the kit's GDS and then each block's GDS into one
layout, and a cell read twice under one name gets both copies of its shapes.
The block's GDS carries the kit cells it places and the vias that its own DEF
named, so in the top's GDS those cells held every shape twice. This copy
keeps the kit cells as empty cells, which the kit's GDS fills, and gives
every other cell below the block the block's name as a prefix, so that its
vias stay its own.

    python3 macro_gds.py BLOCK.gds OUT.gds --kit KIT.gds ...
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--kit", nargs="+", required=True)
arguments = parser.parse_args()

kit_names = set()
for path in arguments.kit:
    kit = db.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())
if not kit_names:
    sys.exit("macro_gds: the kit's GDS holds no cells")

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"macro_gds: {arguments.gds} has {len(tops)} top cells")
top = tops[0]
prefix = top.name + "_"

cleared = 0
renamed = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit_names:
        cell.clear_shapes()
        cell.clear_insts()
        cleared += 1
    else:
        cell.name = prefix + cell.name
        renamed += 1
if cleared == 0:
    sys.exit(f"macro_gds: {arguments.gds} places no kit cell")
layout.write(arguments.out)
print(f"macro_gds: {top.name}: {cleared} kit cells left empty, {renamed} cells renamed with {prefix}")
