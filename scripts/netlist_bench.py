#!/usr/bin/env python3
# Chip testbench on a routed netlist or the RTL

import argparse
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait

from kit_models import model_files, write_file_list

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATED = re.compile(r"NOTE: ([0-9.]+) us simulated")


def bench_settings():
    with open(os.path.join(ROOT, "design.json")) as handle:
        bench = json.load(handle)["bench"]
    for key in ("top", "files", "timescale", "data"):
        if not bench.get(key):
            raise ValueError(f"design.json: bench has no {key}")
    return bench


def run_name(plusargs):
    return "_".join(re.sub(r"[^\w.-]+", "_", word.lstrip("+")) for word in plusargs)


def stop(process):
    # Stop the simulator and whatever it started, which share its session
    for signal_number in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, signal_number)
        except ProcessLookupError:
            pass
        for _ in range(50):
            pid, code, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                return usage
            time.sleep(0.1)
    return os.wait4(process.pid, 0)[2]


def simulate(command, folder, log, timeout, running, lock, key):
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                       start_new_session=True)
        except OSError as error:
            output.write(f"cannot start the simulator: {error}\n")
            return f"cannot start ({error})", 0.0, 0.0

        # Wait for the exit and take its CPU time, or stop it at the time-out
        with lock:
            running[key] = (start, process)
        status = None
        usage = None
        while status is None:
            pid, code, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                process.returncode = os.waitstatus_to_exitcode(code)
                status = process.returncode
            elif time.monotonic() - start > timeout:
                usage = stop(process)
                process.returncode = -signal.SIGKILL
                status = "timeout"
            else:
                time.sleep(0.5)
        with lock:
            running.pop(key, None)
    return status, usage.ru_utime + usage.ru_stime, time.monotonic() - start


def run_bench(simulator, files, work, bench, plusargs, timeout, running, lock):
    name = run_name(plusargs)
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)

    # Link the vector folders, which the bench opens by relative path
    for data in bench["data"]:
        link = os.path.join(folder, data)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(ROOT, data), link)

    print(f"  start {' '.join(plusargs)} in {folder}", flush=True)
    log = os.path.join(folder, "sim.log")
    command = simulator + ["-f", files, "--top", bench["top"]] + plusargs
    status, cpu, seconds = simulate(command, folder, log, timeout, running, lock, " ".join(plusargs))
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()

    # Judge the run by its verdict line, its error lines and its exit
    misses = []
    if status == "timeout":
        misses.append(f"timed out after {timeout} s")
    elif isinstance(status, str):
        misses.append(status)
    elif status != 0:
        misses.append(f"exit {status}")
    passes = lines.count("BENCH PASS")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if failures:
        misses.append(failures[0])
    elif passes != 1:
        misses.append(f"{passes} BENCH PASS lines")
    if errors and not failures:
        misses.append(f"{len(errors)} ERROR lines")
    simulated = [float(match.group(1)) for match in map(SIMULATED.search, lines) if match]
    tail = []
    if misses:
        tail = errors[:4] or lines[-8:]
    return plusargs, not misses, misses, simulated[-1] if simulated else None, cpu, seconds, tail, log


def report(future, plusargs, outcomes):
    label = " ".join(plusargs)
    try:
        _, passed, misses, simulated, cpu, seconds, tail, log = future.result()
    except Exception as error:
        outcomes.append((plusargs, False))
        print(f"{label:30s} FAIL (crashed: {error!r})", flush=True)
        return
    outcomes.append((plusargs, passed))
    simulated_text = f"{simulated:,.1f} us simulated" if simulated is not None else "no simulated time"
    verdict = "PASS" if passed else "FAIL (" + "; ".join(misses) + ")"
    print(f"{label:30s} {simulated_text}, {cpu:.1f} s CPU, {seconds:.1f} s wall, {verdict}", flush=True)
    for line in tail:
        print(f"  | {line}")
    if tail:
        print(f"  see {log}")


