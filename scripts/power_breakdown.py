#!/usr/bin/env python3
# Power by kind and by unit

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = COLUMNS[2:]
# A row's total has been seen to stray from the sum of its parts by 1e-7 of itself, from the table's rounding
ROW_TOLERANCE = 1e-4
REPORT_TOLERANCE = 0.005

KINDS = [
    "flip-flops",
    "clock tree buffers and inverters",
    "clock gates",
    "output pads",
    "input, supply and bond pads",
    "other logic",
    "SRAM macros",
    "fill, tap and antenna",
]
FILL = re.compile(r"^sg13g2_(fill_|decap_|antennanp$|Filler|Corner$)")
MACRO = re.compile(r"^RM_IHPSG13_")
OUTPUT_PAD = re.compile(r"^sg13g2_IOPad(Out|TriOut|InOut)\d+mA$")
OTHER_PAD = re.compile(r"^(sg13g2_IOPad(In|Vdd|Vss|IOVdd|IOVss|Analog)$|bondpad_)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])[a-z]*_\d+$")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|link_clock_|capture_clock_|forward_clock_)")
LOGIC = re.compile(r"^sg13g2_")
MUX = re.compile(r"^sg13g2_mux2_")
# Pad ring cells without pins, which the netlist writer leaves out
PAD_RING_PHYSICAL = re.compile(r"^(bondpad_|sg13g2_(Filler|Corner))")

# Pins that a clock passes through, and the pin that it leaves by
THROUGH = [
    (re.compile(r"^sg13g2_(buf_|dlygate)"), {"A"}, "X"),
    (re.compile(r"^sg13g2_inv_"), {"A"}, "Y"),
    (CLOCK_GATE, {"CLK"}, "GCLK"),
    (MUX, {"A0", "A1"}, "X"),
]
FLOP_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
MACRO_CLOCK_PIN = re.compile(r"CLK")

PAD_RING = "pad ring"
TOP_LEVEL = "top level"
UNSPLIT = "clock tree (not split)"
OUTSIDE_CORE = [PAD_RING, TOP_LEVEL, UNSPLIT]

# Report figures against the kinds that they correspond to
REPORT_FIGURES = [
    ("power_mw", KINDS),
    ("sequential_power_mw", ["flip-flops"]),
    ("clock_power_mw", ["clock tree buffers and inverters", "clock gates"]),
    ("combinational_power_mw", ["other logic", "fill, tap and antenna"]),
    ("macro_power_mw", ["SRAM macros"]),
    ("pad_power_mw", ["output pads", "input, supply and bond pads"]),
]


