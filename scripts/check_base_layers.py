#!/usr/bin/env python3
# Base-layer set against the release table

import argparse
import re
import sys

HEADER = ["Release", "ID", "REVISION as built"]
RELEASE = re.compile(r"^(\d+)\.(\d+)$")
WORD = re.compile(r"^0x([0-9A-Fa-f]{4})$")
ROW = re.compile(r"^(\s*)\* - (.*)$")
CELL = re.compile(r"^(\s*)- (.*)$")


class Failure(Exception):
    pass


def read_value(path, name, text):
    value = re.fullmatch(r"8'h([0-9A-Fa-f]{1,2})", text)
    if not value:
        raise Failure(f"{path}: cannot read {name} = {text}, which is not of the form 8'hNN")
    return int(value.group(1), 16)


def read_localparam(text, path, name):
    line = r"\s*localparam\s+logic\s*\[7:0\]\s+" + name + r"\s*=\s*(.*?)\s*;\s*"
    pattern = re.compile(r"^" + line + r"$", re.M)
    found = pattern.findall(text)
    if len(found) == 1:
        return read_value(path, name, found[0])

    # The metal revision of the design, with revision 0 of the base layers under its define
    split = re.compile(r"^`ifdef DESKEW_REVISION_0\n" + line + r"\n`else\n" + line + r"\n`endif$", re.M).findall(text)
    if len(found) != 2 or len(split) != 1:
        raise Failure(f"{path} holds {len(found)} localparam lines for {name}, not 1 or a pair under DESKEW_REVISION_0")
    base, design = (read_value(path, name, value) for value in split[0])
    if base != 0:
        raise Failure(f"{path} gives {name} 0x{base:02X} under DESKEW_REVISION_0, not 0")
    print(f"Read {path}: {name} 0x{design:02X}, and 0x00 under DESKEW_REVISION_0", flush=True)
    return design


