#!/usr/bin/env python3
# Frozen layer check

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL setup: no KLayout Python module ({error})")
    print("FROZEN LAYERS FAIL")
    sys.exit(1)

# Masks that a metal-only ECO may change, by the kit's names. Every other layer is frozen.
METAL_LAYERS = (
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
)
LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SOURCE = re.compile(r"(\d+)/(\d+)(@\d+)?")


def stop(text):
    print(f"FAIL input: {text}")
    print("FROZEN LAYERS FAIL")
    sys.exit(1)


# Read the kit's layer names and numbers
def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        name = (entry.findtext("name") or "").strip()
        # Groups carry no source of their own, only their members do
        if not source and entry.find("group-members") is not None:
            continue
        match = SOURCE.fullmatch(source)
        if not match or not name:
            stop(f"layer table entry '{name}' has no layer/datatype source ('{source}')")
        names[(int(match[1]), int(match[2]))] = name
    metal_numbers = {}
    for (layer, _), name in names.items():
        base = name.split(".")[0]
        if base in METAL_LAYERS:
            metal_numbers[layer] = base
    missing = [name for name in METAL_LAYERS if name not in metal_numbers.values()]
    if missing:
        stop(f"the layer table {path} lacks {', '.join(missing)}")
    return names, metal_numbers


