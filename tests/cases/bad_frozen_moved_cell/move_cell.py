#!/usr/bin/env python3
# Standard cell moved by one site

import argparse
import re
import sys

import klayout.db as db

SITE_WIDTH = 0.48
# Logic cells only: fill and decap cells can repeat along a row, so a move may leave their layers unchanged
LOGIC_CELL = re.compile(r"^sg13g2_(?!IOPad|Corner|Filler|fill|decap)")
GATPOLY = (5, 0)

parser = argparse.ArgumentParser(description="Move one standard cell of the top cell by one placement site")
parser.add_argument("input", help="base GDS")
parser.add_argument("output", help="GDS with the moved cell")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
gatpoly = layout.find_layer(*GATPOLY)
if gatpoly is None:
    print(f"FAIL {arguments.input} has no GatPoly")
    sys.exit(1)

# Take the logic cell nearest the centre of the die
centre = top.bbox().center()
chosen = None
for instance in top.each_inst():
    cell = instance.cell
    if instance.is_regular_array() or not LOGIC_CELL.match(cell.name) or cell.shapes(gatpoly).is_empty():
        continue
    distance = instance.bbox().center().distance(centre)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance)
if chosen is None:
    print(f"FAIL no logic cell in the top cell {top.name} of {arguments.input}")
    sys.exit(1)

# Move it east by one site
instance = chosen[1]
before = instance.dcplx_trans
instance.transform(db.DTrans(db.DVector(SITE_WIDTH, 0)))
print(f"Moved {instance.cell.name} at {before.disp} um to {instance.dcplx_trans.disp} um in {top.name}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
print(f"Wrote {arguments.output}")
