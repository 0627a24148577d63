#!/usr/bin/env python3
"""Array reads past the end in the bench runs of the frozen RTL.

Runs every bench run that design.json lists with che_read_monitor.sv bound in, and a control.
READ_SIM gives the simulator's command, with {files}, {top} and {args} in it. Each run must pass its
bench and print a line for every read. A read that the proofs call not reached must never be out of
range, and a read that they call reached must be out of range in one run at least. The control
repeats a run in which read 7 was out of range, with read 7 claimed as not reached, and must fail.
"""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
LINE = re.compile(r"READ MONITOR: read (\d+) (\S+): (\d+) cycles out of range, proofs: (reached|not reached)")
READS = 10
CONTROL_READ = 7


def simulate(template, files, top, args, log, timeout):
    command = template.format(files=files, top=top, args=args)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text()
    return code, text, LINE.findall(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    template = os.environ.get("READ_SIM")
    if not template:
        print("read monitor: READ_SIM is not set")
        return 1
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    files = args.out / "files.f"
    lines = (ROOT / "tb" / "che_tb.f").read_text().split()
    files.write_text("\n".join(lines + ["eco/reach/che_read_monitor.sv"]) + "\n")

    failures = 0
    totals = {}
    verdicts = {}
    control_run = None
    for index, plusargs in enumerate(bench["plusargs"]):
        run_args = f"{plusargs} +period_ns=0.68"
        code, text, reads = simulate(template, files, bench["top"], run_args, args.out / f"run{index}.log",
                                     args.timeout)
        if code != 0 or "BENCH PASS" not in text or len(reads) != READS:
            failures += 1
            print(f"read monitor: {plusargs}: FAIL (exit {code}, {len(reads)} read lines, see run{index}.log)")
            continue
        seen = []
        for read, name, cycles, verdict in reads:
            key = (int(read), name)
            totals[key] = totals.get(key, 0) + int(cycles)
            verdicts[key] = verdict
            if int(cycles):
                seen.append(f"{read} {name} {cycles}")
                if int(read) == CONTROL_READ and control_run is None:
                    control_run = plusargs
        print(f"read monitor: {plusargs}: out of range: {', '.join(seen) or 'none'}", flush=True)

    # Sum the runs
    print("read monitor: read  array[index]                    cycles out of range  proofs")
    for (read, name), cycles in sorted(totals.items()):
        verdict = verdicts[(read, name)]
        wrong = (verdict == "not reached" and cycles) or (verdict == "reached" and not cycles)
        failures += bool(wrong)
        print(f"read monitor: {read:4}  {name:32}  {cycles:19}  {verdict}{'  NOT AS CLAIMED' if wrong else ''}")
    if len(totals) != READS:
        failures += 1
        print(f"read monitor: {len(totals)} reads seen, {READS} expected")

    # The control: the run that first showed read 7 out of range, with read 7 claimed as not reached
    if control_run is None:
        failures += 1
        print(f"read monitor: control: no run with read {CONTROL_READ} out of range")
    else:
        control_args = f"{control_run} +period_ns=0.68 +read_unreached={CONTROL_READ}"
        code, text, reads = simulate(template, files, bench["top"], control_args, args.out / "control.log",
                                     args.timeout)
        caught = code not in (0, None) and "READ MONITOR FAIL" in text
        failures += not caught
        print(f"read monitor: control, {control_run} with read {CONTROL_READ} claimed not reached: "
              f"{'failed as it must' if caught else 'NOT CAUGHT'} (exit {code})")

    print("READ MONITOR CHECK PASS" if failures == 0 else "READ MONITOR CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
