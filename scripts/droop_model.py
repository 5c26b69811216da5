#!/usr/bin/env python3
# Lumped supply model of the core

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

# Current shapes within a cycle, in ns from the edge at the clock pin
CLOCK_SHAPE = (0.5, 1.0, 2.0)
MEMORY_SPAN = (1.0, 4.8)
DATA_SPAN = (1.5, 5.5)
TIME_STEP_NS = 0.02


class ModelError(Exception):
    pass


def sheet_resistance(layers):
    """Parallel sheet resistance of straps, each (ohm per square, width, pitch)."""
    conductance = sum(width / (ohms * pitch) for ohms, width, pitch in layers)
    if conductance <= 0:
        raise ModelError("no strap carries current in one direction")
    return 1.0 / conductance


def mean_amps(cycles, period_ns):
    """Mean current of a run of cycles, in A."""
    if not cycles:
        raise ModelError("no cycles to average")
    return sum(sum(cycle) for cycle in cycles) * 1e-12 / (len(cycles) * period_ns * 1e-9)


def tile_current(cycles, period_ns, lead_amps=0.0):
    """Piecewise-linear current of one tile, in A, from (clock, memory, data) charges in pC per cycle.
    The first period draws lead_amps evenly, so that the model starts near its steady level, and the cycles
    follow one period later."""
    offsets = sorted({0.0, *CLOCK_SHAPE, *MEMORY_SPAN, *DATA_SPAN})
    start, peak, end = CLOCK_SHAPE
    points = [(0.0, lead_amps)]
    for index, (clock, memory, data) in enumerate(cycles, start=1):
        height = 2.0 * clock * 1e-12 / ((end - start) * 1e-9)
        memory_amps = memory * 1e-12 / ((MEMORY_SPAN[1] - MEMORY_SPAN[0]) * 1e-9)
        data_amps = data * 1e-12 / ((DATA_SPAN[1] - DATA_SPAN[0]) * 1e-9)

        def current(local):
            total = 0.0
            if start <= local <= peak:
                total += height * (local - start) / (peak - start)
            elif peak < local <= end:
                total += height * (end - local) / (end - peak)
            if MEMORY_SPAN[0] < local <= MEMORY_SPAN[1]:
                total += memory_amps
            if DATA_SPAN[0] < local <= DATA_SPAN[1]:
                total += data_amps
            return total

        # Each step of an even span takes 10 ps to rise or fall
        for offset in offsets:
            base = index * period_ns
            points.append((round(base + offset, 4), current(offset)))
            points.append((round(base + offset + 0.01, 4), current(offset + 0.01)))
    points.append((round((len(cycles) + 1) * period_ns, 4), 0.0))

    # Drop the points that a straight line through their neighbours already gives
    kept = [points[0]]
    for before, point, after in zip(points, points[1:], points[2:]):
        if point[0] <= kept[-1][0]:
            continue
        slope = (after[1] - kept[-1][1]) / (after[0] - kept[-1][0])
        if abs(kept[-1][1] + slope * (point[0] - kept[-1][0]) - point[1]) > 1e-9:
            kept.append(point)
    if points[-1][0] > kept[-1][0]:
        kept.append(points[-1])
    return kept


def build_deck(model, window, period_ns):
    lines = ["* core supply, VDD - VSS, lumped by tile"]
    lines.append(f"Vboard board 0 DC {model['supply_v']}")

    # Tiles and the grid between them. Neighbours in a row are joined along the rows (x), neighbours in a
    # column across them (y).
    for tile in model["tiles"]:
        name = tile["name"]
        if tile["c_pf"] <= 0:
            raise ModelError(f"tile {name} has no capacitance")
        lines.append(f"C{name} n{name} 0 {tile['c_pf']:.6g}p")
    by_place = {(tile["column"], tile["row"]): tile["name"] for tile in model["tiles"]}
    for (column, row), name in sorted(by_place.items()):
        if (column + 1, row) in by_place:
            lines.append(f"Rx{name} n{name} n{by_place[(column + 1, row)]} {model['r_along_ohm']:.6g}")
        if (column, row + 1) in by_place:
            lines.append(f"Ry{name} n{name} n{by_place[(column, row + 1)]} {model['r_across_ohm']:.6g}")

    # Supply pairs through the package to the board
    for index, pad in enumerate(model["pads"]):
        if pad["tile"] not in {tile["name"] for tile in model["tiles"]}:
            raise ModelError(f"supply pair {index} joins no tile ({pad['tile']})")
        lines.append(f"Rp{index} board p{index} {pad['r_ohm']}")
        lines.append(f"Lp{index} p{index} q{index} {pad['l_nh']}n")
        lines.append(f"Rg{index} q{index} n{pad['tile']} {pad['r_grid_ohm']}")

    # Load currents: the DC value is the mean over the focus and the tail, the static level that the droop
    # is measured from, and the transient starts from the mean of the lead
    first, last = window["focus"]
    for tile in model["tiles"]:
        name = tile["name"]
        cycles = window["cycles"][name]
        lead = mean_amps(cycles[:first], period_ns)
        level = mean_amps(cycles[first:], period_ns)
        points = tile_current(cycles, period_ns, lead)
        text = " ".join(f"{time:.4f}n {amps:.6e}" for time, amps in points)
        lines.append(f"I{name} n{name} 0 DC {level:.6e} PWL({text})")
    return lines


