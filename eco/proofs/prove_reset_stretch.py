#!/usr/bin/env python3
"""Core reset stretch proofs"""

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
HERE = ROOT / "eco" / "proofs"
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True

import reset_width  # noqa: E402

UNIT = "che_reset_sync.sv"
CELL = ROOT / "tb" / "models" / "AO22x1_ASAP7_75t_L.v"
CLOCK = HERE / "stretch_clock.v"
PORT_STRETCH = "port_copy <= stage[1] && release_ok;"
FAR_STRETCH = "far_port_copy <= stage[1] && release_ok;"

# Release 1.3, the last commit whose synchronizer has no stretch
BASE_COMMIT = "ee5d948"

# Harness with its units, on a clock that toggles at every step
MODEL_SCRIPT = """read_slang --threads 1 {harness} {units} {cell} --top {top} {overrides}
read_verilog -formal {clock}
hierarchy -top {top}_clocked
proc
flatten
clk2fflogic
opt_clean
write_smt2 -wires model.smt2
"""

# Start of the two-unit harness: registers of both units equal, the hold register free
SHARED_START = """initial
assume (= [u_check.u_base.stage] [u_check.u_patched.stage])
assume (= [u_check.u_base.logic_copy] [u_check.u_patched.logic_copy])
assume (= [u_check.u_base.port_copy] [u_check.u_patched.port_copy])
"""
FAR_START = """assume (= [u_check.u_base.port_copy] [u_check.u_patched.far_port_copy])
"""

PRINT_LOCK = threading.Lock()


def say(line):
    with PRINT_LOCK:
        sys.stdout.write(line + "\n")
        sys.stdout.flush()


def job_list(hold, far, required, lows):
    """name, harness, unit, parameters, claim, assertions a control must fail, what the job shows"""
    equal = {"HOLD_CYCLES": hold, "FAR_PORT_COPY": far, "POWER_UP_CYCLES": lows, "MIN_LOW_CYCLES": lows,
             "FIRST_CHECKED": 3}
    default = {**equal, "HOLD_CYCLES": 1, "FAR_PORT_COPY": 0, "POWER_UP_CYCLES": 0, "MIN_LOW_CYCLES": 0,
               "FIRST_CHECKED": 0}
    width = {"HOLD_CYCLES": hold, "FAR_PORT_COPY": far, "REQUIRED_CYCLES": required, "FIRST_CHECKED": hold}
    outputs = {"equal_logic", "equal_port", "equal_far"}
    widths = {"width_logic", "width_port", "width_far"}
    return [
        ("equal", "equal", "patched", equal, "proved", set(),
         f"outputs equal to the base unit's from edge 3, low runs of {lows} cycles or more"),
        ("equal_default", "equal", "patched", default, "proved", set(),
         "with HOLD_CYCLES 1 and FAR_PORT_COPY 0, outputs equal to the base unit's in every step for any input"),
        ("equal_no_far", "equal", "patched", {**equal, "FAR_PORT_COPY": 0}, "proved", set(),
         f"with FAR_PORT_COPY 0, outputs equal to the base unit's from edge 3, low runs of {lows} cycles or more"),
        ("equal_default_far", "equal", "patched", {**default, "FAR_PORT_COPY": 1}, "proved", set(),
         "with HOLD_CYCLES 1 and FAR_PORT_COPY 1, outputs equal to the base unit's in every step for any input"),
        ("capture", "width", "patched", {**width, "CHECK_CAPTURE": 1}, "proved", set(),
         "a low second stage reaches every copy at the next edge"),
        ("width", "width", "patched", {**width, "CHECK_WIDTH": 1}, "proved", set(),
         f"every fall of any copy lasts {required} cycles or more"),
        ("copies", "width", "patched", {**width, "CHECK_COPIES": 1}, "proved", set(),
         "all copies equal from edge 1"),
        ("select", "width", "patched", {**width, "CHECK_SELECT": 1}, "proved", set(),
         "outputs follow the copies with scan_mode low"),
        ("equal_short_runs", "equal", "patched", {**equal, "MIN_LOW_CYCLES": hold - 1}, "fails", outputs,
         f"control: low runs of {hold - 1} cycles allowed"),
        ("equal_no_power_up", "equal", "patched", {**equal, "POWER_UP_CYCLES": 0}, "fails", outputs,
         "control: no power-up reset"),
        ("width_base", "width", "base", {**width, "CHECK_WIDTH": 1}, "fails", widths,
         "control: base unit"),
        ("width_hold_short", "width", "patched", {**width, "HOLD_CYCLES": required - 1, "CHECK_WIDTH": 1},
         "fails", widths, f"control: HOLD_CYCLES {required - 1}"),
        ("copies_unstretched", "width", "unstretched", {**width, "CHECK_COPIES": 1}, "fails", {"copies_equal"},
         "control: port copy loaded from the stage without the stretch"),
        ("far_unstretched", "width", "far_unstretched", {**width, "CHECK_COPIES": 1}, "fails", {"copies_far"},
         "control: far port copy loaded from the stage without the stretch"),
        ("width_early_window", "width", "patched", {**width, "FIRST_CHECKED": hold - 1, "CHECK_WIDTH": 1},
         "fails", widths, f"control: falls checked from edge {hold - 1}"),
    ]


