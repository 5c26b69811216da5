#!/usr/bin/env python3
# Hand-off view check

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

# Largest difference in slack or output arrival between the timing model and the routed chip
# The model reduces a removal check through the 30-buffer reset tree of spi_cs_n to one table, which
# came 21 ps from the chip at the slow corner; every other port came within 6 ps.
TOLERANCE_NS = 0.025
# Largest difference in slack between a mode's own constraints and their hand-off copy
SDC_TOLERANCE_NS = 0.001
GRID_UM = 0.001
KIT_REF = "ihp-sg13g2/libs.ref"
KIT_LEF = [
    "sg13g2_stdcell/lef/sg13g2_tech.lef",
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
]
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_USE = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}
VIEWS = ["inventory", "gds", "lef", "netlist", "spef", "liberty", "sdc"]

misses = []


def miss(view, text):
    misses.append(view)
    print(f"FAIL {view}: {text}", flush=True)


def passed(view, text):
    print(f"ok   {view}: {text}", flush=True)


def note(text):
    print(f"     {text}", flush=True)


def give_up(text):
    print(f"FAIL input: {text}")
    print("Hand-off check failed: cannot run")
    sys.exit(1)


def some(items, count=5):
    items = list(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# Read the sign-off configuration, the flow's settings and the pad list
def read_setup(root):
    try:
        with open(os.path.join(root, "signoff/deskew.toml"), "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        give_up(f"cannot read signoff/deskew.toml: {error}")
    top = json.loads(read_text(os.path.join(root, "design.json")))["top"]
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(pdk_root, KIT_REF)

    def expand(path):
        return path.replace("$PDK_ROOT", pdk_root).replace("$FLOW_HOME", flow_home)

    macros = [macro["name"] for macro in config.get("macro", [])]
    corners = {}
    for corner in config.get("corner", []):
        name = corner["name"]
        kind = name.split("_")[0]
        libraries = [expand(path) for path in corner.get("lib", []) + corner.get("extra_lib", [])]
        for macro in macros:
            found = sorted(
                entry for entry in os.listdir(os.path.join(kit, "sg13g2_sram/lib"))
                if entry.startswith(f"{macro}_{kind}_") and entry.endswith(".lib")
            )
            if len(found) != 1:
                give_up(f"{len(found)} Liberty views of {macro} at the {kind} corner")
            libraries.append(os.path.join(kit, "sg13g2_sram/lib", found[0]))
        corners[name] = {"kind": kind, "libraries": libraries}
    modes = {mode["name"]: [os.path.normpath(os.path.join(root, path)) for path in mode["sdc"]] for mode in config.get("mode", [])}
    if not corners or not modes:
        give_up("signoff/deskew.toml names no corner or no mode")

    settings = read_text(os.path.join(root, "flow/settings.tcl"))
    match = re.search(r"^set flow_corner_capacitance \{([^}]*)\}", settings, re.M)
    bond_master = re.search(r"^set pads_bond_master (\S+)", settings, re.M)
    bond_lef = re.search(r"^set pads_bond_lef (\S+)", settings, re.M)
    if not match or not bond_master or not bond_lef:
        give_up("flow/settings.tcl gives no flow_corner_capacitance, pads_bond_master or pads_bond_lef")
    words = match.group(1).split()
    scales = {kind: float(value) for kind, value in zip(words[::2], words[1::2])}

    pads = []
    lines = read_text(os.path.join(root, "flow/pads.csv")).splitlines()
    if not lines or lines[0].strip() != "edge,instance,cell":
        give_up("flow/pads.csv has no header line edge,instance,cell")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 3 or fields[0] not in ("north", "south", "east", "west") or not fields[1].startswith("u_pad_"):
            give_up(f"flow/pads.csv line {number} is not understood: {line}")
        pads.append((fields[1], fields[2]))

    lefs = [os.path.join(kit, lef) for lef in KIT_LEF]
    lefs += [os.path.join(kit, "sg13g2_sram/lef", f"{macro}.lef") for macro in macros]
    lefs.append(os.path.join(flow_home, bond_lef.group(1)))
    bond_size = re.search(rf"MACRO {re.escape(bond_master.group(1))}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", read_text(lefs[-1]), re.S)
    if not bond_size:
        give_up(f"{lefs[-1]} gives no size of {bond_master.group(1)}")
    return {
        "top": top, "corners": corners, "modes": modes, "scales": scales, "pads": pads, "lefs": lefs,
        "bond_master": bond_master.group(1), "bond_size": (float(bond_size.group(1)), float(bond_size.group(2))),
    }


# Name each pad's signal by its cell or its instance
def pad_signal(instance, cell):
    if cell in SUPPLY_CELLS:
        return SUPPLY_CELLS[cell]
    name = instance[len("u_pad_"):]
    bit = re.fullmatch(r"(.*)_([0-9]+)", name)
    return f"{bit.group(1)}[{bit.group(2)}]" if bit else name


# List the ports of a netlist's top module, with bus bits expanded
def netlist_ports(path, top):
    text = read_text(path)
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([^;]+);",
                                                text[start.end():end], re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"[0-9]+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# Read the LEF abstract, and fail on a statement that it does not know
def read_lef(path):
    macro = {"pins": {}, "obs": [], "size": None, "name": None, "sections": set()}
    pin = None
    port = None
    layer = None
    where = "top"
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if where == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                where = "units"
                continue
            if key == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                macro["sections"].add("MACRO")
                where = "macro"
                continue
            if key == "END" and words[1:] == ["LIBRARY"]:
                continue
        elif where == "units":
            if key == "DATABASE":
                continue
            if line == "END UNITS":
                where = "top"
                continue
        elif where == "macro":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY" and all(map(is_number, words[1::2])):
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "ports": []}
                macro["pins"][words[1]] = pin
                macro["sections"].add("PIN")
                where = "pin"
                continue
            if line == "OBS":
                macro["sections"].add("OBS")
                where = "obs"
                continue
            if key == "END" and words[1:] == [macro["name"]]:
                where = "top"
                continue
        elif where == "pin":
            if key == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if key == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if key in ("SHAPE",) or key.startswith("ANTENNA"):
                continue
            if line == "PORT":
                port = []
                pin["ports"].append(port)
                where = "port"
                continue
            if key == "END" and len(words) == 2 and words[1] in macro["pins"]:
                where = "macro"
                continue
        elif where in ("port", "obs"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 5 and all(map(is_number, words[1:])):
                rect = tuple(float(value) for value in words[1:])
                (port if where == "port" else macro["obs"]).append((layer, rect))
                continue
            if line == "END":
                where = "pin" if where == "port" else "macro"
                continue
        return None, f"line {number} is not understood: {raw.strip()}"
    if where != "top":
        return None, f"the file ends inside {where}"
    return macro, None


# Read the die and the bond pads from the routed DEF
def read_def(path, bond_master):
    die = None
    bond_pads = {}
    units = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?[0-9]+", line)]
                die = tuple(numbers[:4])
            elif f" {bond_master} " in line and line.lstrip().startswith("- "):
                match = re.match(rf"\s*- (\S+) {re.escape(bond_master)} \+ \w+ \( (-?[0-9]+) (-?[0-9]+) \) (\w+)", line)
                if not match:
                    return None, None, f"bond pad line not understood: {line.strip()}"
                bond_pads[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
            elif line.startswith("PINS"):
                break
    if units is None or die is None:
        return None, None, "no UNITS or DIEAREA"
    die = tuple(value / units for value in die)
    bond_pads = {name: (x / units, y / units, orient) for name, (x, y, orient) in bond_pads.items()}
    return die, bond_pads, None


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def same_rect(first, second):
    return all(abs(a - b) <= GRID_UM for a, b in zip(first, second))


def inside(rect, box):
    return (rect[0] >= box[0] - GRID_UM and rect[1] >= box[1] - GRID_UM
            and rect[2] <= box[2] + GRID_UM and rect[3] <= box[3] + GRID_UM)


def overlap(first, second):
    return (first[0] < second[2] - GRID_UM and second[0] < first[2] - GRID_UM
            and first[1] < second[3] - GRID_UM and second[1] < first[3] - GRID_UM)


# List the supply pins of every cell in the LEF views
def lef_supply_pins(paths):
    masters = {}
    names = set()
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = masters.setdefault(words[1], {})
            elif len(words) >= 2 and words[0] == "PIN" and master is not None:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                master[pin] = words[1].rstrip(";")
                names.add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return {"masters": masters, "names": names}


# Follow every supply pin of every instance to VDD, VSS, IOVDD or IOVSS
def check_supplies(path, top, masters):
    text = read_text(path)
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        return 0, 0, [f"no module {top}"]
    pins = 0
    instances = 0
    wrong = []
    for master, name, body in re.findall(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", text[start.end():], re.M | re.S):
        instances += 1
        if master not in masters:
            wrong.append(f"{name.strip()} is a {master}, which no LEF view holds")
            continue
        connections = {pin.lstrip("\\").strip(): net.strip()
                       for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)", body)}
        for pin, use in masters[master].items():
            pins += 1
            expected = {"IOVDD": "IOVDD", "IOVSS": "IOVSS", "VSS": "VSS"}.get(
                pin.upper().rstrip("!"), "VDD" if use == "POWER" else "VSS")
            if connections.get(pin) != expected:
                wrong.append(f"{name.strip()}/{pin} on {connections.get(pin, 'no net')}")
    return instances, pins, wrong


# Timer sessions

RECORDS = {"path", "annotation", "clocks", "slack", "unread", "unmatched", "unlinked", "instances", "unresolved", "end"}


class Timer:
    def __init__(self, work):
        self.command = shlex.split(os.environ.get("STA", ""))
        self.work = work

    def run(self, name, script):
        path = os.path.join(self.work, f"{name}.tcl")
        log = os.path.join(self.work, f"{name}.log")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(script)
            handle.write('\nputs "HANDOFF end"\n')
        start = time.time()
        try:
            result = subprocess.run(self.command + [path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=1800)
            output = result.stdout
            code = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output = ""
            code = f"no exit ({error})"
        with open(log, "w", encoding="utf-8") as handle:
            handle.write(output)
        print(f"     timer: {name} ended in {time.time() - start:.0f} s", flush=True)
        lines = output.splitlines()
        records = [line.split()[1:] for line in lines if line.startswith("HANDOFF ")]
        errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
        warnings = [line for line in lines if line.startswith("[WARNING")]
        finished = code == 0 and ["end"] in records
        strange = [" ".join(record) for record in records if not record or record[0] not in RECORDS]
        errors += [f"timer line not understood: HANDOFF {line}" for line in strange]
        return {"records": records, "errors": errors, "warnings": warnings, "finished": finished,
                "code": code, "log": log, "seconds": time.time() - start}


def session_failed(view, what, session):
    if session["finished"] and not session["errors"]:
        return False
    reason = some(session["errors"], 2) if session["errors"] else f"exit {session['code']} before the end"
    miss(view, f"{what}: {reason} (see {session['log']})")
    return True


TCL_MEASURE = r"""
# Give the worst setup and hold path through each port: slack, and arrival at an output
proc measure {ports} {
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach kind {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $kind -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        puts "HANDOFF path $name $kind none"
        continue
      }
      set path [lindex $paths 0]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set clock [get_property $path startpoint_clock]
      set clock [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
      puts "HANDOFF path $name $kind [get_property $path slack] $arrival $clock"
    }
  }
}

# Report the drivers without parasitics, and how many of them are outputs on no net
# A spare cell's output is left open, so it drives nothing and has no wire to annotate.
proc report_annotation {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::teeStringEnd]
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> open] ||
      ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    puts "HANDOFF annotation unread"
    return
  }
  set unconnected 0
  set listed 0
  set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found [0-9]+ partially} $text] 1]
  foreach name [split $section "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr unconnected
    }
  }
  if {$listed != $open} {
    puts "HANDOFF annotation unread"
    return
  }
  puts "HANDOFF annotation $open $partial $unconnected"
}

# Report the worst and total negative slack of setup and hold
proc report_slack {} {
  puts "HANDOFF clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  foreach kind {max min} {
    puts "HANDOFF slack $kind [expr {[sta::worst_slack_cmd $kind] * 1e9}] [expr {[sta::total_negative_slack_cmd $kind] * 1e9}]"
  }
}

# Read constraints, and report each line that names something missing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} error]
  set text [utl::teeStringEnd]
  if {$failed} {
    puts "HANDOFF unread [string map {"\n" " "} $error]"
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {not found|no match|unknown} $line]} {
      puts "HANDOFF unmatched [string range $line 0 150]"
    }
  }
}
"""


def chip_header(setup, libraries, build):
    lines = [TCL_MEASURE]
    lines += [f"read_lef {{{lef}}}" for lef in setup["lefs"]]
    lines += [f"read_liberty {{{library}}}" for library in libraries]
    lines.append(f"read_def {{{os.path.join(build, 'final.def')}}}")
    return "\n".join(lines) + "\n"


# Lift each exception that names inner pins only by -through onto its clocks, since the model has no inner pins
def model_constraints(text):
    commands = []
    current = ""
    for line in text.splitlines():
        current += line.rstrip("\\").rstrip() + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            commands.append(current.strip())
            current = ""
    kept = []
    lifted = []
    dropped = []
    for command in commands:
        if not command or command.startswith("#") or command.startswith("current_design"):
            continue
        if "get_pins" not in command and "get_cells" not in command and "get_nets" not in command:
            kept.append(command)
            continue
        bare = command
        while True:
            start = bare.find("-through [")
            if start < 0:
                break
            depth = 0
            for index in range(start + len("-through "), len(bare)):
                depth += {"[": 1, "]": -1}.get(bare[index], 0)
                if depth == 0:
                    break
            bare = bare[:start] + bare[index + 1:]
        if re.match(r"set_(multicycle_path|false_path|max_delay|min_delay)\b", bare) and not re.search(
                r"get_(pins|cells|nets)", bare):
            kept.append(" ".join(bare.split()))
            lifted.append(" ".join(bare.split()))
        else:
            dropped.append(command)
    return "\n".join(kept) + "\n", lifted, dropped


def model_wrapper(top, ports):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    names = sorted(buses)
    lines = [f"module {top}_board ({', '.join(names)});"]
    for name in names:
        entry = buses[name]
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} u_chip ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def parse_paths(session, view, what):
    paths = {}
    for record in session["records"]:
        if record[0] != "path":
            continue
        if len(record) == 4 and record[3] == "none":
            paths[(record[1], record[2])] = None
            continue
        try:
            paths[(record[1], record[2])] = (float(record[3]), float(record[4]), record[5])
        except (IndexError, ValueError):
            miss(view, f"{what}: timer line not understood: HANDOFF {' '.join(record)}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the routed chip")
    parser.add_argument("--handoff", default=os.environ.get("HANDOFF", "build/handoff"))
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/deskew"))
    parser.add_argument("--work", default=None, help="folder for the timer's scripts and logs")
    parser.add_argument("--only", default=",".join(VIEWS), help="views to check, from " + ",".join(VIEWS))
    parser.add_argument("--corners", default="", help="sign-off corners to check, default all")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at a time")
    args = parser.parse_args()

    root = os.path.relpath(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    only = [view.strip() for view in args.only.split(",") if view.strip()]
    if any(view not in VIEWS for view in only):
        give_up(f"--only takes {', '.join(VIEWS)}")
    work = args.work or os.path.join(os.path.dirname(os.path.normpath(args.handoff)), "checks", "handoff")
    os.makedirs(work, exist_ok=True)
    setup = read_setup(root)
    top = setup["top"]
    corners = setup["corners"]
    if args.corners:
        wanted = args.corners.split(",")
        if any(corner not in corners for corner in wanted):
            give_up(f"--corners takes {', '.join(corners)}")
        corners = {name: corners[name] for name in wanted}
    timer = Timer(work)
    if {"netlist", "liberty", "sdc", "spef"} & set(only) and not timer.command:
        give_up("STA is not set")
    print(f"Hand-off views: {args.handoff}")
    print(f"Routed chip: {args.build}")
    print(f"Corners: {', '.join(corners)}; modes: {', '.join(setup['modes'])}")

    # Check that every view is there
    views = {
        "gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v", "power netlist": f"{top}_power.v",
    }
    for corner in corners:
        views[f"liberty {corner}"] = f"{top}_{corner}.lib"
        views[f"spef {corner}"] = f"{top}_{corner}.spef"
    for mode in setup["modes"]:
        views[f"sdc {mode}"] = f"{top}_{mode}.sdc"
    paths = {view: os.path.join(args.handoff, name) for view, name in views.items()}
    missing = [name for view, name in views.items() if not os.path.isfile(paths[view]) or os.path.getsize(paths[view]) == 0]
    for name in ("final.def", "final.gds"):
        if not os.path.isfile(os.path.join(args.build, name)):
            missing.append(os.path.join(args.build, name))
    if missing:
        miss("inventory", f"{len(missing)} views or inputs missing or empty: {some(missing)}")
        print(f"Hand-off check failed: {len(missing)} views or inputs missing")
        sys.exit(1)
    passed("inventory", f"{len(views)} views in {args.handoff}")

    die, bond_pads, error = read_def(os.path.join(args.build, "final.def"), setup["bond_master"])
    if error:
        give_up(f"{args.build}/final.def: {error}")
    ports = netlist_ports(paths["netlist"], top)
    if not ports:
        miss("netlist", f"{views['netlist']} has no module {top} with ports")
        ports = {}
    slow = next(name for name, entry in setup["corners"].items() if entry["kind"] == "slow")
    jobs = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))

    # Start the timer sessions
    if "netlist" in only:
        for view in ("netlist", "power netlist"):
            script = "\n".join([TCL_MEASURE] + [f"read_lef {{{lef}}}" for lef in setup["lefs"]]
                               + [f"read_liberty {{{library}}}" for library in setup["corners"][slow]["libraries"]])
            script += f"""
read_verilog {{{paths[view]}}}
if {{[catch {{link_design {top}}} error]}} {{
  puts "HANDOFF unlinked [string map {{"\\n" " "}} $error]"
}} else {{
  puts "HANDOFF instances [llength [get_cells *]]"
  foreach cell [get_cells *] {{
    if {{[get_property $cell liberty_cell] in {{"" NULL}}}} {{
      puts "HANDOFF unresolved [get_full_name $cell] [get_property $cell ref_name]"
    }}
  }}
}}
"""
            jobs.append(("netlist", view, pool.submit(timer.run, view.replace(" ", "_"), script)))
    if {"liberty", "spef"} & set(only):
        for corner, entry in corners.items():
            script = chip_header(setup, entry["libraries"], args.build)
            script += f"""
set ::clock_tree_built 1
read_constraints {{{setup['modes']['func'][0]}}}
set_propagated_clock [all_clocks]
read_spef {{{paths[f'spef {corner}']}}}
report_annotation
measure {{{tcl_list(ports)}}}
"""
            jobs.append(("chip", corner, pool.submit(timer.run, f"chip_{corner}", script)))
    if "liberty" in only:
        lifted_text, lifted, dropped = model_constraints(read_text(paths["sdc func"]))
        with open(os.path.join(work, "model_func.sdc"), "w", encoding="utf-8") as handle:
            handle.write(lifted_text)
        with open(os.path.join(work, "model_board.v"), "w", encoding="utf-8") as handle:
            handle.write(model_wrapper(top, ports))
        for corner in corners:
            script = TCL_MEASURE + f"""
read_lef {{{setup['lefs'][0]}}}
read_lef {{{paths['lef']}}}
read_liberty {{{paths[f'liberty {corner}']}}}
read_verilog {{{os.path.join(work, 'model_board.v')}}}
link_design {top}_board
read_constraints {{{os.path.join(work, 'model_func.sdc')}}}
measure {{{tcl_list(ports)}}}
"""
            jobs.append(("model", corner, pool.submit(timer.run, f"model_{corner}", script)))
    if "sdc" in only:
        for mode, sources in setup["modes"].items():
            for origin, sdc in (("own", sources[0]), ("handoff", paths[f"sdc {mode}"])):
                script = chip_header(setup, setup["corners"][slow]["libraries"], args.build)
                script += f"""
set ::clock_tree_built 1
read_constraints {{{sdc}}}
set_propagated_clock [all_clocks]
report_slack
"""
                jobs.append(("sdc", (mode, origin), pool.submit(timer.run, f"sdc_{mode}_{origin}", script)))

    # Check the layout
    if "gds" in only:
        print("== gds", flush=True)
        digests = []
        for path in (paths["gds"], os.path.join(args.build, "final.gds")):
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
            digests.append(digest.hexdigest())
        if digests[0] != digests[1]:
            miss("gds", f"{views['gds']} differs from {args.build}/final.gds")
        try:
            import klayout.db as kdb
            layout = kdb.Layout()
            layout.read(paths["gds"])
            tops = [cell.name for cell in layout.top_cells()]
            box = layout.top_cells()[0].dbbox() if tops else None
        except Exception as error:
            miss("gds", f"cannot read {views['gds']}: {error}")
            tops = None
        if tops is not None:
            if tops != [top]:
                miss("gds", f"top cells {some(tops)}, not {top} alone")
            elif not same_rect((box.left, box.bottom, box.right, box.top), die):
                miss("gds", f"{top} spans {box}, not the die {die}")
            elif digests[0] == digests[1]:
                passed("gds", f"copy of {args.build}/final.gds, one top cell {top} over the die "
                              f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # Hold the abstract's pins to the pad list and the bond pads
    if "lef" in only:
        print("== lef", flush=True)
        before = len(misses)
        macro, error = read_lef(paths["lef"])
        if error:
            miss("lef", f"{views['lef']}: {error}")
        else:
            for section in ("MACRO", "PIN", "OBS"):
                if section not in macro["sections"]:
                    miss("lef", f"no {section} section")
            if macro["name"] != top:
                miss("lef", f"the macro is {macro['name']}, not {top}")
            size = (die[2] - die[0], die[3] - die[1])
            if not macro["size"] or not same_rect(macro["size"], size):
                miss("lef", f"size {macro['size']}, not the die's {size[0]:g} x {size[1]:g} um")

            # Expect a pin on each pad's bond pad, named by its signal or supply
            expected = {}
            for instance, cell in setup["pads"]:
                bond = bond_pads.get(f"IO_BOND_{instance}")
                if bond is None:
                    miss("lef", f"pad {instance} has no bond pad in the routed chip")
                    continue
                x, y, orient = bond
                width, height = setup["bond_size"][::-1] if orient in ("E", "W", "FE", "FW") else setup["bond_size"]
                expected.setdefault(pad_signal(instance, cell), []).append((instance, (x, y, x + width, y + height)))
            signals = {name for name in expected if name not in SUPPLY_USE}
            if ports and signals != set(ports):
                miss("lef", f"the pad list names {some(sorted(signals - set(ports)))} beyond the netlist's ports, "
                            f"and lacks {some(sorted(set(ports) - signals))}")

            # Match every port of every pin to one bond pad of its own
            matched = {}
            for name, pin in macro["pins"].items():
                if name not in expected:
                    miss("lef", f"pin {name} is on no pad of the pad list")
                    continue
                use = SUPPLY_USE.get(name, "SIGNAL")
                if pin["use"] != use:
                    miss("lef", f"pin {name} has USE {pin['use']}, not {use}")
                if name in ports:
                    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
                    if pin["direction"] != direction:
                        miss("lef", f"pin {name} has DIRECTION {pin['direction']}, not {direction}")
                for port in pin["ports"]:
                    top_metal = [rect for layer, rect in port if layer == "TopMetal2"]
                    found = [instance for instance, box in expected[name]
                             if any(same_rect(rect, box) for rect in top_metal)
                             and all(inside(rect, box) for _, rect in port)]
                    if not found:
                        where = port[0][1] if port else "no shape"
                        miss("lef", f"pin {name} has a port at {where}, which is on none of its bond pads")
                        continue
                    if found[0] in matched:
                        miss("lef", f"bond pad of {found[0]} carries two ports")
                    matched[found[0]] = name
            for name, places in sorted(expected.items()):
                lacking = [instance for instance, _ in places if instance not in matched]
                if name not in macro["pins"]:
                    miss("lef", f"no pin {name} (pads {some(instance for instance, _ in places)})")
                elif lacking:
                    miss("lef", f"pin {name} has no port on the bond pad of {some(lacking)}")

            # Check that no obstruction covers a pin
            covered = set()
            for name, pin in macro["pins"].items():
                for port in pin["ports"]:
                    for layer, rect in port:
                        if any(obs_layer == layer and overlap(rect, obs) for obs_layer, obs in macro["obs"]):
                            covered.add(name)
            if covered:
                miss("lef", f"obstructions cover pins {some(sorted(covered))}")
            if len(misses) == before:
                passed("lef", f"{len(macro['pins'])} pins on all {len(matched)} bond pads of the pad list, "
                              f"{len(macro['obs'])} obstructions clear of them")

    # Wait for the timer
    results = {}
    for kind, key, future in jobs:
        results[(kind, key)] = future.result()
    pool.shutdown()

    # Link the netlists, and follow every supply pin of the power netlist to its net
    if "netlist" in only:
        print("== netlist", flush=True)
        supply_pins = lef_supply_pins(setup["lefs"])
        counts = {}
        for view in ("netlist", "power netlist"):
            session = results[("netlist", view)]
            if session_failed("netlist", f"{views[view]} could not be read", session):
                continue
            unlinked = [" ".join(record[1:]) for record in session["records"] if record[0] == "unlinked"]
            unresolved = [f"{record[1]} ({record[2]})" for record in session["records"] if record[0] == "unresolved"]
            instances = [record for record in session["records"] if record[0] == "instances"]
            # The timer drops supply connections, and warns where a cell's Liberty names no such pin
            for line in session["warnings"]:
                found = re.search(r"port (\S+) not found", line) or re.search(r"module (\S+) not found", line)
                if found and not (view == "power netlist" and found.group(1) in supply_pins["names"]):
                    unresolved.append(line)
            if unlinked:
                miss("netlist", f"{views[view]} does not link: {unlinked[0]}")
                continue
            if not instances:
                miss("netlist", f"{views[view]}: the timer reported no instance count")
                continue
            counts[view] = int(instances[0][1])
            if unresolved:
                miss("netlist", f"{views[view]}: {len(unresolved)} unresolved cells or pins: {some(unresolved)}")
                continue
            passed("netlist", f"{views[view]} links {counts[view]} instances against the kit, memory and pad views, "
                              f"none unresolved")
        if len(counts) == 2 and counts["netlist"] != counts["power netlist"]:
            miss("netlist", f"{views['netlist']} has {counts['netlist']} instances and "
                            f"{views['power netlist']} {counts['power netlist']}")
        power_ports = netlist_ports(paths["power netlist"], top) or {}
        if set(power_ports) != set(ports) | set(SUPPLY_USE):
            miss("netlist", f"{views['power netlist']} has ports {some(sorted(set(power_ports) ^ (set(ports) | set(SUPPLY_USE))))} "
                            f"that the netlist and its supplies do not match")
        instances, pins, wrong = check_supplies(paths["power netlist"], top, supply_pins["masters"])
        if "power netlist" in counts and instances != counts["power netlist"]:
            miss("netlist", f"{views['power netlist']} reads as {instances} instances here and {counts['power netlist']} "
                            f"in the timer")
        if wrong:
            miss("netlist", f"{views['power netlist']}: {len(wrong)} of {pins} supply pins on no net or the wrong one: "
                            f"{some(wrong)}")
        elif pins == 0:
            miss("netlist", f"{views['power netlist']} connects no supply pin")
        else:
            passed("netlist", f"{views['power netlist']}: all {pins} supply pins of {instances} instances on their "
                              f"supply nets")

    # Check the parasitics: the corner's scale and every driver annotated
    if "spef" in only:
        print("== spef", flush=True)
        for corner, entry in corners.items():
            with open(paths[f"spef {corner}"], encoding="utf-8") as handle:
                header = [next(handle, "") for _ in range(20)]
            fields = dict(re.findall(r"^\*(\w+) (.*)$", "".join(header), re.M))
            if "C_UNIT" not in fields or "DESIGN" not in fields:
                miss("spef", f"{views[f'spef {corner}']} has no *DESIGN or *C_UNIT line")
                continue
            scale = setup["scales"].get(entry["kind"], 1.0)
            unit = re.fullmatch(r"([0-9.]+) PF", fields["C_UNIT"].strip())
            if fields["DESIGN"].strip('" ') != top:
                miss("spef", f"{views[f'spef {corner}']} is of {fields['DESIGN']}, not {top}")
            if not unit or abs(float(unit.group(1)) - scale) > 1e-9:
                miss("spef", f"{views[f'spef {corner}']} has *C_UNIT {fields['C_UNIT'].strip()}, not {scale} PF")
                continue
            session = results[("chip", corner)]
            if session_failed("spef", f"the routed chip with {views[f'spef {corner}']}", session):
                continue
            annotation = [record for record in session["records"] if record[0] == "annotation"]
            if not annotation or len(annotation[0]) != 4:
                miss("spef", f"{corner}: the timer's annotation report could not be read")
                continue
            open_drivers, partial, unconnected = (int(value) for value in annotation[0][1:])
            if open_drivers - unconnected or partial:
                miss("spef", f"{corner}: {open_drivers - unconnected} drivers on a net without parasitics and "
                             f"{partial} in part")
            else:
                passed("spef", f"{corner}: capacitance at {scale} of nominal, every driver on a net annotated "
                               f"({unconnected} outputs on no net)")

    # Compare the timing model with the routed chip, port by port
    if "liberty" in only:
        print("== liberty", flush=True)
        print(f"     tolerance {TOLERANCE_NS * 1000:.0f} ps on setup and hold slack of each port and on the "
              f"arrival at each output")
        for command in lifted:
            note(f"model constraints: lifted to the clocks: {command[:110]}")
        for command in dropped:
            miss("liberty", f"an exception that the model cannot carry: {command[:110]}")
        func_sdc = read_text(paths["sdc func"])
        clock_ports = set(re.findall(r"create_(?:generated_)?clock .*\[get_ports \{([^}]+)\}\]$", func_sdc, re.M))
        constant_ports = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", func_sdc, re.M))
        delayed_ports = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]", func_sdc, re.M))
        if not delayed_ports:
            miss("liberty", f"{views['sdc func']} gives no port delays")
        asynchronous = sorted(set(ports) - delayed_ports - clock_ports - constant_ports)
        note(f"not compared: clocks {some(sorted(clock_ports))} (through the ports that they time), "
             f"constant in this mode {some(sorted(constant_ports))}")
        note(f"not compared: without a port delay {some(asynchronous)}, whose set_max_delay -ignore_clock_latency "
             f"inside the chip a setup arc cannot express")
        for corner in corners:
            chip = results[("chip", corner)]
            model = results[("model", corner)]
            library = read_text(paths[f"liberty {corner}"])
            if session_failed("liberty", f"{corner}: the routed chip", chip) or session_failed(
                    "liberty", f"{corner}: the model {views[f'liberty {corner}']}", model):
                continue
            unmatched = [" ".join(record[1:]) for session in (chip, model) for record in session["records"]
                         if record[0] in ("unmatched", "unread")]
            link_warnings = [line for line in model["warnings"] if "not found" in line]
            if unmatched or link_warnings:
                miss("liberty", f"{corner}: constraints or ports not matched: {some(unmatched + link_warnings, 3)}")
            io_library = next((path for path in corners[corner]["libraries"] if "/sg13g2_io/" in path), None)
            io_volts = re.search(r"voltage_map \(iovdd, ([0-9.]+)\)", read_text(io_library)) if io_library else None
            model_volts = re.search(r'voltage_map\("IOVDD", ([0-9.]+)\)', library)
            if not io_volts or not model_volts or float(io_volts.group(1)) != float(model_volts.group(1)):
                miss("liberty", f"{corner}: IOVDD is at {model_volts.group(1) if model_volts else 'no voltage'} V "
                                f"in the model, and at {io_volts.group(1) if io_volts else 'no voltage'} V in the pad views")
            chip_paths = parse_paths(chip, "liberty", f"{corner} chip")
            model_paths = parse_paths(model, "liberty", f"{corner} model")
            rows = []
            worst = 0.0
            failures = []
            for name in ports:
                if name not in delayed_ports or name in clock_ports or name in constant_ports:
                    continue
                for kind, check in (("max", "setup"), ("min", "hold")):
                    key = (name, kind)
                    if key not in chip_paths or key not in model_paths:
                        failures.append(f"{name} {check}: the timer gave no answer")
                        continue
                    ours, theirs = chip_paths[key], model_paths[key]
                    if ours is None and theirs is None:
                        if kind == "max":
                            failures.append(f"{name} {check}: no path in the chip or the model")
                        continue
                    if ours is None or theirs is None:
                        failures.append(f"{name} {check}: a path in the {'model' if ours is None else 'chip'} only")
                        continue
                    slack_delta = theirs[0] - ours[0]
                    arrival_delta = theirs[1] - ours[1] if ports[name] == "output" else 0.0
                    rows.append((name, check, ours[0], theirs[0], slack_delta, arrival_delta, ours[2], theirs[2]))
                    worst = max(worst, abs(slack_delta), abs(arrival_delta))
                    if ours[2] != theirs[2]:
                        failures.append(f"{name} {check}: starts at {ours[2]} in the chip and {theirs[2]} in the model")
                    elif abs(slack_delta) > TOLERANCE_NS or abs(arrival_delta) > TOLERANCE_NS:
                        failures.append(f"{name} {check}: slack {ours[0]:.3f} ns in the chip, {theirs[0]:.3f} in the model"
                                        + (f", output arrival {arrival_delta * 1000:+.0f} ps" if arrival_delta else ""))
            with open(os.path.join(work, f"ports_{corner}.txt"), "w", encoding="utf-8") as handle:
                handle.write(f"{'port':14} {'check':5} {'chip':>9} {'model':>9} {'slack ps':>8} {'arrival ps':>10} clock\n")
                for name, check, ours, theirs, slack_delta, arrival_delta, clock, _ in rows:
                    handle.write(f"{name:14} {check:5} {ours:9.4f} {theirs:9.4f} {slack_delta * 1000:8.1f} "
                                 f"{arrival_delta * 1000:10.1f} {clock}\n")
            for failure in failures:
                miss("liberty", f"{corner}: {failure}")
            if not failures and rows:
                timed = len({row[0] for row in rows})
                passed("liberty", f"{corner}: {timed} ports, {len(rows)} setup and hold paths within "
                                  f"{worst * 1000:.1f} ps of the routed chip (chip {chip['seconds']:.0f} s, "
                                  f"model {model['seconds']:.0f} s)")
            elif not rows:
                miss("liberty", f"{corner}: no port was compared")
            note(f"table: {os.path.join(work, f'ports_{corner}.txt')}")

    # Read each mode's hand-off constraints on the routed chip and compare them with the mode's own
    if "sdc" in only:
        print("== sdc", flush=True)
        for mode in setup["modes"]:
            figures = {}
            for origin in ("own", "handoff"):
                session = results[("sdc", (mode, origin))]
                name = views[f"sdc {mode}"] if origin == "handoff" else setup["modes"][mode][0]
                if session_failed("sdc", f"{mode}: {name}", session):
                    continue
                bad = [" ".join(record[1:]) for record in session["records"] if record[0] in ("unmatched", "unread")]
                if bad:
                    miss("sdc", f"{mode}: {name} names what the routed chip lacks: {some(bad, 2)}")
                try:
                    clocks = next(record[1:] for record in session["records"] if record[0] == "clocks")
                    slacks = {record[1]: (float(record[2]), float(record[3]))
                              for record in session["records"] if record[0] == "slack"}
                    figures[origin] = (clocks, slacks["max"], slacks["min"])
                except (StopIteration, KeyError, ValueError, IndexError):
                    miss("sdc", f"{mode}: the timer's slack report of {name} could not be read")
            if len(figures) != 2:
                continue
            own, handoff = figures["own"], figures["handoff"]
            if own[0] != handoff[0]:
                miss("sdc", f"{mode}: clocks {some(own[0])} from the mode's constraints, {some(handoff[0])} from the copy")
            elif any(abs(a - b) > SDC_TOLERANCE_NS for a, b in zip(own[1] + own[2], handoff[1] + handoff[2])):
                miss("sdc", f"{mode}: setup {own[1][0]:.3f}/{own[1][1]:.3f} and hold {own[2][0]:.3f}/{own[2][1]:.3f} ns "
                            f"(worst/total) from the mode's constraints, {handoff[1][0]:.3f}/{handoff[1][1]:.3f} and "
                            f"{handoff[2][0]:.3f}/{handoff[2][1]:.3f} from the copy")
            else:
                passed("sdc", f"{mode}: {len(own[0])} clocks, setup {own[1][0]:.3f} ns worst and hold "
                              f"{own[2][0]:.3f} ns worst at {slow} without parasitics, "
                              f"as from the mode's own constraints")

    # Summary
    checked = [view for view in VIEWS if view in only or view == "inventory"]
    print()
    print(f"{'view':10} result")
    for view in checked:
        print(f"{view:10} {'FAILED' if view in misses else 'passed'}")
    if misses:
        print(f"Hand-off check failed: {len(misses)} misses in {', '.join(sorted(set(misses)))}")
        sys.exit(1)
    print(f"Hand-off check passed: {', '.join(checked)}")
    sys.exit(0)


if __name__ == "__main__":
    main()
