#!/usr/bin/env python3
"""Two-copy proofs that the retimed multiplier stages equal release 1.4.

Each miter job reads release 1.4's unit from git (RELEASE_COMMIT), renamed <unit>_release, beside the current
unit from rtl/, feeds both the same inputs and asserts every output equal once the pipeline has filled. Stage
invariants in the miter (asserted, so proved) make the claim inductive; yosys-smtbmc with Yices runs a base
case from the start state and k-induction at the same depth. The lemma jobs prove, one case for each byte
value, that each byte product of release 1.4 equals the sum of the two nibble products that the current unit
forms in its place; the miters take these lemmas as assumptions at the units' own multipliers.

Controls must fail: the current unit with one partial-product bit inverted, checked at the ports alone, and a
lemma with a wrong shift. A job that ends other than as claimed, or that times out, fails the run.
"""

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

# unit: module header of the release copy, miter top, count of multipliers after the lemmas' products are
# merged with the copies' own (a lemma whose products drift from the unit's shows as a larger count), count of
# assumptions, clock model, and further sources
UNITS = {
    "che_lane": {"header": "module che_lane #(", "miter": "che_lane_miter", "muls": 36, "assumes": 8,
                 "clock": "gated", "extra": ["rtl/che_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_L.v"]},
    "che_fma": {"header": "module che_fma (", "miter": "che_fma_miter", "muls": 9, "assumes": 3,
                "clock": "plain", "extra": []},
}

# Deliberate bit errors for the controls: (unit, text in the current unit, replacement)
BIT_ERRORS = {
    "lane_part_bit": ("che_lane", "    part_rr[3] <= 22'(x1_re * signed'(c1_re[15:12]));\n",
                      "    part_rr[3] <= 22'(x1_re * signed'(c1_re[15:12])) ^ 22'h000020;\n"),
    "fma_part_bit": ("che_fma", "      s1_part[k] <= 28'(a_mantissa) * 28'(b_mantissa[4*k +: 4]);\n",
                     "      s1_part[k] <= (28'(a_mantissa) * 28'(b_mantissa[4*k +: 4])) ^ ((k == 2) ? 28'h200 : 28'h0);\n"),
}

# Lemmas: module, operand declarations of the tied wrapper, and the connection of one operand set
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

# name, kind, settings, claim, what the job shows. A miter's depth counts model steps: clock cycles for one
# clock, and half cycles or less for the lane, whose clk may stay high or low any number of steps.
JOBS = [
    ("lemma_lane_low", "lemma", {"lemma": "lane_low"}, "proved",
     "lane: 18-bit operand times unsigned low byte = its two unsigned nibble products"),
    ("lemma_lane_high", "lemma", {"lemma": "lane_high"}, "proved",
     "lane: 18-bit operand times signed high byte = its unsigned and signed nibble products"),
    ("lemma_fma", "lemma", {"lemma": "fma"}, "proved",
     "FMA: 24-bit significand times a byte = its two nibble products"),
    ("lane_even", "miter", {"unit": "che_lane", "params": {"ODD": 0}, "depth": 6}, "proved",
     "che_lane (ODD = 0) equals release 1.4 at y, power, product_re and product_im"),
    ("lane_odd", "miter", {"unit": "che_lane", "params": {"ODD": 1}, "depth": 6}, "proved",
     "che_lane (ODD = 1) equals release 1.4 at y, power, product_re and product_im"),
    ("fma", "miter", {"unit": "che_fma", "params": {}, "depth": 7}, "proved",
     "che_fma equals release 1.4 at y"),
    ("control_lane_bit", "miter", {"unit": "che_lane", "params": {"ODD": 0}, "depth": 10,
                                   "error": "lane_part_bit"}, "fails",
     "control: che_lane with bit 5 of part_rr[3] inverted, ports alone"),
    ("control_fma_bit", "miter", {"unit": "che_fma", "params": {}, "depth": 7, "error": "fma_part_bit"}, "fails",
     "control: che_fma with bit 9 of s1_part[2] inverted, ports alone"),
    ("control_lemma_shift", "lemma", {"lemma": "fma", "error": True}, "fails",
     "control: the FMA lemma with the high nibble shifted by 3"),
]

