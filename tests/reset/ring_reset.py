#!/usr/bin/env python3
"""Ring reset test on the RTL or a routed netlist."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Borrow the netlist reader and the Liberty models of the scan flush, leaving no cache in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import scan_flush  # noqa: E402

MODEL_DIR = ROOT / "tb" / "models"
TOP = "che_ring_reset_tb"
BENCH_LIST = ROOT / "tests" / "reset" / "ring_bench.f"
BENCH_NAME = "che_ring_reset_tb.sv"

SITUATIONS = ("idle", "write", "kernel", "grid", "both", "handover", "commit", "mirror")
SHORT_SITUATIONS = ("idle", "write", "kernel")
PACKET_SITUATIONS = ("kernel", "both", "handover", "commit")
PLANNED = re.compile(r"^(CASES|SHORT) PLANNED (\d+)$")
PERIOD = re.compile(r"^ring_reset: \[[\d.]+ ns\] seed \d+, core period (\d+) ps, ")
PHASES = r"ring ([0-7])/8 core ([0-7])/8 \(ring phase (\d+) ps, core phase (\d+) ps, ([^()]*)\)"
CASE = re.compile(rf"^CASE (\d+) (\w+) {PHASES}: (PASS|FAIL)(?: (.+))?$")
SHORT = re.compile(rf"^SHORT (\d+) (\w+) width (\d+) ps {PHASES}: registers (reset|kept|mixed), "
                   r"packet (dropped|written|none|unseen), core set (kept|reset|hang|other), "
                   r"(recovered|not recovered)$")
VERDICT_PASS = re.compile(r"^RING RESET PASS$")
VERDICT_FAIL = re.compile(r"^RING RESET FAIL: (.+)$")
FAIL_COUNTS = re.compile(r"^(\d+) of (\d+) cases failed: ([\d, ]+)$")

# Full cases that are known to fail, one list for each design. Each entry names the core period (None for both),
# the situations, the ring and core eighths (None for any) and a text that the case's detail must hold, with the
# cause in one line.
LATE_REGISTER_RESET = {
    "period": None, "situations": ("kernel", "handover"), "ring": None, "core": None,
    "detail": "last data flit at E2, end edge E3,",
    "cause": "che_ring resets its registers synchronously from ring_rst_n_sync, so they enter reset one edge after "
             "E3, and a kernel packet whose last data flit arrives at E2 ends at E3 and raises kernel_request with "
             "a held word that no reset clears"}

EXPECTED_FAILURES = {
    "frozen": [LATE_REGISTER_RESET],
    "eco3": [],
    "eco4": [],
}


def say(text):
    print(f"ring_reset: {text}", flush=True)


# File list

def existing(path):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        raise FileNotFoundError(f"missing file {path}")
    return path.resolve()


def netlist_models(netlist, out):
    """Write Liberty models for the netlist's cells that tb/models does not hold."""
    say(f"reading {netlist}")
    parsed = scan_flush.read_netlist(netlist)
    used = sorted({cell for cell, _ in parsed["instances"].values()})
    modelled = {path.stem for path in MODEL_DIR.glob("*.v")}
    wanted = [cell for cell in used if cell not in modelled]
    cells = scan_flush.find_cells(wanted)
    models = out / "cells.v"
    models.write_text("// Cell models made from Liberty for the ring reset test\n"
                      + "\n\n".join(scan_flush.cell_model(cells[name]) for name in wanted) + "\n")
    say(f"{len(parsed['instances'])} instances of {len(used)} cells, "
        f"{len(used) - len(wanted)} of them from {MODEL_DIR.relative_to(ROOT)}")
    return models


def write_file_list(rtl, netlist, bench, out):
    listed = [line.strip() for line in BENCH_LIST.read_text().splitlines()]
    listed = [line for line in listed if line and not line.startswith("//")]
    if bench:
        listed = [bench if Path(line).name == BENCH_NAME else line for line in listed]
    if netlist:
        netlist = existing(netlist)
        design = [netlist_models(netlist, out), netlist]
    elif rtl:
        design = [existing(path) for path in rtl]
    else:
        raise FileNotFoundError("no RTL files given")
    entries = design + [existing(line) for line in listed]
    files = out / "files.f"
    files.write_text("\n".join(str(path) for path in entries) + "\n")
    return files


# Simulation

def simulate(command, log_path, timeout):
    """Run the simulator, echo case and verdict lines as they come and stop it at the time-out."""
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
            if line.startswith(("CASE", "SHORT", "RING RESET")) or " ERROR " in line:
                print(line, end="", flush=True)
    process.wait()
    timer.cancel()
    return process.returncode, expired.is_set(), lines


# Log

def listed_entry(case, period, expected):
    for entry in expected:
        if entry["period"] not in (None, period) or case["situation"] not in entry["situations"]:
            continue
        if entry["ring"] not in (None, case["ring"]) or entry["core"] not in (None, case["core"]):
            continue
        if entry["detail"] in case["detail"]:
            return entry
    return None