# Read one GDS and find its top cell
def read_layout(path, label, top_name):
    if not os.path.isfile(path):
        stop(f"{label} GDS {path} does not exist")
    begun = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read the {label} GDS {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop(f"the {label} GDS {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if not tops:
            stop(f"the {label} GDS {path} holds no cell")
        if len(tops) != 1:
            found = ", ".join(cell.name for cell in tops[:5]) or "none"
            stop(f"the {label} GDS {path} has {len(tops)} top cells ({found}), give --top")
        top = tops[0]
    print(f"Read {label} {path} in {time.time() - begun:.1f} s: top cell {top.name}, {layout.cells()} cells, "
          f"database unit {layout.dbu} um", flush=True)
    return layout, top


# Count the flat shapes and texts of every layer below the top cell
def count_shapes(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = texts = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer_index)
            size = cell_shapes.size()
            if not size:
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += count * (size - cell_texts)
            texts += count * cell_texts
        if shapes or texts:
            key = (info.layer, info.datatype)
            previous = counts.get(key, (0, 0))
            counts[key] = (previous[0] + shapes, previous[1] + texts)
    return counts


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


# XOR one layer of both files, tile by tile
def xor_layer(base, changed, key, dbu, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("base", base[0], base[1].cell_index(), layer_index(base[0], *key))
    processor.input("changed", changed[0], changed[1].cell_index(), layer_index(changed[0], *key))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ changed)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference


# Collect the flat labels of one layer as a multiset
def read_labels(layout, top, key, dbu):
    shapes = top.begin_shapes_rec(layer_index(layout, *key))
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes)
    if layout.dbu != dbu:
        texts.transform_icplx(db.ICplxTrans(layout.dbu / dbu))
    # The text form holds the string, orientation, position, size, font and alignment
    return collections.Counter(map(db.Text.to_s, texts.each()))


def describe_label(side, form, dbu):
    try:
        text = db.Text.from_s(form)
    except RuntimeError:
        return f"{side} only: {form}"
    return (f"{side} only: {text.string!r} at ({text.x * dbu:.3f}, {text.y * dbu:.3f}) um "
            f"{text.trans.to_s().split()[0]} size {text.size * dbu:g} um")


# Compare the flat labels of one layer, both ways
def compare_labels(base, changed, key, dbu, expected):
    found = []
    for layout, side in zip((base, changed), ("base", "changed")):
        labels = read_labels(*layout, key, dbu)
        count = sum(labels.values())
        if count != expected[side]:
            raise RuntimeError(f"read {count} labels in {side} against {expected[side]} counted")
        found.append(labels)
    if found[0] == found[1]:
        return []
    return [("base", form, number) for form, number in (found[0] - found[1]).items()] + \
           [("changed", form, number) for form, number in (found[1] - found[0]).items()]


def main():
    parser = argparse.ArgumentParser(description="Compare the frozen (non-metal) layers of two GDS files")
    parser.add_argument("base", help="GDS before the metal-only ECO")
    parser.add_argument("changed", help="GDS after the metal-only ECO")
    parser.add_argument("--top", help="top cell name, when a file has more than one top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layer-table", help="KLayout layer properties of the kit")
    parser.add_argument("--xor-gds", help="write the differences of frozen layers to this GDS")
    arguments = parser.parse_args()
    if arguments.threads < 1 or arguments.tile <= 0:
        stop("--threads and --tile must be positive")
    started = time.time()

    # Take the layer names and the metal numbers from the kit
    table = arguments.layer_table
    if not table:
        if not os.environ.get("PDK_ROOT"):
            stop("PDK_ROOT is not set and no --layer-table is given")
        table = os.path.join(os.environ["PDK_ROOT"], LAYER_TABLE)
    names, metal_numbers = read_layer_table(table)
    print(f"Layer table {table}: {len(names)} layers, metal and via numbers "
          f"{' '.join(str(number) for number in sorted(metal_numbers))}")

    base = read_layout(arguments.base, "base", arguments.top)
    changed = read_layout(arguments.changed, "changed", arguments.top)
    if base[1].name != changed[1].name:
        stop(f"top cells differ: {base[1].name} in base, {changed[1].name} in changed")

    begun = time.time()
    base_counts = count_shapes(*base)
    changed_counts = count_shapes(*changed)
    print(f"Counted flat shapes in {time.time() - begun:.1f} s")

    def label(key):
        return f"{names.get(key, 'unknown')} {key[0]}/{key[1]}"

    keys = sorted(set(base_counts) | set(changed_counts))
    frozen = [key for key in keys if key[0] not in metal_numbers]
    skipped = [key for key in keys if key[0] in metal_numbers]
    print(f"Not compared, metal and via shapes and labels: {', '.join(label(key) for key in skipped) or 'none'}")
    unknown = [key for key in frozen if key not in names]
    if unknown:
        print(f"Not in the layer table, compared as frozen: {', '.join(f'{key[0]}/{key[1]}' for key in unknown)}")

    dbu = min(base[0].dbu, changed[0].dbu)
    print(f"Comparing {len(frozen)} frozen layers in tiles of {arguments.tile:g} um on {arguments.threads} threads",
          flush=True)
    failures = []
    differences = {}
    label_differences = {}
    totals = [0, 0]
    label_totals = [0, 0]
    label_seconds = 0.0
    unlabelled = []
    compare_begun = time.time()
    for key in frozen:
        base_shapes, base_texts = base_counts.get(key, (0, 0))
        changed_shapes, changed_texts = changed_counts.get(key, (0, 0))
        totals[0] += base_shapes
        totals[1] += changed_shapes
        begun = time.time()
        try:
            difference = xor_layer(base, changed, key, dbu, arguments.threads, arguments.tile)
        except RuntimeError as error:
            print(f"FAIL {label(key)}: XOR stopped: {error}")
            failures.append(key)
            continue
        area = difference.area() * dbu * dbu
        text = (f"{label(key)}: shapes {base_shapes} base, {changed_shapes} changed, "
                f"XOR {area:.6f} um2")
        problems = []
        if base_shapes and not changed_shapes:
            problems.append("only in base")
        elif changed_shapes and not base_shapes:
            problems.append("only in changed")
        if not difference.is_empty():
            corner = difference.bbox()
            count = difference.count()
            problems.append(f"{count} XOR polygon{'s' if count != 1 else ''} within ({corner.left * dbu:.3f}, "
                            f"{corner.bottom * dbu:.3f}) to ({corner.right * dbu:.3f}, {corner.top * dbu:.3f}) um")
            differences[key] = difference
        seconds = f"{time.time() - begun:.1f} s"
        if problems:
            failures.append(key)
            print(f"FAIL {text}, {', '.join(problems)}, {seconds}", flush=True)
        else:
            print(f"ok   {text}, {seconds}", flush=True)

        # Compare the labels of the layer
        if not (base_texts or changed_texts):
            unlabelled.append(key)
            continue
        label_totals[0] += base_texts
        label_totals[1] += changed_texts
        begun = time.time()
        try:
            mismatches = compare_labels(base, changed, key, dbu, {"base": base_texts, "changed": changed_texts})
        except RuntimeError as error:
            print(f"FAIL {label(key)}: labels not compared: {error}")
            if key not in failures:
                failures.append(key)
            continue
        label_seconds += time.time() - begun
        text = f"labels {base_texts} base, {changed_texts} changed, {time.time() - begun:.1f} s"
        if not mismatches:
            print(f"ok   {label(key)}: {text}", flush=True)
            continue
        count = sum(number for _, _, number in mismatches)
        print(f"FAIL {label(key)}: {count} label{'s differ' if count != 1 else ' differs'}, {text}")
        mismatches.sort(key=lambda mismatch: (mismatch[1], mismatch[0]))
        for side, form, number in mismatches[:6]:
            print(f"     {describe_label(side, form, dbu)}{f' ({number} times)' if number > 1 else ''}")
        if len(mismatches) > 6:
            print(f"     and {len(mismatches) - 6} more")
        sys.stdout.flush()
        if key not in failures:
            failures.append(key)
        label_differences[key] = mismatches
    if unlabelled:
        print(f"No labels in either GDS on {len(unlabelled)} frozen layer{'s' if len(unlabelled) != 1 else ''}: "
              f"{', '.join(label(key) for key in unlabelled)}")
    print(f"Compared in {time.time() - compare_begun:.1f} s: {totals[0]} frozen shapes in base, "
          f"{totals[1]} in changed, {label_totals[0]} frozen labels in base, {label_totals[1]} in changed, "
          f"labels in {label_seconds:.1f} s")

    # An empty file would compare clean against another empty one
    for name, total in zip(("base", "changed"), totals):
        if not total:
            print(f"FAIL frozen: no frozen shapes in the {name} GDS")
            failures.append(name)

    if arguments.xor_gds and (differences or label_differences):
        output = db.Layout()
        output.dbu = dbu
        cell = output.create_cell(base[1].name)
        for key, difference in differences.items():
            cell.shapes(output.layer(*key)).insert(difference)
        for key, mismatches in label_differences.items():
            shapes = cell.shapes(output.layer(*key))
            for _, form, _ in mismatches:
                shapes.insert(db.Text.from_s(form))
        output.write(arguments.xor_gds)
        print(f"Wrote the differences to {arguments.xor_gds}")

    print(f"Total {time.time() - started:.1f} s")
    if failures:
        print(f"{len(failures)} failures: {', '.join(label(key) if isinstance(key, tuple) else key for key in failures)}")
        print("FROZEN LAYERS FAIL")
        return 1
    print("FROZEN LAYERS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, MemoryError) as error:
        print(f"FAIL setup: the check stopped: {error}")
        print("FROZEN LAYERS FAIL")
        sys.exit(1)
