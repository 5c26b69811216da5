# Metal1 markers by the cells and shapes on each side
# Run inside KLayout: klayout -b -r scripts/decap_m1_probe.py -rd gds=GDS -rd report=LYRDB -rd cells=LIST -rd top=CELL

import bisect
import collections
import sys

import klayout.db as db
import klayout.rdb as rdb

METAL1 = (8, 0)
METAL1_PIN = (8, 2)
EXAMPLES = 12


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


gds = globals().get("gds") or fail("give -rd gds=GDS")
report = globals().get("report") or fail("give -rd report=LYRDB")
cells = globals().get("cells") or fail("give -rd cells=LIST")
top_name = globals().get("top") or fail("give -rd top=CELL")

# Read the core cells by row
rows = collections.defaultdict(list)
bottom_of = {}
with open(cells) as handle:
    for line in handle:
        name, master, orient, x0, y0, x1, y1 = line.split()
        rows[round(float(y0), 3)].append((float(x0), float(x1), float(y1), name, master, orient))
        bottom_of[name] = float(y0)
row_bottoms = sorted(rows)
for row in rows.values():
    row.sort()


def cell_at(x, y):
    index = bisect.bisect_right(row_bottoms, y + 1e-6) - 1
    for bottom in (row_bottoms[index:index + 1] if index >= 0 else []):
        row = rows[bottom]
        if y > row[0][2] + 1e-6:
            continue
        position = bisect.bisect_right(row, (x + 1e-6, float("inf"))) - 1
        if position >= 0 and row[position][0] - 1e-6 <= x <= row[position][1] + 1e-6:
            return row[position]
    return None


# Read the layout
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name) or fail(f"no top cell {top_name} in {gds}")
metal1 = layout.find_layer(*METAL1)
metal1_pin = layout.find_layer(*METAL1_PIN)
if metal1 is None:
    fail(f"no Metal1 in {gds}")
library_cells = {layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).name.startswith("sg13g2_")}
pin_regions = {}


def is_pin(cell, polygon):
    if metal1_pin is None:
        return False
    if cell.cell_index() not in pin_regions:
        pin_regions[cell.cell_index()] = db.Region(cell.begin_shapes_rec(metal1_pin))
    return not (pin_regions[cell.cell_index()] & db.Region(polygon)).is_empty()


def shape_kinds(edge):
    # Name the Metal1 shapes that own an edge of a marker
    box = db.Box(edge.bbox()).enlarged(2, 2)
    kinds = set()
    shapes = top.begin_shapes_rec_overlapping(metal1, box)
    while not shapes.at_end():
        path = shapes.path()
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        if not polygon.touches(edge):
            shapes.next()
            continue
        if not path:
            kinds.add("router Metal1")
        else:
            cell = layout.cell(path[0].cell_inst().cell_index)
            if cell.name.startswith("sg13g2_decap"):
                kinds.add("decap Metal1")
            elif cell.name in library_cells:
                inside = path[0].cell_inst().complex_trans.inverted() * shapes.trans()
                kind = "pin" if is_pin(cell, shapes.shape().polygon.transformed(inside)) else "Metal1"
                kinds.add(f"{cell.name} {kind}")
            else:
                kinds.add("Via1 landing")
        shapes.next()
    return " + ".join(sorted(kinds)) or "none"


def side(edge):
    centre = edge.bbox().center()
    return cell_at(centre.x * layout.dbu, centre.y * layout.dbu)


# Read the markers
database = rdb.ReportDatabase("probe")
database.load(report)
categories = {category.rdb_id(): category.name() for category in database.each_category()}
counts = collections.Counter()
pairs = collections.Counter()
neighbours = collections.Counter()
examples = []
for item in database.each_item():
    rule = categories.get(item.category_id(), "?")
    counts[rule] += 1
    if rule != "M1.b":
        continue
    for value in item.each_value():
        if not value.is_edge_pair():
            continue
        pair = value.edge_pair().to_itype(layout.dbu)
        sides = []
        for edge in (pair.first, pair.second):
            kinds = shape_kinds(edge)
            cell = side(edge)
            sides.append((kinds, cell))
        pairs[" / ".join(sorted(kinds for kinds, _ in sides))] += 1
        names = sorted(f"{cell[4]} {cell[5]}" if cell else "no cell" for _, cell in sides)
        neighbours[" / ".join(names)] += 1
        if len(examples) < EXAMPLES:
            centre = pair.bbox().center()
            text = [f"({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})"]
            for kinds, cell in sides:
                where = f"{cell[3]} {cell[4]} {cell[5]}" if cell else "no cell"
                text.append(f"{where}: {kinds}")
            examples.append(" | ".join(text))

