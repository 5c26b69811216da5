#!/usr/bin/env python3
# Picture of the spare cell groups

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python holds the database reader
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
    sys.exit(subprocess.call(command))

from layout_picture import DieCanvas, read_block

# Colours
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
MEMORY = (150, 170, 200)
PAD = (200, 200, 160)
LOGIC = (190, 190, 190)
SPARE = (210, 30, 30)
REVISION = (20, 60, 220)
USED = (20, 160, 40)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--used", help="spare cells that a metal revision took, drawn in green")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        try:
            used = {line.strip() for line in open(arguments.used) if line.strip()}
        except OSError as error:
            print(f"FAIL cannot read {arguments.used}: {error.strerror}")
            return 1
        if not used:
            print(f"FAIL {arguments.used} names no spare cell")
            return 1

    # Read the views and the layout
    block = read_block(odb, arguments.def_file)
    if block is None:
        print(f"FAIL cannot read {arguments.def_file}")
        return 1
    canvas = DieCanvas(block.getDieArea(), arguments.width, BACKGROUND)
    fill = canvas.fill

    # Draw the core, the memories and pads, the logic, then the spares and revision ties on top
    fill(block.getCoreArea(), CORE)
    spares = []
    ties = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            fill(inst.getBBox(), MEMORY)
        elif master.isPad() or not master.isCore():
            fill(inst.getBBox(), PAD)
        elif name.startswith("spare_g"):
            spares.append(inst)
        elif name.startswith("u_core.u_revision"):
            ties.append(inst)
        elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            fill(inst.getBBox(), LOGIC)
    for inst in spares:
        if inst.getName() not in used:
            fill(inst.getBBox(), SPARE, 2)
    for inst in spares:
        if inst.getName() in used:
            fill(inst.getBBox(), USED, 3)
    for inst in ties:
        fill(inst.getBBox(), REVISION, 3)
    missing = used - {inst.getName() for inst in spares}
    if missing:
        print(f"FAIL {len(missing)} cells of {arguments.used} are no spares of {arguments.def_file}, such as {min(missing)}")
        return 1
    canvas.write(arguments.png)
    groups = len({inst.getName().split("_")[1] for inst in spares})
    tie_cells = sum(1 for inst in spares if "_tie_" in inst.getName())
    print(f"Wrote {arguments.png}: {groups} spare groups ({len(spares) - tie_cells} spares and {tie_cells} ties) in red, "
          f"{len(ties)} revision ties in blue" + (f", {len(used)} taken by a metal revision in green" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