class Failure(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def some(items, count=5):
    items = sorted(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def kind_of(name, cell):
    if FILL.match(cell):
        return "fill, tap and antenna"
    if MACRO.match(cell):
        return "SRAM macros"
    if OUTPUT_PAD.match(cell):
        return "output pads"
    if OTHER_PAD.match(cell):
        return "input, supply and bond pads"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops"
    if TREE_NAME.match(name):
        return "clock tree buffers and inverters"
    if LOGIC.match(cell):
        return "other logic"
    return None


def unit_of(name, kind, collars):
    parts = name.split(".")
    if len(parts) == 1:
        if kind in ("output pads", "input, supply and bond pads") or re.match(r"^(IO_|u_pad_)", name):
            return PAD_RING
        return TOP_LEVEL
    if parts[0] != "u_core":
        return parts[0]
    if len(parts) == 2:
        return "u_core"
    unit = parts[1]
    if collars and unit == "u_bist_ctrl" and len(parts) > 3:
        return f"{unit}.{parts[2]}"
    # Generate blocks at this level hold one cell each, so their copies are summed
    if unit.startswith("gen_"):
        unit = re.sub(r"\[\d+\]$", "", unit)
    return unit


# Read the power table
def read_table(path):
    progress(f"Reading {path}")
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Failure(f"cannot read the power table: {error}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)} in the header")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            name = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not name or not cell:
                raise Failure(f"{path} line {number}: no instance or cell name")
            if name in rows:
                raise Failure(f"{path} line {number}: instance {name} is listed twice")
            values = {}
            for column in POWER_COLUMNS:
                text = fields[index[column]]
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    raise Failure(f"{path} line {number}: {column} of {name} is '{text}', not a number")
                values[column] = value
            parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
            if abs(values["total_w"] - parts) > ROW_TOLERANCE * abs(parts) + 1e-15:
                raise Failure(f"{path} line {number}: total_w of {name} is {values['total_w']:.6g} W, "
                              f"its parts add up to {parts:.6g} W")
            kind = kind_of(name, cell)
            if kind is None:
                raise Failure(f"{path} line {number}: cell {cell} of {name} is of no known kind")
            rows[name] = (cell, kind, values)
    if not rows:
        raise Failure(f"{path} has no rows")
    progress(f"Read {len(rows):,} instances")
    return rows


# Read a flat structural netlist
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = ""
        self.widths = {}
        self.instances = {}
        self.nets = collections.defaultdict(list)
        self.modules = 0

    def where(self, position):
        return f"{self.path} line {self.text.count(chr(10), 0, position) + 1}"

    def statements(self):
        statement = []
        for match in TOKEN.finditer(self.text):
            group = match.lastgroup
            if group == "space":
                continue
            if group == "bad":
                raise Failure(f"{self.where(match.start())}: unexpected character '{match.group()}'")
            text = match.group()
            if group == "escaped":
                text = text[1:]
            if group == "name" and text == "endmodule" and not statement:
                yield [("name", text, match.start())]
                continue
            statement.append((group, text, match.start()))
            if text == ";" and group == "mark":
                yield statement
                statement = []
        if statement:
            raise Failure(f"{self.where(statement[0][2])}: statement without an end")

    def read(self):
        progress(f"Reading {self.path}")
        try:
            with open(self.path, encoding="utf-8") as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read the netlist: {error}")
        for statement in self.statements():
            kind, word, position = statement[0]
            if kind == "name" and word == "module":
                self.modules += 1
                if self.modules > 1:
                    raise Failure(f"{self.where(position)}: a second module; the netlist must be flat")
            elif kind == "name" and word == "endmodule":
                continue
            elif kind == "name" and word in DECLARATIONS:
                try:
                    self.declare(statement)
                except (IndexError, ValueError):
                    raise Failure(f"{self.where(position)}: cannot read a declaration")
            elif kind == "name" and word == "assign":
                raise Failure(f"{self.where(position)}: assign statements are not read; the netlist must hold cells only")
            elif kind in ("name", "escaped"):
                self.instance(statement)
            else:
                raise Failure(f"{self.where(position)}: cannot read a statement that begins with '{word}'")
        if self.modules != 1:
            raise Failure(f"{self.path} holds no module")
        if not self.instances:
            raise Failure(f"{self.path} holds no cell instances")
        self.text = ""
        progress(f"Read {len(self.instances):,} instances on {len(self.nets):,} nets")

    def declare(self, statement):
        tokens = statement[1:-1]
        width = None
        if tokens and tokens[0][1] == "[":
            if len(tokens) < 5 or tokens[2][1] != ":" or tokens[4][1] != "]":
                raise Failure(f"{self.where(statement[0][2])}: cannot read the range of a declaration")
            width = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        names = tokens[0::2]
        commas = tokens[1::2]
        if not names or any(kind not in ("name", "escaped") for kind, _, _ in names) \
                or any(text != "," for _, text, _ in commas):
            raise Failure(f"{self.where(statement[0][2])}: cannot read a declaration")
        for _, name, _ in names:
            if width:
                self.widths[name] = width

    def bits(self, name, high, low, position):
        step = 1 if low >= high else -1
        if name in self.widths:
            top, bottom = self.widths[name]
            inside = range(min(top, bottom), max(top, bottom) + 1)
            if high not in inside or low not in inside:
                raise Failure(f"{self.where(position)}: {name}[{high}:{low}] is outside its declaration")
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, tokens, start):
        kind, text, position = tokens[start]
        if kind == "number":
            return [None], start + 1
        if kind in ("name", "escaped"):
            after = start + 1
            if after < len(tokens) and tokens[after][1] == "[":
                if tokens[after + 2][1] == "]":
                    bit = int(tokens[after + 1][1])
                    return self.bits(text, bit, bit, position), after + 3
                if tokens[after + 2][1] == ":" and tokens[after + 4][1] == "]":
                    return self.bits(text, int(tokens[after + 1][1]), int(tokens[after + 3][1]), position), after + 5
                raise Failure(f"{self.where(position)}: cannot read the select of {text}")
            if text in self.widths:
                high, low = self.widths[text]
                return self.bits(text, high, low, position), after
            return [text], after
        if text == "{":
            result = []
            index = start + 1
            while True:
                part, index = self.expression(tokens, index)
                result += part
                if tokens[index][1] == "}":
                    return result, index + 1
                if tokens[index][1] != ",":
                    break
                index += 1
        raise Failure(f"{self.where(position)}: cannot read the connection '{text}'")

    def instance(self, statement):
        cell = statement[0][1]
        position = statement[0][2]
        if len(statement) < 5 or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(" \
                or statement[-2][1] != ")":
            raise Failure(f"{self.where(position)}: cannot read the instance of {cell}")
        name = statement[1][1]
        if name in self.instances:
            raise Failure(f"{self.where(position)}: instance {name} is declared twice")
        try:
            pins = self.connections(name, statement[3:-2], position)
        except (IndexError, ValueError):
            raise Failure(f"{self.where(position)}: cannot read the pins of instance {name}")
        for pin, bits in pins.items():
            for bit in bits:
                if bit is not None:
                    self.nets[bit].append((name, pin))
        self.instances[name] = (cell, pins)

    def connections(self, name, tokens, position):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index][1] != "." or index + 2 >= len(tokens) or tokens[index + 2][1] != "(":
                raise Failure(f"{self.where(tokens[index][2])}: instance {name} has a connection that is not by pin name")
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index][1] == ")":
                bits = []
            else:
                bits, index = self.expression(tokens, index)
            if index >= len(tokens) or tokens[index][1] != ")":
                raise Failure(f"{self.where(position)}: cannot read pin {pin} of instance {name}")
            index += 1
            if index < len(tokens):
                if tokens[index][1] != ",":
                    raise Failure(f"{self.where(position)}: cannot read the pins of instance {name}")
                index += 1
            if pin in pins:
                raise Failure(f"{self.where(position)}: pin {pin} of instance {name} is connected twice")
            pins[pin] = bits
        return pins