# Find router Metal1 that meets a decap's Metal1 off the rails, which a spacing rule does not see as it merges
rails = db.Region()
core = top.bbox()
for bottom in row_bottoms:
    for y in (bottom, rows[bottom][0][2]):
        rails.insert(db.Box(core.left, round((y - 0.22) / layout.dbu), core.right, round((y + 0.22) / layout.dbu)))
decap_shapes = top.begin_shapes_rec(metal1)
decap_shapes.unselect_all_cells()
decap_shapes.select_cells("sg13g2_decap*")
decap_metal = db.Region(decap_shapes) - rails
router_shapes = top.begin_shapes_rec(metal1)
router_shapes.unselect_cells("sg13g2_*")
router_shapes.unselect_cells("RM_IHPSG13*")
router_shapes.unselect_cells("bondpad*")
router_metal = db.Region(router_shapes) - rails
meeting = router_metal.interacting(decap_metal)

# Find router Metal1 that reaches past the logic cells into the sites that fill or decap hold
logic = db.Region()
core_rows = db.Region()
for row in rows.values():
    for x0, x1, y1, name, master, orient in row:
        box = db.Box(round(x0 / layout.dbu), round(bottom_of[name] / layout.dbu), round(x1 / layout.dbu),
                     round(y1 / layout.dbu))
        core_rows.insert(box)
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            logic.insert(box)
outside = (router_metal & core_rows.merged()) - logic.merged()

# Measure how close the router's Metal1 comes to a decap's
near = router_metal.separation_check(decap_metal, round(0.3 / layout.dbu))
gaps = sorted(((pair.distance() * layout.dbu, pair) for pair in near.each()), key=lambda entry: entry[0])

print(f"Markers by rule in {report}")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
if not counts:
    print("  none")
print(f"Router Metal1 shapes meeting a decap's Metal1 off the rails: {meeting.count()} "
      f"(of {router_metal.count()} router Metal1 shapes)")
for polygon in list(meeting.each())[:EXAMPLES]:
    centre = polygon.bbox().center()
    cell = cell_at(centre.x * layout.dbu, centre.y * layout.dbu)
    where = f"{cell[3]} {cell[4]} {cell[5]}" if cell else "no cell"
    print(f"  ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) {where}")
print(f"Router Metal1 past the logic cells, over fill or decap sites: {outside.count()} pieces, "
      f"{outside.area() * layout.dbu * layout.dbu:.3f} um2")
for polygon in list(outside.each())[:EXAMPLES]:
    box = polygon.bbox()
    print(f"  ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to ({box.right * layout.dbu:.3f}, "
          f"{box.top * layout.dbu:.3f})")
if gaps:
    print(f"Router Metal1 within 0.3 um of a decap's Metal1: {len(gaps)} pairs, closest {gaps[0][0]:.3f} um")
    for distance, pair in gaps[:EXAMPLES]:
        text = [f"{distance:.3f} um at ({pair.bbox().center().x * layout.dbu:.3f}, {pair.bbox().center().y * layout.dbu:.3f})"]
        for edge in (pair.first, pair.second):
            cell = side(edge)
            text.append(f"{cell[3]} {cell[4]} {cell[5]}" if cell else "no cell")
        print("  " + " | ".join(text))
else:
    print("Router Metal1 within 0.3 um of a decap's Metal1: none")
print("M1.b by the shapes on each side")
for text, count in pairs.most_common():
    print(f"  {count:6d}  {text}")
print("M1.b by the cells on each side (master, orientation)")
for text, count in neighbours.most_common(30):
    print(f"  {count:6d}  {text}")
print("M1.b examples")
for text in examples:
    print(f"  {text}")
