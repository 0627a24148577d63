#!/usr/bin/env python3
# Views check on bad views

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Each fault and a line that its failing check must print
FAULTS = (
    ("arc_later", "FAIL func SS scan_out[9]"),
    ("arc_earlier", "FAIL func SS scan_out[9]"),
    ("corners_swapped", "FAIL che_ss.lib holds library che_ff"),
    ("clock_table_swapped", "FAIL func SS"),
)


def say(text):
    print(f"views faults: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the views check on bad copies of the views, which must fail.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off timing run on the same layout")
    parser.add_argument("--work", required=True, help="folder for the bad copies and their runs")
    args = parser.parse_args()

    missed = []
    for fault, expected in FAULTS:
        folder = os.path.join(args.work, fault)
        log = os.path.join(args.work, f"{fault}.log")

        # Write the bad copy
        made = subprocess.run([sys.executable, os.path.join(HERE, "view_fault.py"), args.views,
                               os.path.join(folder, "views"), "--fault", fault])
        if made.returncode != 0:
            missed.append(f"{fault}: the bad copy was not written")
            continue

        # Run the check on it, which must end with its FAIL verdict and name the fault
        with open(log, "w") as handle:
            result = subprocess.run([sys.executable, os.path.join(HERE, "check_views.py"), os.path.join(folder, "views"),
                                     "--signoff", args.signoff, "--work", os.path.join(folder, "work")],
                                    stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            lines = handle.read().splitlines()
        verdict = lines[-1] if lines else ""
        failures = sum(line.startswith("views: FAIL") for line in lines)
        if result.returncode == 1 and verdict == "VIEWS CHECK FAIL" and any(expected in line for line in lines):
            say(f"{fault}: VIEWS CHECK FAIL as it must, {failures} failure lines printed, see {log}")
        else:
            missed.append(f"{fault}: exit {result.returncode}, last line '{verdict}', "
                          f"'{expected}' {'found' if any(expected in line for line in lines) else 'not found'}")
            say(f"{fault}: not caught, see {log}")

    if missed:
        for text in missed:
            say(f"FAIL {text}")
        print("VIEWS FAULTS FAIL")
        sys.exit(1)
    print(f"VIEWS FAULTS PASS: {len(FAULTS)} of {len(FAULTS)} bad views failed the check")


if __name__ == "__main__":
    main()
