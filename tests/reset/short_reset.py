#!/usr/bin/env python3
"""Short core reset test on the RTL or a routed netlist."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Borrow the netlist reader and the Liberty models of the scan flush, leaving no cache in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import scan_flush  # noqa: E402

TOP = "che_short_reset_tb"
BENCH_LIST = ROOT / "tests" / "reset" / "bench.f"
MODEL_DIR = ROOT / "tb" / "models"
PROBES = "+define+SHORT_RESET_PROBES"

SITUATIONS = ("idle", "transform", "refit", "stall")
PLANNED = re.compile(r"^CASES PLANNED (\d+)$")
CASE = re.compile(r"^CASE (\d+) (\w+) width (\d+) phase (\d+) ps \(([^()]*)\): (PASS|FAIL)(?: (.+))?$")
VERDICT_PASS = re.compile(r"^SHORT RESET PASS$")
VERDICT_FAIL = re.compile(r"^SHORT RESET FAIL: (.+)$")
FAIL_COUNTS = re.compile(r"^(\d+) of (\d+) cases failed")


def say(text):
    print(f"short_reset: {text}", flush=True)


# File lists

def existing(path):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        raise FileNotFoundError(f"missing file {path}")
    return path.resolve()


def bench_files():
    lines = [line.strip() for line in BENCH_LIST.read_text().splitlines()]
    return [existing(line) for line in lines if line and not line.startswith("//")]


def netlist_models(netlist, out):
    """Write Liberty models for the netlist's cells that tb/models does not hold."""
    say(f"reading {netlist}")
    parsed = scan_flush.read_netlist(netlist)
    used = sorted({cell for cell, _ in parsed["instances"].values()})
    modelled = {path.stem for path in MODEL_DIR.glob("*.v")}
    wanted = [cell for cell in used if cell not in modelled]
    cells = scan_flush.find_cells(wanted)
    models = out / "cells.v"
    models.write_text("// Cell models made from Liberty for the short reset test\n"
                      + "\n\n".join(scan_flush.cell_model(cells[name]) for name in wanted) + "\n")
    say(f"{len(parsed['instances'])} instances of {len(used)} cells, "
        f"{len(used) - len(wanted)} of them from {MODEL_DIR.relative_to(ROOT)}")
    return models


def write_file_list(args, out):
    files = out / "files.f"
    if args.netlist:
        netlist = existing(args.netlist)
        entries = [netlist_models(netlist, out), netlist] + bench_files()
        lines = [str(path) for path in entries]
    else:
        if not args.rtl:
            raise FileNotFoundError("no RTL files given")
        lines = [PROBES] + [str(existing(path)) for path in args.rtl] + [str(path) for path in bench_files()]
    files.write_text("\n".join(lines) + "\n")
    return files


# Simulation

def simulate(command, log_path, timeout):
    """Run the simulator, echo the verdict lines as they come and stop it at the time-out."""
    process = subprocess.Popen(shlex.split(command), cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("CASE ", "SHORT RESET", "CASES PLANNED")) or " ERROR " in line:
                print(line, end="", flush=True)
    process.wait()
    timer.cancel()
    return process.returncode, expired.is_set(), lines


# Log

