#!/usr/bin/env python3
# Cell capacitance between the supplies

import argparse
import csv
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FREQUENCY = 10e6
CORNERS = {
    "typical": {"mos": "mos_tt", "diodes": "dio_tt", "volts": 1.20, "celsius": 25},
    "slow": {"mos": "mos_ss", "diodes": "dio_ss", "volts": 1.08, "celsius": 125},
}
DECAP_MASTERS = ["sg13g2_decap_4", "sg13g2_decap_8"]
MACRO = re.compile(r"^RM_IHPSG13_")
# The single-port bit cell of the memories, whose storage nodes the deck sets
BITCELL = "_1P_BITKIT_CELL"
FIGURE = re.compile(r"^c\s*=\s*(-?[0-9.]+(?:e[-+]?\d+)?)\s*$", re.IGNORECASE)
CSV_FIELDS = ["master", "capacitance_ff", "slow_ff", "source"]


class Failure(Exception):
    pass


def progress(text):
    print(text, flush=True)


def kit_root():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")


def kit_files():
    kit = kit_root()
    return {
        "spice": os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "models": os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "diodes": os.path.join(kit, "libs.tech/ngspice/models/cornerDIO.lib"),
        "osdi": os.path.join(kit, "libs.tech/ngspice/osdi/psp103.osdi"),
        "stdcell_lef": os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
        "tech_lef": os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
        "io_lef": os.path.join(kit, "libs.ref/sg13g2_io/lef/sg13g2_io.lef"),
        "sram_lef": sorted(glob.glob(os.path.join(kit, "libs.ref/sg13g2_sram/lef/*.lef"))),
        "sram_cdl": os.path.join(kit, "libs.ref/sg13g2_sram/cdl"),
        "sram_lib": os.path.join(kit, "libs.ref/sg13g2_sram/lib"),
        "stdcell_lib": os.path.join(kit, "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
    }


# Read LEF macros and routing layers
def read_lef(paths):
    macros = {}
    layers = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise Failure(f"cannot read the LEF: {error}")
        macro = None
        pin = None
        layer = None
        site = None
        definitions = False
        with handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if definitions or key == "PROPERTYDEFINITIONS":
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and layer is None:
                    if key == "MACRO" and len(words) > 1:
                        macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                        macros[words[1]] = macro
                    elif key == "LAYER" and len(words) > 1:
                        layer = {"name": words[1], "type": "", "cpersq": None, "edge": None, "rpersq": None}
                    elif key == "SITE" and len(words) > 1:
                        site = words[1]
                    elif key == "SIZE" and site:
                        try:
                            sites[site] = (float(words[1]), float(words[3]))
                        except (IndexError, ValueError):
                            raise Failure(f"{path} line {number}: cannot read the size of site {site}")
                    elif key == "END":
                        site = None
                    continue
                if layer is not None:
                    try:
                        if key == "TYPE":
                            layer["type"] = words[1]
                        elif key == "CAPACITANCE" and words[1] == "CPERSQDIST":
                            layer["cpersq"] = float(words[2])
                        elif key == "EDGECAPACITANCE":
                            layer["edge"] = float(words[1])
                        elif key == "RESISTANCE" and words[1] == "RPERSQ":
                            layer["rpersq"] = float(words[2])
                    except (IndexError, ValueError):
                        raise Failure(f"{path} line {number}: cannot read '{line.strip()}'")
                    if key == "END" and words[1:2] == [layer["name"]]:
                        if layer["type"] == "ROUTING":
                            layers[layer["name"]] = layer
                        layer = None
                    continue
                if pin is not None:
                    if key == "DIRECTION" and len(words) > 1:
                        pin["direction"] = words[1]
                    elif key == "USE" and len(words) > 1:
                        pin["use"] = words[1]
                    elif key == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                    continue
                if key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Failure(f"{path} line {number}: cannot read the size of {macro['name']}")
                elif key == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif key == "END" and words[1:2] == [macro["name"]]:
                    if macro["size"] is None:
                        raise Failure(f"{path}: macro {macro['name']} has no SIZE")
                    macro = None
    return macros, layers, sites


# Masters placed in a DEF
def def_masters(path):
    masters = set()
    inside = False
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    words = line.split()
                    if len(words) > 2 and words[0] == "-":
                        masters.add(words[2])
    except OSError as error:
        raise Failure(f"cannot read the DEF: {error}")
    if not masters:
        raise Failure(f"{path} has no COMPONENTS")
    return masters


def subcircuits(path):
    pins = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words and words[0].lower() == ".subckt":
                    pins[words[1]] = words[2:]
    except OSError as error:
        raise Failure(f"cannot read the cell netlist: {error}")
    return pins


# Read a macro's CDL netlist into its subcircuits
def read_cdl(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read the memory netlist: {error}")
    lines = []
    for line in text.splitlines():
        if line.startswith("+"):
            if not lines:
                raise Failure(f"{path}: a continuation line before any statement")
            lines[-1] += " " + line[1:]
        elif line.strip() and not line.startswith("*"):
            lines.append(line)
    circuits = {}
    current = None
    for line in lines:
        words = line.split()
        key = words[0].upper()
        if key == ".SUBCKT":
            current = {"pins": words[2:], "devices": [], "children": []}
            circuits[words[1]] = current
        elif key == ".ENDS":
            current = None
        elif current is None:
            continue
        elif key.startswith("X"):
            words = [word for word in words if word != "/"]
            names = [word for word in words[1:] if "=" not in word]
            if not names:
                raise Failure(f"{path}: cannot read the instance '{line[:80]}'")
            current["children"].append(names[-1])
        else:
            current["devices"].append(words)
    return circuits


# Count the subcircuits of one kind through the hierarchy below a top cell
def count_within(circuits, top, pattern):
    counts = {}

    def visit(name, trail):
        if name in counts:
            return counts[name]
        if name in trail:
            raise Failure(f"subcircuit {name} holds itself")
        total = {}
        if pattern in name:
            total[name] = 1
        for child in circuits.get(name, {}).get("children", []):
            for kind, count in visit(child, trail | {name}).items():
                total[kind] = total.get(kind, 0) + count
        counts[name] = total
        return total

    if top not in circuits:
        raise Failure(f"no subcircuit {top}")
    return visit(top, frozenset())


# Write the deck of a standard cell: supplies at the corner's voltage, inputs low through 1 ohm, outputs open
def deck(master, pins, lef_pins, files, corner):
    nodes = []
    ties = []
    for pin in pins:
        view = lef_pins.get(pin)
        if view is None:
            raise Failure(f"{master}: pin {pin} of the cell netlist is not in the LEF")
        if view["use"] == "POWER":
            nodes.append("vdd")
        elif view["use"] == "GROUND":
            nodes.append("0")
        elif view["direction"] == "OUTPUT":
            nodes.append(f"out_{pin}")
        else:
            nodes.append(f"in_{pin}")
            ties.append(f"R{len(ties)} in_{pin} 0 1")
    if "vdd" not in nodes:
        raise Failure(f"{master}: no power pin in the LEF")
    return wrap(master, corner, files, [f".include {files['spice']}", f"X1 {' '.join(nodes)} {master}", *ties])


# Write the deck of a memory's decoupling cell from its CDL devices
def cdl_deck(name, circuit, files, corner):
    if sorted(circuit["pins"]) != ["VDD", "VSS"] or circuit["children"]:
        raise Failure(f"{name} is not a two-pin cell of devices alone")
    body = [f".subckt {name} VDD VSS"]
    for words in circuit["devices"]:
        if not words[0].upper().startswith("M") or len(words) < 6:
            raise Failure(f"{name}: cannot translate the device '{' '.join(words[:8])}'")
        # The kit's MOS models are subcircuits, which ngspice reaches only through an X device
        kept = [word for word in words[1:] if word.split("=")[0].lower() not in ("nrd", "nrs")]
        body.append(" ".join([f"X{words[0]}", *kept]))
    body.append(".ends")
    return wrap(name, corner, files, [*body, f"X1 vdd 0 {name}"])


# Write the deck of a memory's bit cell holding a 1: word lines low, bit lines precharged, wells at their supplies
def bitcell_deck(name, circuit, files, corner):
    roles = {"VDD": "vdd", "VSS": "0", "NW": "vdd", "PW": "0", "LWL": "wl", "RWL": "wl",
             "BLC_BOT": "vdd", "BLC_TOP": "vdd", "BLT_BOT": "vdd", "BLT_TOP": "vdd"}
    if sorted(circuit["pins"]) != sorted(roles) or circuit["children"]:
        raise Failure(f"{name} is not the bit cell this script knows (pins {' '.join(circuit['pins'])})")
    nodes = {word for words in circuit["devices"] for word in words[1:5]}
    if not {"NT", "NC"} <= nodes:
        raise Failure(f"{name} has no storage nodes NT and NC")
    body = [f".subckt {name} {' '.join(circuit['pins'])}"]
    for words in circuit["devices"]:
        if words[0].upper().startswith("R"):
            continue
        if not words[0].upper().startswith("M") or len(words) < 6:
            raise Failure(f"{name}: cannot translate the device '{' '.join(words[:8])}'")
        kept = [word for word in words[1:] if word.split("=")[0].lower() not in ("nrd", "nrs")]
        body.append(" ".join([f"X{words[0]}", *kept]))
    body.append(".ends")
    volts = CORNERS[corner]["volts"]
    return wrap(name, corner, files, [*body, f"X1 {' '.join(roles[pin] for pin in circuit['pins'])} {name}",
                                      "Rwl wl 0 1", f".nodeset v(x1.nt)={volts} v(x1.nc)=0"])


def wrap(name, corner, files, lines):
    setting = CORNERS[corner]
    return "\n".join([
        f"* {name} capacitance from VDD at {setting['volts']} V, {corner} corner",
        f".lib {files['models']} {setting['mos']}",
        f".lib {files['diodes']} {setting['diodes']}",
        f".temp {setting['celsius']}",
        *lines,
        f"V1 vdd 0 DC {setting['volts']} AC 1",
        ".control",
        f"pre_osdi {files['osdi']}",
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
        f"let c = -imag(i(V1))/(2*pi*{FREQUENCY:g})",
        "print c",
        ".endc",
        ".end",
        "",
    ])


def run_deck(job, text, work, timeout):
    tag = "_".join(job)
    path = os.path.join(work, f"{tag}.cir")
    log = os.path.join(work, f"{tag}.log")
    with open(path, "w") as handle:
        handle.write(text)
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(["ngspice", "-b", path], stdout=output, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        figures = [FIGURE.match(line.strip()) for line in handle]
    figures = [float(match.group(1)) for match in figures if match]
    if status == "timeout":
        return job, None, f"timed out after {timeout} s, see {log}", seconds
    if status != 0 or len(figures) != 1:
        return job, None, f"exit {status} with {len(figures)} figures, see {log}", seconds
    if figures[0] < -1e-18:
        return job, None, f"a negative capacitance of {figures[0]:.4g} F, see {log}", seconds
    return job, max(0.0, figures[0]) * 1e15, None, seconds


# Reuse figures made from the same kit files
def cache_key(files, macros):
    digest = hashlib.sha256()
    paths = [files[key] for key in ("spice", "models", "diodes", "osdi")]
    paths += [os.path.join(files["sram_cdl"], f"{master}.cdl") for master in sorted(macros)]
    paths.append(os.path.abspath(__file__))
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    digest.update(f"{sorted(CORNERS.items())} {FREQUENCY}".encode())
    return digest.hexdigest()[:16]


def read_cache(path, key):
    if not os.path.isfile(path):
        return {}
    with open(path, encoding="utf-8") as handle:
        if handle.readline().strip() != f"# key {key}":
            return {}
    try:
        return read_caps(path)
    except Failure:
        return {}


def read_caps(path):
    """Read a CSV that this script wrote, or one written by hand for a test: master to (typical fF, slow fF or None)."""
    caps = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read the cell capacitances: {error}")
    reader = csv.DictReader(lines)
    missing = [field for field in CSV_FIELDS if field not in (reader.fieldnames or [])]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)}")
    for number, row in enumerate(reader, start=2):
        try:
            typical = float(row["capacitance_ff"])
            slow = float(row["slow_ff"]) if row["slow_ff"] else None
        except (TypeError, ValueError):
            raise Failure(f"{path} row {number}: cannot read the figures of {row['master']}")
        if not row["master"] or typical < 0 or (slow is not None and slow < 0):
            raise Failure(f"{path} row {number}: cannot read '{row['master']}' {typical} {slow}")
        caps[row["master"]] = (typical, slow, row["source"])
    if not caps:
        raise Failure(f"{path} has no rows")
    return caps


def write_cache(path, key, caps, source):
    with open(path, "w", newline="", encoding="utf-8") as handle:
        handle.write(f"# key {key}\n# Generated by scripts/cell_caps.py from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(CSV_FIELDS)
        for master in sorted(caps):
            typical, slow, note = caps[master]
            writer.writerow([master, f"{typical:.4f}", "" if slow is None else f"{slow:.4f}", note])


def main():
    parser = argparse.ArgumentParser(description="Capacitance from VDD to VSS of every standard cell that a DEF "
                                                 "places, and of the decoupling cells inside its memories, by an "
                                                 "AC run of the kit's netlists in ngspice.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose masters are extracted")
    parser.add_argument("--out", required=True, help="CSV of the figures, reused while the kit files are the same")
    parser.add_argument("--masters", default="", help="comma-separated masters to extract besides the placed ones")
    parser.add_argument("--work", help="folder for the decks and logs (beside the CSV by default)")
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at a time, at most 4")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each cell")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not installed")
        files = kit_files()
        for key in ("spice", "models", "diodes", "osdi", "stdcell_lef"):
            if not os.path.isfile(files[key]):
                raise Failure(f"no {files[key]}")
        progress(f"Reading {arguments.def_file}")
        masters = def_masters(arguments.def_file)
        macros, _, _ = read_lef([files["stdcell_lef"]])
        cells = subcircuits(files["spice"])
        extra = {master for master in arguments.masters.split(",") if master}
        unknown = sorted(extra - set(cells))
        if unknown:
            raise Failure(f"no cell {', '.join(unknown)} in the cell netlist")
        wanted = sorted((masters | extra | set(DECAP_MASTERS)) & set(cells))
        memories = sorted(master for master in masters if MACRO.match(master))
        others = sorted(masters - set(cells) - set(memories))
        missing_lef = [master for master in wanted if master not in macros]
        if missing_lef:
            raise Failure(f"no LEF view of {', '.join(missing_lef)}")
        progress(f"{len(wanted)} masters in the cell netlist, {len(memories)} memory macros; {len(others)} placed "
                 f"masters have neither, the pad ring's ({', '.join(others) or 'none'})")

        # Count the decoupling cells of each memory
        fillcaps = {}
        counts = {}
        for memory in memories:
            path = os.path.join(files["sram_cdl"], f"{memory}.cdl")
            circuits = read_cdl(path)
            counts[memory] = count_within(circuits, memory, "FILLCAP")
            if not counts[memory]:
                raise Failure(f"{path} holds no FILLCAP cell below {memory}")
            bits = count_within(circuits, memory, BITCELL)
            if len(bits) != 1:
                raise Failure(f"{path} holds {len(bits)} kinds of bit cell below {memory}, not one")
            counts[memory].update(bits)
            for name in counts[memory]:
                fillcaps.setdefault(name, circuits[name])
            progress(f"{memory}: " + ", ".join(f"{count} x {name}" for name, count in sorted(counts[memory].items())))

        # Run the decks that the cache lacks: every cell at the typical corner, decap at the slow corner too
        key = cache_key(files, memories)
        cached = read_cache(arguments.out, key)
        jobs = []
        for master in wanted:
            for corner in CORNERS:
                if corner == "typical" or master in DECAP_MASTERS:
                    jobs.append((master, corner))
        jobs += [(name, corner) for name in sorted(fillcaps) for corner in CORNERS]
        figures = {}
        for master, (typical, slow, _) in cached.items():
            figures[(master, "typical")] = typical
            if slow is not None:
                figures[(master, "slow")] = slow
        todo = [job for job in jobs if job not in figures]
        work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(arguments.out) or ".", "cell_caps"))
        os.makedirs(work, exist_ok=True)
        threads = max(1, min(arguments.jobs, 4))
        progress(f"{len(jobs) - len(todo)} figures from {arguments.out}, {len(todo)} to run, {threads} at a time")
        failed = []
        with ThreadPoolExecutor(max_workers=threads) as pool:
            futures = []
            for name, corner in todo:
                if BITCELL in name:
                    text = bitcell_deck(name, fillcaps[name], files, corner)
                elif name in fillcaps:
                    text = cdl_deck(name, fillcaps[name], files, corner)
                else:
                    text = deck(name, cells[name], macros[name]["pins"], files, corner)
                futures.append(pool.submit(run_deck, (name, corner), text, work, arguments.timeout))
            for future in futures:
                job, value, problem, seconds = future.result()
                if problem:
                    failed.append(f"{' '.join(job)} ({problem})")
                    progress(f"  {job[0]} {job[1]}: {problem}")
                    continue
                figures[job] = value
                progress(f"  {job[0]} {job[1]}: {value:.2f} fF in {seconds:.1f} s")
        if failed:
            raise Failure(f"{len(failed)} ngspice runs gave no figure: {'; '.join(failed)}")

        # Sum each memory's decoupling cells
        caps = {}
        for name in sorted(set(wanted) | set(fillcaps)):
            slow = figures.get((name, "slow"))
            source = ("bit cell of the memories, holding a 1" if BITCELL in name else
                      "decoupling cell of the memories" if name in fillcaps else "cell netlist, inputs low")
            caps[name] = (figures[(name, "typical")], slow, source)
        for memory in memories:
            typical = sum(count * figures[(name, "typical")] for name, count in counts[memory].items())
            slow = sum(count * figures[(name, "slow")] for name, count in counts[memory].items())
            parts = " + ".join(f"{count} x {name}" for name, count in sorted(counts[memory].items()))
            caps[memory] = (typical, slow, f"{parts}, the periphery not counted")
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        corners = "; ".join(f"{corner} {setting['mos']} {setting['volts']} V {setting['celsius']} C"
                            for corner, setting in CORNERS.items())
        write_cache(arguments.out, key, caps, f"{os.path.basename(files['spice'])} and the memories' CDL, {corners}, "
                                              f"{FREQUENCY / 1e6:g} MHz")
    except Failure as error:
        print(f"FAIL cell capacitance: {error}")
        return 1
    progress(f"Wrote {arguments.out}: {len(caps)} masters in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