def run(command, log, cwd, timeout):
    """Run a command into a log; return its exit code, or None on a time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # End the solver under smtbmc too, which would otherwise run on
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def base_from_git(commit, folder):
    """Write the base unit of a commit into folder and return the folder."""
    folder.mkdir(parents=True, exist_ok=True)
    shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:rtl/{UNIT}"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise RuntimeError(f"git show {commit}:rtl/{UNIT} failed: {shown.stderr.strip()}")
    (folder / UNIT).write_text(shown.stdout)
    return folder


def base_copy(args, folder):
    source = args.base / UNIT
    text = source.read_text()
    text, count = re.subn(r"^module che_reset_sync \(", "module che_reset_sync_base (", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"the plain module header is not found once in {source}")
    path = folder / "che_reset_sync_base.sv"
    path.write_text(text)
    return path


def unstretched_copy(args, folder, stretched):
    """Write the patched unit with one copy loaded straight from the stage."""
    source = args.patched / UNIT
    text = source.read_text()
    # Match whole names only, since the port copy's assignment ends the far copy's
    pattern = r"(?<![\w.])" + re.escape(stretched)
    if len(re.findall(pattern, text)) != 1:
        raise RuntimeError(f"'{stretched}' is not found once in {source}")
    path = folder / UNIT
    path.write_text(re.sub(pattern, stretched.replace(" && release_ok", ""), text))
    return path


def hold_widths(model):
    """Width of each hold register in the model, by instance."""
    found = re.findall(r"^; yosys-smt2-wire u_check\.(\w+)\.g_hold\.hold (\d+)$", model.read_text(), flags=re.M)
    return {instance: int(width) for instance, width in found}


def far_registers(model):
    """Instances whose far port copy is a register in the model."""
    found = re.findall(r"^; yosys-smt2-register \S*sample_data\$/u_check\.(\w+)\.far_port_copy#sampled\$\d+ 1$",
                       model.read_text(), flags=re.M)
    return set(found)


def smtbmc_status(log):
    text = log.read_text()
    if "Status: PASSED" in text:
        return "passed", set(), ""
    if "Status: FAILED" in text:
        steps = re.findall(r"(?:Checking assertions in|Trying induction in) step (\d+)\.\.", text)
        step = steps[-1] if steps else "?"
        labels = set(re.findall(r"Assert failed in \S+: u_check\.(\w+)", text))
        if labels:
            return "failed", labels, f"{', '.join(sorted(labels))} in step {step}"
        return "error", set(), "failed without naming an assertion"
    if "Assumptions are unsatisfiable" in text:
        return "error", set(), "the assumptions are unsatisfiable"
    return "error", set(), "no status"


def prove(claim, expected, folder, args):
    command = [args.smtbmc, "-s", args.solver, "--presat", "--noprogress", "-t", str(args.depth)]
    if (folder / "start.smtc").exists():
        command += ["--smtc", "start.smtc"]
    trace = ["--dump-vcd", "trace.vcd"] if claim == "fails" else []

    # Run the base case
    started = time.time()
    code = run(command + trace + ["model.smt2"], folder / "base.log", folder, args.timeout)
    base = time.time() - started
    if code is None:
        return "undecided", f"base case timed out after {args.timeout} s"
    status, labels, detail = smtbmc_status(folder / "base.log")
    if status == "failed":
        if claim == "fails" and not labels <= expected:
            return "error", f"{detail}, not at {', '.join(sorted(expected))} (base.log)"
        return "fails", f"{detail} ({base:.1f} s)"
    if status != "passed":
        return "error", f"base case: {detail} (base.log)"
    if claim == "fails":
        return "passed-base", f"no failure within {args.depth} steps ({base:.1f} s)"

    # Run the induction step
    started = time.time()
    code = run(command + ["-i", "model.smt2"], folder / "induction.log", folder, args.timeout)
    step = time.time() - started
    if code is None:
        return "undecided", f"induction timed out after {args.timeout} s"
    status, labels, detail = smtbmc_status(folder / "induction.log")
    if status == "passed":
        return "proved", f"k-induction at depth {args.depth} (base case {base:.1f} s, induction {step:.1f} s)"
    if status == "failed":
        return "undecided", f"induction step fails, {detail}"
    return "error", f"induction: {detail} (induction.log)"


def work(job, args):
    name, harness, unit, parameters, claim, expected, what = job
    folder = args.out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    say(f"prove: {name} started")
    started = time.time()
    try:
        # Pick the units and the start state
        instance = "u_patched" if harness == "equal" else "u_unit"
        if harness == "equal":
            units = [base_copy(args, folder), args.patched / UNIT]
            (folder / "start.smtc").write_text(SHARED_START + (FAR_START if parameters["FAR_PORT_COPY"] else ""))
        elif unit == "base":
            units = [args.base / UNIT]
        elif unit == "unstretched":
            units = [unstretched_copy(args, folder, PORT_STRETCH)]
        elif unit == "far_unstretched":
            units = [unstretched_copy(args, folder, FAR_STRETCH)]
        else:
            units = [args.patched / UNIT]
        holds = {} if unit == "base" else {instance: parameters["HOLD_CYCLES"] - 1}
        holds = {name: width for name, width in holds.items() if width > 0}
        fars = {instance} if unit != "base" and parameters["FAR_PORT_COPY"] else set()

        # Build the model
        overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
        if unit == "base":
            overrides += " -D BASE_UNIT"
        script = MODEL_SCRIPT.format(harness=HERE / f"stretch_{harness}.sv", units=" ".join(map(str, units)),
                                     cell=CELL, top=f"stretch_{harness}", overrides=overrides, clock=CLOCK)
        (folder / "model.ys").write_text(script)
        code = run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, args.timeout)
        if code is None:
            return job, "undecided", f"the model build timed out after {args.timeout} s", time.time() - started
        if code != 0:
            return job, "error", "the model was not built (model.log)", time.time() - started
        found = hold_widths(folder / "model.smt2")
        if found != holds:
            return job, "error", f"hold registers {found} in the model, not {holds}", time.time() - started
        found = far_registers(folder / "model.smt2")
        if found != fars:
            return job, "error", f"far port copy registers in {sorted(found)}, not {sorted(fars)}", \
                time.time() - started

        verdict, detail = prove(claim, expected, folder, args)
        if name == "width" and verdict == "proved":
            if args.hold < args.required:
                verdict, detail = "short", f"HOLD_CYCLES {args.hold} < N_req {args.required}"
            else:
                detail += f", HOLD_CYCLES {args.hold} >= N_req {args.required}"
    except Exception as error:
        verdict, detail = "error", f"{type(error).__name__}: {error}"
    return job, verdict, detail, time.time() - started


def fail(message):
    print(f"prove: {message}")
    print("RESET STRETCH PROOF FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=pathlib.Path,
                        help="folder of the base RTL, instead of the synchronizer of --base-commit")
    parser.add_argument("--base-commit", default=BASE_COMMIT, help="commit that gives the base synchronizer")
    parser.add_argument("--patched", type=pathlib.Path, default=ROOT / "rtl", help="folder of the patched RTL")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "reset_stretch_proof")
    parser.add_argument("--periods", default=",".join(map(str, reset_width.PERIODS)),
                        help="comma-separated core_clk periods in ps that the widths are derived at")
    parser.add_argument("--only", default="", help="comma-separated job names")
    parser.add_argument("--depth", type=int, default=90, help="base case and induction depth in steps")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool call")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2],
                        help="jobs at once, each with up to two processes (smtbmc and its solver)")
    parser.add_argument("--solver", default="yices", choices=["yices", "z3"])
    parser.add_argument("--smtbmc", default="yosys-smtbmc")
    args = parser.parse_args()

    # Check the tools
    solver = {"yices": "yices-smt2", "z3": "z3"}[args.solver]
    for tool in ["yosys", args.smtbmc, solver]:
        if shutil.which(tool) is None:
            return fail(f"{tool} is not installed")

    # Take the base unit from git unless a folder is given
    args.out = args.out.absolute()
    if args.base is None:
        try:
            args.base = base_from_git(args.base_commit, args.out / "base")
        except (OSError, RuntimeError) as error:
            return fail(f"base unit: {error}")
        say(f"prove: base unit from commit {args.base_commit} in {args.base}")

    # Check the sources
    args.base = args.base.absolute()
    args.patched = args.patched.absolute()
    sources = [args.base / UNIT, args.patched / UNIT, args.patched / "che.sv", CELL, CLOCK,
               HERE / "stretch_equal.sv", HERE / "stretch_width.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return fail(f"missing {', '.join(missing)}")
    try:
        args.hold = reset_width.hold_cycles(args.patched / "che.sv")
    except reset_width.WidthError as error:
        return fail(str(error))
    say(f"prove: HOLD_CYCLES {args.hold} from {args.patched / 'che.sv'}")
    try:
        args.far = reset_width.core_parameter(args.patched / "che.sv", "FAR_PORT_COPY")
    except reset_width.WidthError as error:
        return fail(str(error))
    if args.far not in (0, 1):
        return fail(f"FAR_PORT_COPY {args.far} is neither 0 nor 1")
    say(f"prove: FAR_PORT_COPY {args.far} from {args.patched / 'che.sv'}")

    # Derive the widths at every grade, taking the longest pulse the ring needs and the fewest lows at the pin
    try:
        periods = [int(value) for value in args.periods.split(",")]
        lines, counts, args.required, lows = reset_width.derive_all(
            reset_width.SDC, reset_width.LIB_DIR, reset_width.DISTORTION, reset_width.PULSE, periods)
    except Exception as error:
        return fail(f"width derivation: {type(error).__name__}: {error}")
    for line in lines:
        say(f"  {line}")
    for period, period_required, period_lows in counts:
        say(f"prove: at {period} ps N_req {period_required}, reset pulses of {period_lows} core cycles or more")
    say(f"prove: N_req {args.required} core cycles, reset pulses of {lows} core cycles or more")

    # Keep within the harness counters, which stop at 63
    if max(args.hold, args.required, lows) >= 63:
        return fail("a cycle count of 63 or more is beyond the harness counters")

    # Pick the jobs
    jobs = job_list(args.hold, args.far, args.required, lows)
    names = [name for name in args.only.split(",") if name]
    unknown = sorted(set(names) - {job[0] for job in jobs})
    jobs = [job for job in jobs if not names or job[0] in names]
    if unknown or not jobs:
        return fail(f"no such job: {', '.join(unknown)}" if unknown else "no job selected")

    args.out.mkdir(parents=True, exist_ok=True)
    say(f"prove: {len(jobs)} jobs, solver {args.solver}, depth {args.depth}, time-out {args.timeout} s, "
        f"output in {args.out}")

    # Run the jobs and judge each against its claim
    started = time.time()
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, verdict, detail, seconds in pool.map(lambda job: work(job, args), jobs):
            name, harness, unit, parameters, claim, expected, what = job
            good = verdict == claim
            failures += not good
            result = "PASS" if good else "FAIL"
            say(f"{result} {name}: {what}: {verdict}, {detail}; {seconds:.1f} s in all")

    print(f"prove: {len(jobs) - failures} of {len(jobs)} jobs as claimed in {time.time() - started:.0f} s")
    print("RESET STRETCH PROOF PASS" if failures == 0 else "RESET STRETCH PROOF FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
