#!/usr/bin/env python3
# Picture of the decap regions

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
SPARE = (0, 0, 0)
TAKEN = (200, 0, 200)
REGIONS = {
    "clock": (210, 30, 30),
    "busy": (240, 150, 20),
    "link": (30, 150, 60),
    "rest": (120, 170, 230),
    "repair": (120, 170, 230),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the decap stage or a later one")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--repair", help="record of the decap that the repair stage took out (repair_decap.csv)")
    arguments = parser.parse_args()

    # Read the views and the layout
    block = read_block(odb, arguments.def_file)
    if block is None:
        print(f"FAIL cannot read {arguments.def_file}")
        return 1
    canvas = DieCanvas(block.getDieArea(), arguments.width, BACKGROUND)
    fill = canvas.fill

    # Draw the core, the memories and pads and the logic, then the decap by region and the spares on top
    fill(block.getCoreArea(), CORE)
    decap = {region: [] for region in REGIONS}
    spares = []
    other = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            fill(inst.getBBox(), MEMORY)
        elif master.isPad() or not master.isCore():
            fill(inst.getBBox(), PAD)
        elif master.getName().startswith("sg13g2_decap"):
            region = name.split("_")[1] if name.startswith("decap_") else None
            if name.startswith("repair_decap_"):
                region = "repair"
            if region in decap:
                decap[region].append(inst)
            else:
                other += 1
        elif name.startswith("spare_g"):
            spares.append(inst)
        elif not master.getName().startswith("sg13g2_fill"):
            fill(inst.getBBox(), LOGIC)
    for region, insts in decap.items():
        for inst in insts:
            fill(inst.getBBox(), REGIONS[region])
    for inst in spares:
        fill(inst.getBBox(), SPARE, 1)

    # Mark the decap that the repair stage took out
    taken = []
    if arguments.repair:
        if not os.path.isfile(arguments.repair):
            print(f"FAIL no repair record {arguments.repair}")
            return 1
        units = block.getDbUnitsPerMicron()
        with open(arguments.repair) as record:
            for line in record:
                fields = line.strip().split(",")
                if line.startswith("#") or fields[0] in ("action", ""):
                    continue
                if len(fields) != 7:
                    print(f"FAIL {arguments.repair}: cannot read '{line.strip()}'")
                    return 1
                if fields[0] == "taken":
                    master = block.getDataBase().findMaster(fields[2])
                    x, y = round(float(fields[3]) * units), round(float(fields[4]) * units)
                    box = odb.Rect(x, y, x + master.getWidth(), y + master.getHeight())
                    taken.append(box)
                    fill(box, TAKEN, 4)
    canvas.write(arguments.png)
    counts = ", ".join(f"{len(insts)} {region}" for region, insts in decap.items())
    print(f"Wrote {arguments.png}: decap by region {counts} (red clock, orange busy rows, green link band, "
          f"blue rest, put back by the repair stage in blue), {len(spares)} spares in black, "
          f"{len(taken)} taken out by the repair stage in magenta")
    if other:
        print(f"FAIL {other} decap cells belong to no region")
        return 1
    if not sum(len(insts) for insts in decap.values()):
        print(f"FAIL {arguments.def_file} holds no decap")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
