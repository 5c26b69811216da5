# Metal, Activ and GatPoly fill

import sys
import time

import klayout.db as db


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


source = globals().get("input_gds") or fail("give -rd input_gds=GDS")
output = globals().get("output") or fail("give -rd output=GDS")

# Fill rules of the kit's DRC deck, in um, and the patterns
# Each metal square keeps 0.5 um from drawn metal (MFil.c, 0.42) and 0.6 um from the next (MFil.b, 0.42).
# Activ and GatPoly fill stays out of every cell's outline by 1.1 um (AFil.c, GFil.d) and lies only in the
# open ground around the core, the memories and the pads. A 2.4 um GatPoly stripe crosses each Activ square with
# 0.375 um to spare at both ends (GFil.j, 0.18), and the stripes of one row stand 0.85 um apart end to end
# (GFil.c, 0.8). Stripes as narrow as the kit's own (1.4 um) left GatPoly at 15.5% against the 15% minimum
# (GFil.g), so these keep the area of the earlier 4.9 x 2 um stripes.
SEAL_MARGIN = 40.0
SEAL_SPACE = 5.0
# Metal2 carries the least routing, so it gets larger squares and a second pass of 1 um squares in the gaps.
METALS = {
    # name: (layer, square, pitch, second square, space to drawn shapes, fill over standard cells, over memories)
    "Metal1": (8, 2.0, 2.6, None, 0.5, False, False),
    "Metal2": (10, 3.0, 3.5, 1.0, 0.5, True, False),
    "Metal3": (30, 2.0, 2.6, None, 0.5, True, False),
    "Metal4": (50, 2.0, 2.6, None, 0.5, True, False),
    "Metal5": (67, 2.0, 2.6, None, 0.5, True, True),
    "TopMetal2": (134, 6.0, 9.0, None, 3.5, True, True),
}
FEOL_KEEPOUT = 1.1
ACTIV_SQUARE = 3.4
FEOL_PITCH = 5.0
GATPOLY_BOX = (-0.375, 0.5, 3.775, 2.9)
FILL_DATATYPE = 22
PIN_DATATYPE = 2
NOFILL_DATATYPE = 23

started = time.time()
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


def shapes(layer, datatype, depth=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    if depth is not None:
        iterator.max_depth = depth
    return db.Region(iterator)


# Sort the placed cells into kinds and take their outlines
# The seal ring's corners reach further in than its sides, so its drawn shapes are kept out too.
outlines = {"cell": db.Region(), "via": db.Region(), "memory": db.Region(), "pad": db.Region()}
seal = db.Region()
for instance in top.each_inst():
    name = instance.cell.name

    # Keep vias apart, since they hold only metal and cuts and a metal-only change moves them
    if name.startswith("VIA"):
        outlines["via"].insert(instance.bbox())
        continue
    if name.startswith("sealring"):
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 0:
                seal.insert(db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "memory"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    else:
        kind = "cell"
    outlines[kind].insert(instance.bbox())
for region in outlines.values():
    region.merge()
die = top.bbox()
inside = db.Region(die.enlarged(-um(SEAL_MARGIN), -um(SEAL_MARGIN))) - seal.merged().sized(um(SEAL_SPACE))
print(f"Die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, fill {SEAL_MARGIN} um inside its edge")


# Fill a region on a fixed grid with a cell of the given parts, and return the region left open
def fill(region, name, parts, pitch, space=0.0):
    cell = layout.create_cell(name)
    extent = db.Box()
    for layer, part in parts:
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(part)
        extent += part
    step = um(pitch)
    left = db.Region()
    top.fill_region(region.merged(), cell.cell_index(), extent, db.Vector(step, 0), db.Vector(0, step), db.Point(0, 0),
                    left, db.Vector(um(space), um(space)))
    return left


# Sum the fill of one layer
def fill_area(layer):
    return shapes(layer, FILL_DATATYPE).merged().area() * dbu * dbu / 1e6


# Fill the open ground with Activ squares crossed by GatPoly stripes
feol = inside - (outlines["cell"] + outlines["memory"] + outlines["pad"]).sized(um(FEOL_KEEPOUT))
feol -= shapes(1, NOFILL_DATATYPE) + shapes(5, NOFILL_DATATYPE)
fill(feol, "fill_activ_gatpoly", [(1, box(0, 0, ACTIV_SQUARE, ACTIV_SQUARE)), (5, box(*GATPOLY_BOX))], FEOL_PITCH)
print(f"Activ {fill_area(1):.3f} mm2 and GatPoly {fill_area(5):.3f} mm2 in {feol.area() * dbu * dbu / 1e6:.3f} mm2 "
      "of open ground")

# Fill each metal layer clear of its drawn shapes and pins, keeping out of pads and, below Metal5, memories
for name, (layer, square, pitch, second, space, over_cells, over_memories) in METALS.items():
    begun = time.time()
    keepout = outlines["pad"].sized(um(space))
    if not over_cells:
        keepout += (outlines["cell"] + outlines["via"]).sized(um(space))
    if not over_memories:
        keepout += outlines["memory"].sized(um(space))
    region = inside - keepout
    # Drawn shapes inside cells kept out whole count only at the top level
    depth = 0 if not over_cells else None
    drawn = shapes(layer, 0, depth) + shapes(layer, PIN_DATATYPE, depth) + shapes(layer, NOFILL_DATATYPE)
    region -= drawn.sized(um(space))
    gap = pitch - square
    left = fill(region, f"fill_{name.lower()}", [(layer, box(0, 0, square, square))], pitch, gap)
    if second:
        fill(left, f"fill_{name.lower()}_small", [(layer, box(0, 0, second, second))], second + gap)
    print(f"{name}: {fill_area(layer):.3f} mm2 of fill, {time.time() - begun:.0f} s")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Wrote {output} in {time.time() - started:.0f} s")
