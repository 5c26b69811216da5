#!/usr/bin/env python3
# Cells added by each layout stage

import argparse
import os
import re
import sys

STAGES = ["floorplan", "place", "scan_stitch", "detail_place", "cts", "global_route", "final"]

# Instance name prefixes of the cells that the flow adds, by the step that adds them
CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts|link_clock_|capture_clock_|forward_clock_)")),
    ("scan enable tree", re.compile(r"^scan_en_")),
    ("fanout and slew repair", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire|split)\d")),
    ("setup repair", re.compile(r"^(rebuffer|remap|gate|sizeup|clone)\d")),
    ("hold repair", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
]
TIE = re.compile(r"^sg13g2_tie")
LABELS = [label for label, _ in CLASSES] + ["tie cells", "other"]

# Cells that are not logic: pads, bond pads, pad ring fill, corners, row fill, taps
PHYSICAL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_|sg13g2_fill_|sg13g2_decap_)")
MACRO = re.compile(r"^RM_IHPSG13_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                name, master = match.groups()
                if not PHYSICAL.match(master) and not MACRO.match(master):
                    cells[name] = master
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return cells


def classify(name, master):
    if TIE.match(master):
        return "tie cells"
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cells that each layout stage adds, by kind.")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/deskew"))
    arguments = parser.parse_args()

    counts = {}
    base = None
    for stage in STAGES:
        path = os.path.join(arguments.build, f"{stage}.def")
        print(f"Reading {path}", file=sys.stderr)
        try:
            cells = read_cells(path)
        except (OSError, ValueError) as error:
            print(f"FAIL cell breakdown: {error}")
            return 1
        if base is None:
            base = set(cells)
        by_class = {label: 0 for label in LABELS}
        by_class["synthesized cells removed"] = len(base - set(cells))
        for name, master in cells.items():
            if name in base:
                continue
            by_class[classify(name, master) or "other"] += 1
        counts[stage] = (len(cells), by_class)

    labels = LABELS + ["synthesized cells removed"]
    width = max(len(label) for label in labels + ["synthesized netlist"])
    print(f"{'':{width}} " + " ".join(f"{stage:>12}" for stage in STAGES))
    print(f"{'all logic cells':{width}} " + " ".join(f"{counts[stage][0]:>12,}" for stage in STAGES))
    for label in labels:
        print(f"{label:{width}} " + " ".join(f"{counts[stage][1][label]:>12,}" for stage in STAGES))
    first = counts[STAGES[0]][0]
    last = counts[STAGES[-1]][0]
    print(f"Added after synthesis: {last - first:,} cells ({first:,} to {last:,})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
