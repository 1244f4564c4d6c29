import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--design", required=True)
parser.add_argument("--size", nargs=2, type=float, required=True)
parser.add_argument("--kit", nargs="+", required=True)
parser.add_argument("--abstract", nargs="*", default=[])
parser.add_argument("--tile-gds")
arguments = parser.parse_args()


def own_shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = (index, count)
    return found


def shape_count(layout, cell):
    return {layer: count for layer, (index, count) in own_shapes(layout, cell).items()}


failures = []
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.design]:
    print(f"fail: top cells {tops}, expected {arguments.design}")
    sys.exit(1)
top = layout.top_cell()

# outline against the abstract
box = top.dbbox()
width, height = arguments.size
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    failures.append(f"layout spans {box}, the LEF {width} x {height}")

# Only a macro that has an abstract alone may be an empty cell.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if name not in arguments.abstract:
        failures.append(f"cell {name} is empty")
for name in arguments.abstract:
    if name not in empty:
        failures.append(f"abstract {name} is not an empty cell")

# kit cells as the kit draws them
kit = db.Layout()
for path in arguments.kit:
    kit.read(path)
kit_cells = 0
changed = []
doubled = 0
for cell in layout.each_cell():
    drawn = kit.cell(cell.name)
    if drawn is None:
        continue
    kit_cells += 1
    counts = shape_count(layout, cell)
    kit_counts = shape_count(kit, drawn)
    if counts != kit_counts:
        changed.append(cell.name)
        if counts == {layer: 2 * count for layer, count in kit_counts.items()}:
            doubled += 1
if changed:
    failures.append(f"{len(changed)} of {kit_cells} kit cells differ from the kit's GDS"
                    f" ({doubled} hold every shape twice), first {changed[0]}")

# The tile inside the top is compared by its own routing and placement,
# since its kit cells are checked above.
if arguments.tile_gds:
    tile = db.Layout()
    tile.read(arguments.tile_gds)
    inside = layout.cell("dem_tile")
    if inside is None:
        failures.append("no dem_tile cell")
    else:
        drawn = tile.top_cell()
        ours = own_shapes(layout, inside)
        theirs = own_shapes(tile, drawn)
        differing = []
        for layer in sorted(set(ours) | set(theirs)):
            if layer not in ours or layer not in theirs or ours[layer][1] != theirs[layer][1]:
                differing.append(layer)
                continue
            ours_region = db.Region(inside.shapes(ours[layer][0]))
            theirs_region = db.Region(drawn.shapes(theirs[layer][0]))
            if not (ours_region ^ theirs_region).is_empty():
                differing.append(layer)

        # The top's merge gives the tile's own vias the tile's name as a
        # prefix, so that they stay apart from the top's vias of that name.
        def placements(source, cell):
            names = [source.cell(instance.cell_index).name for instance in cell.each_inst()]
            names = [name[len("dem_tile_"):] if source is layout and name.startswith("dem_tile_") else name for name in names]
            return sorted(f"{name} {instance.trans}" for name, instance in zip(names, cell.each_inst()))

        if differing:
            failures.append(f"dem_tile's own shapes differ from {arguments.tile_gds} on layers {differing}")
        if placements(layout, inside) != placements(tile, drawn):
            failures.append(f"dem_tile's cell placements differ from {arguments.tile_gds}")

print(f"gds: {arguments.design} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells,"
      f" {kit_cells} kit cells, empty {', '.join(empty) if empty else 'none'}")
for failure in failures:
    print(f"fail: {failure}")
sys.exit(1 if failures else 0)
