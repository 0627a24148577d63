#!/usr/bin/env python3
"""Row factor request spacing in the bench runs.

Runs every bench run that design.json lists with che_seq_request_monitor bound into che_seq, and a
control. REQUEST_SIM gives the simulator's command, with {files}, {top} and {args} in it. Each run
must pass its bench and print the monitor's line. Across the runs at least two requests must be seen,
and no two less than 4 cycles apart. The control repeats the first run with the bound one cycle above
the least spacing seen, and must fail, which shows that the monitor reads the requests.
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
LINE = re.compile(r"REQUEST MONITOR: (\d+) requests, least spacing (\d+) cycles, bound (\d+)")


def simulate(template, files, top, args, log):
    command = template.format(files=files, top=top, args=args)
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    match = LINE.search(text)
    return code, text, match


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--gap", type=int, default=4)
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL files that tb/che_tb.f lists")
    args = parser.parse_args()

    template = os.environ.get("REQUEST_SIM")
    if not template:
        print("request monitor: REQUEST_SIM is not set")
        return 1
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    files = args.out / "files.f"
    lines = (ROOT / "tb" / "che_tb.f").read_text().split()
    rtl_dir = args.rtl_dir.rstrip("/")
    if rtl_dir != "rtl":
        lines = [rtl_dir + line[3:] if line.startswith("rtl/") else line for line in lines]
        missing = [line for line in lines if not (ROOT / line).exists()]
        if missing:
            print(f"REQUEST MONITOR CHECK FAIL (missing {missing[0]})")
            return 1
        print(f"request monitor: RTL from {rtl_dir}")
    files.write_text("\n".join(lines + ["tests/mutants/che_seq_request_monitor.sv"]) + "\n")

    failures = 0
    total = 0
    least = None
    for index, plusargs in enumerate(bench["plusargs"]):
        run_args = f"{plusargs} +period_ns=0.68 +request_gap={args.gap}"
        code, text, match = simulate(template, files, bench["top"], run_args, args.out / f"run{index}.log")
        if code != 0 or "BENCH PASS" not in text or not match or "REQUEST MONITOR PASS" not in text:
            failures += 1
            print(f"request monitor: {plusargs}: FAIL (exit {code}, see run{index}.log)")
            continue
        count, spacing = int(match.group(1)), int(match.group(2))
        total += count
        if count >= 2:
            least = spacing if least is None else min(least, spacing)
        print(f"request monitor: {plusargs}: {count} requests, least spacing {spacing if count >= 2 else '-'}")

    if total < 2 or least is None:
        failures += 1
        print("request monitor: fewer than two requests in one run")
    else:
        # The control: a bound one above the least spacing seen must fail the first run
        first = bench["plusargs"][0]
        control_args = f"{first} +period_ns=0.68 +request_gap={least + 1}"
        code, text, match = simulate(template, files, bench["top"], control_args, args.out / "control.log")
        caught = code != 0 and "REQUEST MONITOR FAIL" in text
        failures += not caught
        print(f"request monitor: control, {first} with bound {least + 1}: "
              f"{'failed as it must' if caught else 'NOT CAUGHT'} (exit {code})")

    print(f"request monitor: {total} requests in {len(bench['plusargs'])} runs, least spacing {least} cycles, "
          f"bound {args.gap}")
    print("REQUEST MONITOR CHECK PASS" if failures == 0 else "REQUEST MONITOR CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
