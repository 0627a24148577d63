#!/usr/bin/env python3
"""Multiply stage proofs"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "retime"
RELEASE_COMMIT = "4ef51ad"

# Units
# The multipliers are counted after the lemmas' products have merged with the copies' own. A lemma whose
# products drift from the unit's then shows as a larger count.
UNITS = {
    "che_lane": {"header": "module che_lane #(", "miter": "che_lane_miter", "multipliers": 36, "assumptions": 8,
                 "clock": "gated", "extra": ["rtl/che_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_L.v"]},
    "che_fma": {"header": "module che_fma (", "miter": "che_fma_miter", "multipliers": 9, "assumptions": 3,
                "clock": "plain", "extra": []},
}

# Control bit errors
BIT_ERRORS = {
    "lane_part_bit": ("che_lane", "    part_rr[3] <= 22'(x1_re * signed'(c1_re[15:12]));\n",
                      "    part_rr[3] <= 22'(x1_re * signed'(c1_re[15:12])) ^ 22'h000020;\n"),
    "fma_part_bit": ("che_fma", "      s1_part[k] <= 28'(a_mantissa) * 28'(b_mantissa[4*k +: 4]);\n",
                     "      s1_part[k] <= (28'(a_mantissa) * 28'(b_mantissa[4*k +: 4])) ^ ((k == 2) ? 28'h200 : 28'h0);\n"),
}

# Lemmas with tied operands
LEMMAS = {
    "lane_low": ("che_lane_low_lemma", "input logic signed [17:0] x, input logic [7:0] c",
                 ".x_byte(x), .c_byte(c), .x_nibble(x), .c_nibble(c)"),
    "lane_high": ("che_lane_high_lemma", "input logic signed [17:0] x, input logic [7:0] c",
                  ".x_byte(x), .c_byte(c), .x_nibble(x), .c_nibble(c)"),
    "fma": ("che_fma_product_lemma", "input logic [23:0] x, input logic [7:0] c",
            ".a_byte(x), .b_byte(c), .a_nibble(x), .b_nibble(c)"),
}
LEMMA_ERROR = ("assign holds = 36'(product) == 36'(low) + (36'(high) << 4);",
               "assign holds = 36'(product) == 36'(low) + (36'(high) << 3);")

# Jobs
# A miter's depth counts model steps. For the FMA a step is a clock cycle. For the lane it is half a cycle or
# less, because its clk may stay high or low for any number of steps.
JOBS = [
    ("lemma_lane_low", "lemma", {"lemma": "lane_low"}, "proved",
     "lane: 18-bit operand times unsigned low byte = its two unsigned nibble products"),
    ("lemma_lane_high", "lemma", {"lemma": "lane_high"}, "proved",
     "lane: 18-bit operand times signed high byte = its unsigned and signed nibble products"),
    ("lemma_fma", "lemma", {"lemma": "fma"}, "proved",
     "FMA: 24-bit significand times a byte = its two nibble products"),
    ("lane_even", "miter", {"unit": "che_lane", "parameters": {"ODD": 0}, "depth": 6}, "proved",
     "che_lane (ODD = 0) equals release 1.4 at y, power, product_re and product_im"),
    ("lane_odd", "miter", {"unit": "che_lane", "parameters": {"ODD": 1}, "depth": 6}, "proved",
     "che_lane (ODD = 1) equals release 1.4 at y, power, product_re and product_im"),
    ("fma", "miter", {"unit": "che_fma", "parameters": {}, "depth": 7}, "proved",
     "che_fma equals release 1.4 at y"),
    ("control_lane_bit", "miter", {"unit": "che_lane", "parameters": {"ODD": 0}, "depth": 10,
                                   "error": "lane_part_bit"}, "fails",
     "control: che_lane with bit 5 of part_rr[3] inverted, ports alone"),
    ("control_fma_bit", "miter", {"unit": "che_fma", "parameters": {}, "depth": 7, "error": "fma_part_bit"}, "fails",
     "control: che_fma with bit 9 of s1_part[2] inverted, ports alone"),
    ("control_lemma_shift", "lemma", {"lemma": "fma", "error": True}, "fails",
     "control: the FMA lemma with the high nibble shifted by 3"),
]

MITER_SCRIPT = """read_slang {files} --top {top} {parameters}
prep -top {top}
flatten
opt_merge -keepdc
opt_clean
select -assert-count {multipliers} t:$mul
{steps}
select -assert-count {assumptions} t:$assume
write_smt2 -wires model.smt2
"""

# Gated lane clock
# Put the gate latches and the flops on one global step with clk free, as the SRAM gate proofs do.
GATED_STEPS = """select -assert-count 2 t:$dlatch
clk2fflogic
opt_clean
select -assert-none t:$dlatch t:$dff %u"""

# Single clock
# Make each step a rising edge. Flops without an initial value start free.
PLAIN_STEPS = """async2sync
formalff -clk2ff -ff2anyinit
opt_clean
dffunmap"""

LEMMA_SCRIPT = """read_slang {lemmas} tied.sv --top lemma_tied
prep -top lemma_tied
flatten
async2sync
opt_clean
select -assert-count 1 t:$assert
select -assert-count 0 t:$assume
write_smt2 -wires model.smt2
"""

# Byte case time-outs
YICES_SECONDS = 5
Z3_SECONDS = 120

PRINT_LOCK = threading.Lock()


def say(line):
    with PRINT_LOCK:
        sys.stdout.write(line + "\n")
        sys.stdout.flush()


def run(command, log, cwd, timeout, stdin=None):
    """Run a command into a log and return its exit code, or None on a time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   stdin=stdin, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Kill the whole group, because the solver under smtbmc would otherwise run on
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def release_copy(unit, folder):
    """Write the release 1.4 unit from git as <unit>_release."""
    text = subprocess.run(["git", "show", f"{RELEASE_COMMIT}:rtl/{unit}.sv"], cwd=ROOT, check=True,
                          capture_output=True, text=True).stdout
    header = UNITS[unit]["header"]
    if text.count(header) != 1:
        raise RuntimeError(f"the module header of {unit} is not found once in {RELEASE_COMMIT}:rtl/{unit}.sv")
    text = text.replace(header, header.replace(unit, f"{unit}_release"))
    (folder / "release.sv").write_text(f"// {RELEASE_COMMIT}:rtl/{unit}.sv, renamed by tests/retime/prove_retime.py\n"
                                       + text)


