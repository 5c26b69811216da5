#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python holds the database reader, and count a crash as a miss
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
    verdict = None
    try:
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                print(line, end="", flush=True)
                if line.startswith("Floorplan check"):
                    verdict = line.strip()
    except OSError as error:
        print(f"FAIL setup: cannot start {openroad}: {error}")
        sys.exit(1)
    if process.returncode == 0 and verdict == "Floorplan check passed":
        sys.exit(0)
    if process.returncode not in (0, 1) or verdict is None:
        print(f"FAIL input: the check stopped with exit {process.returncode} and no verdict")
    sys.exit(1)

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
HALO_PINS = 40.0
HALO_SIDES = 20.0
CHAINS = 8
CHAIN_BALANCE = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LINK_DX = 300.0
LINK_DY = 150.0
# A status register may sit past a 191 um memory and its keep-out from the core's edge
STATUS_PADS = ("u_pad_irq", "u_pad_bist_done", "u_pad_spi_miso")
STATUS_DX = 60.0
STATUS_DY = 330.0
PAD_EDGE_TOLERANCE = 1.0
REVISION_PAIR_GAP = 10.0

# Memories by unit, with their orientation and the side their pins face
MEMORIES = {
    "strip0": ("u_strip_ram0", "R0", "south"),
    "strip1": ("u_strip_ram1", "R0", "south"),
    "strip2": ("u_strip_ram2", "MX", "north"),
    "strip3": ("u_strip_ram3", "MX", "north"),
    "profile0": ("u_profile_ram0", "MX", "north"),
    "profile1": ("u_profile_ram1", "MX", "north"),
    "profile2": ("u_profile_ram2", "MX", "north"),
    "profile3": ("u_profile_ram3", "R0", "south"),
    "row": ("u_row_ram", "MX", "north"),
}

