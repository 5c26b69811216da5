#!/usr/bin/env python3
# Memory BIST fault simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from kit_models import model_files, write_file_list

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BIST_LIMIT = 12000

BENCH_FILES = ["tb/spi_host.sv", "tb/bist_fault_tb.sv", "tb/bist_checks.sv"]

# Memory, BIST_FAIL bit, macro, stuck A_DOUT bit, stuck value
MEMORIES = [
    ("u_strip_ram0", 0, "RM_IHPSG13_1P_512x64_c2_bm_bist", 0, 0),
    ("u_strip_ram1", 1, "RM_IHPSG13_1P_512x64_c2_bm_bist", 21, 1),
    ("u_strip_ram2", 2, "RM_IHPSG13_1P_512x64_c2_bm_bist", 42, 0),
    ("u_strip_ram3", 3, "RM_IHPSG13_1P_512x64_c2_bm_bist", 63, 1),
    ("u_profile_ram0", 4, "RM_IHPSG13_1P_512x64_c2_bm_bist", 7, 1),
    ("u_profile_ram1", 5, "RM_IHPSG13_1P_512x64_c2_bm_bist", 28, 0),
    ("u_profile_ram2", 6, "RM_IHPSG13_1P_512x64_c2_bm_bist", 49, 1),
    ("u_profile_ram3", 7, "RM_IHPSG13_1P_512x64_c2_bm_bist", 56, 0),
    ("u_row_ram", 8, "RM_IHPSG13_1P_512x16_c2_bm_bist", 15, 1),
]

# Faults of one word alone, at the ends of each session's address range: memory,
# stuck A_DOUT bit, stuck value, word, and the read of that word in each BIST
# that the fault affects, or None for every read. Read 5 of word 511 is the
# (r0) element's last, the last access of its session, which a fault of 1
# shows alone.
WORD_FAULTS = [
    ("u_profile_ram1", 33, 1, 511, 5),
    ("u_row_ram", 4, 0, 0, None),
    ("u_strip_ram2", 9, 1, 0, None),
    ("u_strip_ram3", 50, 1, 511, 5),
]

RUNS = ("pins", "spi", "clear")

RESULT = re.compile(r"RESULT (pins|spi|clear) cycles=(\d+) bist_fail=0x([0-9a-fA-F]{4}) bist_pass=([01]) "
                    r"expected_fail=0x([0-9a-fA-F]{4}) word_reads=(-?\d+)$")

# March C- reads every word once in each of its last five elements
WORD_READS = 5


def netlist_sites(path):
    # Find each macro by its flat instance name, or by the wrapper's own name in a hierarchical netlist
    instances = {}
    pattern = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                instances[match.group(2)] = match.group(1)
    sites = {}
    for memory, _, macro, _, _ in MEMORIES:
        found = [name for name, cell in instances.items()
                 if re.fullmatch(rf"\\(\S*[./])?u_core[./]{memory}[./]u_macro", name)]
        if len(found) == 1 and instances[found[0]] == macro:
            sites[memory] = f"dut.{found[0]} "
        elif not found and instances.get("u_macro"):
            sites[memory] = f"dut.u_core.{memory}.u_macro"
        else:
            raise ValueError(f"{path}: no single {macro} instance for {memory}")
    return sites


def fault_list(memories, no_fault):
    # One fault of every read for each memory, then the one-word faults, which
    # would only repeat the first runs without a fault
    faults = [(name, name, bit, stuck_bit, stuck_value, None, None)
              for name, bit, _, stuck_bit, stuck_value in memories]
    if not no_fault:
        bits = {memory[0]: memory[1] for memory in memories}
        faults += [(f"{name}_word{word}" + (f"_read{read}" if read else ""), name, bits[name], stuck_bit, stuck_value,
                    word, read)
                   for name, stuck_bit, stuck_value, word, read in WORD_FAULTS if name in bits]
    return faults


