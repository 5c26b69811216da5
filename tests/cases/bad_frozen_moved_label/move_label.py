#!/usr/bin/env python3
# Frozen layer label moved by one grid step

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_frozen_layers import LAYER_TABLE, read_layer_table

GRID = 0.005
PROBE_LAYER = "TEXT.drawing"
PROBE_STRING = "frozen_label_probe"

parser = argparse.ArgumentParser(description="Move one label on a frozen layer by one grid step")
parser.add_argument("input", help="base GDS")
parser.add_argument("base_output", help="copy of the base GDS")
parser.add_argument("changed_output", help="copy with the moved label")
parser.add_argument("--layer-table", help="KLayout layer properties of the kit")
arguments = parser.parse_args()

# Take the frozen layers from the kit
table = arguments.layer_table
if not table:
    if not os.environ.get("PDK_ROOT"):
        print("FAIL PDK_ROOT is not set and no --layer-table is given")
        sys.exit(1)
    table = os.path.join(os.environ["PDK_ROOT"], LAYER_TABLE)
names, metal_numbers = read_layer_table(table)

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
frozen = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal_numbers]

# Count the placements of every cell and keep the transformation of those placed once
placements = {top.cell_index(): 1}
transforms = {top.cell_index(): db.DCplxTrans()}
for index in layout.each_cell_top_down():
    count = placements.get(index)
    if not count:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * instance.size()
        if index in transforms:
            transforms[child] = transforms[index] * instance.dcplx_trans

# Take the frozen label nearest the die centre among cells placed once, so that it moves once in the flat view
centre = top.dbbox().center()
chosen = None
for index, count in placements.items():
    if count != 1:
        continue
    cell = layout.cell(index)
    for layer in frozen:
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            position = transforms[index] * shape.dtext.position()
            distance = position.distance(centre)
            if chosen is None or distance < chosen[0]:
                chosen = (distance, cell, layer, shape)

# Without such a label, place one on the kit's text layer in both copies
if chosen is None:
    keys = [key for key, name in names.items() if name == PROBE_LAYER]
    if not keys:
        print(f"FAIL the layer table {table} has no {PROBE_LAYER}")
        sys.exit(1)
    layer = layout.layer(*keys[0])
    shape = top.shapes(layer).insert(db.DText(PROBE_STRING, db.DTrans(centre - db.DPoint())))
    chosen = (0.0, top, layer, shape)
    print(f"No label on a frozen layer in a cell placed once: added '{PROBE_STRING}' on {PROBE_LAYER} "
          f"{keys[0][0]}/{keys[0][1]} at {centre} um in {top.name} of both copies")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.base_output, options)
print(f"Wrote {arguments.base_output}")

# Move the label by one grid step in the changed copy only
_, cell, layer, shape = chosen
info = layout.get_info(layer)
before = transforms[cell.cell_index()] * shape.dtext.position()
shape.transform(db.DTrans(db.DVector(GRID, 0)))
after = transforms[cell.cell_index()] * shape.dtext.position()
print(f"Moved the label '{shape.text_string}' on {names.get((info.layer, info.datatype), 'unknown')} "
      f"{info.layer}/{info.datatype} in {cell.name} from {before} um to {after} um")

layout.write(arguments.changed_output, options)
print(f"Wrote {arguments.changed_output}")
