import sys
from collections import Counter

import klayout.db as db

top_gds, part_gds, out_gds, part_name = sys.argv[1:5]


def shapes_by_layer(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


# The partition cell and every cell below it come from the partition's own
# GDS. Cells of the same name (standard cells, SRAMs) are taken from there
# too, since both streams were written from the same kit.
layout = db.Layout()
layout.read(top_gds)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"FAIL merge: {top_gds} has top cells {tops}")
if layout.cell(part_name) is None:
    sys.exit(f"FAIL merge: {top_gds} has no cell {part_name}")

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(part_gds, options)
if [cell.name for cell in layout.top_cells()] != tops:
    sys.exit(f"FAIL merge: top cells after the merge are {[cell.name for cell in layout.top_cells()]}")
layout.write(out_gds)

partition = db.Layout()
partition.read(part_gds)
merged = db.Layout()
merged.read(out_gds)
expected = shapes_by_layer(partition, partition.cell(part_name))
found = shapes_by_layer(merged, merged.cell(part_name))
if expected != found:
    sys.exit(f"FAIL merge: {part_name} in {out_gds} differs from {part_gds} by layer")
instances = sum(1 for inst in merged.top_cell().each_inst() if inst.cell.name == part_name)
print(f"merged {part_gds} into {out_gds}: {instances} instances of {part_name}, "
      f"{sum(found.values())} shapes in {len(found)} layers of it")