def passage(cell, pin):
    for pattern, inputs, output in THROUGH:
        if pattern.match(cell):
            return output if pin in inputs else None
    return None


def output_pin(cell):
    for pattern, _, output in THROUGH:
        if pattern.match(cell):
            return output
    return None


# Split the clock tree over the units of its sinks
class ClockSplit:
    def __init__(self, netlist, rows, collars):
        self.netlist = netlist
        self.rows = rows
        self.collars = collars
        self.sinks = {}
        self.passed = set()
        self.reached = collections.defaultdict(set)

    def unit(self, name):
        cell, kind, _ = self.rows[name]
        return unit_of(name, kind, self.collars)

    def walk(self, name, trail):
        if name in self.sinks:
            return self.sinks[name]
        if name in trail:
            raise Failure(f"the clock path loops through {name}")
        cell, pins = self.netlist.instances[name]
        output = output_pin(cell)
        if output is None:
            raise Failure(f"clock tree cell {name} is a {cell}, which the tree walk cannot pass through")
        counts = collections.Counter()
        for bit in pins.get(output, []):
            if bit is None:
                continue
            for load, pin in self.netlist.nets[bit]:
                if load == name and pin == output:
                    continue
                load_cell = self.netlist.instances[load][0]
                if FLOP.match(load_cell) and pin in FLOP_CLOCK_PINS:
                    self.reached["flop"].add(load)
                    counts[self.unit(load)] += 1
                elif MACRO.match(load_cell) and MACRO_CLOCK_PIN.search(pin):
                    self.reached["macro clock pin"].add((load, pin))
                    counts[self.unit(load)] += 1
                elif OUTPUT_PAD.match(load_cell) and pin == "c2p":
                    self.reached["output pad"].add(load)
                    counts[PAD_RING] += 1
                # The link transmitter selects its two data halves with the clock itself
                elif MUX.match(load_cell) and pin == "S":
                    self.reached["mux select"].add(load)
                    counts[self.unit(load)] += 1
                elif passage(load_cell, pin):
                    self.passed.add(load)
                    counts.update(self.walk(load, trail | {name}))
                else:
                    raise Failure(f"clock net {bit} from {name} reaches pin {pin} of {load} ({load_cell}), "
                                  f"which is neither a clock pin nor a cell that the walk passes through")
        self.sinks[name] = counts
        return counts

    def driver(self, name):
        cell, pins = self.netlist.instances[name]
        for pin, bits in pins.items():
            if not passage(cell, pin):
                continue
            for bit in bits:
                for source, source_pin in self.netlist.nets.get(bit, []):
                    source_cell = self.netlist.instances[source][0]
                    if source_pin == output_pin(source_cell) and source != name:
                        return source
        return None

    def split(self, tree_cells):
        clock = collections.Counter()
        for name in sorted(tree_cells):
            if name not in self.netlist.instances:
                raise Failure(f"clock tree cell {name} of the power table is not in the netlist")
            counts = self.walk(name, frozenset())
            # A dummy load of the tree drives nothing, so it is split like the cell that drives it
            if not counts:
                source = self.driver(name)
                if source is not None:
                    counts = self.walk(source, frozenset())
            if not counts:
                raise Failure(f"clock tree cell {name} reaches no register or macro clock pin")
            power = self.rows[name][2]["total_w"]
            total = sum(counts.values())
            for unit, count in counts.items():
                clock[unit] += power * count / total
        return clock


