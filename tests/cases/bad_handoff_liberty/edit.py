#!/usr/bin/env python3
# Timing model edit

import re
import sys

source, target, pin, step = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source, encoding="utf-8") as handle:
    text = handle.read()

# Find the pin's group by counting braces from its header
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end]

# Add the step to every delay table of the pin's arcs
def shift(match):
    values = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + step:.5f}", match.group(2))
    return match.group(1) + values


edited, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^)]*)", shift, group)
if count == 0:
    sys.exit(f"pin {pin} has no delay table")
with open(target, "w", encoding="utf-8") as handle:
    handle.write(text[:start] + edited + text[end:])
print(f"Delayed {count} tables of {pin} by {step} ns")