def short_table(shorts):
    """Tally the short pulses by width and situation."""
    rows = defaultdict(lambda: defaultdict(Counter))
    for short in shorts:
        cell = rows[short["width"]][short["situation"]]
        for key in ("registers", "packet", "core", "recovery"):
            cell[f"{key} {short[key]}"] += 1
    lines = []
    for width in sorted(rows, reverse=True):
        for situation in SHORT_SITUATIONS:
            cell = rows[width].get(situation)
            if cell:
                lines.append(f"short {width} ps {situation}: " + ", ".join(f"{text} {count}" for text, count in
                                                                           sorted(cell.items())))
    return lines


def judge(lines, expected):
    """Return the faults found in the bench's log, the case counts and the short pulse tally."""
    faults = []
    planned = {}
    cases = []
    shorts = []
    verdict = None
    period = None
    for number, line in enumerate(lines, 1):
        match = PERIOD.match(line)
        if match:
            period = int(match.group(1))
        if line.startswith(("CASES PLANNED", "SHORT PLANNED")):
            match = PLANNED.match(line)
            if not match or match.group(1) in planned:
                faults.append(f"line {number} not parsed: {line!r}")
            else:
                planned[match.group(1)] = int(match.group(2))
        elif line.startswith("CASE"):
            match = CASE.match(line)
            if not match or match.group(2) not in SITUATIONS or (match.group(8) == "FAIL") != bool(match.group(9)):
                faults.append(f"line {number} not parsed: {line!r}")
            else:
                cases.append({"index": int(match.group(1)), "situation": match.group(2), "ring": int(match.group(3)),
                              "core": int(match.group(4)), "detail": match.group(7), "failed": match.group(8) == "FAIL",
                              "reason": match.group(9), "line": line})
                if match.group(2) in PACKET_SITUATIONS and ", ring_out " not in match.group(7):
                    faults.append(f"line {number} has no ring_out record: {line!r}")
        elif line.startswith("SHORT"):
            match = SHORT.match(line)
            if not match or match.group(2) not in SHORT_SITUATIONS:
                faults.append(f"line {number} not parsed: {line!r}")
            else:
                shorts.append({"index": int(match.group(1)), "situation": match.group(2), "width": int(match.group(3)),
                               "registers": match.group(9), "packet": match.group(10), "core": match.group(11),
                               "recovery": match.group(12)})
        elif line.startswith("RING RESET"):
            if verdict is not None or not (VERDICT_PASS.match(line) or VERDICT_FAIL.match(line)):
                faults.append(f"line {number} not parsed: {line!r}")
            verdict = line
        elif line.startswith("ring_reset: [") and " ERROR " in line:
            faults.append(f"line {number}: {line}")

    # The verdict closes the log, and the cases add up to the plan
    last = next((line for line in reversed(lines) if line.strip()), "")
    if verdict is None:
        faults.append("no verdict line")
    elif last != verdict:
        faults.append(f"the log ends with {last!r}, not with the verdict")
    if period is None:
        faults.append("no core period in the log")
    for kind, found in (("CASES", cases), ("SHORT", shorts)):
        if kind not in planned:
            faults.append(f"no {kind} PLANNED line")
        elif len(found) != planned[kind]:
            faults.append(f"{len(found)} of {planned[kind]} planned {'cases' if kind == 'CASES' else 'short pulses'} "
                          "reported")
        if [item["index"] for item in found] != list(range(len(found))):
            faults.append(f"{kind.lower()} lines out of order")

    # Failures must be exactly the listed ones
    failed = [case for case in cases if case["failed"]]
    used = set()
    for case in cases:
        entry = listed_entry(case, period, expected)
        if entry is not None:
            used.add(id(entry))
        if case["failed"] and entry is None:
            faults.append(f"case {case['index']} failed and is not listed: {case['reason']}")
        elif case["failed"]:
            say(f"case {case['index']} failed as listed: {entry['cause']}")
        elif entry is not None:
            faults.append(f"case {case['index']} passed but is listed as failing: {entry['cause']}")
    for entry in expected:
        if id(entry) not in used and entry["period"] in (None, period) and cases:
            faults.append(f"no case matches the listed failure: {entry['cause']}")

    # A failing verdict is accepted only for the listed cases
    if verdict and VERDICT_FAIL.match(verdict):
        counts = FAIL_COUNTS.match(VERDICT_FAIL.match(verdict).group(1))
        if not counts:
            faults.append(f"bench verdict: {verdict}")
        else:
            numbers = [int(text) for text in counts.group(3).split(",")]
            if numbers != [case["index"] for case in failed]:
                faults.append(f"the verdict lists cases {counts.group(3)}, the log {len(failed)} failing cases")
    elif verdict and failed:
        faults.append(f"the bench passed with {len(failed)} failing case lines")
    return faults, len(cases), len(failed), short_table(shorts)