def check_netlist(netlist, rows):
    physical = {name for name in set(rows) - set(netlist.instances) if PAD_RING_PHYSICAL.match(rows[name][0])}
    if physical:
        progress(f"{len(physical)} bond pads, pad fillers and corners of the table are not in the netlist, as expected")
    only_table = set(rows) - set(netlist.instances) - physical
    only_netlist = set(netlist.instances) - set(rows)
    if only_table or only_netlist:
        raise Failure(f"the netlist and the power table name different instances: "
                      f"{len(only_table)} only in the table ({some(only_table)}), "
                      f"{len(only_netlist)} only in the netlist ({some(only_netlist)})")
    for name, (cell, _, _) in rows.items():
        if name not in physical and netlist.instances[name][0] != cell:
            raise Failure(f"instance {name} is a {cell} in the power table and a {netlist.instances[name][0]} in the netlist")


# Sum by kind and by unit
def by_kind(rows):
    sums = {kind: {"instances": 0, **{column: 0.0 for column in POWER_COLUMNS}} for kind in KINDS}
    for cell, kind, values in rows.values():
        sums[kind]["instances"] += 1
        for column in POWER_COLUMNS:
            sums[kind][column] += values[column]
    return sums


def by_unit(rows, clock, collars):
    units = collections.defaultdict(lambda: {"flops": 0, "flop_w": 0.0, "other_w": 0.0, "sram_w": 0.0, "clock_w": 0.0})
    for name, (cell, kind, values) in rows.items():
        power = values["total_w"]
        if kind in ("clock tree buffers and inverters", "clock gates"):
            if clock is None:
                units[UNSPLIT]["clock_w"] += power
            continue
        unit = units[unit_of(name, kind, collars)]
        if kind == "flip-flops":
            unit["flops"] += 1
            unit["flop_w"] += power
        elif kind == "SRAM macros":
            unit["sram_w"] += power
        else:
            unit["other_w"] += power
    for name, power in (clock or {}).items():
        units[name]["clock_w"] += power
    for unit in units.values():
        unit["total_w"] = unit["flop_w"] + unit["other_w"] + unit["sram_w"] + unit["clock_w"]
    return dict(units)


def unit_order(units):
    inside = sorted((name for name in units if name not in OUTSIDE_CORE), key=lambda name: -units[name]["total_w"])
    return inside + [name for name in OUTSIDE_CORE if name in units]


# Print reStructuredText tables
NUMBER = re.compile(r"^([+-]?[\d,]+(\.\d+)?%?|absent|)$")


def rst_table(caption, headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    border = "   " + "  ".join("=" * width for width in widths)
    numeric = [all(NUMBER.match(row[column]) for row in cells[1:]) for column in range(len(headers))]

    def line(row):
        text = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)]
        return "   " + "  ".join(text).rstrip()

    lines = [f".. table:: {caption}", "", border, line(headers), border]
    lines += [line(row) for row in cells[1:]]
    lines += [border, ""]
    print("\n".join(lines))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def signed(value):
    return f"{value:+.3f}" if round(value, 3) else "0.000"


def print_kinds(kinds, label):
    total = {column: sum(kind[column] for kind in kinds.values()) for column in POWER_COLUMNS}
    instances = sum(kind["instances"] for kind in kinds.values())
    rows = []
    for name in KINDS:
        kind = kinds[name]
        share = 100 * kind["total_w"] / total["total_w"] if total["total_w"] else 0.0
        rows.append([name, f"{kind['instances']:,}", mw(kind["internal_w"]), mw(kind["switching_w"]),
                     mw(kind["leakage_w"]), mw(kind["total_w"]), f"{share:.1f}%"])
    rows.append(["total", f"{instances:,}", mw(total["internal_w"]), mw(total["switching_w"]),
                 mw(total["leakage_w"]), mw(total["total_w"]), "100.0%"])
    rst_table(f"Power by kind{label}", ["Kind", "Instances", "Internal mW", "Switching mW", "Leakage mW",
                                        "Total mW", "Share"], rows)
    return total["total_w"]