def run_ngspice(deck, work, tag):
    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise ModelError("ngspice is not on the PATH")
    path = os.path.join(work, f"{tag}.cir")
    with open(path, "w") as handle:
        handle.write("\n".join(deck) + "\n.end\n")
    try:
        result = subprocess.run([ngspice, "-b", path], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise ModelError(f"ngspice did not finish {path} within 600 s")
    with open(os.path.join(work, f"{tag}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ModelError(f"ngspice failed on {path} (exit {result.returncode})")
    return result.stdout


def solve_window(model, window, period_ns, work, tag):
    """Droop of every tile in V of VDD - VSS: its static level at the mean current of the focus and tail cycles
    less its lowest level over the focus cycles. The window's focus is (first, last) as cycle indices within the
    window, every cycle before the first leads, and the cycles after the last are the tail. The static level
    moves with the mean current, and the static drop is judged by the grid analysis, so the droop is measured
    from the level of the same current."""
    cycles = len(next(iter(window["cycles"].values())))
    first, last = window["focus"]
    if not 0 < first <= last < cycles:
        raise ModelError(f"window {tag}: focus {first}..{last} is outside 1..{cycles - 1}")
    deck = build_deck(model, window, period_ns)
    start = (first + 1) * period_ns
    end = (last + 2) * period_ns
    deck.append(".control")
    deck.append("op")
    for tile in model["tiles"]:
        deck.append(f"echo mean_{tile['name']} = $&v(n{tile['name']})")
    deck.append(f"tran {TIME_STEP_NS}n {(cycles + 1) * period_ns:.4f}n 0 {TIME_STEP_NS}n")
    for tile in model["tiles"]:
        name = tile["name"]
        deck.append(f"meas tran low_{name} MIN v(n{name}) from={start:.4f}n to={end:.4f}n")
    deck.append(".endc")
    output = run_ngspice(deck, work, tag)
    figures = {}
    for kind, name, value in re.findall(r"^(mean|low)_(\S+)\s+=\s+([-+0-9.eE]+)", output, re.MULTILINE):
        figures[(kind, name)] = float(value)
    droop = {}
    for tile in model["tiles"]:
        name = tile["name"]
        if ("mean", name) not in figures or ("low", name) not in figures:
            raise ModelError(f"window {tag}: ngspice gave no figure for tile {name}, see {work}/{tag}.log")
        droop[name] = figures[("mean", name)] - figures[("low", name)]
    return droop


def spread_window(window):
    """The same window with the core's charge in each cycle shared evenly by every tile. Its droop at a tile is the
    package's response to the whole core, and the rest of the tile's droop is local."""
    lists = list(window["cycles"].values())
    count = len(lists)
    even = [tuple(sum(tile[index][part] for tile in lists) / count for part in range(3))
            for index in range(len(lists[0]))]
    return {"focus": window["focus"], "cycles": {name: even for name in window["cycles"]}}


def resonance_mhz(model):
    capacitance = sum(tile["c_pf"] for tile in model["tiles"]) * 1e-12
    conductance = sum(1.0 / (pad["l_nh"] * 1e-9) for pad in model["pads"])
    return 1.0 / (2 * math.pi * math.sqrt(capacitance / conductance)) / 1e6


def main():
    parser = argparse.ArgumentParser(description="solve a lumped model given as JSON")
    parser.add_argument("model", help="JSON with tiles, pads, grid resistances and windows")
    parser.add_argument("--work", default="build/droop_model")
    parser.add_argument("--period-ns", type=float, default=1000.0 / 120.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        with open(arguments.model) as handle:
            model = json.load(handle)
        print(f"Die and package resonance: {resonance_mhz(model):.0f} MHz")
        for index, window in enumerate(model["windows"]):
            droop = solve_window(model, window, arguments.period_ns, arguments.work, f"window{index}")
            worst = max(droop, key=droop.get)
            print(f"Window {index}: worst tile {worst} {droop[worst] * 1000:.1f} mV of VDD - VSS")
    except (OSError, ValueError, KeyError, ModelError) as error:
        print(f"FAIL droop model: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