def report(faults, count, failed, table):
    for line in table:
        say(line)
    for fault in faults:
        say(fault)
    return f"{count} cases, {failed} listed failures" if failed else f"{count} cases"


def run_once(command, log_path, timeout, expected, label):
    """Simulate, judge the log and return the faults and a summary."""
    say(f"{label}: {command}")
    start = time.monotonic()
    code, expired, lines = simulate(command, log_path, timeout)
    seconds = time.monotonic() - start
    faults, count, failed, table = judge(lines, expected)
    if code != 0:
        faults.insert(0, f"simulator exit {code}")
    if expired:
        faults.insert(0, f"time-out after {timeout:.0f} s")
    summary = report(faults, count, failed, table)
    say(f"{label}: log {log_path}, {seconds:.1f} s, {'FAIL' if faults else 'PASS'}")
    return [f"{label}: {fault}" for fault in faults], f"{summary}, {seconds:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Ring resets of 20 ns in eight situations, then short pulses.")
    parser.add_argument("rtl", nargs="*", help="RTL files, package first")
    parser.add_argument("--netlist", help="routed netlist to run instead of the RTL")
    parser.add_argument("--out", help="folder for the file list and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ps", type=int, default=625, help="core_clk period in ps")
    parser.add_argument("--expect", choices=sorted(EXPECTED_FAILURES), default="frozen",
                        help="list of expected failures: frozen (rtl/, releases 2.0 and 2.1) eco3 (release 2.2) or eco4 (release 2.3)")
    parser.add_argument("--cases", default="tests/cases", help="folder of the kernel table and the cases")
    parser.add_argument("--bench", help=f"testbench to run in place of {BENCH_NAME}")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds before each simulation is stopped")
    parser.add_argument("--random-starts", type=int, default=4,
                        help="runs from a random start after the main run, seeds 1 to N (RTL only)")
    parser.add_argument("--check-log", metavar="LOG", help="judge an existing log and run nothing")
    parser.add_argument("--sim", default=os.environ.get("RING_RESET_SIM"),
                        help="simulator command, with {files}, {top} and {args}")
    parser.add_argument("--random-sim", default=os.environ.get("RING_RESET_RANDOM_SIM"),
                        help="simulator command for a random start, with {files}, {top}, {args} and {draw}")
    args = parser.parse_args()
    expected = EXPECTED_FAILURES[args.expect]

    # Judge a log alone
    if args.check_log:
        try:
            lines = Path(args.check_log).read_text(errors="replace").splitlines()
        except OSError as error:
            say(f"FAIL ({error})")
            return 1
        faults, count, failed, table = judge(lines, expected)
        summary = report(faults, count, failed, table)
        say(f"PASS ({summary})" if not faults else f"FAIL ({faults[0]})")
        return 0 if not faults else 1

    if not args.sim or not args.out:
        say("FAIL (give --out, and the simulator command by --sim or RING_RESET_SIM)")
        return 1
    if args.period_ps < 160:
        say(f"FAIL (a core period of {args.period_ps} ps is too short for the bench)")
        return 1
    if args.random_starts and not args.netlist and not args.random_sim:
        say("FAIL (give the random start's simulator command by --random-sim or RING_RESET_RANDOM_SIM, "
            "or --random-starts 0)")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Build the file list
    try:
        files = write_file_list(args.rtl, args.netlist, args.bench, out)
        cases = existing(Path(args.cases) / "kernel_table.hex").parent
    except (FileNotFoundError, OSError, ValueError, SystemExit) as error:
        say(f"FAIL ({error})")
        return 1
    plusargs = f"+seed={args.seed} +cases={cases} +core_period_ps={args.period_ps}"
    mode = "netlist" if args.netlist else "RTL"
    say(f"{mode} run, seed {args.seed}, core period {args.period_ps} ps, expected failures of {args.expect}, "
        f"file list {files}")

    # Simulate and judge the main run, then the random starts
    start = time.monotonic()
    faults, summary = run_once(args.sim.format(files=files, top=TOP, args=plusargs), out / "sim.log", args.timeout,
                               expected, "main run")
    summaries = [summary]
    if args.netlist and args.random_starts:
        say("no random start on a netlist")
    elif args.random_starts:
        for draw in range(1, args.random_starts + 1):
            command = args.random_sim.format(files=files, top=TOP, args=f"{plusargs} +random_start", draw=draw)
            more, summary = run_once(command, out / f"random_{draw}.log", args.timeout, expected,
                                     f"random start {draw}")
            faults += more
            summaries.append(summary)
    seconds = time.monotonic() - start
    if faults:
        say(f"FAIL ({faults[0]})")
        return 1
    say(f"PASS ({'; '.join(summaries)}; {seconds:.1f} s in all)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
