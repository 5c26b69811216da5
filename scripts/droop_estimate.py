#!/usr/bin/env python3
# Dynamic supply droop by tile

import argparse
import bisect
import collections
import csv
import glob
import itertools
import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import droop_model
import droop_png
import power_breakdown as power
from cell_caps import Failure as CapsFailure, kit_files, read_caps, read_lef

SUPPLY_V = 1.20
CLOCK_HZ = 120e6
BUDGET_MV = 18.0
# Design margin under the budget, a tenth of the dynamic share (specification, section Power integrity)
MARGIN_MV = 1.8
# Windows this close to the budget are explained: what starts or stops in them, and the package's share
EXPLAIN_MV = 2.0
LEAD_CYCLES = 64
TAIL_CYCLES = 8
MERGE_CYCLES = 64
MAX_WINDOWS = 40
EVENT_LEAD = 4
EVENT_LINES = 12
# Data toggles with the tile's clocked registers, and a pixel is taken every second cycle
DATA_FACTOR = 2.0
CHECK_RATIO = (0.8, 1.25)
# Clock pins and tree cells take the Liberty value at the index nearest this input slew (0.0966 ns in the kit's
# tables) and at the smallest load, averaged over the pin's when groups
CLOCK_SLEW_NS = 0.1
ROOT_PORT = "core_clk"
LINK_PORT = "li_clk"
DECAP = re.compile(r"^sg13g2_decap_\d+$")
ROW_FILL = re.compile(r"^sg13g2_fill_\d+$")
SUPPLY_PAD = {"sg13g2_IOPadVdd": ("VDD", re.compile(r"^u_pad_vdd\d+$")),
              "sg13g2_IOPadVss": ("VSS", re.compile(r"^u_pad_vss\d+$"))}
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Grid straps of each net: (layer, width um, pitch um), across the rows (current in y) and along them (x)
STRAPS_ACROSS = [("TopMetal1", 6.0, 150.0)]
STRAPS_ALONG = [("TopMetal2", 6.0, 150.0), ("Metal1", 0.44, 7.56)]

# The sequencer's clock gate is open from the start of each BIST to its end, and March C- makes ten accesses to
# each of a memory's 512 words, half of them reads
SEQUENCER_GATE = "u_bist_ctrl.u_sequence_gate"
BIST_WORDS = 512
BIST_READS = 5
BIST_WRITES = 5

ROOT = "root"
LINK = "link"
OPERATIONS = {"r": "read", "w": "write", "b": "both", "e": "enable alone"}


class Failure(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a number")
    return value


def is_pad(master):
    return bool(power.PAD_RING_PHYSICAL.match(master) or power.OUTPUT_PAD.match(master)
                or power.OTHER_PAD.match(master))


# Read the activity that the power tool used
def read_activity(path):
    progress(f"Reading {path}")
    ports = {}
    pins = collections.defaultdict(dict)
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Failure(f"cannot read the activity: {error}")
    code = None
    with handle:
        for count, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue

            # The values come first; the Tcl that hands them to the power tool follows them
            if not line.startswith('set "::so::activity('):
                code = code or count
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path} line {count}: cannot read '{line[:80]}'")
            if code:
                raise Failure(f"{path} line {count}: an activity value after the Tcl of line {code}")
            where = f"{path} line {count}"
            rate = number(match.group(2), where)
            high = number(match.group(3), where)
            if rate < 0 or not 0 <= high <= 1:
                raise Failure(f"{where}: toggle rate {rate} or probability {high} out of range")
            name = unescape(match.group(1))
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                pins[instance][pin] = (rate, high)
            else:
                ports[name] = (rate, high)
    if not pins:
        raise Failure(f"{path} has no instance pins")
    progress(f"Read {len(ports)} ports and {sum(len(entry) for entry in pins.values()):,} pins "
             f"of {len(pins):,} instances")
    return ports, pins


# Read rows, components, blockages and the VDD wires of the routed DEF
def def_statements(handle, path):
    words = []
    for line in handle:
        if line.startswith("END "):
            if words:
                raise Failure(f"{path}: a statement without ';' before '{line.strip()}'")
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
    raise Failure(f"{path} ends inside a section")


def read_def(path):
    progress(f"Reading {path}")
    layout = {"scale": None, "die": None, "rows": [], "components": {}, "wires": [], "vias": 0, "blockages": []}
    seen = set()
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Failure(f"cannot read the DEF: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(float(words[index]) for index in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]),
                                           float(words[11])))
                elif words[0] == "COMPONENTS":
                    seen.add("COMPONENTS")
                    read_components(def_statements(handle, path), layout, path)
                elif words[0] == "BLOCKAGES":
                    read_blockages(def_statements(handle, path), layout, path)
                elif words[0] == "SPECIALNETS":
                    seen.add("SPECIALNETS")
                    read_special(def_statements(handle, path), layout, path)
                elif words[0] == "NETS":
                    break
            except (IndexError, ValueError):
                raise Failure(f"{path}: cannot read '{line.strip()[:80]}'")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in seen:
            raise Failure(f"{path} has no {section} section")
    if not layout["scale"] or not layout["rows"]:
        raise Failure(f"{path} has no UNITS or no ROW")
    if not layout["wires"]:
        raise Failure(f"{path} has no VDD wires in SPECIALNETS")
    scale = layout["scale"]
    layout["rows"] = [(site, x / scale, y / scale, count, step / scale) for site, x, y, count, step in layout["rows"]]
    progress(f"Read {len(layout['components']):,} components, {len(layout['rows'])} rows "
             f"and {len(layout['wires']):,} VDD wires")
    return layout


def read_components(statements, layout, path):
    scale = layout["scale"] or 1000.0
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        name = unescape(words[1])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    x = float(words[index + 2]) / scale
                    y = float(words[index + 3]) / scale
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    raise Failure(f"{path}: cannot read the place of {name}")
                layout["components"][name] = (words[2], x, y, orient)
                break
        else:
            raise Failure(f"{path}: component {name} is not placed")


def read_blockages(statements, layout, path):
    scale = layout["scale"] or 1000.0
    for words in statements:
        if words[:2] != ["-", "PLACEMENT"]:
            continue
        if "RECT" not in words:
            raise Failure(f"{path}: cannot read the blockage '{' '.join(words[:8])}'")
        index = words.index("RECT")
        try:
            x0, y0, x1, y1 = (float(words[index + offset]) / scale for offset in (2, 3, 6, 7))
        except (IndexError, ValueError):
            raise Failure(f"{path}: cannot read the blockage '{' '.join(words[:12])}'")
        layout["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_special(statements, layout, path):
    scale = layout["scale"] or 1000.0
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: cannot read the special net '{' '.join(words[:6])}'")
        if words[1] != "VDD":
            continue
        index = 2
        layer = None
        width = 0.0
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                points = []
                layer = words[index + 1]
                width = float(words[index + 2]) / scale
                index += 3
            elif word == "(" and layer:
                end = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale)
                if points and width > 0:
                    layout["wires"].append((layer, width, points[-1], point))
                points.append(point)
                index = end + 1
            elif word == "RECT" and words[index + 2] == "(":
                rect_layer = words[index + 1]
                x0, y0 = float(words[index + 3]) / scale, float(words[index + 4]) / scale
                x1, y1 = float(words[index + 7]) / scale, float(words[index + 8]) / scale
                layout["wires"].append((rect_layer, None, (min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))))
                index += 10
            elif layer and points and re.match(r"^[A-Za-z]", word) and word not in ("SHAPE", "STYLE", "MASK"):
                layout["vias"] += 1
                index += 1
            else:
                index += 1