def section_lines(lines, path, title):
    start = None
    for index in range(len(lines) - 1):
        if lines[index] == title and re.fullmatch(r"-{%d,}" % len(title), lines[index + 1]):
            start = index + 2
            break
    if start is None:
        raise Failure(f"{path} has no section {title}")

    # End the section at the next heading
    for index in range(start, len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() and re.fullmatch(r"([-=~^])\1*", underline) and len(underline) >= len(lines[index]):
            return lines[start:index], start
    return lines[start:], start


def read_list_table(lines, offset, path):
    rows = []
    row_indent = None
    for number, line in enumerate(lines, start=offset + 1):
        if not line.strip() or line.lstrip().startswith(":"):
            continue
        row = ROW.match(line)
        cell = CELL.match(line)
        if row and (row_indent is None or len(row.group(1)) == row_indent):
            row_indent = len(row.group(1))
            rows.append((number, [row.group(2).strip()]))
        elif cell and rows and len(cell.group(1)) == row_indent + 2:
            rows[-1][1].append(cell.group(2).strip())
        elif row_indent is not None and len(line) - len(line.lstrip()) <= row_indent - 3:
            break
        elif rows and len(line) - len(line.lstrip()) > row_indent + 2:
            rows[-1][1][-1] += " " + line.strip()
        else:
            raise Failure(f"{path} line {number}: cannot read the table line '{line.strip()}'")
    return rows


def read_releases(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    section, start = section_lines(lines, path, "Revision")

    # Find the release table among the section's tables
    table = None
    for index, line in enumerate(section):
        if line.strip() != ".. list-table::":
            continue
        end = index + 1
        while end < len(section) and (not section[end].strip() or section[end].startswith(" ")):
            end += 1
        rows = read_list_table(section[index + 1:end], start + index + 1, path)
        if rows and [cell.replace("``", "") for cell in rows[0][1][:len(HEADER)]] == HEADER:
            table = rows
            break
    if table is None:
        raise Failure(f"{path} section Revision has no list-table with the columns {', '.join(HEADER)}")

    # Read every row, and fail on any that does not parse
    width = len(table[0][1])
    releases = []
    for number, cells in table[1:]:
        cells = [cell.replace("``", "") for cell in cells]
        release = RELEASE.match(cells[0])
        identity = WORD.match(cells[1]) if len(cells) > 1 else None
        revision = WORD.match(cells[2]) if len(cells) > 2 else None
        if len(cells) != width or not (release and identity and revision):
            raise Failure(f"{path} line {number}: cannot read the release row {' | '.join(cells)}")
        version = (int(release.group(1)), int(release.group(2)))
        if any(version == other[1] for other in releases):
            raise Failure(f"{path} line {number}: release {cells[0]} is listed twice")
        releases.append((cells[0], version, int(identity.group(1), 16), int(revision.group(1), 16)))
    if not releases:
        raise Failure(f"{path}: the release table lists no release")
    return releases


def check(rtl, interface):
    try:
        text = open(rtl).read()
    except OSError as error:
        raise Failure(f"cannot read {rtl}: {error.strerror}")
    base_layers = read_localparam(text, rtl, "BASE_LAYERS")
    revision = read_localparam(text, rtl, "REVISION")
    print(f"Read {rtl}: BASE_LAYERS 0x{base_layers:02X}, REVISION 0x{revision:02X}", flush=True)

    releases = read_releases(interface)
    releases.sort(key=lambda release: release[1])
    print(f"Read {interface}: {len(releases)} releases, " +
          ", ".join(f"{name} 0x{value:04X}" for name, _, _, value in releases), flush=True)

    # Hold the RTL to the newest release
    newest, _, _, built = releases[-1]
    misses = []
    if base_layers != built >> 8:
        misses.append(f"{rtl} has BASE_LAYERS 0x{base_layers:02X}, but the newest release {newest} reads "
                      f"0x{built >> 8:02X} in REVISION bits 15:8")
    if (base_layers << 8 | revision) != built:
        misses.append(f"{rtl} reads REVISION 0x{base_layers << 8 | revision:04X}, but release {newest} "
                      f"reads 0x{built:04X} as built")
    print(f"Newest release {newest} reads REVISION 0x{built:04X} as built", flush=True)

    # Keep the base-layer set apart from every earlier release but those of which it is a metal revision
    # Those must be the releases just before it, each with a lower metal revision.
    same = [name for name, _, _, value in releases[:-1] if value >> 8 == base_layers]
    tail = [name for name, _, _, value in releases[len(releases) - 1 - len(same):-1]
            if value >> 8 == base_layers and value & 0xFF < revision]
    if same and same == tail:
        print(f"BASE_LAYERS 0x{base_layers:02X} is that of release{'s' if len(same) > 1 else ''} {', '.join(same)}, "
              f"of which release {newest} is metal revision {revision}", flush=True)
    elif same:
        misses.append(f"{rtl} has BASE_LAYERS 0x{base_layers:02X}, the same as release{'s' if len(same) > 1 else ''} "
                      f"{', '.join(same)}")
    else:
        print(f"BASE_LAYERS 0x{base_layers:02X} differs from each of the {len(releases) - 1} earlier releases",
              flush=True)
    return base_layers, newest, misses


def main():
    parser = argparse.ArgumentParser(description="Hold the RTL's base-layer set and metal revision to the "
                                     "release table of the interface description.")
    parser.add_argument("--rtl", default="rtl/revision.sv", help="the revision module (rtl/revision.sv)")
    parser.add_argument("--interface", default="doc/interface.rst",
                        help="the interface description (doc/interface.rst)")
    arguments = parser.parse_args()

    try:
        base_layers, newest, misses = check(arguments.rtl, arguments.interface)
    except Failure as error:
        print(f"FAIL base layers: {error}", flush=True)
        return 1
    for miss in misses:
        print(f"FAIL base layers: {miss}", flush=True)
    if misses:
        return 1
    print(f"BASE LAYERS PASS: BASE_LAYERS {base_layers} (0x{base_layers:02X}), release {newest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