MITER_SCRIPT = """read_slang {files} --top {top} {params}
prep -top {top}
flatten
opt_merge -keepdc
opt_clean
select -assert-count {muls} t:$mul
{steps}
select -assert-count {assumes} t:$assume
write_smt2 -wires model.smt2
"""

# The lane: its gate latches and flops on one global step, clk free, as in tests/power
GATED_STEPS = """select -assert-count 2 t:$dlatch
clk2fflogic
opt_clean
select -assert-none t:$dlatch t:$dff %u"""

# One clock: each step is a rising edge, the flops without an initial value start free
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

# Seconds for one byte case of a lemma, first with Yices, then with Z3
CASE_FIRST = 5
CASE_SECOND = 120

PRINT_LOCK = threading.Lock()


def say(line):
    with PRINT_LOCK:
        sys.stdout.write(line + "\n")
        sys.stdout.flush()


def run(command, log, cwd, timeout, stdin=None):
    """Run a command into a log; return its exit code, or None on a time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   stdin=stdin, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # End the solver under smtbmc too, which would otherwise run on
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def release_copy(unit, folder):
    """Write release 1.4's unit from git, renamed <unit>_release."""
    text = subprocess.run(["git", "show", f"{RELEASE_COMMIT}:rtl/{unit}.sv"], cwd=ROOT, check=True,
                          capture_output=True, text=True).stdout
    header = UNITS[unit]["header"]
    if text.count(header) != 1:
        raise RuntimeError(f"the module header of {unit} is not found once in {RELEASE_COMMIT}:rtl/{unit}.sv")
    text = text.replace(header, header.replace(unit, f"{unit}_release"))
    (folder / "release.sv").write_text(f"// {RELEASE_COMMIT}:rtl/{unit}.sv, renamed by tests/retime/prove_retime.py\n"
                                       + text)


def current_copy(unit, error, folder, rtl):
    """The current unit, or a copy of it with a deliberate bit error."""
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
    """Source lines of the port claims in a miter: the assertions that compare two outputs."""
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
    release_copy(unit, folder)
    current = current_copy(unit, error, folder, args.rtl)
    files = [str(ROOT / path) for path in config["extra"]] + ["release.sv", str(current)] + \
        [str(HERE / "product_lemmas.sv"), str(HERE / f"{config['miter']}.sv")]
    params = dict(settings["params"], CLAIM_ONLY=int(error is not None))
    script = MITER_SCRIPT.format(files=" ".join(files), top=config["miter"],
                                 params=" ".join(f"-G {key}={value}" for key, value in params.items()),
                                 muls=config["muls"], assumes=config["assumes"],
                                 steps=GATED_STEPS if config["clock"] == "gated" else PLAIN_STEPS)
    (folder / "model.ys").write_text(script)
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, args.timeout) != 0:
        return "error", "the miter was not built (model.log)"

    depth = str(settings["depth"])
    base = ["yosys-smtbmc", "-s", args.solver, "--presat", "--noprogress", "-t", depth]
    started = time.time()
    trace = ["--dump-vcd", "trace.vcd"] if error else []
    code = run(base + trace + ["model.smt2"], folder / "base.log", folder, args.timeout)
    seconds = time.time() - started
    if code is None:
        return "undecided", f"base case timed out after {args.timeout} s"
    status, failed = smtbmc_status(folder / "base.log")
    if status == "failed":
        steps = re.findall(r"Checking assertions in step (\d+)\.\.", (folder / "base.log").read_text())
        step = steps[-1] if steps else "?"
        return "fails", f"base case: counterexample in step {step}, at {where(config['miter'], failed)} " \
                        f"({seconds:.1f} s)"
    if status != "passed":
        return "error", f"base case: {status} (base.log)"
    if error:
        return "passed-base", f"no counterexample within {depth} steps ({seconds:.1f} s)"

    started = time.time()
    code = run(base[:5] + ["-i"] + base[5:] + ["model.smt2"], folder / "induction.log", folder, args.timeout)
    step = time.time() - started
    if code is None:
        return "undecided", f"induction timed out after {args.timeout} s"
    status, failed = smtbmc_status(folder / "induction.log")
    if status == "passed":
        return "proved", f"base case and k-induction at depth {depth} ({seconds:.1f} s and {step:.1f} s)"
    if status == "failed":
        return "undecided", f"induction step fails at {where(config['miter'], failed)}: not inductive"
    return "error", f"induction: {status} (induction.log)"