def current_copy(unit, error, folder, rtl):
    """Return the current unit, or a copy of it with a control's bit error."""
    path = rtl / f"{unit}.sv"
    if error is None:
        return path
    unit_of, old, new = BIT_ERRORS[error]
    text = path.read_text()
    if unit_of != unit or text.count(old) != 1:
        raise RuntimeError(f"the line of control {error} is not found once in {path}")
    copy = folder / f"{unit}.sv"
    copy.write_text(text.replace(old, new))
    return copy


def smtbmc_status(log):
    text = log.read_text()
    if "Status: PASSED" in text:
        return "passed", None
    if "Status: FAILED" in text:
        match = re.search(r"Assert failed in \S+: \S*?(\w+\.sv):(\d+)", text)
        return "failed", (match.group(1), int(match.group(2))) if match else None
    if "Assumptions are unsatisfiable" in text:
        return "vacuous", None
    return "error", None


def claim_lines(miter):
    """Return the line numbers of the miter's port claims."""
    found = set()
    for number, line in enumerate((HERE / f"{miter}.sv").read_text().split("\n"), 1):
        if re.search(r"assert \((\w+)_gold == \1_gate\);", line):
            found.add(number)
    if not found:
        raise RuntimeError(f"no port claim found in {miter}.sv")
    return found


def where(miter, failed):
    if failed is None:
        return "an unnamed assertion"
    name, line = failed
    if name == f"{miter}.sv" and line in claim_lines(miter):
        return f"a port (line {line})"
    return f"an invariant ({name}:{line})"


