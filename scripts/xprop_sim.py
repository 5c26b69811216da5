#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import os
import re
import shlex
import subprocess
import sys

from kit_models import model_files, write_file_list

OUTPUTS = ["li_ready", "lo_clk", "lo_valid", "lo_line", "lo_page", "spi_miso", "irq", "bist_done"]

def main():
    build = os.environ.get("BUILD", "build/deskew")
    parser = argparse.ArgumentParser(description="Simulate the synthesized netlist from X through reset.")
    parser.add_argument("--netlist", default=os.path.join(build, "synth.v"))
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_bench.sv"))
    parser.add_argument("--work", default="build/checks/xprop")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        print("FAIL setup: SIM is not set")
        return 1
    sources = model_files()
    sources += [os.path.abspath(arguments.netlist), os.path.abspath(arguments.bench)]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL input: missing {', '.join(missing)}")
        return 1

    # Write the file list
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    files = os.path.join(work, "files.f")
    write_file_list(files, sources)

    # Run the simulator from X
    command = simulator + ["-f", files, "--top", "tb_xprop"]
    log = os.path.join(work, "sim.log")
    print(f"Simulating {arguments.netlist} through reset: {' '.join(command)}")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work, timeout=1800)
        except subprocess.TimeoutExpired:
            print(f"FAIL xprop: the simulation timed out, see {log}")
            return 1
    with open(log) as handle:
        lines = handle.read().splitlines()

    # Judge the run by one report for each output and its exit
    reports = {}
    for line in lines:
        match = re.match(r"(\w+)\s+(known|unknown) .*, (PASS|FAIL)$", line)
        if match and match.group(1) in OUTPUTS:
            reports[match.group(1)] = line
            print(line)
    passed = [name for name, line in reports.items() if line.endswith("PASS")]
    if result.returncode != 0 or len(passed) != len(OUTPUTS) or "xprop passed" not in lines:
        for line in lines[-10:]:
            if line not in reports.values():
                print(f"  | {line}")
        absent = [name for name in OUTPUTS if name not in reports]
        if absent:
            print(f"  no report for {', '.join(absent)}")
        print(f"FAIL xprop: {len(passed)} of {len(OUTPUTS)} control outputs known after reset, exit {result.returncode}, see {log}")
        return 1
    print(f"Xprop passed: all {len(OUTPUTS)} control outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
