#!/usr/bin/env python3
# Flat equivalence of a netlist against the RTL

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time


def strip_scan_outputs(text):
    scanned = re.search(r"^\s*output\s+\[\d+:\d+\]\s+scan_out;", text, re.M) is not None
    if scanned:
        text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)", r"\1wire\2", text, count=1, flags=re.M)
        text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
        text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
        text = re.sub(r",\s*scan_out\s*,", ",", text, count=1)
    return text, scanned


def compare(folder, job, golden, candidate, hints, libs, args, label):
    job = job.replace("['in/ref.v', 'in/ref.v.boxes']", golden)
    job = job.replace("['in/net.v', 'in/ref.v.boxes']", candidate)
    job = job.replace("@TOP@", args.top)
    job = job.replace("@LIBERTY@", ", ".join(f"'{lib}'" for lib in libs))
    job = job.replace("@HINTS@", ", ".join(f"'{hint}'" for hint in hints))
    job = job.replace("@THREADS@", str(args.threads))
    (folder / "job.yaml").write_text(job)
    started = time.time()
    print(f"equiv: comparing {label} ...", flush=True)
    with open(folder / "run.log", "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=log, stderr=subprocess.STDOUT,
                              cwd=folder).returncode
    verdict = "no report"
    report = folder / "report.json"
    if report.exists():
        verdict = json.loads(report.read_text()).get("verdict", "no verdict")
    print(f"equiv: {label}: {verdict} (exit {code}) in {time.time() - started:.0f} s", flush=True)
    return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--libs", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--stages", type=pathlib.Path)
    parser.add_argument("--via", type=pathlib.Path,
                        help="a netlist synthesized from the same RTL, proved equal to the RTL and then to the netlist")
    parser.add_argument("--job", type=pathlib.Path, default=pathlib.Path("tools/equiv_flat.yaml"))
    parser.add_argument("--top", default="che")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    folder = args.out.resolve()
    subprocess.run(["rm", "-rf", str(folder)])
    (folder / "in").mkdir(parents=True)
    started = time.time()

    # Copy the netlist, with the scan outputs turned into wires, since the RTL ties them low
    text, scanned = strip_scan_outputs(args.netlist.read_text())
    (folder / "in" / "net.v").write_text(text)
    print(f"equiv: {args.netlist} as the netlist, scan outputs {'removed' if scanned else 'absent'}", flush=True)

    # Write the reference
    libs = [line for line in args.libs.read_text().split() if line]
    command = ["gatesyn", "ref", "--top", args.top] + [flag for lib in libs for flag in ("--lib", lib)]
    if scanned:
        command += ["--remove-port", "scan_out"]
    command += ["-o", str(folder / "in" / "ref.v"), "--findings", str(folder / "in" / "findings.txt")] + args.rtl
    with open(folder / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("equiv: the reference could not be written, see ref.log")
            return 1
    hints = []
    if args.stages and args.stages.is_dir():
        subprocess.run(["cp", "-r", str(args.stages), str(folder / "in" / "stages")])
        hints = ["in/stages"]
    job = args.job.read_text()

    # Compare the netlist with the RTL, or the RTL with the middle netlist and that with the netlist. The
    # middle netlist keeps the register names of the synthesis that the netlist came from, where a reference
    # of changed RTL renumbers them.
    if args.via is None:
        code = compare(folder, job, "['in/ref.v', 'in/ref.v.boxes']", "['in/net.v', 'in/ref.v.boxes']", hints,
                       libs, args, "netlist with RTL")
    else:
        middle, _ = strip_scan_outputs(args.via.read_text())
        (folder / "in" / "via.v").write_text(middle)
        print(f"equiv: {args.via} as the middle netlist", flush=True)
        # Give each step its own inputs one folder down, hard-linked, since eqcheck refuses a symbolic link
        first = folder / "rtl_via"
        second = folder / "via_net"
        for step, names in ((first, ["ref.v", "ref.v.boxes", "via.v"]), (second, ["ref.v.boxes", "via.v", "net.v"])):
            (step / "in").mkdir(parents=True)
            for name in names:
                (step / "in" / name).hardlink_to(folder / "in" / name)
        if hints:
            subprocess.run(["cp", "-r", str(folder / "in" / "stages"), str(first / "in" / "stages")])
        code = compare(first, job, "['in/ref.v', 'in/ref.v.boxes']", "['in/via.v', 'in/ref.v.boxes']", hints,
                       libs, args, "middle netlist with RTL")
        if code == 0:
            code = compare(second, job, "['in/via.v', 'in/ref.v.boxes']", "['in/net.v', 'in/ref.v.boxes']", [],
                           libs, args, "netlist with middle netlist")
    print(f"equiv: done in {time.time() - started:.0f} s", flush=True)

    # Name the outcome by eqcheck's exit code: 0 proved, 1 a difference found, 2 no answer
    outcome = {0: "proved", 1: "refuted, the designs differ", 2: "undecided"}.get(code, "not run")
    if code == 0:
        print(f"EQUIV PASS ({outcome})")
    else:
        print(f"EQUIV FAIL ({outcome})")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
