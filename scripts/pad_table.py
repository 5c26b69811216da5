#!/usr/bin/env python3
# Pad table of the integration notes, from the pad list and a routed DEF
#
# Prints the table of the integration notes' section Pads: each pad in the order of flow/pads.csv, with its
# position on its edge, the distance of its centre from the die's south-west corner along that edge, its cell
# and the signal or supply on its pad pin.

import argparse
import csv
import re
import sys

SUPPLIES = {"sg13g2_IOPadIOVss": "IOVSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadVdd": "VDD"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF of the chip")
parser.add_argument("--pads", default="flow/pads.csv", help="pad list")
parser.add_argument("--width", type=float, default=80.0, help="pad width along its edge, um")
arguments = parser.parse_args()

with open(arguments.pads) as handle:
    pads = [row for row in csv.reader(handle) if row and not row[0].startswith("#") and row[0] != "edge"]
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

rows = []
count = {}
for edge, instance, cell in pads:
    found = re.search(r"- %s %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % (re.escape(instance), cell), text)
    if not found:
        print(f"FAIL pad table: {instance} ({cell}) is not placed in {arguments.def_file}")
        sys.exit(1)
    x, y = (int(value) / units for value in found.groups())
    centre = (x if edge in ("north", "south") else y) + arguments.width / 2
    if cell in SUPPLIES:
        signal = SUPPLIES[cell]
    else:
        net = re.search(r"^\s*- (\S+) \( PIN \S+ \)[^;]*\( %s pad \)" % re.escape(instance), text, re.M)
        if not net:
            print(f"FAIL pad table: no port on the pad pin of {instance}")
            sys.exit(1)
        signal = net.group(1)
    count[edge] = count.get(edge, 0) + 1
    rows.append((edge, str(count[edge]), f"{centre:.0f}", f"``{instance}``", f"``{cell}``", f"``{signal}``"))

header = ("Edge", "Position", "Centre (um)", "Instance", "Cell", "Signal")
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)