# Read the total and ground capacitance and the driver of each net
def read_spef(path):
    progress(f"Reading {path}")
    names = {}
    nets = {}
    unit = None
    section = None
    current = None
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Failure(f"cannot read the parasitics: {error}")
    with handle:
        for count, line in enumerate(handle, start=1):
            if not line.startswith("*"):
                if section == "map" and line.strip():
                    raise Failure(f"{path} line {count}: cannot read '{line.strip()[:80]}'")
                if section == "cap" and line.strip():
                    words = line.split()
                    # One node is a capacitance to ground, two nodes a coupling to another net
                    if len(words) == 3:
                        current["ground"] += number(words[2], f"{path} line {count}")
                    elif len(words) != 4:
                        raise Failure(f"{path} line {count}: cannot read the capacitance '{line.strip()[:80]}'")
                continue
            words = line.split()
            key = words[0]
            if key == "*C_UNIT":
                scales = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
                if len(words) != 3 or words[2].upper() not in scales:
                    raise Failure(f"{path} line {count}: cannot read '{line.strip()}'")
                unit = number(words[1], f"{path} line {count}") * scales[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
            elif section == "map" and key[1:].isdigit() and len(words) == 2:
                names[key] = unescape(words[1])
            elif key == "*D_NET":
                section = None
                if len(words) != 3:
                    raise Failure(f"{path} line {count}: cannot read '{line.strip()}'")
                name = names.get(words[1], unescape(words[1]))
                current = {"total": number(words[2], f"{path} line {count}"), "ground": 0.0, "driver": None}
                nets[name] = current
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*INDUC"):
                section = None
            elif key == "*I" and section == "conn" and len(words) >= 3 and words[2] == "O":
                instance, _, pin = words[1].rpartition(":")
                if not instance:
                    raise Failure(f"{path} line {count}: cannot read the pin '{words[1]}'")
                if current["driver"] is None:
                    current["driver"] = (names.get(instance, unescape(instance)), unescape(pin))
            elif key == "*END":
                current = None
                section = None
    if unit is None:
        raise Failure(f"{path} has no *C_UNIT")
    if not nets:
        raise Failure(f"{path} has no *D_NET")
    for net in nets.values():
        net["total"] *= unit
        net["ground"] *= unit
    progress(f"Read {len(nets):,} nets")
    return nets


# Read the gate and memory trace of the workload
def read_trace(path):
    progress(f"Reading {path}")
    gates = {}
    memories = {}
    runs = []
    total = None
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Failure(f"cannot read the gate trace: {error}")
    with handle:
        for count, line in enumerate(handle, start=1):
            words = line.split()
            where = f"{path} line {count}"
            if not words or words[0].startswith("#"):
                continue
            if total is not None:
                raise Failure(f"{where}: a line after the end line")
            try:
                if words[0] == "gate" and len(words) == 3:
                    gates[int(words[1])] = words[2]
                elif words[0] == "memory" and len(words) == 3:
                    memories[int(words[1])] = words[2]
                elif words[0] == "end" and len(words) == 2:
                    total = int(words[1])
                elif words[0].isdigit() and len(words) >= 3:
                    start, stamp, length = int(words[0]), float(words[1]), int(words[2])
                    opened = set()
                    accesses = set()
                    for word in words[3:]:
                        if word[0] in OPERATIONS:
                            memory = int(word[1:])
                            if memory not in memories:
                                raise Failure(f"{where}: memory {memory}, which the header does not list")
                            accesses.add((memory, word[0]))
                        else:
                            gate = int(word)
                            if gate not in gates:
                                raise Failure(f"{where}: gate {gate}, which the header does not list")
                            opened.add(gate)
                    expected = runs[-1][0] + runs[-1][2] if runs else 0
                    if start != expected or length < 1:
                        raise Failure(f"{where}: run starts at cycle {start}, the last one ended at {expected}")
                    runs.append((start, stamp, length, frozenset(opened), frozenset(accesses)))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{where}: cannot read '{line.strip()[:80]}'")
    if not runs:
        raise Failure(f"{path} lists no cycles")
    covered = runs[-1][0] + runs[-1][2]
    if total is None or total != covered:
        raise Failure(f"{path} has no end line for its {covered:,} cycles; the run was cut short")
    progress(f"Read {total:,} cycles of {len(gates)} gates and {len(memories)} memories in {len(runs):,} runs")
    return gates, memories, runs, total


# Find the BISTs in a trace: the stretches of cycles in which the sequencer's gate is open and memories are
# accessed. Each must give every memory the accesses of one March C-, and there must be as many as the bench ran.
# Returns, for each run of the trace, whether it lies inside a BIST.
def bist_stretches(trace, gate_cells, memory_cells, expected):
    gates, memories, runs, total = trace
    sequencer = [index for index, path in gates.items() if path.endswith("." + SEQUENCER_GATE)]
    if len(sequencer) != 1:
        raise Failure(f"the BIST trace lists {len(sequencer)} gates named {SEQUENCER_GATE}")
    if len(gates) != len(gate_cells) or len(memories) != len(memory_cells):
        raise Failure(f"the BIST trace lists {len(gates)} gates and {len(memories)} memories, the netlist "
                      f"{len(gate_cells)} and {len(memory_cells)}")
    if expected is None or expected < 1:
        raise Failure("give the number of BISTs that the bench ran (--bist-runs, at least 1)")
    stretches = []
    current = None
    for number, (first, _, length, opened, accesses) in enumerate(runs):
        if sequencer[0] not in opened:
            if current is not None:
                current["last"] = first - 1
            current = None
            continue
        if current is None:
            current = {"first": first, "runs": [], "counts": collections.Counter()}
            stretches.append(current)
        current["runs"].append(number)
        for memory, code in accesses:
            current["counts"][(memory, code)] += length
    if current is not None:
        current["last"] = total - 1
    found = [stretch for stretch in stretches if stretch["counts"]]
    if len(found) != expected:
        raise Failure(f"the BIST trace holds {len(found)} stretches of the sequencer with memory accesses, the "
                      f"bench ran {expected} BISTs")
    for stretch in found:
        where = f"the BIST of cycles {stretch['first']:,} to {stretch['last']:,}"
        for memory in sorted(memories):
            reads = stretch["counts"][(memory, "r")]
            writes = stretch["counts"][(memory, "w")]
            other = stretch["counts"][(memory, "b")] + stretch["counts"][(memory, "e")]
            if (reads, writes, other) != (BIST_READS * BIST_WORDS, BIST_WRITES * BIST_WORDS, 0):
                raise Failure(f"{where} gives {memories[memory]} {reads:,} reads, {writes:,} writes and {other:,} "
                              f"other accesses; March C- makes {BIST_READS * BIST_WORDS:,} reads and "
                              f"{BIST_WRITES * BIST_WORDS:,} writes")
    inside = [False] * len(runs)
    for stretch in found:
        for number in stretch["runs"]:
            inside[number] = True
    progress(f"BIST trace: {len(found)} BISTs, each with {BIST_READS * BIST_WORDS:,} reads and "
             f"{BIST_WRITES * BIST_WORDS:,} writes of each of {len(memories)} memories, in "
             + ", ".join(f"cycles {stretch['first']:,} to {stretch['last']:,}" for stretch in found))
    return inside


# Sessions of BIST from the folder of scripts/bist_ir.py: for each, its power table, the memories that the trace
# accesses within the table's window and the share of the window's cycles in which each traced gate is open
def bist_sessions(folder, runs):
    if len(runs) < 2 or runs[-1][0] == runs[0][0]:
        raise Failure("the BIST trace has too few runs to give the clock period")
    period = (runs[-1][1] - runs[0][1]) / (runs[-1][0] - runs[0][0])
    sessions = {}
    for session in ("first", "second"):
        config = os.path.join(folder, f"{session}.toml")
        table = os.path.join(folder, session, "power", "instances.tsv")
        try:
            with open(config, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read the {session} session's configuration: {error}")
        span = [re.search(rf"^{key} = ([0-9.]+)$", text, re.MULTILINE) for key in ("from_ns", "to_ns")]
        if not all(span):
            raise Failure(f"{config} gives no from_ns and to_ns")
        start, end = (float(match.group(1)) for match in span)
        if not os.path.isfile(table):
            raise Failure(f"no power table of the {session} session ({table})")
        cycles = 0
        members = set()
        opened = collections.Counter()
        for first, stamp, length, gates, accesses in runs:
            low = max(0, math.ceil((start - stamp) / period - 1e-9))
            high = min(length - 1, math.floor((end - stamp) / period + 1e-9))
            if high < low:
                continue
            cycles += high - low + 1
            members.update(memory for memory, _ in accesses)
            for gate in gates:
                opened[gate] += high - low + 1
        if cycles < 1 or not members:
            raise Failure(f"the BIST trace has no access from {start:.0f} to {end:.0f} ns, the {session} session's "
                          f"power window")
        sessions[session] = (table, members, {gate: number / cycles for gate, number in opened.items()})
        progress(f"BIST {session} session: power window {start:,.0f} to {end:,.0f} ns, {cycles:,} cycles, "
                 f"{len(members)} memories accessed")
    if sessions["first"][1] & sessions["second"][1]:
        raise Failure("the two BIST sessions' power windows access the same memories")
    return sessions


# Charge of each tile's instances in a cycle from a power table, memories and the pad ring aside
def tile_charges(rows, components, place, grid, where):
    charge = [0.0] * len(grid.names)
    missing = [name for name, (master, _, _, _) in components.items()
               if name not in rows and not is_pad(master) and not ROW_FILL.match(master)]
    extra = [name for name, (master, _) in ((name, rows[name][:2]) for name in rows)
             if name not in components and not is_pad(master) and not ROW_FILL.match(master)]
    if missing or extra:
        raise Failure(f"{where} and the DEF name different instances: {len(missing)} only in the DEF, "
                      f"{len(extra)} only in the table ({power.some(missing + extra)})")
    for name, (master, _, _, _) in components.items():
        if name not in rows or is_pad(master) or power.MACRO.match(master):
            continue
        values = rows[name][2]
        charge[grid.tile_of(*centre(place(name)))] += ((values["internal_w"] + values["switching_w"])
                                                       / (SUPPLY_V * CLOCK_HZ) * 1e12)
    return charge


# Map traced paths to instances of the netlist
def match_paths(traced, names, label, plural):
    found = {}
    for index, path in traced.items():
        parts = path.split(".")
        for start in range(len(parts)):
            suffix = ".".join(parts[start:])
            matches = [name for name in names if name == suffix or name.startswith(suffix + ".")]
            if len(matches) == 1:
                found[index] = matches[0]
                break
        else:
            raise Failure(f"the traced {label} {path} matches no single {label} of the netlist")
    missing = set(names) - set(found.values())
    if missing or len(set(found.values())) != len(found):
        raise Failure(f"the trace and the netlist list different {plural} ({power.some(missing)})")
    return found


# Read the groups of a Liberty file that the estimate needs
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.DOTALL)
BRACE = re.compile(r"[{}]")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


def parse_liberty(text, where):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    top = Group("", [])
    stack = [top]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                if not stack:
                    raise Failure(f"{where}: an unmatched '}}'")
                continue
            if token == ";":
                index += 1
                continue
            name = token
            if tokens[index + 1] == ":":
                value = tokens[index + 2].strip('"')
                stack[-1].attributes[name] = value
                index += 3
                continue
            if tokens[index + 1] != "(":
                raise Failure(f"{where}: cannot read '{' '.join(tokens[index:index + 4])}'")
            end = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex[name] = arguments
    except (IndexError, ValueError):
        raise Failure(f"{where}: the Liberty text ends inside a statement")
    if len(stack) != 1:
        raise Failure(f"{where}: a group without its '}}'")
    return top


def liberty_cells(path, cells):
    progress(f"Reading {path}")
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read the Liberty file: {error}")
    templates = {}
    for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.DOTALL):
        templates[match.group(1)] = parse_liberty(match.group(2), path)
    found = {}
    for cell in cells:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
        if not match:
            raise Failure(f"{path} has no cell {cell}")
        depth = 1
        index = match.end()
        while depth:
            brace = BRACE.search(text, index)
            if brace is None:
                raise Failure(f"{path}: cell {cell} has no end")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found[cell] = parse_liberty(text[match.end():index - 1], f"{path} cell {cell}")
    return found, templates


