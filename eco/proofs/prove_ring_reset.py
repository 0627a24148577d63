#!/usr/bin/env python3
"""Ring reset entry proofs"""

import argparse
import concurrent.futures
import json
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
HARNESS = HERE / "ring_pair.sv"
CLOCK = HERE / "ring_clock.v"
CELLS = [ROOT / "tb" / "models" / "AO22x1_ASAP7_75t_L.v", ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.v"]
PATCH = ROOT / "eco" / "eco3.patch"
PACKAGE = "che_pkg.sv"
UNITS = ["che_reset_sync", "che_ring", "che_sync", "che_clock_gate"]

# RTL 2.0, the last commit before ECO 3
BASE_COMMIT = "542c270"

# Slots of the harness and their prefixes in the model
SLOTS = {"base": "u_check.u_base.", "patched": "u_check.u_patched."}

# Registers that a ring reset of four ring_clk cycles or more leaves at a known value
RESET_STATE = {
    "u_ring_rst_sync.stage": 0,
    "u_ring_rst_sync.logic_copy": 0,
    "u_ring_rst_sync.port_copy": 0,
    "u_ring.packet_active": 0,
    "u_ring.packet_command": 0,
    "u_ring.packet_addr": 0,
    "u_ring.packet_flits": 0,
    "u_ring.ctrl_enable": 0,
    "u_ring.shadow_count": 12,
    "u_ring.shadow_threshold": 0,
    "u_ring.committed_count": 12,
    "u_ring.committed_threshold": 0,
    "u_ring.error": 0,
    "u_ring.grid_cycles_high": 0,
    "u_ring.issue_cycles_high": 0,
    "u_ring.lane_points_high": 0,
    "u_ring.out_valid": 0,
    "u_ring.out_start": 0,
    "u_ring.ring_out_data": 0,
    "u_ring.u_core_alive_sync.stage1": 0,
    "u_ring.u_core_alive_sync.stage2": 0,
    "u_ring.u_mirror_request_sync.stage1": 0,
    "u_ring.u_mirror_request_sync.stage2": 0,
    "u_ring.mirror_ack": 0,
    "u_ring.mirror": 0,
    "u_ring.u_config_ack_sync.stage1": 0,
    "u_ring.u_config_ack_sync.stage2": 0,
    "u_ring.set_pending": 1,
    "u_ring.config_request": 0,
    "u_ring.u_kernel_done_sync.stage1": 0,
    "u_ring.u_kernel_done_sync.stage2": 0,
    "u_ring.kernel_request": 0,
}

# Edits that make the control copies, each found exactly once in its file
LOGIC_LEVEL = "assign logic_level = logic_copy && stage[1];"
KERNEL_RISE = "else if (kernel_taken)\n      kernel_request <= 1'b1;"
EDITS = {
    "stage_only": ("patched", "che_reset_sync.sv", LOGIC_LEVEL, "assign logic_level = stage[1];"),
    "first_stage": ("patched", "che_reset_sync.sv", LOGIC_LEVEL, "assign logic_level = logic_copy && stage[0];"),
    "port_gated": ("base", "che_ring.sv", KERNEL_RISE,
                   "else if (kernel_taken && ring_port_rst_n)\n      kernel_request <= 1'b1;"),
}

# Harness with both copies, on a ring_clk that toggles at every step. Every flop and latch is kept,
# because the start state and the lemmas name registers outside the cone of a job's assertions.
MODEL_SCRIPT = """read_slang --threads 1 {package} {harness} {units} {cells} --top ring_pair {overrides}
read_verilog -formal {clock}
hierarchy -top ring_pair_clocked
proc
flatten
setattr -set keep 1 t:$*dff* t:$*dlatch*
opt_clean
write_json registers.json
clk2fflogic
opt_clean
write_smt2 -wires model.smt2
"""

WRAPPER = """// Ring units of the {slot} copy
module ring_unit_{slot} #(
  parameter int LANES = {lanes}
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_mode,
  input  logic core_clk,
  input  logic core_rst_n_sync,
  input  logic scan_en,
  input  logic ring_in_valid,
  input  logic ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_start,
  output logic [15:0] ring_out_data,
  output logic cfg_enable,
  output logic cfg_valid,
  output logic [3:0] cfg_count,
  output logic [31:0] cfg_threshold,
  output logic kw_valid,
  output logic [7:0] kw_addr,
  output logic [127:0] kw_data,
  input  logic kw_done,
  input  che_pkg::status_t status,
  output logic ring_rst_n_sync,
  output logic ring_port_rst_n
);

  // Instances as che.sv has them
  {sync}

  {ring}

endmodule
"""

PRINT_LOCK = threading.Lock()


class InputError(Exception):
    pass


def say(line):
    with PRINT_LOCK:
        sys.stdout.write(line + "\n")
        sys.stdout.flush()


def job_list():
    """name, harness parameters, start state, assertions in the constraints, base copy, patched copy, claim,
    labels a control must fail at, what the job shows"""
    equal = {"PIN_HIGH": 1, "CHECK_OUTPUTS": 1}
    actions = {"CHECK_SAME": 1, "CHECK_STILL": 15, "CHECK_NONE": 1}
    written = ("still_ctrl_enable", "still_shadow_", "still_committed_")
    sent = ("still_config_request", "still_set_pending")
    scan = {"SCAN": 1, "CHECK_SCAN": 1}
    outputs = ("equal_",)
    return [
        ("equal", equal, "reset", "equal", "base", "patched", "proved", None,
         "after a reset of four cycles and with the pin high, every output equal to RTL 2.0's"),
        ("actions", actions, "free", "actions", "base", "patched", "proved", None,
         "same actions before the acting edge, none from the acting edge until the release"),
        ("reset_state", {"RESET_CYCLES": 4}, "free", "reset_state", "base", "patched", "proved", None,
         "four low samples of the pin leave both copies in the start state of equal"),
        ("scan", scan, "free", "none", "base", "patched", "proved", None,
         "with scan_mode 1 both reset outputs follow the pin"),
        ("equal_stage_only", equal, "reset", "none", "base", "stage_only", "fails", outputs,
         "control: logic reset from the second stage alone"),
        ("equal_pin_free", {**equal, "PIN_HIGH": 0}, "reset", "none", "base", "patched", "fails", outputs,
         "control: pin free after the reset"),
        ("actions_base_write", {"CHECK_STILL": 1}, "free", "none", "base", "base", "fails", written,
         "control: RTL 2.0 against its own register writes"),
        ("actions_base_kernel", {"CHECK_STILL": 4}, "free", "none", "base", "base", "fails",
         ("still_kernel_request",),
         "control: RTL 2.0 against its own kernel requests"),
        ("actions_base_send", {"CHECK_STILL": 8}, "free", "none", "base", "base", "fails", sent,
         "control: RTL 2.0 against its own sends of the committed set"),
        ("actions_first_stage", {"CHECK_SAME": 1}, "free", "none", "base", "first_stage", "fails", ("same_",),
         "control: logic reset entering with the first stage"),
        ("actions_port_gated", {"CHECK_STILL": 4}, "free", "none", "base", "port_gated", "fails",
         ("still_kernel_request",),
         "control: RTL 2.0 with kernel_request raised only while the port copy is high"),
        ("reset_state_short", {"RESET_CYCLES": 3}, "free", "reset_state", "base", "patched", "fails", ("held_",),
         "control: three low samples"),
        ("scan_functional", {**scan, "SCAN": 0}, "free", "none", "base", "patched", "fails", ("scan_",),
         "control: scan_mode 0"),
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


def instance_text(che, module, name):
    """Text of one instance in che.sv, from the module name to the closing parenthesis."""
    found = re.findall(r"^[ \t]*(" + module + r"\b[^;]*?\b" + name + r"\s*\(.*?\);)", che, flags=re.M | re.S)
    if len(found) != 1:
        raise InputError(f"instance {name} of {module} found {len(found)} times in che.sv")
    return found[0]


def rename(text):
    return re.sub(r"\b(" + "|".join(UNITS) + r")\b", r"\1_base", text)


def write_slot(source, folder, slot):
    """Write one copy's units and its wrapper into folder; return the files."""
    folder.mkdir(parents=True, exist_ok=True)
    che = (source / "che.sv").read_text()
    lanes = re.findall(r"^\s*parameter int LANES = (\d+)", che, flags=re.M)
    if len(lanes) != 1:
        raise InputError(f"LANES found {len(lanes)} times in {source / 'che.sv'}")
    sync = instance_text(che, "che_reset_sync", "u_ring_rst_sync")
    ring = instance_text(che, "che_ring", "u_ring")
    files = []
    for unit in UNITS:
        text = (source / f"{unit}.sv").read_text()
        path = folder / f"{unit}.sv"
        path.write_text(rename(text) if slot == "base" else text)
        files.append(path)
    wrapper = WRAPPER.format(slot=slot, lanes=lanes[0], sync=sync, ring=ring)
    path = folder / f"ring_unit_{slot}.sv"
    path.write_text(rename(wrapper) if slot == "base" else wrapper)
    return [path] + files


def edited_copy(key, source, folder):
    """Copy the units of source into folder with one edit."""
    _, file, old, new = EDITS[key]
    folder.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        if path.is_file():
            shutil.copy(path, folder / path.name)
    text = (folder / file).read_text()
    if text.count(old) != 1:
        raise InputError(f"'{old.splitlines()[0]}' is not found once in {source / file}")
    (folder / file).write_text(text.replace(old, new))
    return folder


def register_wires(model_json):
    """Named wires driven wholly by flops or latches in both copies, by name within a copy, with widths."""
    design = json.loads(model_json.read_text())
    module = design["modules"]["ring_pair_clocked"]
    state_bits = set()
    for cell in module["cells"].values():
        if re.fullmatch(r"\$(\w*dff\w*|\w*dlatch\w*|ff)", cell["type"]):
            state_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    wires = {slot: {} for slot in SLOTS}
    owned = {slot: set() for slot in SLOTS}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for slot, prefix in SLOTS.items():
            if not name.startswith(prefix):
                continue
            owned[slot].update(bit for bit in bits if isinstance(bit, int) and bit in state_bits)
            if not net["hide_name"] and all(isinstance(bit, int) and bit in state_bits for bit in bits):
                wires[slot][name[len(prefix):]] = bits

    # Names of one copy alone are aliases, for example a select input that reads a copy in RTL 2.0 only
    common = set(wires["base"]) & set(wires["patched"])
    for slot in SLOTS:
        covered = {bit for name in common for bit in wires[slot][name]}
        if owned[slot] - covered:
            alone = sorted(set(wires[slot]) - common)
            raise InputError(f"{len(owned[slot] - covered)} state bits of the {slot} copy are not in both copies"
                             f" ({', '.join(alone) or 'no plain name'})")
        for name in common:
            if len(wires["base"][name]) != len(wires["patched"][name]):
                raise InputError(f"{name} has different widths in the two copies")
    return {name: len(wires["patched"][name]) for name in common}


def constant(width, value):
    """A value as the model types it: one-bit wires are Booleans."""
    if width == 1:
        return "true" if value else "false"
    return "#b" + format(value, f"0{width}b")


def bit(expression, index):
    return f"(= ((_ extract {index} {index}) {expression}) #b1)"


def write_constraints(job, wires, model, folder):
    """Write the start state and lemmas; return the assertion labels by line."""
    start, lemma = job[2], job[3]
    base, patched = SLOTS["base"], SLOTS["patched"]
    missing = sorted(set(RESET_STATE) - set(wires))
    if missing and (start == "reset" or lemma == "reset_state"):
        raise InputError(f"reset registers not in the model: {', '.join(missing)}")
    modelled = set(re.findall(r"^; yosys-smt2-wire (\S+) \d+$", model.read_text(), flags=re.M))
    for relative in wires:
        for prefix in SLOTS.values():
            if prefix + relative not in modelled:
                raise InputError(f"{prefix + relative} is not a wire of the model")
    for harness in ["u_check.pin_1", "u_check.window", "u_check.entered", "u_check.in_window", "u_check.held"]:
        if harness not in modelled:
            raise InputError(f"{harness} is not a wire of the model")

    lines = []
    labels = {}

    def assertion(label, expression):
        lines.append(f"assert {expression}")
        labels[len(lines)] = label

    # Start with the copies equal, in reset or free
    lines.append("initial")
    for relative in sorted(wires):
        lines.append(f"assume (= [{base}{relative}] [{patched}{relative}])")
    if start == "reset":
        for relative, value in RESET_STATE.items():
            width = wires[relative]
            for prefix in SLOTS.values():
                lines.append(f"assume (= [{prefix}{relative}] {constant(width, value)})")
    else:
        # Read the synchronizer's stages and copy as the pin's last three samples
        sync = f"{base}u_ring_rst_sync"
        lines.append(f"assume (= [u_check.pin_1] {bit(f'[{sync}.stage]', 0)})")
        lines.append(f"assume (= [u_check.pin_2] {bit(f'[{sync}.stage]', 1)})")
        lines.append(f"assume (= [u_check.pin_3] [{sync}.logic_copy])")
        lines.append("assume (not [u_check.entered])")
        lines.append("assume (not [u_check.in_window])")

    # Lemmas for the induction, checked in the base case too
    lines.append("always")
    if lemma in ("equal", "actions"):
        for relative in sorted(wires):
            equal = f"(= [{base}{relative}] [{patched}{relative}])"
            if lemma == "actions":
                equal = f"(or [u_check.entered] [u_check.window] {equal})"
            assertion(f"lemma_{relative}", equal)
    if lemma == "actions":
        for prefix in SLOTS.values():
            sync = f"{prefix}u_ring_rst_sync"
            assertion("lemma_history", f"(= [u_check.pin_1] {bit(f'[{sync}.stage]', 0)})")
            assertion("lemma_history", f"(= [u_check.pin_2] {bit(f'[{sync}.stage]', 1)})")
            assertion("lemma_history", f"(= [u_check.pin_3] [{sync}.logic_copy])")
    if lemma == "reset_state":
        for relative, value in RESET_STATE.items():
            width = wires[relative]
            for slot, prefix in SLOTS.items():
                assertion(f"held_{slot}.{relative}",
                          f"(or (not [u_check.held]) (= [{prefix}{relative}] {constant(width, value)}))")

    (folder / "start.smtc").write_text("\n".join(lines) + "\n")
    return labels


def smtbmc_status(log, labels):
    text = log.read_text()
    if "Status: PASSED" in text:
        return "passed", set(), ""
    if "Status: FAILED" in text:
        steps = re.findall(r"(?:Checking assertions in|Trying induction in) step (\d+)\.\.", text)
        step = steps[-1] if steps else "?"
        found = set(re.findall(r"Assert failed in \S+: u_check\.(\w+)", text))
        found |= {labels.get(int(line), f"start.smtc:{line}")
                  for line in re.findall(r"Assert start\.smtc:(\d+) failed", text)}
        if found:
            shown = sorted(found)
            more = f" and {len(shown) - 4} more" if len(shown) > 4 else ""
            return "failed", found, f"{', '.join(shown[:4])}{more} in step {step}"
        return "error", set(), "failed without naming an assertion"
    if "Assumptions are unsatisfiable" in text:
        return "error", set(), "the assumptions are unsatisfiable"
    return "error", set(), "no status"


def prove(claim, expected, labels, folder, args):
    depth = args.depth if claim == "proved" else args.control_depth
    command = [args.smtbmc, "-s", args.solver, "--presat", "--noprogress", "-t", str(depth),
               "--smtc", "start.smtc"]
    trace = ["--dump-vcd", "trace.vcd"] if claim == "fails" else []

    # Run the base case
    started = time.time()
    code = run(command + trace + ["model.smt2"], folder / "base.log", folder, args.timeout)
    base = time.time() - started
    if code is None:
        return "undecided", f"base case timed out after {args.timeout} s"
    status, found, detail = smtbmc_status(folder / "base.log", labels)
    if status == "failed":
        if claim == "fails" and not all(label.startswith(expected) for label in found):
            return "failed-elsewhere", f"{detail}, not only at {'* or '.join(expected)}* (base.log)"
        return "fails", f"{detail} ({base:.1f} s)"
    if status != "passed":
        return "error", f"base case: {detail} (base.log)"
    if claim == "fails":
        return "passed-base", f"no failure within {depth} steps ({base:.1f} s)"

    # Run the induction step
    started = time.time()
    code = run(command + ["-i", "model.smt2"], folder / "induction.log", folder, args.timeout)
    step = time.time() - started
    if code is None:
        return "undecided", f"induction timed out after {args.timeout} s"
    status, found, detail = smtbmc_status(folder / "induction.log", labels)
    if status == "passed":
        return "proved", f"k-induction at depth {args.depth} (base case {base:.1f} s, induction {step:.1f} s)"
    if status == "failed":
        return "undecided", f"induction step fails, {detail}"
    return "error", f"induction: {detail} (induction.log)"


def work(job, args):
    name, parameters, base_copy, patched_copy, claim, expected = job[0], job[1], job[4], job[5], job[6], job[7]
    folder = args.out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    say(f"prove: {name} started")
    started = time.time()
    try:
        # Put the two copies in their slots, making a control's copy by its edit
        copies = {}
        for key in (base_copy, patched_copy):
            if key in EDITS:
                copies[key] = edited_copy(key, args.copies[EDITS[key][0]], folder / "copy" / key)
            else:
                copies[key] = args.copies[key]
        units = write_slot(copies[base_copy], folder / "base", "base")
        units += write_slot(copies[patched_copy], folder / "patched", "patched")

        # Build the model
        overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
        script = MODEL_SCRIPT.format(package=args.copies["patched"] / PACKAGE, harness=HARNESS,
                                     units=" ".join(map(str, units)), cells=" ".join(map(str, CELLS)),
                                     overrides=overrides, clock=CLOCK)
        (folder / "model.ys").write_text(script)
        code = run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, args.timeout)
        if code is None:
            return job, "undecided", f"the model build timed out after {args.timeout} s", time.time() - started
        if code != 0:
            return job, "error", "the model was not built (model.log)", time.time() - started
        wires = register_wires(folder / "registers.json")
        labels = write_constraints(job, wires, folder / "model.smt2", folder)

        verdict, detail = prove(claim, expected, labels, folder, args)
    except InputError as error:
        verdict, detail = "error", str(error)
    except Exception as error:
        verdict, detail = "error", f"{type(error).__name__}: {error}"
    return job, verdict, detail, time.time() - started


def finish(message, code):
    print(f"prove: {message}")
    print("RING RESET PROOF FAIL")
    return code


def base_from_git(commit, folder):
    """Write the units, che.sv and the package of a commit into folder and return the folder."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in [f"{unit}.sv" for unit in UNITS + ["che"]] + [PACKAGE]:
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:rtl/{name}"], capture_output=True,
                               text=True)
        if shown.returncode != 0:
            raise InputError(f"git show {commit}:rtl/{name} failed: {shown.stderr.strip()}")
        (folder / name).write_text(shown.stdout)
    return folder


def patched_copy(patch_file, out):
    """Apply a patch to a copy of rtl/ under out; return its rtl folder."""
    folder = out / "eco3"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    with open(patch_file) as patch:
        applied = subprocess.run(["patch", "-d", str(folder), "-p1", "--no-backup-if-mismatch"], stdin=patch,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        message = " ".join((applied.stdout + applied.stderr).split())
        raise InputError(f"{patch_file} does not apply to rtl/: {message}")
    return folder / "rtl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=pathlib.Path, help="folder of the base RTL, instead of --base-commit")
    parser.add_argument("--base-commit", default=BASE_COMMIT, help="commit that gives the base RTL")
    parser.add_argument("--patched", type=pathlib.Path,
                        help="folder of the patched RTL, instead of rtl/ with --patch applied under --out")
    parser.add_argument("--patch", type=pathlib.Path, default=PATCH, help="patch that gives the patched RTL")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "ring_reset_proof")
    parser.add_argument("--only", default="", help="comma-separated job names")
    parser.add_argument("--depth", type=int, default=8, help="base case and induction depth of a proof in steps")
    parser.add_argument("--control-depth", type=int, default=16, help="base case depth of a control in steps")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool call")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 3, 4],
                        help="jobs at once, each with up to two processes (smtbmc and its solver)")
    parser.add_argument("--solver", default="z3", choices=["z3", "yices"])
    parser.add_argument("--smtbmc", default="yosys-smtbmc")
    args = parser.parse_args()

    # Check the tools
    solver = {"yices": "yices-smt2", "z3": "z3"}[args.solver]
    for tool in ["yosys", args.smtbmc, solver, "patch"]:
        if shutil.which(tool) is None:
            return finish(f"{tool} is not installed", 2)

    # Make the patched copy unless a folder is given
    args.out = args.out.absolute()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.patched is None:
        args.patch = args.patch.absolute()
        if not args.patch.is_file():
            return finish(f"missing {args.patch}", 2)
        try:
            args.patched = patched_copy(args.patch, args.out)
        except (OSError, InputError) as error:
            return finish(str(error), 2)
        say(f"prove: patched copy of rtl/ with {args.patch.name} in {args.patched}")

    # Take the base from git unless a folder is given
    if args.base is None:
        try:
            args.base = base_from_git(args.base_commit, args.out / "base")
        except (OSError, InputError) as error:
            return finish(f"base: {error}", 2)
        say(f"prove: base from commit {args.base_commit} in {args.base}")

    # Check the sources
    args.base = args.base.absolute()
    args.patched = args.patched.absolute()
    sources = [HARNESS, CLOCK] + CELLS
    for folder in (args.base, args.patched):
        sources += [folder / f"{unit}.sv" for unit in UNITS + ["che"]] + [folder / PACKAGE]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return finish(f"missing {', '.join(missing)}", 2)
    if (args.base / PACKAGE).read_text() != (args.patched / PACKAGE).read_text():
        return finish(f"{PACKAGE} differs between {args.base} and {args.patched}", 2)

    # Show each copy's synchronizer
    args.copies = {"base": args.base, "patched": args.patched}
    for slot in ("base", "patched"):
        try:
            text = instance_text((args.copies[slot] / "che.sv").read_text(), "che_reset_sync", "u_ring_rst_sync")
        except InputError as error:
            return finish(f"{slot}: {error}", 2)
        header = " ".join(text[:text.index("u_ring_rst_sync")].split())
        say(f"prove: {slot} {args.copies[slot]}, {header} u_ring_rst_sync")

    # Pick the jobs
    jobs = job_list()
    names = [name for name in args.only.split(",") if name]
    unknown = sorted(set(names) - {job[0] for job in jobs})
    jobs = [job for job in jobs if not names or job[0] in names]
    if unknown or not jobs:
        return finish(f"no such job: {', '.join(unknown)}" if unknown else "no job selected", 2)
    say(f"prove: {len(jobs)} jobs, solver {args.solver}, depth {args.depth}, controls {args.control_depth}, "
        f"time-out {args.timeout} s, "
        f"output in {args.out}")

    # Run the jobs and judge each against its claim
    started = time.time()
    failures = 0
    errors = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, verdict, detail, seconds in pool.map(lambda job: work(job, args), jobs):
            name, claim, what = job[0], job[6], job[8]
            good = verdict == claim
            failures += not good
            errors += verdict == "error"
            say(f"{'PASS' if good else 'FAIL'} {name}: {what}: {verdict}, {detail}; {seconds:.1f} s in all")

    print(f"prove: {len(jobs) - failures} of {len(jobs)} jobs as claimed in {time.time() - started:.0f} s")
    print("RING RESET PROOF PASS" if failures == 0 else "RING RESET PROOF FAIL")
    return 2 if errors else 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