def run_memory(simulator, files, work, fault, site, no_fault, timeout):
    label, name, bit, stuck_bit, stuck_value, word, read = fault
    expected = 1 << bit
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "sim.log")

    # Run the bench with the bit forced, at every read or at reads of one word,
    # or with nothing forced
    command = simulator + ["-f", files, f"+incdir+{work}", "-DFAULT_SITES", "--top", "bist_fault_tb",
                           f"+expect_fail={expected:04x}"]
    if not no_fault:
        command += [f"-DFAULT_NET={site}.A_DOUT[{stuck_bit}]", f"+stuck={stuck_value}"]
    if not no_fault and word is not None:
        command += [f"-DFAULT_CLK={site}.A_BIST_CLK", f"-DFAULT_EN={site}.A_BIST_EN", f"-DFAULT_MEN={site}.A_BIST_MEN",
                    f"-DFAULT_REN={site}.A_BIST_REN", f"-DFAULT_ADDR={site}.A_BIST_ADDR", f"+fault_word={word}"]
    if not no_fault and read is not None:
        command += [f"+fault_read={read}"]
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    with open(log) as handle:
        lines = handle.read().splitlines()

    # Judge the run by its three result lines, its verdict and its exit. The
    # clear run follows the release of the fault and must find every memory good.
    results = {}
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3), 16), match.group(4) == "1",
                                       int(match.group(5), 16), int(match.group(6)))
    misses = []
    if status is None:
        misses.append(f"timed out after {timeout} s")
    elif status != 0:
        misses.append(f"exit {status}")
    for run in RUNS:
        if run not in results:
            misses.append(f"no {run} result")
            continue
        cycles, fail, passed, bench_expected, word_reads = results[run]
        run_expected = 0 if run == "clear" else expected
        if bench_expected != run_expected:
            misses.append(f"{run} bench expected 0x{bench_expected:04x}")
        if cycles > BIST_LIMIT:
            misses.append(f"{run} BIST took {cycles} cycles")
        if fail != run_expected:
            misses.append(f"{run} BIST_FAIL 0x{fail:04x}, expected 0x{run_expected:04x}")
        if passed != (run_expected == 0):
            misses.append(f"{run} BIST_PASS {'set' if passed else 'clear'}")
        if not no_fault and word is not None and word_reads != WORD_READS:
            misses.append(f"{run} read word {word} {word_reads} times, expected {WORD_READS}")
    for run in RUNS:
        if f"SCHEDULE {run} ok" not in lines:
            misses.append(f"{run} schedule not confirmed")
    if "BIST FAULT PASS" not in lines:
        misses.append("no BIST FAULT PASS line")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        misses.append(f"{len(errors)} ERROR lines, such as an assertion of the RTL")

    fault = "no fault" if no_fault else f"A_DOUT[{stuck_bit}] stuck at {stuck_value}"
    if not no_fault and word is not None:
        fault += f" on read {read} of word {word}" if read else f" on reads of word {word}"
    found = ", ".join(f"{run} 0x{results[run][1]:04x} in {results[run][0]} cycles" for run in RUNS
                      if run in results)
    verdict = "PASS" if not misses else "FAIL (" + "; ".join(misses) + ")"
    summary = f"{name:15s} bit {bit}, {fault}: {found or 'no result'}, {seconds:.1f} s, {verdict}"
    tail = []
    if misses:
        tail = [line for line in lines if line.startswith("ERROR")][:4] or lines[-8:]
    return label, not misses, summary, tail, log