def job_miter(settings, folder, args):
    unit = settings["unit"]
    config = UNITS[unit]
    error = settings.get("error")

    # Build the miter
    release_copy(unit, folder)
    current = current_copy(unit, error, folder, args.rtl)
    files = [str(ROOT / path) for path in config["extra"]] + ["release.sv", str(current)] + \
        [str(HERE / "product_lemmas.sv"), str(HERE / f"{config['miter']}.sv")]
    parameters = dict(settings["parameters"], CLAIM_ONLY=int(error is not None))
    script = MITER_SCRIPT.format(files=" ".join(files), top=config["miter"],
                                 parameters=" ".join(f"-G {key}={value}" for key, value in parameters.items()),
                                 multipliers=config["multipliers"], assumptions=config["assumptions"],
                                 steps=GATED_STEPS if config["clock"] == "gated" else PLAIN_STEPS)
    (folder / "model.ys").write_text(script)
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, args.timeout) != 0:
        return "error", "the miter was not built (model.log)"

    # Run the base case
    depth = str(settings["depth"])
    base = ["yosys-smtbmc", "-s", args.solver, "--presat", "--noprogress", "-t", depth]
    started = time.time()
    trace = ["--dump-vcd", "trace.vcd"] if error else []
    code = run(base + trace + ["model.smt2"], folder / "base.log", folder, args.timeout)
    base_seconds = time.time() - started
    if code is None:
        return "undecided", f"base case timed out after {args.timeout} s"
    status, failed = smtbmc_status(folder / "base.log")
    if status == "failed":
        steps = re.findall(r"Checking assertions in step (\d+)\.\.", (folder / "base.log").read_text())
        step = steps[-1] if steps else "?"
        return "fails", f"base case: counterexample in step {step}, at {where(config['miter'], failed)} " \
                        f"({base_seconds:.1f} s)"
    if status != "passed":
        return "error", f"base case: {status} (base.log)"
    if error:
        return "passed-base", f"no counterexample within {depth} steps ({base_seconds:.1f} s)"

    # Run the induction step
    started = time.time()
    code = run(base[:5] + ["-i"] + base[5:] + ["model.smt2"], folder / "induction.log", folder, args.timeout)
    induction_seconds = time.time() - started
    if code is None:
        return "undecided", f"induction timed out after {args.timeout} s"
    status, failed = smtbmc_status(folder / "induction.log")
    if status == "passed":
        return "proved", f"base case and k-induction at depth {depth} " \
                         f"({base_seconds:.1f} s and {induction_seconds:.1f} s)"
    if status == "failed":
        return "undecided", f"induction step fails at {where(config['miter'], failed)}: not inductive"
    return "error", f"induction: {status} (induction.log)"


def job_lemma(settings, folder, args):
    module, ports, connect = LEMMAS[settings["lemma"]]

    # Apply the lemma control
    lemmas = HERE / "product_lemmas.sv"
    if settings.get("error"):
        text = lemmas.read_text()
        old, new = LEMMA_ERROR
        if text.count(old) != 1:
            raise RuntimeError("the line of the lemma control is not found once in product_lemmas.sv")
        lemmas = folder / "product_lemmas.sv"
        lemmas.write_text(text.replace(old, new))

    # Tie both operand sets
    # The tie makes the lemma's claim unconditional.
    (folder / "tied.sv").write_text(f"module lemma_tied({ports});\n  {module} u_lemma ({connect});\nendmodule\n")

    # Build the lemma model
    (folder / "model.ys").write_text(LEMMA_SCRIPT.format(lemmas=lemmas))
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, args.timeout) != 0:
        return "error", "the lemma model was not built (model.log)"

    # Check each byte value
    # Fix the byte in each case, because a product by a constant byte is only a sum of shifted operands and
    # mostly settles in a second. Give Z3 a second try, because Yices stalls on some negative bytes.
    head = ["(set-logic QF_AUFBV)", (folder / "model.smt2").read_text(),
            "(declare-fun s () |lemma_tied_s|)", "(assert (|lemma_tied_h| s))",
            "(assert (not (|lemma_tied_a| s)))"]
    cases = folder / "cases"
    cases.mkdir()
    started = time.time()
    tally = {"yices": 0, "z3": 0}
    wrong = []
    with open(folder / "cases.log", "w") as log:
        for value in range(256):
            case = cases / f"{value:02x}.smt2"
            case.write_text("\n".join(head + [f"(assert (= (|lemma_tied_n c| s) #x{value:02x}))", "(check-sat)"])
                            + "\n")
            answer = None
            for solver, command, limit in [("yices", ["yices-smt2"], YICES_SECONDS), ("z3", ["z3"], Z3_SECONDS)]:
                if time.time() - started > args.timeout:
                    return "undecided", f"time-out of {args.timeout} s reached at byte {value:#04x}"
                result = run(command + [case.name], cases / f"{value:02x}.{solver}.log", cases, limit)
                answer = (cases / f"{value:02x}.{solver}.log").read_text().strip() if result is not None else "timeout"
                log.write(f"{value:#04x} {solver} {answer}\n")
                if answer in ("sat", "unsat"):
                    tally[solver] += 1
                    break
            if answer == "sat":
                wrong.append(value)
            elif answer != "unsat":
                return "undecided", f"no answer for byte {value:#04x} (cases.log)"
    seconds = time.time() - started
    if wrong:
        return "fails", f"counterexample for byte {wrong[0]:#04x} and {len(wrong) - 1} more values ({seconds:.1f} s)"
    return "proved", f"all 256 byte values, {tally['yices']} by Yices and {tally['z3']} by Z3 ({seconds:.1f} s)"