def main():
    parser = argparse.ArgumentParser(description="Run the chip testbench on a routed netlist in place of the RTL, "
                                                 "or on the RTL, one simulation for each set of plusargs.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="routed netlist of the chip")
    design.add_argument("--rtl", help="folder of RTL to simulate in place of a netlist, such as rtl")
    parser.add_argument("--define", action="append", default=[],
                        help="macro for the RTL and the bench, such as DESKEW_REVISION_0; give it once for each")
    parser.add_argument("--run", action="append", default=[],
                        help='plusargs of one run, such as "+test=spi +revision=1"; give it once for each run')
    parser.add_argument("--bench-runs", action="store_true", help="also run every set of plusargs of design.json's bench")
    parser.add_argument("--work", default="build/checks/netlist_bench")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--progress", type=int, default=60, help="seconds between progress lines")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        print("FAIL setup: SIM is not set")
        return 1

    # Check the runs
    try:
        bench = bench_settings()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    if arguments.bench_runs and not bench.get("plusargs"):
        print("FAIL input: design.json: bench has no plusargs")
        return 1
    runs = [shlex.split(run) for run in (bench["plusargs"] if arguments.bench_runs else []) + arguments.run]
    if not runs:
        print("FAIL setup: no run given")
        return 1
    for plusargs in runs:
        if not plusargs or any(not word.startswith("+") for word in plusargs):
            print(f"FAIL setup: run '{' '.join(plusargs)}' must be plusargs alone")
            return 1
    names = [run_name(plusargs) for plusargs in runs]
    if len(set(names)) != len(names):
        print("FAIL setup: two runs have the same plusargs")
        return 1
    jobs = max(1, min(arguments.jobs, len(runs)))

    # Gather the kit models, the netlist or the RTL, and the bench
    try:
        if arguments.rtl:
            label = f"the RTL in {arguments.rtl}"
            chip = sorted(glob.glob(os.path.join(os.path.abspath(arguments.rtl), "*.sv")))
            if not chip:
                raise FileNotFoundError(os.path.join(arguments.rtl, "*.sv"))
        else:
            label = arguments.netlist
            chip = [os.path.abspath(arguments.netlist)]
        if arguments.define:
            label += " with " + ", ".join(arguments.define)
        models = model_files()
        sources = models + chip + [os.path.join(ROOT, path) for path in bench["files"]]
        missing = [path for path in sources if not os.path.isfile(path)]
        missing += [os.path.join(ROOT, data) for data in bench["data"] if not os.path.isdir(os.path.join(ROOT, data))]
        if missing:
            raise FileNotFoundError(", ".join(missing))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Write the file list
    # The netlist and the RTL have no timescale of their own and would take the one that the pad models
    # leave in force, so a directive file with the bench's timescale is placed just before them.
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    timescale = os.path.join(work, "timescale.v")
    with open(timescale, "w") as handle:
        handle.write(f"`timescale {bench['timescale']}\n")
    sources.insert(len(models), timescale)
    sources = [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench.get("inc", [])] + sources
    sources = [f"+define+{name}" for name in arguments.define] + sources
    files = os.path.join(work, "files.f")
    write_file_list(files, sources)

    # Simulate every run
    count = f"{len(runs)} run" + ("s" if len(runs) > 1 else "")
    print(f"Running the chip testbench on {label}: {count}, {jobs} at a time, "
          f"time-out {arguments.timeout} s each")
    running = {}
    lock = threading.Lock()
    outcomes = []
    start = time.monotonic()
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = {pool.submit(run_bench, simulator, files, work, bench, plusargs, arguments.timeout, running, lock):
                   plusargs for plusargs in runs}
        try:
            while len(outcomes) < len(runs):
                done = wait(pending, timeout=arguments.progress, return_when=FIRST_COMPLETED).done
                if not done:
                    with lock:
                        busy = ", ".join(f"{key} {time.monotonic() - since:.0f} s"
                                         for key, (since, _) in running.items())
                    print(f"  {time.monotonic() - start:.0f} s: {len(outcomes)} of {len(runs)} done, "
                          f"running {busy or 'none'}", flush=True)
                for future in done:
                    report(future, pending.pop(future), outcomes)
        except (KeyboardInterrupt, SystemExit):
            # Stop the running simulations, which would outlive this script in their own sessions
            pool.shutdown(wait=False, cancel_futures=True)
            with lock:
                for _, process in running.values():
                    try:
                        os.killpg(process.pid, signal.SIGKILL)
                    except ProcessLookupError:
                        pass
            print("FAIL netlist bench: stopped before every run ended")
            raise
    seconds = time.monotonic() - start

    # Summarize
    failed = [" ".join(plusargs) for plusargs, passed in outcomes if not passed]
    if failed or len(outcomes) != len(runs):
        print(f"FAIL netlist bench: {len(runs) - len(failed)} of {len(runs)} runs passed on {label}, "
              f"failed {', '.join(failed)} ({seconds:.0f} s)")
        return 1
    print(f"Netlist bench passed: {len(runs)} of {len(runs)} runs printed BENCH PASS on {label} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
