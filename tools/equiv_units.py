#!/usr/bin/env python3
# Unit equivalence runs

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

CLOCK_PORTS = ["core_clk", "ring_clk", "clk"]
TEST_PORTS = ["scan_en", "scan_mode"]

# Sizes of the boxes as the top sets them, such as che_ring #(.LANES(32'sh00000004))
BOX_COMMENT = re.compile(r"^// (\w+?)__[0-9a-f]+: (\w+) #\((.*)\)$")
BOX_MODULE = re.compile(r"^module (\w+)\(")
VALUE = re.compile(r"\.(\w+)\(\d*'s?([hbd])([0-9a-fA-F]+)\)")
BASES = {"h": 16, "b": 2, "d": 10}


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def top_inputs(reference, top):
    text = reference.read_text()
    match = re.search(r"module\s+\\?%s\s*\((.*?)\);(.*?)endmodule" % re.escape(top), text, re.S)
    body = match.group(2) if match else text
    return set(re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?(\w+)", body, re.M))


def check(name, top, read_options, ref_options, args):
    folder = args.out / name
    subprocess.run(["rm", "-rf", str(folder)])
    (folder / "in").mkdir(parents=True)
    libs = [line for line in args.libs.read_text().split() if line]
    lib_flags = [flag for lib in libs for flag in ("--lib", lib)]
    started = time.time()

    # Synthesize the unit alone
    code = run(["env", f"SYNTH_THREADS={args.threads}", "gatesyn", "tools/equiv_unit.tcl", top, str(folder / "syn"), " ".join(read_options)] + args.rtl,
               folder / "synth.log")
    if code != 0:
        return "synthesis failed", "-", code, time.time() - started
    subprocess.run(["cp", str(folder / "syn" / f"{top}.v"), str(folder / "in" / "net.v")])
    subprocess.run(["cp", "-r", str(folder / "syn" / "stages"), str(folder / "in" / "stages")])

    # Write the reference
    code = run(["gatesyn", "ref", "--top", top] + ref_options + lib_flags +
               ["-o", str(folder / "in" / "ref.v"), "--findings", str(folder / "in" / "findings.txt")] + args.rtl,
               folder / "ref.log")
    if code != 0:
        return "reference failed", "-", code, time.time() - started

    # Compare arrays and x of the RTL with registers free, after a reset, since their registers have no names
    # to pair by and an x may take any value
    findings = (folder / "in" / "findings.txt").read_text().split("\n")
    free = any(line.split(" ")[0] in ("memory", "x", "undriven") for line in findings)
    template = args.free_job if free else args.job

    # Fill in the job
    inputs = top_inputs(folder / "in" / "ref.v", top)
    clocks = [port for port in CLOCK_PORTS if port in inputs]
    constants = [f"{port}: 0" for port in TEST_PORTS if port in inputs]
    resets = [f"{port}: 0" for port in sorted(inputs) if port.endswith("rst_n")]
    job = template.read_text()
    job = job.replace("@RESETS@", ", ".join(resets))
    job = job.replace("@TOP@", top)
    job = job.replace("@LIBERTY@", ", ".join(f"'{lib}'" for lib in libs))
    job = job.replace("@CLOCKS@", ", ".join(f"'{clock}'" for clock in clocks))
    job = job.replace("@CONSTANTS@", ", ".join(constants))
    job = job.replace("@THREADS@", str(args.threads))
    if len(clocks) > 1:
        job += "control_rule: off\n"
    (folder / "job.yaml").write_text(job)

    # Compare
    code = run(["eqcheck", "--config", "job.yaml"], folder / "run.log", cwd=folder)
    verdict = "no report"
    report = folder / "report.json"
    if report.exists():
        verdict = json.loads(report.read_text()).get("verdict", "no verdict")
    return verdict, "free" if free else "paired", code, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--libs", type=pathlib.Path, required=True)
    parser.add_argument("--job", type=pathlib.Path, default=pathlib.Path("tools/equiv.yaml"))
    parser.add_argument("--free-job", type=pathlib.Path, default=pathlib.Path("tools/equiv_free.yaml"))
    parser.add_argument("--top", default="che")
    parser.add_argument("--boxes", type=lambda text: text.split(","), required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", type=lambda text: text.split(","))
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    args.out = args.out.resolve()

    results = []
    top = args.top
    children = []

    # Prove the top with every child as a box, one box for each set of parameters
    print(f"equiv: {top} wiring ...", flush=True)
    read_options = ["-boxes_by_parameters"]
    ref_options = ["--boxes-by-parameters"]
    for module in args.boxes:
        read_options += ["-blackbox", module]
        ref_options += ["--blackbox", module]
    verdict, registers, code, seconds = check(f"{top}_wiring", top, read_options, ref_options, args)
    print(f"equiv: {top} wiring {verdict} (exit {code}, registers {registers}) in {seconds:.0f} s", flush=True)
    results.append((f"{top}_wiring", verdict, registers, code, seconds))

    # List each child once for each set of parameters that the top gives it
    boxes_file = args.out / f"{top}_wiring" / "in" / "ref.v.boxes"
    lines = boxes_file.read_text().splitlines() if boxes_file.exists() else []
    parameterized = set()
    for line in lines:
        match = BOX_COMMENT.match(line)
        if match:
            values = {key: str(int(digits, BASES[base])) for key, base, digits in VALUE.findall(match.group(3))}
            children.append((match.group(2), values))
            parameterized.add(match.group(1))
    for line in lines:
        match = BOX_MODULE.match(line)
        if match and match.group(1) not in parameterized and "__" not in match.group(1):
            children.append((match.group(1), {}))
    if not children:
        print("equiv: no children found in the boxes of the top", flush=True)
        results.append(("children", "none found", "-", 1, 0))

    # Prove each child alone
    for module, values in sorted(children, key=lambda child: (child[0], sorted(child[1].items()))):
        name = module + "".join(f"_{key}{value}" for key, value in values.items())
        if args.only and name not in args.only:
            continue
        read_options = [option for key, value in values.items() for option in ("-parameter", f"{key}={value}")]
        ref_options = [option for key, value in values.items() for option in ("-G", f"{key}={value}")]
        print(f"equiv: {name} ...", flush=True)
        verdict, registers, code, seconds = check(name, module, read_options, ref_options, args)
        print(f"equiv: {name} {verdict} (exit {code}, registers {registers}) in {seconds:.0f} s", flush=True)
        results.append((name, verdict, registers, code, seconds))

    # Summarize
    table = args.out / "summary.txt"
    with open(table, "w") as handle:
        for name, verdict, registers, code, seconds in results:
            handle.write(f"{name}\t{verdict}\t{registers}\t{code}\t{seconds:.0f}\n")
    failed = [name for name, _, _, code, _ in results if code != 0]
    total = sum(seconds for *_, seconds in results)
    print(f"equiv: {len(results) - len(failed)} of {len(results)} proved in {total:.0f} s", flush=True)
    if failed:
        print("equiv: not proved: " + " ".join(failed), flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
