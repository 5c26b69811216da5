#!/usr/bin/env python3
# Picture of the spare cell groups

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
SPARE = (210, 30, 30)
REVISION = (20, 60, 220)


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
    parser.add_argument("def_file", help="placed or routed DEF")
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
            for x in range(left, right + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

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
        fill(inst.getBBox(), SPARE, 2)
    for inst in ties:
        fill(inst.getBBox(), REVISION, 3)
    write_png(arguments.png, width, height, pixels)
    groups = len({inst.getName().split("_")[1] for inst in spares})
    tie_cells = sum(1 for inst in spares if "_tie_" in inst.getName())
    print(f"Wrote {arguments.png}: {groups} spare groups ({len(spares) - tie_cells} spares and {tie_cells} ties) in red, "
          f"{len(ties)} revision ties in blue")
    return 0


if __name__ == "__main__":
    sys.exit(main())