def work(job, args):
    name, kind, settings, claim, what = job
    folder = args.out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    say(f"prove: {name} started")

    started = time.time()
    try:
        verdict, detail = (job_miter if kind == "miter" else job_lemma)(settings, folder, args)
    except Exception as error:
        verdict, detail = "error", f"{type(error).__name__}: {error}"
    return job, verdict, detail, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "retime" / "proofs")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the current units (rtl/ by default)")
    parser.add_argument("--only", default="", help="comma-separated job names")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool call")
    parser.add_argument("--jobs", type=int, default=4, help="jobs at once, each with up to two processes")
    parser.add_argument("--solver", default="yices", choices=["yices", "z3"])
    args = parser.parse_args()

    # Check the tools
    for tool in ["git", "yosys", "yosys-smtbmc", "yices-smt2", "z3"]:
        if shutil.which(tool) is None:
            print(f"prove: {tool} is not installed")
            print("RETIME PROOF FAIL")
            return 1

    # Pick the jobs
    names = [name for name in args.only.split(",") if name]
    unknown = sorted(set(names) - {job[0] for job in JOBS})
    jobs = [job for job in JOBS if not names or job[0] in names]
    if unknown or not jobs:
        print(f"prove: no such job: {', '.join(unknown)}" if unknown else "prove: no job selected")
        print("RETIME PROOF FAIL")
        return 1
    args.out = args.out.absolute()
    args.rtl = args.rtl.absolute()

    # Refuse a missing unit
    missing = [unit for unit in UNITS if not (args.rtl / f"{unit}.sv").is_file()]
    if missing:
        say(f"prove: {', '.join(f'{unit}.sv' for unit in missing)} not found in {args.rtl}")
        print("RETIME PROOF FAIL")
        return 2

    # Refuse an unchanged unit
    # Every unit listed differs from release 1.4. An unchanged file means that the RTL folder is wrong.
    unchanged = {unit for unit in UNITS if (args.rtl / f"{unit}.sv").read_text() == subprocess.run(
        ["git", "show", f"{RELEASE_COMMIT}:rtl/{unit}.sv"], cwd=ROOT, check=True, capture_output=True,
        text=True).stdout}
    if unchanged:
        say(f"prove: {', '.join(sorted(unchanged))} in {args.rtl} is unchanged from release 1.4")
        print("RETIME PROOF FAIL")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"prove: {len(jobs)} jobs, release {RELEASE_COMMIT}, current units from {args.rtl}, solver {args.solver}, "
        f"time-out {args.timeout} s, output in {args.out}")

    # Run and judge the jobs
    started = time.time()
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, verdict, detail, seconds in pool.map(lambda job: work(job, args), jobs):
            name, kind, settings, claim, what = job
            good = verdict == claim
            failures += not good
            result = "PROVED" if claim == "proved" and good else "FAIL"
            note = "" if claim == "proved" else (" (control, fails as expected)" if good
                                                 else " (control, expected to fail)")
            say(f"{result} {name}: {what}: {verdict}, {detail}; {seconds:.1f} s{note}")

    print(f"prove: {len(jobs) - failures} of {len(jobs)} jobs as claimed in {time.time() - started:.0f} s")
    print("RETIME PROOF PASS" if failures == 0 else "RETIME PROOF FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