def table_value(table, templates, where):
    """A power table's value at the index nearest CLOCK_SLEW_NS and at the smallest load."""
    values = [float(value) for row in table.complex.get("values", []) for value in row.split(",") if value.strip()]
    if not values:
        raise Failure(f"{where}: a power table without values")
    if len(values) == 1:
        return values[0]
    template = templates.get(table.arguments[0] if table.arguments else "")
    variables = [template.attributes.get(f"variable_{axis}") if template else None for axis in (1, 2)]
    indexes = []
    for axis in (1, 2):
        text = table.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
        indexes.append([float(value) for value in text[0].split(",")] if text else None)
    if variables[0] not in (None, "input_transition_time") \
            or variables[1] not in (None, "total_output_net_capacitance"):
        raise Failure(f"{where}: a power table over {variables}, not slew and load")
    slews, loads = indexes
    if slews is None:
        raise Failure(f"{where}: a power table without its slew index")
    row = min(range(len(slews)), key=lambda position: abs(slews[position] - CLOCK_SLEW_NS))
    width = len(loads) if loads else 1
    if len(values) != len(slews) * width:
        raise Failure(f"{where}: {len(values)} values for a {len(slews)} x {width} table")
    return values[row * width]


def pin_energy(cells, templates, cell, pin, related=None, required=True):
    """Internal energy in pJ of one rise and one fall of a pin, averaged over its when groups."""
    view = cells.get(cell)
    if view is None:
        raise Failure(f"the timing views have no cell {cell}")
    groups = []
    for pin_group in view.find("pin", pin):
        groups += [group for group in pin_group.find("internal_power")
                   if group.attributes.get("related_pin") == related]
    if not groups:
        if required:
            raise Failure(f"the timing views have no internal power of {cell} pin {pin}"
                          + (f" from {related}" if related else ""))
        return 0.0
    total = 0.0
    for group in groups:
        for kind in ("rise_power", "fall_power"):
            tables = group.find(kind)
            total += table_value(tables[0], templates, f"{cell} {pin} {kind}") if tables else 0.0
    return total / len(groups)


# Access energy of a memory from the internal power of its clock pin
def access_energy(path, master):
    cells, templates = liberty_cells(path, [master])
    energies = {}
    for pin_group in cells[master].find("pin", "A_CLK"):
        for group in pin_group.find("internal_power"):
            when = group.attributes.get("when", "")
            levels = {}
            for term in re.split(r"[&*]", when.replace("(", "").replace(")", "")):
                term = term.strip()
                if term:
                    levels[term.lstrip("!")] = not term.startswith("!")
            if set(levels) != {"A_MEN", "A_WEN", "A_REN"} or not levels["A_MEN"]:
                continue
            code = {(False, False): "e", (True, False): "w", (False, True): "r", (True, True): "b"}[
                (levels["A_WEN"], levels["A_REN"])]
            energies[code] = sum(table_value(table, templates, f"{master} A_CLK")
                                 for kind in ("rise_power", "fall_power") for table in group.find(kind))
    missing = [OPERATIONS[code] for code in OPERATIONS if code not in energies]
    if missing:
        raise Failure(f"{path}: no A_CLK energy of {', '.join(missing)} with A_MEN high")
    return energies


