#!/usr/bin/env python3
# Write a die with an IOVdd pad abutting an IOVss pad on its north edge, as the chip's north pads stand
#
# The pads come from the kit's I/O library, read at run time. With --spacer the narrowest I/O filler stands
# between them.

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out", help="GDS to write")
parser.add_argument("--spacer", action="store_true", help="put the narrowest I/O filler between the pads")
arguments = parser.parse_args()

library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds")
layout = db.Layout()
layout.read(library)
top = layout.create_cell("pair")

# Place the pads mirrored about x, their outer edge on the die's top edge, 80 um each
die = 800.0
x = 300.0
for name in ["sg13g2_IOPadIOVdd", "sg13g2_Filler200", "sg13g2_IOPadIOVss"] if arguments.spacer else \
        ["sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]:
    cell = layout.cell(name)
    width = 1.0 if name == "sg13g2_Filler200" else 80.0
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(x, die))))
    x += width

# Mark the die's corners, so that the cut finds the die outline
boundary = layout.layer(db.LayerInfo(189, 4))
top.shapes(boundary).insert(db.DBox(0, 0, die, die))
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    layout.delete_cell(index)
layout.write(arguments.out)