def print_units(units, label):
    rows = []
    for name in unit_order(units):
        unit = units[name]
        per_flop = f"{unit['flop_w'] * 1e6 / unit['flops']:.2f}" if unit["flops"] else ""
        rows.append([name, f"{unit['flops']:,}", mw(unit["flop_w"]), per_flop, mw(unit["other_w"]),
                     mw(unit["sram_w"]), mw(unit["clock_w"]), mw(unit["total_w"])])
    total = {key: sum(unit[key] for unit in units.values()) for key in ("flops", "flop_w", "other_w", "sram_w",
                                                                        "clock_w", "total_w")}
    rows.append(["total", f"{total['flops']:,}", mw(total["flop_w"]), f"{total['flop_w'] * 1e6 / total['flops']:.2f}"
                 if total["flops"] else "", mw(total["other_w"]), mw(total["sram_w"]), mw(total["clock_w"]),
                 mw(total["total_w"])])
    rst_table(f"Power by unit{label}", ["Unit", "Flops", "Flop mW", "uW per flop", "Other mW", "SRAM mW",
                                        "Clock tree mW", "Total mW"], rows)
    return total["total_w"]


# Compare with the sign-off report
def read_report(path):
    progress(f"Reading {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the report: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    values = {}
    for figure, _ in REPORT_FIGURES:
        value = figures.get(figure)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path} has no figure {figure}")
        values[figure] = value
    return values


def print_report(report, kinds, label):
    rows = []
    for figure, names in REPORT_FIGURES:
        watts = sum(kinds[name]["total_w"] for name in names)
        rows.append([figure, f"{report[figure]:.3f}", "all kinds" if names == KINDS else ", ".join(names),
                     mw(watts), signed(watts * 1e3 - report[figure])])
    rst_table(f"Sign-off report and power table{label}", ["Report figure", "Report mW", "Table kinds", "Table mW",
                                                          "Difference mW"], rows)


# Write and compare the CSV
CSV_FIELDS = ["table", "name", "instances", "flops", "internal_mw", "switching_mw", "leakage_mw", "flop_mw",
              "other_mw", "sram_mw", "clock_mw", "total_mw"]


def write_csv(path, kinds, units, source):
    with open(path, "w", newline="", encoding="utf-8") as handle:
        handle.write(f"# Generated by scripts/power_breakdown.py from {source}\n")
        writer = csv.DictWriter(handle, CSV_FIELDS, lineterminator="\n")
        writer.writeheader()
        for name in KINDS:
            kind = kinds[name]
            writer.writerow({"table": "kind", "name": name, "instances": kind["instances"],
                             **{column.replace("_w", "_mw"): f"{kind[column] * 1e3:.6f}" for column in POWER_COLUMNS}})
        for name in unit_order(units):
            unit = units[name]
            writer.writerow({"table": "unit", "name": name, "flops": unit["flops"],
                             **{key.replace("_w", "_mw"): f"{unit[key] * 1e3:.6f}"
                                for key in ("flop_w", "other_w", "sram_w", "clock_w", "total_w")}})
    progress(f"Wrote {path}")


def read_before(path):
    progress(f"Reading {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read the earlier table: {error}")
    reader = csv.DictReader(lines)
    missing = [field for field in ("table", "name", "total_mw") if field not in (reader.fieldnames or [])]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)}")
    before = {"kind": {}, "unit": {}}
    for number, row in enumerate(reader, start=2):
        if row["table"] not in before or not row["name"]:
            raise Failure(f"{path} row {number}: cannot read table '{row['table']}' name '{row['name']}'")
        try:
            value = float(row["total_mw"])
        except (TypeError, ValueError):
            value = math.nan
        if not math.isfinite(value):
            raise Failure(f"{path} row {number}: total_mw of {row['name']} is '{row['total_mw']}', not a number")
        before[row["table"]][row["name"]] = value
    if not before["kind"] or not before["unit"]:
        raise Failure(f"{path} has no rows by kind or no rows by unit")
    return before


