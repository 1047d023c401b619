import collections
import sys

import klayout.db as db


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def children(cell):
    return collections.Counter(instance.cell.name for instance in cell.each_inst() for _ in range(instance.size()))


# The block's GDS must hold the lane's own layout, not an empty cell of the
# same name, at every lane copy that the DEF places. The merge takes the
# standard cells from both levels, so their shapes stand twice and only the
# lane cell's own shapes and placements are compared.
top_gds, lane_gds, top_name, lane_name, copies = sys.argv[1:6]

top = db.Layout()
top.read(top_gds)
lane = db.Layout()
lane.read(lane_gds)

top_cell = top.cell(top_name)
merged = top.cell(lane_name)
own = lane.cell(lane_name)
if top_cell is None or merged is None or own is None:
    fail(f"{top_gds} or {lane_gds} lacks {top_name} or {lane_name}")
if [cell.name for cell in top.top_cells()] != [top_name]:
    fail(f"{top_gds} has top cells {[cell.name for cell in top.top_cells()]}")

placed = children(top_cell)[lane_name]
if placed != int(copies):
    fail(f"{top_gds} places {placed} {lane_name}, the DEF {copies}")

if merged.bbox() != own.bbox() or children(merged) != children(own):
    fail(f"{lane_name} in {top_gds} differs from {lane_gds} in outline or placed cells")
shapes = 0
for index in lane.layer_indexes():
    info = lane.get_info(index)
    other = top.find_layer(info)
    theirs = db.Region(merged.shapes(other)) if other is not None else db.Region()
    ours = db.Region(own.shapes(index))
    if not (theirs ^ ours).is_empty():
        fail(f"{lane_name} in {top_gds} differs from {lane_gds} on layer {info}")
    shapes += own.shapes(index).size()

empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
print(f"handoff: {top_gds} places {placed} copies of {lane_name}, equal to {lane_gds} "
      f"({shapes} shapes of its own); empty cells: {', '.join(empty) or 'none'}")
