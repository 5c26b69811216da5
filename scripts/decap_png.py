#!/usr/bin/env python3
# Picture of the decap regions

import argparse
import os
import struct
import subprocess
import sys
import zlib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python holds the database reader
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
    sys.exit(subprocess.call(command))

LEF_FILES = [
    "sg13g2_stdcell/lef/sg13g2_tech.lef",
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]

# Colours
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
MEMORY = (150, 170, 200)
PAD = (200, 200, 160)
LOGIC = (190, 190, 190)
SPARE = (0, 0, 0)
REGIONS = {
    "clock": (210, 30, 30),
    "busy": (240, 150, 20),
    "link": (30, 150, 60),
    "rest": (120, 170, 230),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the decap stage or a later one")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    # Read the views and the layout
    database = odb.dbDatabase.create()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for lef in LEF_FILES:
        odb.read_lef(database, os.path.join(kit, lef))
    bond = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef")
    odb.read_lef(database, bond)
    if odb.read_def(database.getTech(), arguments.def_file) is None:
        print(f"FAIL cannot read {arguments.def_file}")
        return 1
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = arguments.width / die.dx()
    width = arguments.width
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, grow=0):
        left = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
        right = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
        top = min(height - 1, int((box.yMax() - die.yMin()) * scale) + grow)
        bottom = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            pixels[(row + left) * 3:(row + right + 1) * 3] = bytes(colour) * (right - left + 1)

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
    write_png(arguments.png, width, height, pixels)
    counts = ", ".join(f"{len(insts)} {region}" for region, insts in decap.items())
    print(f"Wrote {arguments.png}: decap by region {counts} (red clock, orange busy rows, green link band, "
          f"blue rest), {len(spares)} spares in black")
    if other:
        print(f"FAIL {other} decap cells belong to no region")
        return 1
    if not sum(len(insts) for insts in decap.values()):
        print(f"FAIL {arguments.def_file} holds no decap")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