# Split rectangles over the tiles
class Grid:
    def __init__(self, core, columns, rows):
        self.x0, self.y0, self.x1, self.y1 = core
        self.columns = columns
        self.rows = rows
        self.width = (self.x1 - self.x0) / columns
        self.height = (self.y1 - self.y0) / rows
        self.names = [f"x{column}y{row}" for row in range(rows) for column in range(columns)]

    def box(self, tile):
        column, row = tile % self.columns, tile // self.columns
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def tile_of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) // self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y0) // self.height)))
        return row * self.columns + column

    def inside(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def spread(self, x0, y0, x1, y1):
        area = (x1 - x0) * (y1 - y0)
        if area <= 0:
            return []
        shares = []
        first = max(0, int((x0 - self.x0) // self.width))
        last = min(self.columns - 1, int((x1 - self.x0) // self.width))
        bottom_row = max(0, int((y0 - self.y0) // self.height))
        top_row = min(self.rows - 1, int((y1 - self.y0) // self.height))
        for row in range(bottom_row, top_row + 1):
            for column in range(first, last + 1):
                tile = row * self.columns + column
                left, bottom, right, top = self.box(tile)
                overlap = max(0.0, min(x1, right) - max(x0, left)) * max(0.0, min(y1, top) - max(y0, bottom))
                if overlap > 0:
                    shares.append((tile, overlap / area))
        return shares


def outline(master_size, x, y, orient):
    width, height = master_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# Find the clock domains: the root's tree, the link clock's, any other input clock's and each gate's
class ClockDomains:
    def __init__(self, netlist, macros, pins):
        self.netlist = netlist
        self.macros = macros
        self.pins = pins
        self.nets = collections.defaultdict(list)
        self.cells = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.sources = {}
        self.member = {}
        self.drivers = {}
        for name, (cell, connections) in netlist.instances.items():
            views = macros.get(cell, {}).get("pins", {})
            for pin, bits in connections.items():
                if views.get(pin, {}).get("direction") == "OUTPUT":
                    for bit in bits:
                        if bit is not None:
                            self.drivers[bit] = (name, pin)

    def selected(self, name):
        # A clock multiplexer passes the input that its select holds on the workload
        rate, high = self.pins.get(name, {}).get("S", (None, None))
        if rate is None:
            raise Failure(f"the activity has no select of clock multiplexer {name}")
        if rate > 0:
            raise Failure(f"the select of clock multiplexer {name} toggles on the workload")
        return "A1" if high > 0.5 else "A0"

    def walk(self, domain, driver, pin):
        cell, connections = self.netlist.instances[driver]
        for bit in connections.get(pin, []):
            if bit is None:
                continue
            if bit in self.member:
                raise Failure(f"clock net {bit} is reached from both {self.member[bit]} and {domain}")
            self.member[bit] = domain
            self.nets[domain].append((bit, driver))
            for load, load_pin in self.netlist.nets[bit]:
                if (load, load_pin) == (driver, pin):
                    continue
                load_cell = self.netlist.instances[load][0]
                if power.CLOCK_GATE.match(load_cell) and load_pin == "CLK":
                    self.sinks[domain].append((load, load_pin, "gate"))
                    self.sources[load] = domain
                    self.cells[load].append(load)
                    self.walk(load, load, "GCLK")
                elif power.FLOP.match(load_cell) and load_pin in power.FLOP_CLOCK_PINS:
                    self.sinks[domain].append((load, load_pin, "register"))
                elif power.MACRO.match(load_cell) and power.MACRO_CLOCK_PIN.search(load_pin):
                    self.sinks[domain].append((load, load_pin, "memory"))
                elif power.OUTPUT_PAD.match(load_cell) and load_pin == "c2p":
                    self.sinks[domain].append((load, load_pin, "pad"))
                elif power.MUX.match(load_cell) and load_pin == "S":
                    self.sinks[domain].append((load, load_pin, "select"))
                elif power.MUX.match(load_cell) and load_pin in ("A0", "A1"):
                    if load_pin != self.selected(load):
                        self.sinks[domain].append((load, load_pin, "unselected"))
                        continue
                    self.cells[domain].append((load, load_pin, "X"))
                    self.walk(domain, load, "X")
                elif power.passage(load_cell, load_pin):
                    output = power.passage(load_cell, load_pin)
                    self.cells[domain].append((load, load_pin, output))
                    self.walk(domain, load, output)
                else:
                    raise Failure(f"clock net {bit} of {domain} reaches pin {load_pin} of {load} ({load_cell}), "
                                  f"which is neither a clock pin nor a cell that a clock passes")

    def build(self):
        pads = {}
        for name, (cell, connections) in self.netlist.instances.items():
            if cell == "sg13g2_IOPadIn":
                for bit in connections.get("pad", []):
                    pads[bit] = name
        if ROOT_PORT not in pads:
            raise Failure(f"no input pad of {ROOT_PORT} in the netlist")
        self.walk(ROOT, pads[ROOT_PORT], "p2c")
        if LINK_PORT in pads:
            self.walk(LINK, pads[LINK_PORT], "p2c")

        # Walk other input clocks from the clock pins that neither tree reached
        reached = {(name, pin) for sinks in self.sinks.values() for name, pin, _ in sinks}
        held = []
        for name, (cell, connections) in sorted(self.netlist.instances.items()):
            if power.CLOCK_GATE.match(cell):
                clock_pins = ["CLK"]
            elif power.FLOP.match(cell):
                clock_pins = [pin for pin in connections if pin in power.FLOP_CLOCK_PINS]
            else:
                continue
            for pin in clock_pins:
                if (name, pin) in reached:
                    continue
                source = self.trace_back(name, pin)
                if source[0] == "tie":
                    held.append(name)
                elif source[0] == "pad":
                    port = source[2]
                    self.walk(f"port {port}", source[1], "p2c")
                    reached = {(item, item_pin) for sinks in self.sinks.values() for item, item_pin, _ in sinks}
                    if (name, pin) not in reached:
                        raise Failure(f"clock pin {pin} of {name} traces to {port} but its walk does not reach it")
                else:
                    raise Failure(f"clock pin {pin} of {name} ({cell}) does not trace to a gate or the root: "
                                  f"it ends at {source[1]}")
        return held

    def trace_back(self, name, pin):
        trail = set()
        while True:
            cell, connections = self.netlist.instances[name]
            bits = connections.get(pin, [])
            if not bits or bits[0] is None:
                return ("constant", f"a constant on {name}.{pin}")
            driver = self.drivers.get(bits[0])
            if driver is None:
                return ("port", f"net {bits[0]} with no cell driver")
            source, source_pin = driver
            source_cell = self.netlist.instances[source][0]
            if TIE.match(source_cell):
                return ("tie", source)
            if source_cell == "sg13g2_IOPadIn":
                ports = self.netlist.instances[source][1].get("pad", [])
                return ("pad", source, ports[0] if ports else source)
            if source in trail:
                return ("loop", f"a loop through {source}")
            trail.add(source)
            if power.MUX.match(source_cell):
                name, pin = source, self.selected(source)
            elif power.CLOCK_GATE.match(source_cell):
                name, pin = source, "CLK"
            elif power.passage(source_cell, "A") == source_pin:
                name, pin = source, "A"
            else:
                return ("cell", f"{source_pin} of {source} ({source_cell})")


# Give each clock domain's edge its charge in each tile: its nets, its clock pins and its tree cells
def edge_charges(domains, netlist, nets, liberty, templates, tile_of_instance, count):
    charges = {}
    parts = collections.Counter()
    for domain in set(domains.nets) | set(domains.cells):
        charge = [0.0] * count
        for bit, driver in domains.nets[domain]:
            if bit not in nets:
                raise Failure(f"the parasitics have no clock net {bit}")
            # A pad's core-side driver is charged to the tile nearest the pad
            value = nets[bit]["total"] * SUPPLY_V * 1e12
            charge[tile_of_instance(driver)] += value
            parts["nets"] += value
        for name, pin, kind in domains.sinks[domain]:
            if kind in ("memory", "pad"):
                continue
            energy = pin_energy(liberty, templates, netlist.instances[name][0], pin,
                                required=kind in ("gate", "register"))
            charge[tile_of_instance(name)] += energy / SUPPLY_V
            parts["clock pins"] += energy / SUPPLY_V
        for item in domains.cells[domain]:
            name, pin, output = (item, "CLK", "GCLK") if isinstance(item, str) else item
            energy = pin_energy(liberty, templates, netlist.instances[name][0], output, related=pin)
            charge[tile_of_instance(name)] += energy / SUPPLY_V
            parts["tree cells"] += energy / SUPPLY_V
        charges[domain] = charge
    return charges, parts


# Sum the capacitance between the supplies in each tile and the power tool's mean charge outside the memories
def tile_capacitance(context, arguments, dropped):
    grid, components, caps, macros, pins, rows = (context[key] for key in
                                                  ("grid", "components", "caps", "macros", "pins", "rows"))
    count = len(grid.names)
    tiles = {key: [0.0] * count for key in ("q_mean", "c_decap", "c_cells", "c_nets", "c_sram", "c_grid", "c_free",
                                            "free_area")}
    counts = collections.Counter()
    missing_caps = set()
    missing_activity = []
    table_charge = 0.0
    for name, (master, x, y, orient) in components.items():
        if is_pad(master):
            counts["pad ring"] += 1
            continue
        box = context["place"](name)
        charge = 0.0
        if name in rows:
            values = rows[name][2]
            charge = (values["internal_w"] + values["switching_w"]) / (SUPPLY_V * CLOCK_HZ) * 1e12
            table_charge += charge

        # Spread a memory's own decoupling cells over its outline
        if power.MACRO.match(master):
            counts["memories"] += 1
            if master not in caps or caps[master][1] is None:
                missing_caps.add(master)
                continue
            for tile, share in grid.spread(*box):
                tiles["c_sram"][tile] += min(caps[master][:2]) * 1e-3 * share
            continue
        tile = grid.tile_of(*centre(box))
        if not grid.inside(*centre(box)):
            counts["outside the core"] += 1
        tiles["q_mean"][tile] += charge
        if ROW_FILL.match(master):
            counts["row fill"] += 1
            tiles["free_area"][tile] += (box[2] - box[0]) * (box[3] - box[1])
            continue
        if master not in caps:
            missing_caps.add(master)
            continue
        typical, slow, _ = caps[master]

        # Count decap at its lower corner, once
        if DECAP.match(master):
            counts["decap cells"] += 1
            if slow is None:
                missing_caps.add(f"{master} (slow)")
            elif tile not in dropped:
                tiles["c_decap"][tile] += min(typical, slow) * 1e-3
            continue

        # A cell whose every pin holds on the workload decouples as it does with its inputs low
        if not any(view["use"] == "SIGNAL" for view in macros[master]["pins"].values()):
            counts["cells without signal pins"] += 1
            continue
        entry = pins.get(name)
        if not entry:
            missing_activity.append(name)
        elif all(rate == 0 for rate, _ in entry.values()):
            counts["cells that never switch"] += 1
            tiles["c_cells"][tile] += typical * 1e-3
        else:
            counts["switching cells"] += 1
    if missing_caps:
        raise Failure(f"{arguments.caps} has no AC result of {power.some(missing_caps)}")
    if missing_activity:
        raise Failure(f"the activity has no pins of {len(missing_activity)} cells ({power.some(missing_activity)})")
    progress("Instances: " + ", ".join(f"{number:,} {label}" for label, number in counts.items())
             + "; the pad ring draws from its own supplies and is left out")
    if counts["memories"]:
        progress(f"Memories: {sum(tiles['c_sram']):.1f} pF of their own decoupling and bit cells spread over their outlines; "
                 f"the periphery of each macro is taken as 0 pF")

    # Count the ground capacitance of held nets in their driver's tile, weighted by the time they are high
    skipped = 0.0
    for net, figures in context["nets"].items():
        driver = figures["driver"]
        if driver is None or driver[0] not in components or is_pad(components[driver[0]][0]):
            skipped += figures["ground"]
            continue
        entry = pins.get(driver[0], {}).get(driver[1])
        if entry is None:
            raise Failure(f"the activity has no toggles of {driver[0]}.{driver[1]}, the driver of net {net}")
        rate, high = entry
        held = figures["ground"] * 1e12 * high * max(0.0, 1.0 - rate / CLOCK_HZ)
        tiles["c_nets"][context["tile_of_instance"](driver[0])] += held
    progress(f"Held nets: {sum(tiles['c_nets']):.1f} pF of ground capacitance weighted by the time each net is high "
             f"and holds; {skipped * 1e12:.1f} pF on nets driven by pads, ports or no cell left out")

    # Count the VDD grid, cut to the core
    outside = 0.0
    layers = context["layers"]
    for layer, width, start_point, end_point in context["layout"]["wires"]:
        if layer not in layers or layers[layer]["cpersq"] is None or layers[layer]["edge"] is None:
            raise Failure(f"no CPERSQDIST or EDGECAPACITANCE of layer {layer} in the LEF")
        if width is None:
            x0, y0 = start_point
            x1, y1 = end_point
        else:
            half = width / 2
            x0, x1 = min(start_point[0], end_point[0]), max(start_point[0], end_point[0])
            y0, y1 = min(start_point[1], end_point[1]), max(start_point[1], end_point[1])
            if y0 == y1:
                y0, y1 = y0 - half, y1 + half
            else:
                x0, x1 = x0 - half, x1 + half
        capacitance = ((x1 - x0) * (y1 - y0) * layers[layer]["cpersq"]
                       + 2 * ((x1 - x0) + (y1 - y0)) * layers[layer]["edge"])
        shares = grid.spread(x0, y0, x1, y1)
        for tile, share in shares:
            tiles["c_grid"][tile] += capacitance * share
        outside += capacitance * (1.0 - sum(share for _, share in shares))
    progress(f"VDD grid: {sum(tiles['c_grid']):.1f} pF in the core, {outside:.1f} pF outside it left out, "
             f"{context['layout']['vias']:,} vias left out")

    # Fill the free rows with decap, for development only
    if arguments.assume_free_decap:
        master = "sg13g2_decap_8"
        if master not in caps or caps[master][1] is None or master not in macros:
            raise Failure(f"no capacitance at both corners or no LEF view of {master}")
        density = min(caps[master][:2]) * 1e-3 / (macros[master]["size"][0] * macros[master]["size"][1])
        tiles["c_free"] = [area * density for area in tiles["free_area"]]
        progress(f"Assuming decap in every free row site: {sum(tiles['free_area']):,.0f} um2 of row fill at "
                 f"{density * 1e3:.2f} fF/um2 adds {sum(tiles['c_free']):.1f} pF")

    tiles["c_total"] = [sum(tiles[key][tile] for key in ("c_decap", "c_cells", "c_nets", "c_sram", "c_grid", "c_free"))
                        for tile in range(count)]
    empty = [grid.names[tile] for tile in range(count) if tiles["c_total"][tile] <= 0]
    if empty:
        raise Failure(f"tiles without capacitance: {power.some(empty)}")
    return tiles, table_charge


def main():
    kit = kit_files()
    parser = argparse.ArgumentParser(description="Dynamic droop of the core supply by tile: a lumped model of the "
                                                 "grid, the package and the tiles' capacitance, driven by the charge "
                                                 "that the workload draws cycle by cycle, solved in ngspice.")
    parser.add_argument("--table", default="build/signoff/deskew/power/instances.tsv")
    parser.add_argument("--activity", default="build/signoff/deskew/activity/activity.tcl")
    parser.add_argument("--def", dest="def_file", default="build/deskew/final.def")
    parser.add_argument("--netlist", default="build/deskew/final.v")
    parser.add_argument("--spef", default="build/signoff/deskew/parasitics/typ_1p20V_25C.spef")
    parser.add_argument("--trace", required=True, help="open clock gates and memory accesses in each cycle")
    parser.add_argument("--bist-trace", help="open clock gates and memory accesses of the bench's BIST run; required "
                                             "where the netlist has memories")
    parser.add_argument("--bist-runs", type=int, help="number of BISTs that the bench ran in that trace")
    parser.add_argument("--bist-png", help="draw BIST's droop map into this PNG file")
    parser.add_argument("--caps", required=True, help="capacitance of each master (scripts/cell_caps.py)")
    parser.add_argument("--lef", action="append", help="LEF files, the kit's by default; give it once for each")
    parser.add_argument("--liberty", default=kit["stdcell_lib"], help="typical timing view of the standard cells")
    parser.add_argument("--memory-liberty", default=kit["sram_lib"],
                        help="folder of the memories' timing views; the typical view of each macro is read")
    parser.add_argument("--columns", type=int, default=24)
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--budget-mv", type=float, default=BUDGET_MV, help="droop budget of each rail")
    parser.add_argument("--margin-mv", type=float, default=MARGIN_MV,
                        help="design margin under the budget; every tile is judged against the budget less it")
    parser.add_argument("--explain-mv", type=float, default=EXPLAIN_MV,
                        help="explain each window whose worst tile comes this close to the budget")
    parser.add_argument("--bist-ir", metavar="FOLDER",
                        help="output of scripts/bist_ir.py, whose power tables of each BIST session give BIST's data "
                             "charge; without it BIST takes the workload's mean")
    parser.add_argument("--package-nh", type=float, default=1.0, help="loop inductance of each supply pair")
    parser.add_argument("--package-ohm", type=float, default=0.1, help="loop resistance of each supply pair")
    parser.add_argument("--pad-grid-ohm", type=float, default=0.05,
                        help="resistance of a pad's strap and the ring to its tile")
    parser.add_argument("--without-decap", metavar="REGION",
                        help="leave out the decap of a tile (x2y0), of a tile and the tiles within a reach (x2y0+1), "
                        "or of all")
    parser.add_argument("--assume-free-decap", action="store_true",
                        help="development only: fill each tile's free rows with decap and show the result")
    parser.add_argument("--max-windows", type=int, default=MAX_WINDOWS)
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at a time, at most 4")
    parser.add_argument("--work", help="folder for the decks and logs (beside the CSV by default)")
    parser.add_argument("--csv", help="write the tile table to this CSV file")
    parser.add_argument("--png", help="draw the droop map into this PNG file")
    arguments = parser.parse_args()

    sys.stdout.reconfigure(line_buffering=True)
    start = time.monotonic()
    period_ns = 1e9 / CLOCK_HZ
    budget = arguments.budget_mv * 1e-3
    try:
        if arguments.columns < 1 or arguments.rows < 1:
            raise Failure("give at least one column and one row")
        if arguments.budget_mv <= 0:
            raise Failure("the budget must be above 0 mV")
        if not 0 <= arguments.margin_mv < arguments.budget_mv:
            raise Failure("the design margin must lie from 0 up to the budget")
        if arguments.bist_ir and not arguments.bist_trace:
            raise Failure("--bist-ir needs the BIST trace (--bist-trace)")
        if min(arguments.package_nh, arguments.package_ohm, arguments.pad_grid_ohm) <= 0:
            raise Failure("the package and pad figures must be above 0")
        if arguments.max_windows < 1:
            raise Failure("solve at least one window")
        work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(arguments.csv or "x") or ".",
                                                              "droop_decks"))
        os.makedirs(work, exist_ok=True)

        # Read every input before any sum
        rows = power.read_table(arguments.table)
        ports, pins = read_activity(arguments.activity)
        layout = read_def(arguments.def_file)
        lefs = arguments.lef or [kit["tech_lef"], kit["stdcell_lef"], kit["io_lef"]] + kit["sram_lef"]
        progress(f"Reading {len(lefs)} LEF files")
        macros, layers, sites = read_lef(lefs)
        caps = read_caps(arguments.caps)
        netlist = power.Netlist(arguments.netlist)
        netlist.read()
        nets = read_spef(arguments.spef)
        traced_gates, traced_memories, runs, cycles = read_trace(arguments.trace)
        bist_trace = read_trace(arguments.bist_trace) if arguments.bist_trace else None
        components = layout["components"]

        # Check the clock and the length of the trace against the activity
        if ROOT_PORT not in ports:
            raise Failure(f"{arguments.activity} has no {ROOT_PORT}")
        clock_rate = ports[ROOT_PORT][0]
        if abs(clock_rate - 2 * CLOCK_HZ) > 0.01 * 2 * CLOCK_HZ:
            raise Failure(f"{ROOT_PORT} toggles {clock_rate:.4g} times a second in the activity, not 2 x "
                          f"{CLOCK_HZ / 1e6:g} MHz")
        # A net that toggled once sets the slowest rate, so the activity's run lasted at least its inverse
        slowest = min([rate for rate, _ in ports.values() if rate > 0]
                      + [rate for entry in pins.values() for rate, _ in entry.values() if rate > 0])
        implied = clock_rate / 2 / slowest
        if cycles < implied * (1 - 1e-3):
            raise Failure(f"the trace covers {cycles:,} cycles, fewer than the {implied:,.0f} that the activity "
                          f"implies (its slowest net toggles {slowest:.4g} times a second)")
        if cycles < LEAD_CYCLES + TAIL_CYCLES + 1:
            raise Failure(f"the trace has {cycles} cycles, fewer than {LEAD_CYCLES + TAIL_CYCLES + 1}")
        progress(f"The trace covers {cycles:,} cycles; the activity implies at least {implied:,.0f}")

        # Join the power table and the layout by instance name, the pad ring and row fill aside
        aside = collections.Counter()
        only = {"table": [], "DEF": []}
        for name in set(rows) ^ set(components):
            master = rows[name][0] if name in rows else components[name][0]
            if is_pad(master) or ROW_FILL.match(master):
                aside[master] += 1
            else:
                only["table" if name in rows else "DEF"].append(f"{name} ({master})")
        if only["table"] or only["DEF"]:
            raise Failure("the power table and the DEF name different instances: "
                          + ", ".join(f"{len(names)} only in the {where} ({power.some(names)})"
                                      for where, names in only.items() if names))
        for name in set(rows) & set(components):
            if rows[name][0] != components[name][0]:
                raise Failure(f"{name} is a {components[name][0]} in the DEF and a {rows[name][0]} in the power table")
        progress("The power table and the DEF name the same instances; pad ring cells and row fill would be set aside"
                 + (f", and these are: {', '.join(f'{number} {master}' for master, number in sorted(aside.items()))}"
                    if aside else ""))

        # Set out the tiles over the rows
        row_height = {}
        for site, _, _, _, _ in layout["rows"]:
            if site not in sites:
                raise Failure(f"no LEF SITE {site}")
            row_height[site] = sites[site][1]
        core = (min(x for _, x, _, _, _ in layout["rows"]), min(y for _, _, y, _, _ in layout["rows"]),
                max(x + number * step for _, x, _, number, step in layout["rows"]),
                max(y + row_height[site] for site, _, y, _, _ in layout["rows"]))
        grid = Grid(core, arguments.columns, arguments.rows)
        count = len(grid.names)
        progress(f"Core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um in {count} tiles "
                 f"of {grid.width:.2f} x {grid.height:.2f} um")
        dropped = set()
        if arguments.without_decap:
            named_tile, _, named_reach = arguments.without_decap.partition("+")
            if arguments.without_decap == "all":
                dropped = set(range(count))
            elif named_tile in grid.names and (named_reach == "" or named_reach.isdigit()):
                # Take the tile and every tile within the reach, in columns and rows
                named_index = grid.names.index(named_tile)
                named_column, named_row = named_index % grid.columns, named_index // grid.columns
                reach_tiles = int(named_reach or 0)
                dropped = {index for index in range(count)
                           if abs(index % grid.columns - named_column) <= reach_tiles
                           and abs(index // grid.columns - named_row) <= reach_tiles}
            else:
                raise Failure(f"--without-decap {arguments.without_decap}: no such tile (x0y0 to "
                              f"{grid.names[-1]}, a tile and a reach such as x2y0+1, or all)")
            progress(f"Decap left out in {len(dropped)} tiles")

        def place(name):
            master, x, y, orient = components[name]
            if master not in macros:
                raise Failure(f"no LEF view of {master} ({name})")
            return outline(macros[master]["size"], x, y, orient)

        def tile_of_instance(name):
            if name not in components:
                raise Failure(f"{name} of the netlist is not in the DEF")
            return grid.tile_of(*centre(place(name)))

        # Find the clock domains and match the trace to the netlist
        domains = ClockDomains(netlist, macros, pins)
        held_clocks = domains.build()
        gate_cells = sorted(name for name, (cell, _) in netlist.instances.items() if power.CLOCK_GATE.match(cell))
        gate_of = match_paths(traced_gates, gate_cells, "clock gate", "clock gates")
        memory_cells = sorted(name for name, (cell, _) in netlist.instances.items() if power.MACRO.match(cell))
        memory_of = match_paths(traced_memories, memory_cells, "memory", "memories")
        if memory_cells and not bist_trace:
            raise Failure("the netlist has memories, so give the trace of the bench's BIST run (--bist-trace)")
        if bist_trace:
            bist_runs = bist_stretches(bist_trace, gate_cells, memory_cells, arguments.bist_runs)
        unwalked = [gate for gate in gate_cells if gate not in domains.sources]
        if unwalked:
            raise Failure(f"no clock tree reaches the clock gates {power.some(unwalked)}")
        always = [domain for domain in (ROOT, LINK) if domain in domains.nets]
        port_domains = sorted(domain for domain in domains.nets if domain.startswith("port "))
        progress("Clock domains: " + ", ".join([f"the {domain} tree" for domain in always]
                                               + [f"{len(gate_cells)} gated trees"]
                                               + [f"the {domain[5:]} tree at its mean rate" for domain in port_domains])
                 + f"; {len(held_clocks)} registers have a tied clock (spares)")

        # Charge each domain's edge, and take each domain's duty from the trace
        used_cells = set()
        for domain in set(domains.nets) | set(domains.cells):
            used_cells.update(netlist.instances[name][0] for name, _, _ in domains.sinks[domain])
            used_cells.update(netlist.instances[item if isinstance(item, str) else item[0]][0]
                              for item in domains.cells[domain])
        standard_cells = sorted(cell for cell in used_cells if not power.MACRO.match(cell) and not is_pad(cell))
        liberty, templates = liberty_cells(arguments.liberty, standard_cells)
        edge_charge, parts = edge_charges(domains, netlist, nets, liberty, templates, tile_of_instance, count)
        for gate in gate_cells:
            edge_charge.setdefault(gate, [0.0] * count)
        open_cycles = collections.Counter()
        for _, _, length, opened, _ in runs:
            for index in opened:
                open_cycles[gate_of[index]] += length
        duty = {domain: 1.0 for domain in always}
        duty.update({gate: open_cycles[gate] / cycles for gate in gate_cells})
        for domain in port_domains:
            if domain[5:] not in ports:
                raise Failure(f"the activity has no input clock {domain[5:]}")
            duty[domain] = ports[domain[5:]][0] / clock_rate
        mean_clock = sum(duty[domain] * sum(charge) for domain, charge in edge_charge.items())
        progress("Clock edges: " + ", ".join(f"{sum(edge_charge[domain]):.1f} pC on the {domain} tree"
                                             for domain in always)
                 + f", {sum(sum(edge_charge[gate]) for gate in gate_cells):.1f} pC behind the gates with all open; "
                 f"{mean_clock:.1f} pC a cycle at the traced duty ({parts['nets']:.1f} pC of nets, "
                 f"{parts['clock pins']:.1f} of clock pins and {parts['tree cells']:.1f} of tree cells with all open)")

        # Take the energy of each memory access from its timing view
        memory_energy = {}
        memory_shares = {}
        for name in memory_cells:
            master = netlist.instances[name][0]
            if master not in memory_energy:
                paths = glob.glob(os.path.join(arguments.memory_liberty, f"{master}_typ_*.lib"))
                if len(paths) != 1:
                    raise Failure(f"{arguments.memory_liberty} has {len(paths)} typical timing views of {master}")
                memory_energy[master] = access_energy(paths[0], master)
                progress(f"{master}: " + ", ".join(f"{OPERATIONS[code]} {energy:.2f} pJ"
                                                   for code, energy in sorted(memory_energy[master].items())))
            memory_shares[name] = grid.spread(*place(name))
            if pins.get(name, {}).get("A_MEN") is None:
                raise Failure(f"the activity has no A_MEN of {name}")
        if memory_cells:
            accessed = collections.Counter()
            for _, _, length, _, accesses in runs:
                for memory, _ in accesses:
                    accessed[memory_of[memory]] += length
            widest = max(memory_cells, key=lambda name: abs(accessed[name] / cycles - pins[name]["A_MEN"][1]))
            progress(f"Memories: the traced share of access cycles is within "
                     f"{abs(accessed[widest] / cycles - pins[widest]['A_MEN'][1]):.4f} of the activity's A_MEN "
                     f"(widest at {widest}: {accessed[widest] / cycles:.4f} against {pins[widest]['A_MEN'][1]:.4f})")

        # Sum the capacitance of each tile
        context = {"grid": grid, "components": components, "caps": caps, "macros": macros, "pins": pins,
                   "rows": rows, "nets": nets, "layers": layers, "layout": layout, "place": place,
                   "tile_of_instance": tile_of_instance}
        tiles, table_charge = tile_capacitance(context, arguments, dropped)

        # Take the data charge as the power tool's mean less the clock edges at their mean duty
        data = [0.0] * count
        clock_mean = [0.0] * count
        floored = 0
        for tile in range(count):
            clock_mean[tile] = sum(duty[domain] * edge_charge[domain][tile] for domain in edge_charge)
            floored += tiles["q_mean"][tile] < clock_mean[tile]
            data[tile] = max(0.0, tiles["q_mean"][tile] - clock_mean[tile])
        progress(f"Data: {sum(data):.1f} pC a cycle on average; {floored} tiles have less charge in the power table "
                 f"than their clock edges and take none")

        # Draw the data charge with the clocked registers of the tile and its neighbours, in every second cycle,
        # keeping its mean. A tile's logic is driven by registers within about a tile of it, not by its own
        # registers alone: a tile of coefficient registers, clocked only on a coefficient write, holds read
        # multiplexers that switch with the shears' registers beside it in every cycle of a rotation pass.
        near = []
        for tile in range(count):
            column, row = tile % grid.columns, tile // grid.columns
            near.append([other for other in range(count)
                         if abs(other % grid.columns - column) <= 1 and abs(other // grid.columns - row) <= 1])
        near_mean = [sum(clock_mean[other] for other in near[tile]) for tile in range(count)]

        def data_charge(tile, clock, index):
            if index % 2:
                return 0.0
            scale = sum(clock[other] for other in near[tile]) / near_mean[tile] if near_mean[tile] > 0 else 1.0
            return DATA_FACTOR * data[tile] * scale

        # Charge each tile in each distinct kind of cycle
        def charges(opened_domains, accesses):
            clock = [0.0] * count
            for domain in opened_domains:
                for tile, value in enumerate(edge_charge[domain]):
                    clock[tile] += value
            for domain in port_domains:
                for tile, value in enumerate(edge_charge[domain]):
                    clock[tile] += duty[domain] * value
            memory = [0.0] * count
            for name, code in accesses:
                energy = memory_energy[netlist.instances[name][0]][code]
                for tile, share in memory_shares[name]:
                    memory[tile] += energy / SUPPLY_V * share
            return clock, memory

        def kinds_of(trace_runs, trace_gate_of, trace_memory_of):
            kinds = {}
            run_kind = []
            for _, _, _, opened, accesses in trace_runs:
                key = (opened, accesses)
                if key not in kinds:
                    kinds[key] = charges(always + [trace_gate_of[index] for index in opened],
                                         [(trace_memory_of[index], code) for index, code in accesses])
                run_kind.append(key)
            return kinds, run_kind

        kinds, run_kind = kinds_of(runs, gate_of, memory_of)
        starts = [run[0] for run in runs]

        # Check the model's mean charge against the power table's
        kind_total = {key: sum(clock) + sum(memory) for key, (clock, memory) in kinds.items()}
        mean_total = sum(kind_total[key] * run[2] for key, run in zip(run_kind, runs)) / cycles + sum(data)
        ratio = mean_total / table_charge if table_charge > 0 else math.inf
        progress(f"Charge check: clock, memory and data at their traced mean draw {mean_total:.1f} pC a cycle, the "
                 f"power table's instances in the core {table_charge:.1f} pC, a ratio of {ratio:.2f}")
        # The clock part comes from timing views at a fixed slew and the least load, not from the power tool, and
        # the floor adds charge where the clock exceeds a tile's mean, so only a gross mismatch fails.
        if not CHECK_RATIO[0] <= ratio <= CHECK_RATIO[1]:
            raise Failure(f"the model's mean charge is {ratio:.2f} times the power table's, outside "
                          f"{CHECK_RATIO[0]}..{CHECK_RATIO[1]}")

        # Find each tile's worst cycle, the earliest of its largest charge that leaves room for the lead and tail,
        # among the runs that may hold it, and merge worst cycles that lie close into windows. The workload's data
        # comes in even cycles, so its worst cycle is even unless the run holds only an odd one.
        def find_windows(trace_runs, run_kind, kinds, total, charge_of, allowed, label, even):
            earliest = {}
            for (first, _, length, _, _), key, may in zip(trace_runs, run_kind, allowed):
                low = max(first, LEAD_CYCLES)
                if even and low + low % 2 <= first + length - 1:
                    low += low % 2
                if may and key not in earliest and low <= min(first + length - 1, total - TAIL_CYCLES - 1):
                    earliest[key] = low
            if not earliest:
                raise Failure(f"no {label} cycle leaves room for {LEAD_CYCLES} cycles before it and "
                              f"{TAIL_CYCLES} after it")
            worst = [(-1.0, 0)] * count
            for key, low in sorted(earliest.items(), key=lambda item: item[1]):
                clock, memory = kinds[key]
                for tile in range(count):
                    value = clock[tile] + memory[tile] + charge_of(tile, clock, low)
                    if value > worst[tile][0] + 1e-9:
                        worst[tile] = (value, low)
            windows = []
            for cycle in sorted({cycle for _, cycle in worst}):
                if windows and cycle - windows[-1]["last"] < MERGE_CYCLES:
                    windows[-1]["last"] = cycle
                else:
                    windows.append({"first": cycle, "last": cycle})
            for window in windows:
                window["charge"] = max(worst[tile][0] for tile in range(count)
                                       if window["first"] <= worst[tile][1] <= window["last"])
            found = len(windows)
            if found > arguments.max_windows:
                windows = sorted(sorted(windows, key=lambda window: -window["charge"])[:arguments.max_windows],
                                 key=lambda window: window["first"])
                progress(f"{found} windows hold the tiles' worst {label} cycles; the {arguments.max_windows} with "
                         f"the largest tile charges are solved, the rest are not")
            else:
                progress(f"{found} windows hold the tiles' worst {label} cycles")
            return worst, windows, found

        worst, windows, total_windows = find_windows(runs, run_kind, kinds, cycles, data_charge,
                                                     [True] * len(runs), "workload", True)

        # BIST: the same model over the cycles in which the sequencer runs. Each session's data charge comes from
        # sign-off's power table over a window of that session, less the clock edges at the duty that the trace
        # gives in the same window. Cycles outside the sessions take the lower of the two in each tile.
        bist_session_data = {}
        bist_run_session = []

        def bist_data(tile, clock, index):
            if not bist_session_data:
                return data[tile]
            return bist_session_data[bist_run_session[bisect.bisect_right(bist_starts, index) - 1]][tile]

        if bist_trace:
            bist_gates, bist_memories, b_runs, bist_cycles = bist_trace
            bist_gate_of = match_paths(bist_gates, gate_cells, "clock gate", "clock gates")
            bist_kinds, bist_run_kind = kinds_of(b_runs, bist_gate_of,
                                                 match_paths(bist_memories, memory_cells, "memory", "memories"))
            bist_starts = [run[0] for run in b_runs]
            if arguments.bist_ir:
                sessions = bist_sessions(arguments.bist_ir, b_runs)
                for session, (table, members, open_share) in sessions.items():
                    session_rows = power.read_table(table)
                    charge = tile_charges(session_rows, components, place, grid, table)
                    bist_session_data[session] = []
                    for tile in range(count):
                        clock = sum(edge_charge[domain][tile] for domain in always)
                        clock += sum(duty[domain] * edge_charge[domain][tile] for domain in port_domains)
                        clock += sum(share * edge_charge[bist_gate_of[gate]][tile]
                                     for gate, share in open_share.items())
                        bist_session_data[session].append(max(0.0, charge[tile] - clock))
                    progress(f"BIST data charge, {session} session: {sum(bist_session_data[session]):.1f} pC a cycle "
                             f"from {table} less the clock edges at the session's traced duty, against "
                             f"{sum(data):.1f} pC at the workload's mean")
                bist_session_data["between"] = [min(values) for values in zip(*bist_session_data.values())]
                for _, _, _, _, accesses in b_runs:
                    owners = {session for session, (_, members, _) in sessions.items()
                              if any(memory in members for memory, _ in accesses)}
                    if len(owners) > 1:
                        raise Failure("a cycle of the BIST trace accesses memories of both sessions")
                    bist_run_session.append(owners.pop() if owners else "between")
            else:
                progress(f"BIST data charge: the workload's mean, {sum(data):.1f} pC a cycle (no --bist-ir)")
            bist_worst, bist_windows, bist_total_windows = find_windows(
                b_runs, bist_run_kind, bist_kinds, bist_cycles, bist_data, bist_runs, "BIST", False)

        # Build the lumped model
        model = lumped_model(grid, tiles["c_total"], layout, macros, layers, arguments)
        bare = dict(model, tiles=[dict(tile, c_pf=tile["c_pf"] - tiles["c_decap"][index] - tiles["c_free"][index])
                                  for index, tile in enumerate(model["tiles"])])
        resonance = (droop_model.resonance_mhz(model), droop_model.resonance_mhz(bare))
        progress(f"Grid between tiles: {model['r_along_ohm'] * 1e3:.1f} mohm along the rows and "
                 f"{model['r_across_ohm'] * 1e3:.1f} mohm across them, both rails; supply pairs "
                 + ", ".join(f"{pad['pads']} at {pad['tile']}" for pad in model["pads"]))

        # Drive each window with the real cycles of its trace
        def window_decks(prefix, windows, total, trace_kinds, trace_run_kind, trace_starts, charge_of):
            decks = []
            for number, window in enumerate(windows):
                begin = window["first"] - LEAD_CYCLES
                end = min(total, window["last"] + TAIL_CYCLES + 1)
                lists = {name: [] for name in grid.names}
                for index in range(begin, end):
                    clock, memory = trace_kinds[trace_run_kind[bisect.bisect_right(trace_starts, index) - 1]]
                    for tile, name in enumerate(grid.names):
                        lists[name].append((clock[tile], memory[tile], charge_of(tile, clock, index)))
                decks.append((f"{prefix}{number}", {"focus": (LEAD_CYCLES, window["last"] - begin), "cycles": lists}))
            return decks

        decks = window_decks("window", windows, cycles, kinds, run_kind, starts, data_charge)
        if bist_trace:
            decks += window_decks("bist", bist_windows, bist_cycles, bist_kinds, bist_run_kind, bist_starts,
                                  bist_data)

        # Solve the windows
        jobs = max(1, min(arguments.jobs, 4))
        progress(f"Solving {len(decks)} windows of the workload and BIST in ngspice, {jobs} at a time, decks in {work}")
        droop = [None] * count
        droop_window = [None] * count
        bist = [None if bist_trace else 0.0] * count
        bist_window = [None] * count
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [(tag, pool.submit(droop_model.solve_window, model, window, period_ns, work, tag))
                       for tag, window in decks]
            solved = {"window": (droop, droop_window, windows, "cycles"),
                      "bist": (bist, bist_window, bist_windows if bist_trace else [], "BIST cycles")}
            for tag, future in futures:
                result = future.result()
                prefix = "bist" if tag.startswith("bist") else "window"
                values, chosen, listed, label = solved[prefix]
                number = int(tag[len(prefix):])
                for tile, name in enumerate(grid.names):
                    if values[tile] is None or result[name] / 2 > values[tile]:
                        values[tile] = result[name] / 2
                        chosen[tile] = listed[number]
                progress(f"  {tag}: {label} {listed[number]['first']:,} to {listed[number]['last']:,}, "
                         f"worst {max(result.values()) / 2 * 1e3:.1f} mV a rail")

            # Explain each window that comes close to the budget: the package's share of its worst tile's droop,
            # from the same window with the core's charge spread evenly over the tiles, and what changes in it
            close = (budget - arguments.explain_mv * 1e-3) * 2
            flagged = []
            for (tag, window), (_, future) in zip(decks, futures):
                result = future.result()
                worst_name = max(result, key=result.get)
                if result[worst_name] >= close:
                    flagged.append((tag, window, worst_name, result[worst_name] / 2))
            spread = [(entry, pool.submit(droop_model.solve_window, model, droop_model.spread_window(entry[1]),
                                          period_ns, work, f"{entry[0]}_spread")) for entry in flagged]
            explained = []
            for (tag, window, worst_name, value), future in spread:
                prefix = "bist" if tag.startswith("bist") else "window"
                listed = (bist_windows if prefix == "bist" else windows)[int(tag[len(prefix):])]
                trace = bist_trace if prefix == "bist" else (traced_gates, traced_memories, runs, cycles)
                package = future.result()[worst_name] / 2
                explained.append({"trace": "BIST" if prefix == "bist" else "workload", "first": listed["first"],
                                  "last": listed["last"], "tile": worst_name, "droop": value, "package": package,
                                  "events": window_events(trace, listed["first"] - EVENT_LEAD, listed["last"] + 1)})
        results = []
        for tile, name in enumerate(grid.names):
            results.append({"tile": name, "box": grid.box(tile), "q_worst": worst[tile][0], "cycle": worst[tile][1],
                            "droop": droop[tile], "margin": budget - droop[tile], "bist": bist[tile],
                            "window": droop_window[tile], "bist_window": bist_window[tile],
                            **{key: tiles[key][tile] for key in ("q_mean", "c_decap", "c_cells", "c_nets", "c_sram",
                                                                 "c_grid", "c_free", "c_total")}})
    except (Failure, power.Failure, CapsFailure, droop_model.ModelError) as error:
        print(f"FAIL droop estimate: {error}")
        return 1

    report(results, arguments, budget, resonance, total_windows, len(windows), bool(bist_trace))
    print(f"Windows whose worst tile comes within {arguments.explain_mv:.1f} mV a rail of the {arguments.budget_mv:.1f} "
          f"mV budget: {len(explained) or 'none'}")
    for entry in explained:
        changes = entry["events"]
        listed = "; ".join(changes[:EVENT_LINES]) + (f"; and {len(changes) - EVENT_LINES} more changes"
                                                     if len(changes) > EVENT_LINES else "")
        print(f"  {entry['trace']} cycles {entry['first']:,} to {entry['last']:,}: {entry['tile']} "
              f"{entry['droop'] * 1e3:.1f} mV a rail, {entry['package'] * 1e3:.1f} mV of it the package's response "
              f"to the whole core and {(entry['droop'] - entry['package']) * 1e3:.1f} mV local. "
              f"From cycle {entry['first'] - EVENT_LEAD:,}: {listed or 'no gate or memory changes'}")
    worst_tile = max(results, key=lambda result: result["droop"])
    bist_tile = max(results, key=lambda result: result["bist"])
    limit = budget - arguments.margin_mv * 1e-3
    outlines = [outline(macros[master]["size"], x, y, orient)
                for master, x, y, orient in components.values() if power.MACRO.match(master)]
    if arguments.png:
        droop_png.draw(arguments.png, grid, results, budget, outlines, limit)
        progress(f"Wrote {arguments.png}")
    if arguments.bist_png and bist_trace:
        droop_png.draw(arguments.bist_png, grid, [dict(result, droop=result["bist"]) for result in results], budget,
                       outlines, limit)
        progress(f"Wrote {arguments.bist_png}")
    progress(f"Estimate took {time.monotonic() - start:.0f} s")
    figures = f"worst tile {worst_tile['tile']} {worst_tile['droop'] * 1e3:.1f} mV"
    if bist_trace:
        figures += f", BIST worst tile {bist_tile['tile']} {bist_tile['bist'] * 1e3:.1f} mV"
    within = {level: worst_tile["droop"] <= level and bist_tile["bist"] <= level for level in (budget, limit)}
    print(f"Budget: {figures} against {arguments.budget_mv:.1f} mV per rail, {'met' if within[budget] else 'missed'}")
    print(f"Design margin: {figures} against {limit * 1e3:.1f} mV per rail ({arguments.budget_mv:.1f} mV less "
          f"{arguments.margin_mv:.1f} mV), {'met' if within[limit] else 'missed'}")
    verdict = "PASS" if within[budget] and within[limit] else "FAIL"
    print(f"DROOP {verdict} {figures} of {limit * 1e3:.1f} mV per rail")
    return 0 if verdict == "PASS" else 1


# Changes of the clock gates and memory accesses between the runs of a trace from cycle first to last
def window_events(trace, first, last):
    gates, memories, runs, _ = trace
    starts = [run[0] for run in runs]
    short = lambda path: path.split(".u_core.", 1)[-1]
    events = []
    number = max(0, bisect.bisect_right(starts, first) - 1)
    previous = None
    while number < len(runs) and runs[number][0] <= last:
        begin, _, _, opened, accesses = runs[number]
        if previous is not None and begin >= first:
            was_open, was_accessed = previous
            now = {memory for memory, _ in accesses}
            before = {memory for memory, _ in was_accessed}
            changes = [f"{short(gates[gate])} opens" for gate in sorted(opened - was_open)]
            changes += [f"{short(gates[gate])} closes" for gate in sorted(was_open - opened)]
            changes += [f"{short(memories[memory])} starts accesses" for memory in sorted(now - before)]
            changes += [f"{short(memories[memory])} stops" for memory in sorted(before - now)]
            if changes:
                events.append(f"cycle {begin:,} " + ", ".join(changes))
        previous = (opened, accesses)
        number += 1
    return events


# Pair the core supply pads and join each pair to the tile nearest its midpoint on the core's edge
def lumped_model(grid, c_total, layout, macros, layers, arguments):
    pads = {"VDD": [], "VSS": []}
    for name, (master, x, y, orient) in layout["components"].items():
        if master in SUPPLY_PAD and SUPPLY_PAD[master][1].match(name):
            if master not in macros:
                raise Failure(f"no LEF view of {master}")
            pads[SUPPLY_PAD[master][0]].append((name, centre(outline(macros[master]["size"], x, y, orient))))
    if not pads["VDD"] or len(pads["VDD"]) != len(pads["VSS"]):
        raise Failure(f"{len(pads['VDD'])} core VDD pads and {len(pads['VSS'])} core VSS pads in the DEF")

    # Pair the pads by the least total distance. The nearest VSS pad of each VDD pad alone can serve two VDD pads
    # where pairs stand near a corner, as u_pad_vss3 does for u_pad_vdd2 and u_pad_vdd3.
    if len(pads["VDD"]) > 8:
        raise Failure(f"{len(pads['VDD'])} core supply pairs, more than the pairing search takes")
    vdd = sorted(pads["VDD"])
    best = min(itertools.permutations(sorted(pads["VSS"])),
               key=lambda order: sum(math.dist(supply[1], ground[1]) for supply, ground in zip(vdd, order)))
    pairs = []
    for (name, (x, y)), (partner, (px, py)) in zip(vdd, best):
        middle = ((x + px) / 2, (y + py) / 2)
        edge = (min(max(middle[0], grid.x0), grid.x1), min(max(middle[1], grid.y0), grid.y1))
        pairs.append({"tile": grid.names[grid.tile_of(*edge)], "l_nh": arguments.package_nh,
                      "r_ohm": arguments.package_ohm, "r_grid_ohm": arguments.pad_grid_ohm,
                      "pads": f"{name} {partner}"})

    def sheet(straps):
        entries = []
        for layer, width, pitch in straps:
            if layer not in layers or layers[layer].get("rpersq") is None:
                raise Failure(f"no RESISTANCE RPERSQ of {layer} in the LEF")
            entries.append((layers[layer]["rpersq"], width, pitch))
        return droop_model.sheet_resistance(entries)

    # Current across the rows flows in y through TopMetal1, along the rows in x through TopMetal2 and the rails
    across = 2 * sheet(STRAPS_ACROSS) * grid.height / grid.width
    along = 2 * sheet(STRAPS_ALONG) * grid.width / grid.height
    tiles = [{"name": name, "column": tile % grid.columns, "row": tile // grid.columns, "c_pf": c_total[tile]}
             for tile, name in enumerate(grid.names)]
    return {"columns": grid.columns, "rows": grid.rows, "supply_v": SUPPLY_V, "r_across_ohm": across,
            "r_along_ohm": along, "tiles": tiles, "pads": pairs}


def report(results, arguments, budget, resonance, total_windows, solved_windows, with_bist):
    picocoulombs = lambda value: f"{value:.2f}"
    rows = []
    for result in results:
        x0, y0, x1, y1 = result["box"]
        rows.append([result["tile"], f"{x0:.0f}-{x1:.0f}", f"{y0:.0f}-{y1:.0f}", picocoulombs(result["q_mean"]),
                     picocoulombs(result["q_worst"]), f"{result['cycle']:,}", picocoulombs(result["c_decap"]),
                     picocoulombs(result["c_cells"]), picocoulombs(result["c_nets"]), picocoulombs(result["c_sram"]),
                     picocoulombs(result["c_grid"]), picocoulombs(result["c_free"]), picocoulombs(result["c_total"]),
                     picocoulombs(result["c_total"] * 2 * budget), f"{result['droop'] * 1e3:.1f}",
                     f"{result['margin'] * 1e3:+.1f}", f"{result['bist'] * 1e3:.1f}"])
    totals = {key: sum(result[key] for result in results) for key in
              ("q_mean", "c_decap", "c_cells", "c_nets", "c_sram", "c_grid", "c_free", "c_total")}
    rows.append(["total", "", "", picocoulombs(totals["q_mean"]), "", "", picocoulombs(totals["c_decap"]),
                 picocoulombs(totals["c_cells"]), picocoulombs(totals["c_nets"]), picocoulombs(totals["c_sram"]),
                 picocoulombs(totals["c_grid"]), picocoulombs(totals["c_free"]), picocoulombs(totals["c_total"]),
                 picocoulombs(totals["c_total"] * 2 * budget), "", "", ""])
    labels = []
    if arguments.without_decap:
        labels.append(f"decap of {arguments.without_decap} left out")
    if arguments.assume_free_decap:
        labels.append("free rows assumed filled with decap")
    power.rst_table("Dynamic droop by tile" + (f", {', '.join(labels)}" if labels else ""),
                    ["Tile", "x um", "y um", "Q mean pC", "Q worst pC", "Worst cycle", "C decap pF", "C cells pF",
                     "C nets pF", "C SRAM pF", "C grid pF", "C free pF", "C total pF", "C x 36 mV pC",
                     "Droop mV", "Margin mV", "BIST mV"], rows)
    print("Droop is per rail, half of VDD - VSS, below the tile's static level at the mean current of its worst "
          "cycles; Q worst and C x 36 mV are the charge balance of the tile alone, for information")
    print(f"Die and package resonance: {resonance[0]:.0f} MHz, {resonance[1]:.0f} MHz without decap; "
          f"{solved_windows} of {total_windows} windows solved")
    ranked = sorted(results, key=lambda result: -result["droop"])
    print("Worst tiles: " + ", ".join(f"{result['tile']} {result['droop'] * 1e3:.1f} mV (cycles "
                                      f"{result['window']['first']:,} to {result['window']['last']:,})"
                                      for result in ranked[:10]))
    if with_bist:
        ranked = sorted(results, key=lambda result: -result["bist"])
        print("BIST, judged against the same budget, from the bench's BIST trace: worst tiles " + ", ".join(f"{result['tile']} {result['bist'] * 1e3:.1f} mV (BIST cycles "
                                                 f"{result['bist_window']['first']:,} to "
                                                 f"{result['bist_window']['last']:,})" for result in ranked[:10]))
    else:
        print("BIST: the netlist has no memories and no BIST trace was given")
    if arguments.csv:
        fields = ["tile", "x0_um", "y0_um", "x1_um", "y1_um", "q_mean_pc", "q_worst_pc", "worst_cycle", "c_decap_pf",
                  "c_cells_pf", "c_nets_pf", "c_sram_pf", "c_grid_pf", "c_free_pf", "c_total_pf", "c_budget_pc",
                  "droop_rail_mv", "budget_mv", "margin_mv", "droop_first_cycle", "droop_last_cycle",
                  "bist_droop_rail_mv", "bist_first_cycle", "bist_last_cycle"]
        with open(arguments.csv, "w", newline="", encoding="utf-8") as handle:
            handle.write(f"# Generated by scripts/droop_estimate.py from {arguments.table}, {arguments.trace} and "
                         f"{arguments.bist_trace or 'no BIST trace'}\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(fields)
            for result in results:
                writer.writerow([result["tile"], *(f"{value:.3f}" for value in result["box"]),
                                 f"{result['q_mean']:.4f}", f"{result['q_worst']:.4f}", result["cycle"],
                                 *(f"{result[key]:.3f}" for key in ("c_decap", "c_cells", "c_nets", "c_sram",
                                                                    "c_grid", "c_free", "c_total")),
                                 f"{result['c_total'] * 2 * budget:.4f}", f"{result['droop'] * 1e3:.3f}",
                                 f"{budget * 1e3:.3f}", f"{result['margin'] * 1e3:.3f}",
                                 result["window"]["first"], result["window"]["last"], f"{result['bist'] * 1e3:.3f}",
                                 *((result["bist_window"]["first"], result["bist_window"]["last"])
                                   if result["bist_window"] else ("", ""))])
        progress(f"Wrote {arguments.csv}")


if __name__ == "__main__":
    sys.exit(main())