def print_change(caption, before, after, order):
    names = order + sorted(name for name in before if name not in after)
    rows = []
    for name in names:
        old = before.get(name)
        new = after.get(name)
        rows.append([name, "absent" if old is None else f"{old:.3f}", "absent" if new is None else f"{new:.3f}",
                     signed((new or 0.0) - (old or 0.0))])
    old_total = sum(before.values())
    new_total = sum(after.values())
    rows.append(["total", f"{old_total:.3f}", f"{new_total:.3f}", signed(new_total - old_total)])
    rst_table(caption, ["Name", "Before mW", "After mW", "Difference mW"], rows)


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power table by kind of cell and by unit.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run, or the run folder that holds it")
    parser.add_argument("--report", help="report.json of the same run, to compare its power figures")
    parser.add_argument("--netlist", help="routed netlist (final.v), to split the clock tree over the units")
    parser.add_argument("--collars", action="store_true", help="show the BIST collars of u_bist_ctrl as units")
    parser.add_argument("--run", help="name of the run, for captions and the CSV (R7)")
    parser.add_argument("--csv", help="write the sums to this CSV file")
    parser.add_argument("--before", help="CSV written earlier with --csv, to compare with")
    arguments = parser.parse_args()

    table = arguments.table
    if os.path.isdir(table):
        table = os.path.join(table, "power", "instances.tsv")
    label = f", run {arguments.run}" if arguments.run else ""

    try:
        rows = read_table(table)
        report = read_report(arguments.report) if arguments.report else None
        before = read_before(arguments.before) if arguments.before else None
        if before and (UNSPLIT in before["unit"]) != (arguments.netlist is None):
            raise Failure("one table splits the clock tree over the units and the other does not; "
                          "run both with --netlist or both without")

        clock = None
        if arguments.netlist:
            netlist = Netlist(arguments.netlist)
            netlist.read()
            check_netlist(netlist, rows)
            tree_cells = [name for name, (_, kind, _) in rows.items()
                          if kind in ("clock tree buffers and inverters", "clock gates")]
            splitter = ClockSplit(netlist, rows, arguments.collars)
            clock = splitter.split(tree_cells)
            others = sorted(name for name in splitter.passed if rows[name][1] not in
                            ("clock tree buffers and inverters", "clock gates"))
            flops = sum(1 for _, kind, _ in rows.values() if kind == "flip-flops")
            sinks = ", ".join(f"{len(found):,} {sink}{'' if len(found) == 1 else 's'}"
                              for sink, found in sorted(splitter.reached.items()))
            progress(f"Split {len(tree_cells):,} clock tree cells over {len(clock)} units by their sinks: {sinks} "
                     f"({len(splitter.reached['flop']):,} of {flops:,} flops)")
            progress(f"The clock also passes through {len(others)} other cells ({some(others, 8)}), "
                     f"which stay in their units")

        kinds = by_kind(rows)
        units = by_unit(rows, clock, arguments.collars)
        direct = sum(values["total_w"] for _, _, values in rows.values())
        for sums in (kinds, units):
            summed = sum(entry["total_w"] for entry in sums.values())
            if abs(summed - direct) > 1e-9 * abs(direct) + 1e-15:
                raise Failure(f"the sums lost power: {summed * 1e3:.6f} mW against {direct * 1e3:.6f} mW in the table")

        table_total = print_kinds(kinds, label)
        print_units(units, label)

        if report:
            print_report(report, kinds, label)
            difference = table_total * 1e3 - report["power_mw"]
            if abs(difference) > REPORT_TOLERANCE * abs(report["power_mw"]):
                raise Failure(f"the table sums to {table_total * 1e3:.3f} mW and the report gives power_mw "
                              f"{report['power_mw']:.3f} mW, {difference:+.3f} mW apart (at most "
                              f"{REPORT_TOLERANCE * 100:.1f}%)")
            progress(f"The table total is within {REPORT_TOLERANCE * 100:.1f}% of the report's power_mw "
                     f"({round(difference, 4) + 0.0:+.4f} mW)")

        if before:
            after_units = {name: unit["total_w"] * 1e3 for name, unit in units.items()}
            print_change(f"Change by kind{label}", before["kind"],
                         {name: kinds[name]["total_w"] * 1e3 for name in KINDS}, KINDS)
            print_change(f"Change by unit{label}", before["unit"], after_units, unit_order(units))

        if arguments.csv:
            source = f"run {arguments.run} ({table})" if arguments.run else table
            write_csv(arguments.csv, kinds, units, source)
    except Failure as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