def judge(lines):
    """Return the faults found in the bench's log; none means a pass."""
    faults = []
    planned = None
    cases = []
    verdict = None
    for number, line in enumerate(lines, 1):
        if line.startswith("CASES PLANNED"):
            match = PLANNED.match(line)
            if not match or planned is not None:
                faults.append(f"line {number} not parsed: {line!r}")
            else:
                planned = int(match.group(1))
        elif line.startswith("CASE"):
            match = CASE.match(line)
            if not match or match.group(2) not in SITUATIONS or (match.group(6) == "FAIL") != bool(match.group(7)):
                faults.append(f"line {number} not parsed: {line!r}")
            else:
                cases.append(match)
        elif line.startswith("SHORT RESET"):
            if verdict is not None or not (VERDICT_PASS.match(line) or VERDICT_FAIL.match(line)):
                faults.append(f"line {number} not parsed: {line!r}")
            verdict = line
        elif line.startswith("short_reset: [") and " ERROR " in line:
            faults.append(f"line {number}: {line}")

    # The verdict closes the log, and the cases add up to it
    last = next((line for line in reversed(lines) if line.strip()), "")
    if verdict is None:
        faults.append("no verdict line")
    elif last != verdict:
        faults.append(f"the log ends with {last!r}, not with the verdict")
    if planned is None:
        faults.append("no CASES PLANNED line")
    elif len(cases) != planned:
        faults.append(f"{len(cases)} of {planned} planned cases reported")
    if [int(case.group(1)) for case in cases] != list(range(len(cases))):
        faults.append("cases out of order")
    failed = [case for case in cases if case.group(6) == "FAIL"]
    if failed:
        widths = sorted({int(case.group(3)) for case in failed})
        faults.append(f"{len(failed)} cases failed, widths {', '.join(map(str, widths))}")
        for situation in SITUATIONS:
            listed = sorted({int(case.group(3)) for case in failed if case.group(2) == situation})
            say(f"failing widths, {situation}: {' '.join(map(str, listed)) or 'none'}")
    if verdict and VERDICT_FAIL.match(verdict):
        counts = FAIL_COUNTS.match(VERDICT_FAIL.match(verdict).group(1))
        if counts and int(counts.group(1)) != len(failed):
            faults.append(f"the verdict counts {counts.group(1)} failed cases, the log {len(failed)}")
        faults.append(f"bench verdict: {verdict}")
    return faults, len(cases)


def main():
    parser = argparse.ArgumentParser(description="Short core resets in four situations, then a whole grid each.")
    parser.add_argument("rtl", nargs="*", help="RTL files, package first")
    parser.add_argument("--netlist", help="routed netlist to run instead of the RTL")
    parser.add_argument("--out", help="folder for the file list, models and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ps", type=int, default=624,
                        help="core_clk period in ps; 624 drifts against ring_clk, 625 would divide its 5 ns")
    parser.add_argument("--quick", action="store_true", help="nine widths instead of 36")
    parser.add_argument("--cases", default="tests/cases", help="folder of the kernel table and the cases")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds before the run is stopped")
    parser.add_argument("--check-log", metavar="LOG", help="judge an existing log and run nothing")
    parser.add_argument("--sim", default=os.environ.get("SHORT_RESET_SIM"),
                        help="simulator command, with {files}, {top} and {args}")
    args = parser.parse_args()

    # Judge a log alone
    if args.check_log:
        try:
            lines = Path(args.check_log).read_text(errors="replace").splitlines()
        except OSError as error:
            say(f"FAIL ({error})")
            return 1
        faults, count = judge(lines)
        for fault in faults:
            say(fault)
        say(f"PASS ({count} cases)" if not faults else f"FAIL ({faults[0]})")
        return 0 if not faults else 1

    if not args.sim or not args.out:
        say("FAIL (give --out, and the simulator command by --sim or SHORT_RESET_SIM)")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Build the file list
    try:
        files = write_file_list(args, out)
        cases = existing(Path(args.cases) / "kernel_table.hex").parent
    except (FileNotFoundError, OSError, ValueError, SystemExit) as error:
        say(f"FAIL ({error})")
        return 1
    mode = "netlist" if args.netlist else "RTL"
    if args.period_ps < 160:
        say(f"FAIL (a core period of {args.period_ps} ps is too short for the bench)")
        return 1
    plusargs = f"+seed={args.seed} +cases={cases} +core_period_ps={args.period_ps}" + (" +quick" if args.quick else "")
    command = args.sim.format(files=files, top=TOP, args=plusargs)
    say(f"{mode} run{' (quick)' if args.quick else ''}, seed {args.seed}, core period {args.period_ps} ps, "
        f"file list {files}")

    # Simulate and judge
    start = time.monotonic()
    code, expired, lines = simulate(command, out / "sim.log", args.timeout)
    seconds = time.monotonic() - start
    faults, count = judge(lines)
    if code != 0:
        faults.insert(0, f"simulator exit {code}")
    if expired:
        faults.insert(0, f"time-out after {args.timeout:.0f} s")
    for fault in faults:
        say(fault)
    say(f"log {out / 'sim.log'}, {seconds:.1f} s")
    if faults:
        say(f"FAIL ({faults[0]})")
        return 1
    say(f"PASS ({count} cases, {seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