LEF_FILES = [
    "sg13g2_stdcell/lef/sg13g2_tech.lef",
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
MUX = re.compile(r"^sg13g2_mux2")
SYNC_FIRST = re.compile(r"\.u_first$")
LINK_UNITS = ("u_core.u_link_rx.", "u_core.u_link_tx.")

misses = []


def miss(check, text):
    misses.append(check)
    print(f"FAIL {check}: {text}")


def passed(check, text):
    print(f"ok   {check}: {text}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text, re.MULTILINE):
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_pad_list(path):
    pads = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:3] != ["edge", "instance", "cell"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 3 or fields[0] not in ("north", "south", "east", "west"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            pads.append(tuple(fields))
    return pads


def bond_lefs(settings):
    if "pads_bond_lef" not in settings:
        return []
    return [os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", settings["pads_bond_lef"])]


def load(def_path, extra_lefs):
    if not os.path.isfile(def_path):
        raise FileNotFoundError(def_path)
    database = odb.dbDatabase.create()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for lef in LEF_FILES:
        if odb.read_lef(database, os.path.join(kit, lef)) is None and database.getTech() is None:
            raise RuntimeError(f"cannot read {lef}")

    # Read the bond pads where the flow places them
    for lef in extra_lefs:
        if not os.path.isfile(lef):
            raise FileNotFoundError(lef)
        if odb.read_lef(database, lef) is None:
            raise RuntimeError(f"cannot read {lef}")
    if odb.read_def(database.getTech(), def_path) is None:
        raise RuntimeError(f"cannot read {def_path}")
    return database.getChip().getBlock()


class Design:
    def __init__(self, block):
        self.block = block
        self.scale = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.die = block.getDieArea()

    def um(self, value):
        return value / self.scale

    def box(self, inst):
        box = inst.getBBox()
        return [self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax())]

    def core_box(self):
        return [self.um(self.core.xMin()), self.um(self.core.yMin()), self.um(self.core.xMax()), self.um(self.core.yMax())]

    def die_box(self):
        return [self.um(self.die.xMin()), self.um(self.die.yMin()), self.um(self.die.xMax()), self.um(self.die.yMax())]

    def find(self, name):
        # A name read from DEF keeps the escapes of its brackets
        return self.block.findInst(name) or self.block.findInst(name.replace("[", "\\[").replace("]", "\\]"))

    def pin_net(self, instance, pin):
        inst = self.block.findInst(instance)
        if inst is None:
            raise LookupError(f"no instance {instance}")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise LookupError(f"{instance}/{pin} has no net")
        return iterm.getNet()

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def follow(self, net):
        # Nets reached from net through buffers and inverters, each with its count of inversions
        parity = {net.getName(): 0}
        nets = [net]
        index = 0
        while index < len(nets):
            for iterm in nets[index].getITerms():
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if iterm.isInputSignal() and (BUFFER.match(name) or INVERTER.match(name)):
                    output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
                    if output is not None and output.getName() not in parity:
                        parity[output.getName()] = (parity[nets[index].getName()] + bool(INVERTER.match(name))) % 2
                        nets.append(output)
            index += 1
        return parity


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer, tolerance=1e-6):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def layer_range(text):
    names = [name.strip() for name in re.split(r"[-\s]+", text) if name.strip()]
    if len(names) == 2 and names[0] in SIGNAL_LAYERS and names[1] in SIGNAL_LAYERS:
        return SIGNAL_LAYERS[SIGNAL_LAYERS.index(names[0]):SIGNAL_LAYERS.index(names[1]) + 1]
    return names


def check_settings(settings):
    expected = [
        ("floorplan_utilization", lambda value: abs(float(value) - UTILIZATION) < 1e-9, f"{UTILIZATION}"),
        ("macros_halo_pins", lambda value: float(value) >= HALO_PINS, f">= {HALO_PINS:g}"),
        ("macros_halo_sides", lambda value: float(value) >= HALO_SIDES, f">= {HALO_SIDES:g}"),
        ("scan_chains", lambda value: int(value) == CHAINS, f"{CHAINS}"),
        ("scan_balance", lambda value: float(value) <= CHAIN_BALANCE, f"<= {CHAIN_BALANCE}"),
        ("flow_signal_layers", lambda value: all(name in SIGNAL_LAYERS for name in layer_range(value)),
         f"within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"),
    ]
    wrong = []
    for name, test, target in expected:
        if name not in settings:
            wrong.append(f"{name} is not set")
            continue
        try:
            good = test(settings[name])
        except ValueError:
            good = False
        if not good:
            wrong.append(f"{name} = {settings[name]}, target {target}")
    if wrong:
        miss("settings", "; ".join(wrong))
    else:
        passed("settings", ", ".join(f"{name} {settings[name]}" for name, _, _ in expected))


def check_utilization(design):
    cells = 0.0
    macros = 0.0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        area = design.um(master.getWidth()) * design.um(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.isCore():
            cells += area
    core = design.core_box()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0 or cells == 0 or macros == 0:
        miss("utilization", f"cannot measure: core {core_area:.0f} um2, cells {cells:.0f} um2, macros {macros:.0f} um2")
        return
    utilization = (cells + macros) / core_area
    text = (f"({cells:.0f} + {macros:.0f}) um2 / {core_area:.0f} um2 = {100 * utilization:.2f}%, "
            f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss("utilization", text)
    else:
        passed("utilization", text)


def find_memories(design):
    found = {}
    for inst in design.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        keys = [key for key, (unit, _, _) in MEMORIES.items() if f".{unit}." in f".{inst.getName()}"]
        if len(keys) != 1:
            miss("macros", f"{inst.getName()} belongs to no memory unit")
            continue
        if keys[0] in found:
            miss("macros", f"{keys[0]} has two macros")
        found[keys[0]] = inst
    for key, (unit, _, _) in MEMORIES.items():
        if key not in found:
            miss("macros", f"no macro found for {unit}")
    return found


def pin_side(design, inst):
    box = design.box(inst)
    pins = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
            rect = iterm.getBBox()
            pins.append([design.um(rect.xMin()), design.um(rect.yMin()), design.um(rect.xMax()), design.um(rect.yMax())])
    if not pins:
        return None
    sides = {
        "south": max(pin[1] for pin in pins) - box[1],
        "north": box[3] - min(pin[3] for pin in pins),
        "west": max(pin[0] for pin in pins) - box[0],
        "east": box[2] - min(pin[2] for pin in pins),
    }
    side = min(sides, key=sides.get)
    return side if sides[side] < 2.0 else None


def keep_out(box, side):
    widths = {edge: HALO_SIDES for edge in ("south", "north", "west", "east")}
    if side is not None:
        widths[side] = HALO_PINS
    return [box[0] - widths["west"], box[1] - widths["south"], box[2] + widths["east"], box[3] + widths["north"]]


def check_macros(design, memories):
    core = design.core_box()
    rows = design.block.getRows()
    if not rows:
        miss("macros", "the design has no rows")
        return {}
    site = rows[0].getSite()
    row_height = design.um(site.getHeight())
    tech = design.block.getDataBase().getTech()
    grid = design.um(tech.getManufacturingGrid()) if tech.hasManufacturingGrid() else 1.0 / design.scale
    boxes = {key: design.box(inst) for key, inst in memories.items()}
    sides = {}
    bad = 0
    for key, inst in sorted(memories.items()):
        unit, orientation, facing = MEMORIES[key]
        box = boxes[key]
        side = pin_side(design, inst)
        sides[key] = side
        problems = []
        if inst.getOrient() != orientation:
            problems.append(f"orientation {inst.getOrient()}, planned {orientation}")
        if side != facing:
            problems.append(f"pins face {side}, planned {facing}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"placement status {inst.getPlacementStatus()}, not fixed")
        if not inside(box, core):
            problems.append("outside the core")
        if not on_grid(box[0], grid) or not on_grid(box[1], grid):
            problems.append(f"origin ({box[0]:.3f}, {box[1]:.3f}) off the {grid:g} um manufacturing grid")
        if not on_grid(box[1] - core[1], row_height):
            problems.append(f"origin {box[1]:.3f} um off the {row_height:g} um row grid")
        if side is not None:
            region = keep_out(box, side)
            reach = {"south": [box[0], box[1] - 2 * HALO_PINS, box[2], box[1]],
                     "north": [box[0], box[3], box[2], box[3] + 2 * HALO_PINS],
                     "west": [box[0] - 2 * HALO_PINS, box[1], box[0], box[3]],
                     "east": [box[2], box[1], box[2] + 2 * HALO_PINS, box[3]]}[side]
            if not inside(reach, core):
                problems.append(f"pins face the core edge within {2 * HALO_PINS:g} um")
            for other, other_box in boxes.items():
                if other != key and overlap(reach, other_box):
                    problems.append(f"pins face {other} within {2 * HALO_PINS:g} um")
                if other != key and overlap(region, other_box):
                    problems.append(f"{other} lies in its halo")
        text = f"{key:9s} {inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) {inst.getOrient()}, pins {side}"
        if problems:
            miss("macros", f"{text}: {'; '.join(problems)}")
            bad += 1
        else:
            print(f"     {text}")
    if not bad and len(memories) == len(MEMORIES):
        passed("macros", f"{len(memories)} macros in the core, on the row grid, planned orientations, pins into their channels")
    return sides


def check_halos(design, memories, sides):
    regions = {key: keep_out(design.box(inst), sides.get(key)) for key, inst in memories.items()}
    intruders = []
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or not inst.isPlaced():
            continue
        box = design.box(inst)
        for key, region in regions.items():
            if overlap(box, region):
                intruders.append(f"{inst.getName()} ({master.getName()}) at ({box[0]:.2f}, {box[1]:.2f}) in the halo of {key}")
    if intruders:
        for text in intruders[:20]:
            miss("halos", text)
        if len(intruders) > 20:
            miss("halos", f"{len(intruders) - 20} more cells in halos")
    else:
        passed("halos", f"no standard cell within {HALO_PINS:g} um of a pin side or {HALO_SIDES:g} um of another side")


def pad_net(inst):
    # Take the pad pin of a signal pad, or the supply pin named after a supply pad
    iterm = inst.findITerm("pad")
    if iterm is None:
        iterm = inst.findITerm(inst.getMaster().getName().replace("sg13g2_IOPad", "").lower())
    return iterm.getNet() if iterm is not None else None


def find_bond(design, edge, pad, box, bonds, claimed, settings):
    die = design.die_box()
    size = float(settings["floorplan_bond_pad"])
    seal = float(settings["floorplan_seal_ring"])

    # Look between the outer edge of the pad and the die edge
    region = {"north": [box[0], box[3], box[2], die[3]],
              "south": [box[0], die[1], box[2], box[1]],
              "west": [die[0], box[1], box[0], box[3]],
              "east": [box[2], box[1], die[2], box[3]]}[edge]
    found = [bond for bond in bonds if overlap(design.box(bond), region)]
    claimed.update(bond.getName() for bond in found)
    if len(found) != 1:
        miss("pads", f"{pad.getName()} has {len(found)} bond pads outside it")
        return None

    # Hold the bond pad against the pad, centred on it and clear of the seal ring
    bond = found[0]
    bond_box = design.box(bond)
    inner = {"north": bond_box[1] - box[3], "south": box[1] - bond_box[3],
             "west": box[0] - bond_box[2], "east": bond_box[0] - box[2]}[edge]
    outer = {"north": die[3] - bond_box[3], "south": bond_box[1] - die[1],
             "west": bond_box[0] - die[0], "east": die[2] - bond_box[2]}[edge]
    axis = 0 if edge in ("north", "south") else 1
    along = (bond_box[axis] + bond_box[axis + 2] - box[axis] - box[axis + 2]) / 2
    problems = []
    width = bond_box[2] - bond_box[0]
    height = bond_box[3] - bond_box[1]
    if abs(width - size) > 1e-6 or abs(height - size) > 1e-6:
        problems.append(f"is {width:g} by {height:g} um, not {size:g}")
    if abs(inner) > PAD_EDGE_TOLERANCE:
        problems.append(f"lies {inner:.2f} um off the outer edge of the pad")
    if abs(along) > PAD_EDGE_TOLERANCE:
        problems.append(f"is {along:.2f} um off the centre of the pad")
    if abs(outer - seal) > PAD_EDGE_TOLERANCE:
        problems.append(f"lies {outer:.2f} um from the {edge} edge, not {seal:g}")
    expected = pad_net(pad)
    nets = {iterm.getNet().getName() for iterm in bond.getITerms() if iterm.getNet() is not None}
    if expected is None or nets != {expected.getName()}:
        problems.append(f"is on {', '.join(sorted(nets)) or 'no net'}, the pad on "
                        f"{expected.getName() if expected is not None else 'no net'}")
    if problems:
        miss("pads", f"bond pad {bond.getName()} of {pad.getName()} {'; '.join(problems)}")
        return None
    return bond


def check_pads(design, pad_list, settings):
    die = design.die_box()
    try:
        offset = float(settings["floorplan_bond_pad"]) + float(settings["floorplan_seal_ring"])
    except (KeyError, ValueError):
        miss("pads", "floorplan_bond_pad and floorplan_seal_ring are not set")
        return
    listed = set()
    by_edge = {}
    bad = 0

    # Expect a bond pad outside each pad when the flow places them
    bond_master = settings.get("pads_bond_master")
    bonds = []
    if bond_master:
        bonds = [inst for inst in design.block.getInsts() if inst.getMaster().getName() == bond_master]
        if not bonds:
            miss("pads", f"the layout has no {bond_master} bond pads, which the flow places")
            bad += 1
    bond_of = {}
    claimed = set()

    for edge, instance, cell in pad_list:
        listed.add(instance)
        inst = design.block.findInst(instance)
        if inst is None:
            miss("pads", f"{instance} of the pad list is not in the design")
            bad += 1
            continue
        if inst.getMaster().getName() != cell:
            miss("pads", f"{instance} is a {inst.getMaster().getName()}, the list says {cell}")
            bad += 1
        box = design.box(inst)
        gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
        nearest = min(gaps, key=gaps.get)
        if nearest != edge or abs(gaps[edge] - offset) > PAD_EDGE_TOLERANCE:
            miss("pads", f"{instance} lies {gaps[nearest]:.2f} um from the {nearest} edge, listed {edge} at {offset:g} um")
            bad += 1
        elif bonds:
            bond = find_bond(design, edge, inst, box, bonds, claimed, settings)
            if bond is None:
                bad += 1
            else:
                bond_of[instance] = bond
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        by_edge.setdefault(edge, []).append((along, instance, box))
    for bond in bonds:
        if bond.getName() not in claimed:
            miss("pads", f"bond pad {bond.getName()} lies outside no listed pad")
            bad += 1
    for edge, pads in by_edge.items():
        placed = [instance for _, instance, _ in sorted(pads)]
        ordered = [instance for _, instance, _ in pads]
        if placed != ordered:
            first = next(index for index, (one, two) in enumerate(zip(placed, ordered)) if one != two)
            miss("pads", f"{edge} edge out of list order from position {first}: {placed[first]} where the list has {ordered[first]}")
            bad += 1
        boxes = sorted(pads)
        for (_, one, box_one), (_, two, box_two) in zip(boxes, boxes[1:]):
            if overlap(box_one, box_two):
                miss("pads", f"{one} overlaps {two}")
                bad += 1
    for inst in design.block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad") and inst.getName() not in listed:
            miss("pads", f"{inst.getName()} is not in the pad list")
            bad += 1

    # Put each port on the bond pad of its pad, or on the pad itself without bond pads
    ports = 0
    for bterm in design.block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pads = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().isPad()]
        if len(pads) != 1:
            miss("pads", f"port {bterm.getName()} reaches {len(pads)} pads")
            bad += 1
            continue
        target = bond_of.get(pads[0].getName()) if bond_master else pads[0]
        if target is None:
            continue
        rect = bterm.getBBox()
        port_box = [design.um(rect.xMin()), design.um(rect.yMin()), design.um(rect.xMax()), design.um(rect.yMax())]
        if bterm.getFirstPinPlacementStatus() == "NONE" or not inside(port_box, design.box(target)):
            miss("pads", f"port {bterm.getName()} is not placed on {target.getName()}")
            bad += 1
        ports += 1
    if not bad:
        counts = ", ".join(f"{len(by_edge.get(edge, []))} {edge}" for edge in ("north", "west", "south", "east"))
        if bond_master:
            passed("pads", f"{len(pad_list)} pads on their edges in list order ({counts}), each with a "
                   f"{settings['floorplan_bond_pad']} um bond pad outside it, {ports} ports on their bond pads")
        else:
            passed("pads", f"{len(pad_list)} pads on their edges in list order ({counts}), {ports} ports on their pads")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.test_mode = design.follow(design.pin_net("u_pad_test_mode", "p2c"))

    def functional_side(self, mux):
        # Multiplexer input that test_mode low selects, or None for another select
        select = mux.findITerm("S").getNet()
        if select is None or select.getName() not in self.test_mode:
            return None
        return mux.findITerm("A1" if self.test_mode[select.getName()] else "A0")

    def test_side(self, mux):
        functional = self.functional_side(mux)
        if functional is None:
            return None
        return mux.findITerm("A0" if functional.getMTerm().getName() == "A1" else "A1")

    def clock_source(self, net, depth=0):
        # Follow a clock back through buffers, inverters and the functional side of test clock muxes
        driver = self.design.driver(net) if net is not None else None
        if driver is None or depth > 20:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if inst.getMaster().isPad():
            return inst.getName()
        if BUFFER.match(name) or INVERTER.match(name):
            return self.clock_source(inst.findITerm("A").getNet(), depth + 1)
        if MUX.match(name) and self.functional_side(inst) is not None:
            return self.clock_source(self.functional_side(inst).getNet(), depth + 1)
        return None

    def functional_inputs(self, inst):
        # Data inputs of a gate with test_mode held low
        name = inst.getMaster().getName()
        pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if MUX.match(name):
            if self.functional_side(inst) is not None:
                return [self.functional_side(inst)]
            return [iterm for iterm in pins if iterm.getMTerm().getName() != "S"]
        return pins

    def capture_flops(self, net, depth=0):
        flops = set()
        if net is None or depth > 3:
            return flops
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if FLOP.match(name):
                if iterm.getMTerm().getName() == "D":
                    flops.add(inst)
            elif inst.getMaster().isCore() and iterm in self.functional_inputs(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        flops |= self.capture_flops(output.getNet(), depth + 1)
        return flops

    def launch_flops(self, net, depth=0):
        flops = set()
        driver = self.design.driver(net) if net is not None else None
        if driver is None or depth > 3:
            return flops
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if FLOP.match(name):
            flops.add(inst)
        elif inst.getMaster().isCore():
            for iterm in self.functional_inputs(inst):
                flops |= self.launch_flops(iterm.getNet(), depth + 1)
        return flops


def check_link_flops(design, netlist, pad_list):
    far = []
    count = 0
    widest = 0.0
    deepest = 0.0
    for edge, instance, _ in pad_list:
        if not re.match(r"u_pad_l[io]_", instance) or instance == "u_pad_li_clk":
            continue
        pad = design.block.findInst(instance)
        if pad is None:
            miss("link flops", f"{instance} is not in the design")
            continue
        inward = pad.findITerm("p2c")
        if inward is not None and inward.getNet() is not None:
            flops = netlist.capture_flops(inward.getNet())
        else:
            outward = pad.findITerm("c2p")
            flops = netlist.launch_flops(outward.getNet() if outward is not None else None)
        flops = [flop for flop in flops if flop.getName().startswith(LINK_UNITS)
                 and netlist.clock_source(flop.findITerm("CLK").getNet()) == "u_pad_li_clk"]
        if not flops:
            miss("link flops", f"no link-clocked flop found behind {instance}")
            continue
        # Measure down from the pad's inner edge, since the pad cell itself is 180 um deep
        pad_box = design.box(pad)
        centre = (pad_box[0] + pad_box[2]) / 2
        inner = {"north": pad_box[1], "south": pad_box[3]}.get(edge)
        if inner is None:
            miss("link flops", f"{instance} is on the {edge} edge")
            continue
        for flop in flops:
            box = design.box(flop)
            dx = abs((box[0] + box[2]) / 2 - centre)
            dy = abs((box[1] + box[3]) / 2 - inner)
            count += 1
            widest = max(widest, dx)
            deepest = max(deepest, dy)
            if dx > LINK_DX or dy > LINK_DY or not flop.isPlaced():
                far.append(f"{flop.getName()} is {dx:.0f} um across and {dy:.0f} um down from {instance}")
    for text in far:
        miss("link flops", text)
    if count and not far:
        passed("link flops", f"{count} capture and launch flops at most {widest:.0f} um across (limit {LINK_DX:g}) "
               f"and {deepest:.0f} um down (limit {LINK_DY:g}) from their pads")


def check_status_flops(design, netlist, pad_list):
    edges = {instance: edge for edge, instance, _ in pad_list}
    far = []
    reports = []
    for instance in STATUS_PADS:
        pad = design.block.findInst(instance)
        if pad is None or instance not in edges:
            miss("status flops", f"{instance} is not in the design or the pad list")
            continue
        outward = pad.findITerm("c2p")
        flops = netlist.launch_flops(outward.getNet() if outward is not None else None)
        if len(flops) != 1:
            miss("status flops", f"{len(flops)} port registers found behind {instance}, expected one")
            continue
        flop = flops.pop()
        pad_box = design.box(pad)
        box = design.box(flop)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        edge = edges[instance]
        if edge in ("north", "south"):
            across = abs(x - (pad_box[0] + pad_box[2]) / 2)
            down = abs(y - (pad_box[1] if edge == "north" else pad_box[3]))
        else:
            across = abs(y - (pad_box[1] + pad_box[3]) / 2)
            down = abs(x - (pad_box[0] if edge == "east" else pad_box[2]))
        text = f"{flop.getName()} is {across:.0f} um across and {down:.0f} um in from {instance}"
        if across > STATUS_DX or down > STATUS_DY or not flop.isPlaced():
            far.append(text)
        reports.append(f"{instance} {across:.0f}/{down:.0f} um")
    for text in far:
        miss("status flops", text)
    if reports and not far:
        passed("status flops", f"port registers across/in from their pads: {', '.join(reports)} "
               f"(limits {STATUS_DX:g}/{STATUS_DY:g} um)")


def spare_mix(settings):
    values = settings.get("spares_group", "").split()
    if not values or len(values) % 2:
        raise ValueError("spares_group in the settings is not a list of cells and counts")
    return {cell: int(count) for cell, count in zip(values[0::2], values[1::2])}


def check_spares(design, settings, used=frozenset()):
    mix = spare_mix(settings)
    tie = settings["spares_tie"]
    reach = float(settings["spares_reach"])
    fanout = int(settings["spares_tie_fanout"])

    # Sort the spares and their ties into groups
    groups = {}
    ties = {}
    for inst in design.block.getInsts():
        match = re.match(r"^(spare_g\d+)_", inst.getName())
        if not match:
            continue
        if inst.getMaster().getName() == tie:
            ties.setdefault(match.group(1), []).append(inst)
        else:
            groups.setdefault(match.group(1), []).append(inst)
    if not groups:
        miss("spares", "the layout holds no spare cells")
        return
    names = {inst.getName() for cells in groups.values() for inst in cells}
    for name in sorted(used - names):
        miss("spares", f"{name}, taken by a metal revision, is no spare cell of the layout")

    # Hold each group to the mix, its inputs on ties and its outputs open
    faults = 0
    for group, cells in sorted(groups.items()):
        counts = {}
        for inst in cells:
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        if counts != mix:
            miss("spares", f"{group} holds {counts}, not the mix {mix}")
            faults += 1
        for inst in cells:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if inst.getName() in used:
                    # A spare taken by a metal revision has every input driven by logic and its output loaded
                    if iterm.isInputSignal():
                        driver = design.driver(net) if net is not None else None
                        if driver is None or driver.getInst().getMaster().getName() == tie:
                            miss("spares", f"{pin}, taken by a metal revision, is not driven by logic")
                            faults += 1
                    elif iterm.isOutputSignal() and (net is None or len(net.getITerms()) + len(net.getBTerms()) < 2):
                        miss("spares", f"{pin}, taken by a metal revision, drives nothing")
                        faults += 1
                    continue
                if iterm.isInputSignal():
                    driver = design.driver(net) if net is not None else None
                    if driver is None or driver.getInst().getMaster().getName() != tie:
                        miss("spares", f"{pin} is not tied low through {tie}")
                        faults += 1
                elif iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                    miss("spares", f"{pin} drives {net.getName()}")
                    faults += 1
        for inst in ties.get(group, []):
            net = inst.findITerm("L_LO").getNet()
            loads = 0 if net is None else len(net.getITerms()) - 1
            if loads > fanout:
                miss("spares", f"{inst.getName()} ties {loads} inputs, over the fan-out limit of {fanout}")
                faults += 1

    # Hold every logic cell within reach of a group that has spares left, in x plus y
    centres = []
    for cells in groups.values():
        if all(inst.getName() in used for inst in cells):
            continue
        boxes = [design.box(inst) for inst in cells]
        centres.append((sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                        sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))))
    free = {}
    for cells in groups.values():
        for inst in cells:
            if inst.getName() not in used:
                box = design.box(inst)
                free.setdefault(inst.getMaster().getName(), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    type_reach = {}
    farthest = {}
    for inst in design.block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.isCore() or name.startswith(("sg13g2_tie", "sg13g2_fill", "sg13g2_decap")) or inst.getName().startswith("spare_g"):
            continue
        box = design.box(inst)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if used:
            for kind, places in free.items():
                nearest = min(abs(x - fx) + abs(y - fy) for fx, fy in places)
                if nearest > type_reach.get(kind, (0.0, None))[0]:
                    type_reach[kind] = (nearest, inst.getName())
        match = re.match(r"^u_core\.(u_[a-z_]+\d*)", inst.getName())
        unit = match.group(1) if match else "outside the core units"
        if distance > farthest.get(unit, (0.0, None))[0]:
            farthest[unit] = (distance, inst.getName())
    for unit, (distance, name) in sorted(farthest.items()):
        if distance > reach:
            miss("spares", f"{name} in {unit} lies {distance:.0f} um from the nearest spare group, over {reach:.0f} um")
            faults += 1
    worst = max(farthest.values())
    if used:
        # Report how far a later revision may have to reach for each spare type
        taken = {}
        for cells in groups.values():
            for inst in cells:
                if inst.getName() in used:
                    group = re.match(r"^(spare_g\d+)_", inst.getName()).group(1)
                    taken[group] = taken.get(group, 0) + 1
        print(f"Spares taken by a metal revision: {len(used)} in {len(taken)} groups "
              f"({', '.join(f'{group} {count}' for group, count in sorted(taken.items()))})")
        for kind, (distance, name) in sorted(type_reach.items()):
            print(f"  free {kind}: every logic cell within {distance:.0f} um of one ({name})")
    if not faults:
        spares = sum(len(cells) for cells in groups.values())
        passed("spares", f"{len(groups)} groups of {sum(mix.values())} cells ({spares} spares, "
               f"{sum(len(cells) for cells in ties.values())} ties), "
               + (f"{len(used)} taken by a metal revision with driven inputs and loaded outputs, the rest " if used else "")
               + f"inputs tied and outputs open, "
               f"every logic cell within {worst[0]:.0f} um of a group ({worst[1]})")


def check_revision(design):
    # Hold each revision bit to a pair of ties side by side, one of them driving the bit's net
    pairs = 0
    faults = 0
    for bit in range(8):
        prefix = f"u_core.u_revision.gen_bit[{bit}].u_tie"
        high, low = (design.find(f"{prefix}.{name}") for name in ("u_high", "u_low"))
        if high is None or low is None:
            miss("revision", f"bit {bit} lacks its tie-high or tie-low cell")
            faults += 1
            continue
        drivers = []
        for tie, pin in ((high, "L_HI"), (low, "L_LO")):
            net = tie.findITerm(pin).getNet()
            if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                drivers.append(net)
        if len(drivers) != 1:
            miss("revision", f"bit {bit} is driven from {len(drivers)} of its ties, not 1")
            faults += 1
            continue
        gap = max(abs(a - b) for a, b in zip(design.box(high)[:2], design.box(low)[:2]))
        if gap > REVISION_PAIR_GAP:
            miss("revision", f"the ties of bit {bit} lie {gap:.1f} um apart, over {REVISION_PAIR_GAP} um")
            faults += 1
            continue
        pairs += 1
    if not faults:
        passed("revision", f"{pairs} bits, each a tie-high and tie-low pair within {REVISION_PAIR_GAP} um, one driving the bit")


def check_chains(design, netlist):
    flops = [inst for inst in design.block.getInsts()
             if FLOP.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_g")]
    plain = [inst for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    for inst in plain[:10]:
        miss("chains", f"{inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")
    if len(plain) > 10:
        miss("chains", f"{len(plain) - 10} more flops are not scan flops")

    # Follow each chain from its input pad to its output multiplexer
    seen = {}
    lengths = []
    for chain in range(CHAINS):
        try:
            start = design.pin_net(f"u_pad_li_data_{chain}", "p2c")
            end_net = design.pin_net(f"u_pad_lo_data_{chain}", "c2p")
        except LookupError as error:
            miss("chains", f"chain {chain}: {error}")
            continue
        driver = design.driver(end_net)
        while driver is not None and BUFFER.match(driver.getInst().getMaster().getName()):
            driver = design.driver(driver.getInst().findITerm("A").getNet())
        mux = driver.getInst() if driver is not None else None
        if mux is None or not MUX.match(mux.getMaster().getName()) or netlist.test_side(mux) is None:
            miss("chains", f"chain {chain}: lo_data[{chain}] is not driven by a test_mode multiplexer")
            continue
        end = netlist.test_side(mux)
        order = []
        net = start
        inversions = 0
        problem = None
        while True:
            loads = []
            ends = []
            nets = [(net, 0)]
            while nets:
                current, inverted = nets.pop()
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    name = inst.getMaster().getName()
                    if iterm == end:
                        ends.append(inverted)
                    elif iterm.getMTerm().getName() == "SCD" and SCAN_FLOP.match(name):
                        loads.append((inst, inverted))
                    elif BUFFER.match(name) or INVERTER.match(name):
                        output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
                        if output is not None:
                            nets.append((output, inverted + (1 if INVERTER.match(name) else 0)))
            if len(loads) + len(ends) > 1:
                problem = f"branches after {order[-1].getName() if order else 'the input'} into {len(loads) + len(ends)} scan pins"
                break
            if ends:
                inversions += ends[0]
                break
            if not loads:
                problem = f"stops after {len(order)} flops at {order[-1].getName() if order else 'the input'}"
                break
            inst, inverted = loads[0]
            if inst.getName() in seen:
                problem = f"reaches {inst.getName()} of chain {seen[inst.getName()]} again"
                break
            seen[inst.getName()] = chain
            order.append(inst)
            inversions += inverted
            output = inst.findITerm("Q")
            if output is None or output.getNet() is None:
                problem = f"{inst.getName()} has no Q net"
                break
            net = output.getNet()
        if problem:
            miss("chains", f"chain {chain} from li_data[{chain}] {problem}")
            continue
        last = order[-1].getName() if order else ""
        if SYNC_FIRST.search(last):
            miss("chains", f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(len(order))
        print(f"     chain {chain}: {len(order)} flops, li_data[{chain}] to lo_data[{chain}], "
              f"{inversions} inversions, last {last}")

    # Hold the chains to every flop
    orphans = [inst.getName() for inst in flops if inst.getName() not in seen and SCAN_FLOP.match(inst.getMaster().getName())]
    for name in orphans[:10]:
        miss("chains", f"{name} is on no chain")
    if len(orphans) > 10:
        miss("chains", f"{len(orphans) - 10} more flops on no chain")

    # Hold every scan enable to the pad through buffers
    enable = design.follow(design.pin_net("u_pad_scan_en", "p2c"))
    loose = [inst.getName() for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
             and (inst.findITerm("SCE").getNet() is None or enable.get(inst.findITerm("SCE").getNet().getName()) != 0)]
    if loose:
        miss("chains", f"{len(loose)} scan enables do not reach scan_en through buffers, first {loose[0]}")

    # Judge the balance
    if len(lengths) == CHAINS:
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        text = f"lengths {min(lengths)} to {max(lengths)} ({100 * spread:.2f}%, limit {100 * CHAIN_BALANCE:.0f}%)"
        if spread > CHAIN_BALANCE:
            miss("chains", text)
        elif "chains" not in misses:
            passed("chains", f"{CHAINS} chains hold all {len(flops)} flops, {text}, every scan enable on scan_en")


def is_routed(design):
    return any(net.getWire() is not None for net in design.block.getNets()
               if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"))


def check_decap(design, memories, sides, settings):
    if "decap_spare_sites" not in settings:
        miss("decap", "decap_spare_sites is not set")
        return
    rows = design.block.getRows()
    gap = int(settings["decap_spare_sites"]) * design.um(rows[0].getSite().getWidth())
    regions = {key: keep_out(design.box(inst), sides.get(key)) for key, inst in memories.items()}

    # Keep decap out of the halos
    decap = [inst for inst in design.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap")]
    faults = 0
    by_row = {}
    area = 0.0
    for inst in decap:
        box = design.box(inst)
        area += (box[2] - box[0]) * (box[3] - box[1])
        by_row.setdefault(round(box[1], 3), []).append(box)
        for key, region in regions.items():
            if overlap(box, region):
                miss("decap", f"{inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) lies in the halo of {key}")
                faults += 1

    # Keep plain fill sites between decap and every spare and revision tie
    spares = 0
    for inst in design.block.getInsts():
        if not inst.getName().startswith(("spare_g", "u_core.u_revision.")):
            continue
        spares += 1
        box = design.box(inst)
        for other in by_row.get(round(box[1], 3), []):
            if other[2] > box[0] - gap + 1e-6 and other[0] < box[2] + gap - 1e-6:
                side = "left" if other[0] < box[0] else "right"
                miss("decap", f"a decap at ({other[0]:.2f}, {other[1]:.2f}) abuts {inst.getName()} on its {side}, "
                     f"with less than {settings['decap_spare_sites']} fill site between them")
                faults += 1

    # Expect decap once the layout is routed
    if not decap:
        if is_routed(design):
            miss("decap", "the routed layout holds no decap")
        else:
            passed("decap", "no decap before the decap stage")
        return
    if not faults:
        passed("decap", f"{len(decap)} decap cells ({area:.0f} um2), none in a memory halo, "
               f"{gap:.2f} um or more from each of {spares} spares and revision ties")


def check_layers(design, settings):
    used = {}
    for net in design.block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                used[layer.getName()] = used.get(layer.getName(), 0) + 1
    outside = [name for name in used if name not in SIGNAL_LAYERS and not name.startswith("Via")]
    if outside:
        miss("layers", f"signal wires on {', '.join(sorted(outside))}")
    elif used:
        passed("layers", f"signal wires on {', '.join(sorted(used))} only")
    else:
        passed("layers", f"no signal wiring yet; the router is held to {settings.get('flow_signal_layers')}")


def main():
    build = os.environ.get("BUILD", "build/deskew")
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", default=os.path.join(build, "floorplan.def"))
    parser.add_argument("--placed", default=os.path.join(build, "detail_place.def"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pads", default="flow/pads.csv")
    parser.add_argument("--routed", help="routed DEF whose spares, revision ties, decap and wiring are held too")
    parser.add_argument("--spares-used", help="spare cells that a metal revision of the routed DEF took into use")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        pad_list = read_pad_list(arguments.pads)
        lefs = bond_lefs(settings)
        print(f"Floorplan: {arguments.floorplan}")
        floorplan = Design(load(arguments.floorplan, lefs))
        print(f"Placed design: {arguments.placed}")
        placed = Design(load(arguments.placed, lefs))
        routed = None
        if arguments.routed:
            print(f"Routed design: {arguments.routed}")
            routed = Design(load(arguments.routed, lefs))
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Take the core from the floorplan, whose rows are not yet cut around the macros
    for design, path in ((placed, arguments.placed), (routed, arguments.routed)):
        if design is None:
            continue
        if floorplan.die_box() != design.die_box():
            print(f"FAIL input: the die of {path} differs from the floorplan's")
            return 1
        design.core = floorplan.core

    # Run every check, and count a crash as a miss
    def run(name, step):
        try:
            return step()
        except Exception as error:
            miss(name, f"cannot run: {type(error).__name__}: {error}")
            return None

    run("settings", lambda: check_settings(settings))
    run("utilization", lambda: check_utilization(floorplan))
    memories = run("macros", lambda: find_memories(placed)) or {}
    sides = run("macros", lambda: check_macros(placed, memories)) or {}
    run("halos", lambda: check_halos(placed, memories, sides))
    run("pads", lambda: check_pads(placed, pad_list, settings))
    netlist = run("chains", lambda: Netlist(placed))
    if netlist is not None:
        run("chains", lambda: check_chains(placed, netlist))
        run("link flops", lambda: check_link_flops(placed, netlist, pad_list))
        run("status flops", lambda: check_status_flops(placed, netlist, pad_list))
    run("spares", lambda: check_spares(placed, settings))
    run("revision", lambda: check_revision(placed))
    run("decap", lambda: check_decap(placed, memories, sides, settings))
    run("layers", lambda: check_layers(placed, settings))

    # Hold the routed layout's spares, revision ties, decap and wiring, which later stages could have moved
    if routed is not None:
        routed_memories = run("routed macros", lambda: find_memories(routed)) or {}
        routed_sides = run("routed macros", lambda: check_macros(routed, routed_memories)) or {}
        used = frozenset()
        if arguments.spares_used:
            with open(arguments.spares_used) as handle:
                used = frozenset(line.strip() for line in handle if line.strip())
            if not used:
                miss("routed spares", f"{arguments.spares_used} names no spare cell")
        run("routed spares", lambda: check_spares(routed, settings, used))
        run("routed revision", lambda: check_revision(routed))
        run("routed decap", lambda: check_decap(routed, routed_memories, routed_sides, settings))
        run("routed layers", lambda: check_layers(routed, settings))

    if misses:
        print(f"Floorplan check failed: {len(misses)} misses in {', '.join(sorted(set(misses)))}")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