def main():
    parser = argparse.ArgumentParser(description="Hold one memory output bit stuck, at every read or at reads of one "
                                                 "word, check that BIST flags that memory alone, and that the next BIST "
                                                 "clears it.")
    parser.add_argument("--netlist", help="routed netlist to simulate in place of the RTL")
    parser.add_argument("--def", dest="def_path", help="placed layout, written out as a netlist and simulated in place "
                        "of the RTL")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL, rtl/ by default")
    parser.add_argument("--work", default="build/checks/bist_fault")
    parser.add_argument("--memories", help="comma-separated subset of the nine memories, all by default")
    parser.add_argument("--no-fault", action="store_true", help="force nothing, so that every memory must miss")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time, at most 4")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        print("FAIL setup: SIM is not set")
        return 1
    memories = MEMORIES
    if arguments.memories:
        chosen = arguments.memories.split(",")
        unknown = [name for name in chosen if name not in [memory[0] for memory in MEMORIES]]
        if unknown:
            print(f"FAIL setup: unknown memories {', '.join(unknown)}")
            return 1
        memories = [memory for memory in MEMORIES if memory[0] in chosen]
    faults = fault_list(memories, arguments.no_fault)
    jobs = max(1, min(arguments.jobs, 4, len(faults)))
    label = "netlist" if arguments.netlist or arguments.def_path else "RTL"

    # Write a placed layout out as a netlist
    if arguments.def_path:
        from scan_shift_sim import read_settings, write_netlist
        os.makedirs(arguments.work, exist_ok=True)
        arguments.netlist = os.path.join(os.path.abspath(arguments.work), "placed.v")
        try:
            print(f"Writing {arguments.def_path} out as a netlist", flush=True)
            write_netlist(arguments.def_path, arguments.netlist, arguments.work, read_settings("flow/settings.tcl"))
        except (OSError, RuntimeError) as error:
            print(f"FAIL input: {error}")
            return 1

    # Gather the sources and the path of each macro
    try:
        sources = model_files()
        if arguments.netlist:
            netlist = os.path.abspath(arguments.netlist)
            if not os.path.isfile(netlist):
                raise FileNotFoundError(netlist)
            sources.append(netlist)
            sites = netlist_sites(netlist)
        else:
            rtl = sorted(glob.glob(os.path.join(os.path.abspath(arguments.rtl), "*.sv")))
            if not rtl:
                raise FileNotFoundError(os.path.join(arguments.rtl, "*.sv"))
            sources += rtl
            sites = {memory[0]: f"dut.u_core.{memory[0]}.u_macro" for memory in MEMORIES}
        sources += [os.path.join(ROOT, bench) for bench in BENCH_FILES]
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise FileNotFoundError(", ".join(missing))
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Write the file list, and the clock and BIST enable of every macro for the bench's schedule check
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    files = os.path.join(work, "files.f")
    write_file_list(files, sources)
    with open(os.path.join(work, "fault_sites.svh"), "w") as handle:
        for name, bit, _, _, _ in MEMORIES:
            handle.write(f"`WATCH({bit}, {sites[name]}.A_BIST_CLK, {sites[name]}.A_BIST_MEN)\n")

    # Simulate each fault
    if arguments.no_fault:
        what = f"{len(memories)} memories with no fault"
    else:
        what = (f"{len(faults)} faults in {len(memories)} memories, one stuck output bit each, "
                f"{len(faults) - len(memories)} of them on one word alone")
    print(f"Simulating BIST on the {label} for {what}, {jobs} at a time")
    if arguments.netlist:
        print(f"Netlist {arguments.netlist}")
    outcomes = {}
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_memory, simulator, files, work, fault, sites[fault[1]],
                               arguments.no_fault, arguments.timeout) for fault in faults]
        for future in futures:
            fault_label, passed, summary, tail, log = future.result()
            outcomes[fault_label] = passed
            print(summary, flush=True)
            for line in tail:
                print(f"  | {line}")
            if tail:
                print(f"  see {log}")
    seconds = time.monotonic() - start

    # Summarize, counting a memory as flagged when every fault in it was
    missed = [fault[0] for fault in faults if not outcomes.get(fault[0])]
    flagged = [memory[0] for memory in memories if all(outcomes.get(fault[0]) for fault in faults if fault[1] == memory[0])]
    caught = len(faults) - len(missed)
    if missed:
        print(f"FAIL bist fault: {len(flagged)} of {len(memories)} memories flagged exactly on the {label} "
              f"({caught} of {len(faults)} faults), missed {', '.join(missed)} ({seconds:.0f} s)")
        return 1
    print(f"BIST fault simulation passed: {len(memories)} of {len(memories)} memories flagged exactly on the {label} "
          f"({len(faults)} of {len(faults)} faults), from the pins and over SPI, and cleared by the next BIST "
          f"({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
