#!/usr/bin/env python3
# Cut the pad ring out of a chip GDS
#
# Sign-off's decks take the kit's pads as black boxes, so a rule that two pads break where they meet is not
# seen there. This script copies what lies in the band between the die edge and a depth inside it (the seal
# ring, bond pads, pads, corners and I/O fillers with the wires that leave them) into a GDS of its own, for
# the kit's decks to read in full. Shapes and cells that reach into the band are taken whole and elements of
# cell arrays one by one, so that the cut makes no slivers of its own at the band's inner edge.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="chip GDS")
parser.add_argument("out", help="GDS of the pad ring to write")
parser.add_argument("--depth", type=float, required=True, help="band depth from the die edge, um")
parser.add_argument("--top", required=True, help="top cell of the chip")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL pad ring cut: {message}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")

# Split the band into four boxes: north and south full width, west and east between them
die = top.bbox()
depth = int(round(arguments.depth / layout.dbu))
if depth <= 0 or 2 * depth >= min(die.width(), die.height()):
    fail(f"a band of {arguments.depth} um does not fit the die")
boxes = [
    db.Box(die.left, die.top - depth, die.right, die.top),
    db.Box(die.left, die.bottom, die.right, die.bottom + depth),
    db.Box(die.left, die.bottom + depth, die.left + depth, die.top - depth),
    db.Box(die.right - depth, die.bottom + depth, die.right, die.top - depth),
]


def in_band(box):
    return any(box.touches(band) for band in boxes)


# Take each instance that reaches into the band whole, and each array element that does on its own
ring = layout.create_cell(f"{arguments.top}_pad_ring")
taken = set()
instances = 0
for band in boxes:
    for instance in top.each_touching_inst(band):
        array = instance.cell_inst
        cell_box = layout.cell(array.cell_index).bbox()
        for trans in array.each_cplx_trans() if array.is_complex() else array.each_trans():
            key = (array.cell_index, str(trans))
            if key in taken or not in_band(cell_box.transformed(trans)):
                continue
            taken.add(key)
            ring.insert(db.CellInstArray(array.cell_index, trans))
            instances += 1

# Take each shape of the top cell that reaches into the band whole, once
shapes = 0
for layer in layout.layer_indexes():
    for index, band in enumerate(boxes):
        for shape in top.shapes(layer).each_touching(band):
            if any(shape.bbox().touches(earlier) for earlier in boxes[:index]):
                continue
            ring.shapes(layer).insert(shape)
            shapes += 1
if instances == 0 or shapes == 0:
    fail(f"the band holds {instances} instances and {shapes} shapes of {arguments.top}")

# Write the ring with the cells under it alone
keep = set(ring.called_cells()) | {ring.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    layout.delete_cell(index)
layout.write(arguments.out)
print(f"pad ring cut: {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um die, band of "
      f"{arguments.depth:g} um, {instances} instances and {shapes} shapes taken whole, top cell {ring.name} "
      f"in {arguments.out}")
