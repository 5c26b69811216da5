# Layout pictures drawn without a GUI

import os
import struct
import zlib

LEF_FILES = [
    "sg13g2_stdcell/lef/sg13g2_tech.lef",
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_block(odb, def_file):
    """Read the kit's views and a DEF into a new database; give its block, or None."""
    database = odb.dbDatabase.create()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for lef in LEF_FILES:
        odb.read_lef(database, os.path.join(kit, lef))
    bond = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef")
    odb.read_lef(database, bond)
    if odb.read_def(database.getTech(), def_file) is None:
        return None
    return database.getChip().getBlock()


class DieCanvas:
    """A picture of the die at a given width, with boxes filled in database units."""

    def __init__(self, die, width, background):
        self.die = die
        self.scale = width / die.dx()
        self.width = width
        self.height = int(die.dy() * self.scale) + 1
        self.pixels = bytearray(background * (self.width * self.height))

    def fill(self, box, colour, grow=0):
        left = max(0, int((box.xMin() - self.die.xMin()) * self.scale) - grow)
        right = min(self.width - 1, int((box.xMax() - self.die.xMin()) * self.scale) + grow)
        top = min(self.height - 1, int((box.yMax() - self.die.yMin()) * self.scale) + grow)
        bottom = max(0, int((box.yMin() - self.die.yMin()) * self.scale) - grow)
        for y in range(bottom, top + 1):
            row = (self.height - 1 - y) * self.width
            self.pixels[(row + left) * 3:(row + right + 1) * 3] = bytes(colour) * (right - left + 1)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)
