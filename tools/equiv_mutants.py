#!/usr/bin/env python3
# Equivalence of surviving mutants

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

import yaml

CLOCK_PORTS = ["core_clk", "ring_clk", "clk"]


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def top_inputs(reference, top):
    text = reference.read_text()
    match = re.search(r"module\s+\\?%s\s*\((.*?)\);(.*?)endmodule" % re.escape(top), text, re.S)
    body = match.group(2) if match else text
    return set(re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?(\w+)", body, re.M))


def write_job(template, folder, top, libs, inputs, entry, threads, x_free):
    clocks = [port for port in CLOCK_PORTS if port in inputs]
    resets = [f"{port}: 0" for port in sorted(inputs) if port.endswith("rst_n")]
    constants = [f"{port}: {value}" for port, value in entry.get("constants", {"scan_en": 0}).items() if port in inputs]
    job = template.read_text()
    job = job.replace("@TOP@", top)
    job = job.replace("@LIBERTY@", ", ".join(f"'{lib}'" for lib in libs))
    job = job.replace("@CLOCKS@", ", ".join(f"'{clock}'" for clock in clocks))
    job = job.replace("@CONSTANTS@", ", ".join(constants))
    job = job.replace("@THREADS@", str(threads))
    job = job.replace("@RESETS@", ", ".join(resets))

    # A unit without a reset is compared once both designs have settled
    if not resets:
        job = re.sub(r"^(reset|reset_cycles):.*\n", "", job, flags=re.M)
        job = job.replace("mode: replace", "mode: settled")
    # Leave an x-free reference strict, because golden_x: dont_care stopped the proof of float2fix
    if x_free:
        job = re.sub(r"^golden_x:.*\n", "", job, flags=re.M)
    job = re.sub(r"^budget_wall_s:.*$", f"budget_wall_s: {entry.get('budget_s', 600)}", job, flags=re.M)
    if len(clocks) > 1:
        job += "control_rule: off\n"
    (folder / "job.yaml").write_text(job)


def compare(folder, reference, netlist, stages, template, top, libs, entry, threads, x_free):
    subprocess.run(["rm", "-rf", str(folder)])
    (folder / "in").mkdir(parents=True)
    subprocess.run(["cp", str(reference), str(folder / "in" / "ref.v")])
    subprocess.run(["cp", f"{reference}.boxes", str(folder / "in" / "ref.v.boxes")])
    subprocess.run(["cp", str(netlist), str(folder / "in" / "net.v")])
    subprocess.run(["cp", "-r", str(stages), str(folder / "in" / "stages")])
    write_job(template, folder, top, libs, top_inputs(folder / "in" / "ref.v", top), entry, threads, x_free)
    code = run(["eqcheck", "--config", "job.yaml"], folder / "run.log", cwd=folder)
    verdict = "no report"
    report = folder / "report.json"
    if report.exists():
        verdict = json.loads(report.read_text()).get("verdict", "no verdict")
    return code, verdict


def check(entry, args, rtl, libs):
    name = entry["name"]
    top = entry["unit"]
    folder = args.out / name
    subprocess.run(["rm", "-rf", str(folder)])
    (folder / "src").mkdir(parents=True)
    started = time.time()

    # Leave out the files whose modules the wrapper models
    rtl = [path for path in rtl if path not in entry.get("replaces", [])]

    # Copy the RTL and mutate one file
    mutated = []
    for path in rtl:
        text = pathlib.Path(path).read_text()
        if path == entry["file"]:
            if text.count(entry["old"]) != 1:
                return "mutant text not found once", -1, started
            text = text.replace(entry["old"], entry["new"])
        copy = folder / "src" / pathlib.Path(path).name
        copy.write_text(text)
        mutated.append(str(copy))

    # A wrapper around the unit goes into both designs unchanged
    wrapper = [entry["wrapper"]] if "wrapper" in entry else []
    frozen = list(rtl) + wrapper
    mutated += wrapper

    # Synthesize the mutated unit
    parameters = entry.get("parameters", {})
    read_options = " ".join(f"-parameter {key}={value}" for key, value in parameters.items())
    code = run(["env", f"SYNTH_THREADS={args.threads}", "gatesyn", "tools/equiv_unit.tcl", top, str(folder / "syn"),
                read_options] + mutated, folder / "synth.log")
    if code != 0:
        return "synthesis failed", code, started

    # Write the references of the frozen and the mutated unit
    lib_flags = [flag for lib in libs for flag in ("--lib", lib)]
    ref_options = [option for key, value in parameters.items() for option in ("-G", f"{key}={value}")]
    for label, files in (("frozen", frozen), ("mutant", mutated)):
        code = run(["gatesyn", "ref", "--top", top] + ref_options + lib_flags +
                   ["-o", str(folder / f"{label}.v"), "--findings", str(folder / f"{label}_findings.txt")] + files,
                   folder / f"ref_{label}.log")
        if code != 0:
            return f"{label} reference failed", code, started

    # Show that the netlist is the mutant, then compare it with the frozen unit
    netlist = folder / "syn" / f"{top}.v"
    stages = folder / "syn" / "stages"
    kinds = {line.split(" ")[0] for line in (folder / "mutant_findings.txt").read_text().split("\n")}
    template = args.free_job if kinds & {"memory", "x", "undriven"} else args.job
    code, verdict = compare(folder / "synth", folder / "mutant.v", netlist, stages, template, top, libs, entry,
                            args.threads, not kinds & {"x", "undriven"})
    print(f"equiv: {name} netlist against the mutated RTL: {verdict} (exit {code})", flush=True)
    if code != 0:
        return "netlist is not the mutant", code, started
    kinds = {line.split(" ")[0] for line in (folder / "frozen_findings.txt").read_text().split("\n")}
    code, verdict = compare(folder / "claim", folder / "frozen.v", netlist, stages, args.free_job, top, libs, entry,
                            args.threads, not kinds & {"x", "undriven"})
    return verdict, code, started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--libs", type=pathlib.Path, required=True)
    parser.add_argument("--list", type=pathlib.Path, default=pathlib.Path("tools/equiv_mutants.yaml"))
    parser.add_argument("--job", type=pathlib.Path, default=pathlib.Path("tools/equiv.yaml"))
    parser.add_argument("--free-job", type=pathlib.Path, default=pathlib.Path("tools/equiv_free.yaml"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", type=lambda text: text.split(","))
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    args.out = args.out.resolve()
    libs = [line for line in args.libs.read_text().split() if line]
    entries = yaml.safe_load(args.list.read_text())

    # Judge each claim: exit 0 proves equal, exit 1 shows a difference
    wanted = {"equal": 0, "differs": 1}
    results = []
    for entry in entries:
        if args.only and entry["name"] not in args.only:
            continue
        print(f"equiv: {entry['name']} ({entry['mutant']}) in {entry['unit']} ...", flush=True)
        verdict, code, started = check(entry, args, args.rtl, libs)
        seconds = time.time() - started
        claim = entry["claim"]
        if claim == "open":
            outcome = "recorded"
        else:
            outcome = "as claimed" if code == wanted[claim] else "NOT AS CLAIMED"
        print(f"equiv: {entry['name']} {verdict} (exit {code}) in {seconds:.0f} s, claim {claim}: {outcome}",
              flush=True)
        results.append((entry["name"], claim, verdict, code, seconds, outcome))

    # Summarize
    with open(args.out / "summary.txt", "w") as handle:
        for name, claim, verdict, code, seconds, outcome in results:
            handle.write(f"{name}\t{claim}\t{verdict}\t{code}\t{seconds:.0f}\t{outcome}\n")
    failed = [name for name, *_, outcome in results if outcome == "NOT AS CLAIMED"]
    print(f"equiv: {len(results) - len(failed)} of {len(results)} mutants as claimed or recorded", flush=True)
    if failed:
        print("equiv: not as claimed: " + " ".join(failed), flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