def job_lemma(settings, folder, args):
    module, ports, connect = LEMMAS[settings["lemma"]]
    lemmas = HERE / "product_lemmas.sv"
    if settings.get("error"):
        text = lemmas.read_text()
        old, new = LEMMA_ERROR
        if text.count(old) != 1:
            raise RuntimeError("the line of the lemma control is not found once in product_lemmas.sv")
        lemmas = folder / "product_lemmas.sv"
        lemmas.write_text(text.replace(old, new))
    # Both operand sets tied together, so that the lemma's claim is unconditional
    (folder / "tied.sv").write_text(f"module lemma_tied({ports});\n  {module} u_lemma ({connect});\nendmodule\n")
    (folder / "model.ys").write_text(LEMMA_SCRIPT.format(lemmas=lemmas))
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, args.timeout) != 0:
        return "error", "the lemma model was not built (model.log)"

    # One case for each byte value: the claim negated with the byte fixed. A product by a constant byte is a
    # sum of shifted operands, which a solver mostly settles in a second, where the product of two free
    # operands against its nibble parts takes many minutes. Yices is tried first; where it gives no answer in
    # CASE_FIRST seconds, Z3 gets CASE_SECOND (Yices stalls on some negative bytes, Z3 on some positive ones).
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
            for solver, command, limit in [("yices", ["yices-smt2"], CASE_FIRST), ("z3", ["z3"], CASE_SECOND)]:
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
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "retime" / "proofs")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the current units (rtl/ by default)")
    parser.add_argument("--only", default="", help="comma-separated job names")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool call")
    parser.add_argument("--jobs", type=int, default=4, help="jobs at once, each with up to two processes")
    parser.add_argument("--solver", default="yices", choices=["yices", "z3"])
    args = parser.parse_args()

    for tool in ["git", "yosys", "yosys-smtbmc", "yices-smt2", "z3"]:
        if shutil.which(tool) is None:
            print(f"prove: {tool} is not installed")
            print("RETIME PROOF FAIL")
            return 1
    names = [name for name in args.only.split(",") if name]
    unknown = sorted(set(names) - {job[0] for job in JOBS})
    jobs = [job for job in JOBS if not names or job[0] in names]
    if unknown or not jobs:
        print(f"prove: no such job: {', '.join(unknown)}" if unknown else "prove: no job selected")
        print("RETIME PROOF FAIL")
        return 1
    args.out = args.out.absolute()
    args.rtl = args.rtl.absolute()

    # Every unit listed differs from release 1.4's, so an unchanged file means the wrong RTL folder
    unchanged = {unit for unit in UNITS if (args.rtl / f"{unit}.sv").read_text() == subprocess.run(
        ["git", "show", f"{RELEASE_COMMIT}:rtl/{unit}.sv"], cwd=ROOT, check=True, capture_output=True,
        text=True).stdout}
    if unchanged:
        say(f"prove: {', '.join(sorted(unchanged))} in {args.rtl} is release 1.4's, with nothing to prove")
        print("RETIME PROOF FAIL")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"prove: {len(jobs)} jobs, release {RELEASE_COMMIT}, current units from {args.rtl}, solver {args.solver}, "
        f"time-out {args.timeout} s, output in {args.out}")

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
