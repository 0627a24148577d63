#!/usr/bin/env python3
"""Model-checker proofs for the array reads that can pass an array's end."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "eco" / "reach"
RTL = ROOT / "rtl"

# Check numbers of che_refit_read_index
GRAM_READ, GRAM_REACHED, DECIDE_SLOT, PLAN_SLOT, KEEP_SLOT, LROW_S5, SLACK, GRAM_TAINT = range(1, 9)

# name, kind, parameters, claim, reads, what the job shows
JOBS = [
    ("gram_reached", "refit", {"CHECK": GRAM_REACHED, "BOUND": 12, "mode": "abc bmc3", "depth": 32}, "fails",
     "1 2", "gram_entry reaches 12 after the reads of k = 11"),
    ("gram_reached_13", "refit", {"CHECK": GRAM_REACHED, "BOUND": 13, "mode": "induction"}, "proved",
     "1 2", "control: gram_entry never reaches 13, so 12 is the only entry past the end"),
    ("gram_read", "refit", {"CHECK": GRAM_READ, "BOUND": 12, "mode": "induction"}, "proved",
     "1 2", "gram_entry < 12 in every cycle of a kernel read"),
    ("gram_read_no_reset", "refit", {"CHECK": GRAM_READ, "BOUND": 12, "RESET_FIRST": 0, "mode": "bmc",
                                     "depth": 4}, "fails",
     "1 2", "control: the same from any power-up state"),
    ("gram_taint", "refit", {"CHECK": GRAM_TAINT, "BOUND": 12, "mode": "induction", "depth": 4}, "proved",
     "1 2", "data of an entry past the end never reaches a valid stage, kt_addr with kt_rd or corr_float"),
    ("gram_taint_no_reset", "refit", {"CHECK": GRAM_TAINT, "BOUND": 12, "RESET_FIRST": 0, "mode": "bmc",
                                      "depth": 6}, "fails",
     "1 2", "control: the same from any power-up state"),
    ("seq_table_address", "seq", {"CHECK": 2}, "proved",
     "1 2", "while the refit runs, the table reads only on the refit's kt_rd"),
    ("seq_table_address_no_reset", "seq", {"CHECK": 2, "RESET_FIRST": 0, "mode": "bmc", "depth": 12}, "fails",
     "1 2", "control: the same from any power-up state"),
    ("decide_slot", "refit", {"CHECK": DECIDE_SLOT, "BOUND": 6, "RESET_FIRST": 0}, "proved",
     "3", "next_decide_slot < 6 in every state"),
    ("decide_slot_tight", "refit", {"CHECK": DECIDE_SLOT, "BOUND": 5, "RESET_FIRST": 0, "mode": "bmc",
                                    "depth": 2}, "fails",
     "3", "control: next_decide_slot < 5"),
    ("plan_slot", "refit", {"CHECK": PLAN_SLOT, "BOUND": 6}, "proved",
     "3", "next_plan_slot < 6 from the reset"),
    ("plan_slot_no_reset", "refit", {"CHECK": PLAN_SLOT, "BOUND": 6, "RESET_FIRST": 0, "mode": "bmc",
                                     "depth": 2}, "fails",
     "3", "control: the same from any power-up state"),
    ("keep_slot", "refit", {"CHECK": KEEP_SLOT, "BOUND": 6}, "proved",
     "4", "slot < 6 from the reset"),
    ("keep_slot_no_reset", "refit", {"CHECK": KEEP_SLOT, "BOUND": 6, "RESET_FIRST": 0, "mode": "bmc",
                                     "depth": 2}, "fails",
     "4", "control: the same from any power-up state"),
    ("lrow_s5", "refit", {"CHECK": LROW_S5, "BOUND": 11, "mode": "induction"}, "proved",
     "5", "planned_thread.m < 11 whenever the planned job is step 5"),
    ("lrow_s5_no_reset", "refit", {"CHECK": LROW_S5, "BOUND": 11, "RESET_FIRST": 0, "mode": "bmc",
                                   "depth": 2}, "fails",
     "5", "control: the same from any power-up state"),
    ("seq_refit_k", "seq", {"CHECK": 1}, "proved",
     "1 2 5", "every refit start carries k <= 11, the environment of gram_read and lrow_s5"),
    ("seq_refit_k_no_reset", "seq", {"CHECK": 1, "RESET_FIRST": 0, "mode": "bmc", "depth": 12}, "fails",
     "1 2 5", "control: the same from any power-up state"),
    ("slack", "refit", {"CHECK": SLACK, "BOUND": 11, "RESET_FIRST": 0}, "proved",
     "6", "slack_index < 11 in every state"),
    ("slack_tight", "refit", {"CHECK": SLACK, "BOUND": 10, "RESET_FIRST": 0, "mode": "bmc", "depth": 2}, "fails",
     "6", "control: slack_index < 10"),
    ("step_row_reached", "rowfactor", {"ACTIVE": 0, "depth": 12}, "covered",
     "7 8 9", "step_row reaches 2 after a factor pass"),
    ("step_row_active", "rowfactor", {"ACTIVE": 1, "depth": 12}, "not covered",
     "7 8 9", "control: step_row past the end during a factor pass"),
    ("rowfactor_miter", "miter", {"INVARIANTS": 1, "depth": 8}, "proved",
     "7 8 9", "the frozen unit with free reads past the end equals the patched unit at its ports"),
    ("rowfactor_miter_broken", "miter", {"INVARIANTS": 0, "depth": 16, "broken": True}, "fails",
     "7 8 9", "control: against a copy that reads ka_row_value row 1 as zero"),
]

REFIT_FILES = ["che_pkg.sv", "che_int2float.sv", "che_float2fix.sv", "che_rsqrt_seed.sv", "che_clock_gate.sv",
               "che_sram_128x64.sv"]
SEQ_FILES = ["che_pkg.sv", "che_rowfactor.sv", "che_twiddle.sv", "che_clock_gate.sv", "che_sram_256x128.sv",
             "che_seq.sv"]

REFIT_BIND = """
bind che_refit che_refit_read_index #(.CHECK({CHECK}), .BOUND({BOUND}), .RESET_FIRST({RESET_FIRST}),
    .K_LIMIT({K_LIMIT})) u_read_index (
  .clk, .rst_n, .start, .k, .gram_entry, .kernel_read, .slot, .next_plan_slot, .next_decide_slot, .k_now,
  .thread_steps({{threads[5].job inside {{WORK_S1, WORK_S5}}, threads[4].job inside {{WORK_S1, WORK_S5}},
                 threads[3].job inside {{WORK_S1, WORK_S5}}, threads[2].job inside {{WORK_S1, WORK_S5}},
                 threads[1].job inside {{WORK_S1, WORK_S5}}, threads[0].job inside {{WORK_S1, WORK_S5}}}}),
  .thread_m({{threads[5].m, threads[4].m, threads[3].m, threads[2].m, threads[1].m, threads[0].m}}),
  .deciding_steps(deciding.job inside {{WORK_S1, WORK_S5}}), .deciding_m(deciding.m),
  .planned_steps(planned_thread.job inside {{WORK_S1, WORK_S5}}),
  .planned_s5(planned_thread.job == WORK_S5), .planned_m(planned_thread.m), .slack_index,
  .idle(state == IDLE), .run(state == RUN), .gram_cycle, .kt_rd, .tag_valid, .tag_delay, .kernel_pair_valid,
  .piece_valid, .product_valid, .gram_sum_valid, .convert_valid);
"""

SEQ_BIND = """
bind che_seq che_seq_read_env #(.CHECK({CHECK}), .RESET_FIRST({RESET_FIRST})) u_read_env (
  .clk, .rst_n, .rf_start, .rf_k, .refit_running, .kw_write, .issue_delay_read, .ka_request);
"""

ROWFACTOR_BIND = """
bind che_rowfactor che_rowfactor_read_index #(.SLOTS(SLOTS), .STEP_BITS(STEP_BITS), .ACTIVE({ACTIVE}))
  u_read_index (.clk, .rst_n, .step_active, .step_correlate, .step_row);
"""

SBY = """[options]
{options}

[engines]
{engine}

[script]
read_slang {files} --top {top} {params}
prep -top {top}
check -assert

[files]
{paths}
"""

# Yosys steps from the elaborated miter to the SMT-LIB model. The reads past the end in the frozen
# copy become free values before anything else touches their undefined constants.
MODEL_SCRIPT = """read_slang {files} --top che_rowfactor_read_miter -G INVARIANTS={INVARIANTS}
select -assert-count 4 {reads}
setundef -anyseq {reads}
prep -top che_rowfactor_read_miter
hierarchy -smtcheck
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast
opt_clean
formalff -assume
dffunmap
write_smt2 -wires model.smt2
"""

FROZEN_READS = "t:$mux a:src=*che_rowfactor.sv:205.* a:src=*che_rowfactor.sv:206.* " \
               "a:src=*che_rowfactor.sv:220.* a:src=*che_rowfactor.sv:221.* %u %u %u %i"

PATCHED_READ = "(step_row < STEP_BITS'(SLOTS)) ? ka_row_value"
BROKEN_READ = "(step_row < STEP_BITS'(1)) ? ka_row_value"


def run(command, log, cwd, timeout):
    """Run a command into a log; return its exit code, or None on a time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # End the solver that the command started as well, which would otherwise run on
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def patched_tree(out):
    """Copy rtl/ and apply the ECO to the copy."""
    tree = out / "src"
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    shutil.copytree(RTL, tree / "rtl")
    with open(ROOT / "eco" / "eco1.patch") as patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(tree)], stdin=patch, capture_output=True,
                                text=True)
    if result.returncode != 0:
        raise SystemExit(f"reads: eco/eco1.patch does not apply: {result.stdout}{result.stderr}")
    return tree / "rtl"


def gated_refit(folder):
    """Write che_refit with each clock-gated bank loading on clk under its gate's enable."""
    text = (RTL / "che_refit.sv").read_text()
    text, count = re.subn(r"always_ff @\(posedge (position|xreg|dq|gain|lrow)_clock\) begin",
                          lambda m: f"always_ff @(posedge clk) if ({m.group(1)}_load[i] | !rst_n | scan_en) begin",
                          text)
    if count != 5:
        raise RuntimeError(f"{count} gated banks found in rtl/che_refit.sv, 5 expected")
    if text.count("u_position_gate") != 1 or "en(position_load[i] | !rst_n)" not in text:
        raise RuntimeError("the gate enables of che_refit are not as the rewrite expects")
    (folder / "che_refit.sv").write_text("// Generated by eco/reach/prove_reads.py from rtl/che_refit.sv\n" + text)


def sby_engine(params):
    mode = params.get("mode", "pdr")
    depth = params.get("depth", 3)
    if mode == "pdr":
        return "mode prove", "abc pdr"
    if mode == "induction":
        return f"mode prove\ndepth {depth}", "smtbmc yices"
    if mode == "cover":
        return f"mode cover\ndepth {depth}", "smtbmc yices"
    if mode == "abc bmc3":
        return f"mode bmc\ndepth {depth}\naigsmt none", "abc bmc3"
    return f"mode bmc\ndepth {depth}", "smtbmc yices"


def job_sby(name, kind, params, folder, args):
    folder.mkdir(parents=True)
    values = {"RESET_FIRST": 1, "K_LIMIT": 11, **params}
    if kind == "refit":
        gated_refit(folder)
        (folder / "check.sv").write_text((HERE / "che_refit_read_index.sv").read_text()
                                         + REFIT_BIND.format(**values))
        paths = [RTL / file for file in REFIT_FILES] + [HERE / "formal_stubs.sv", HERE / "fma_free.sv",
                                                        folder / "che_refit.sv", folder / "check.sv"]
        top, options = "che_refit", ""
    elif kind == "seq":
        (folder / "check.sv").write_text((HERE / "che_seq_read_env.sv").read_text() + SEQ_BIND.format(**values))
        paths = [RTL / file for file in SEQ_FILES] + [HERE / "formal_stubs.sv", folder / "check.sv"]
        top, options = "che_seq", "-G LANES=4"
    else:
        (folder / "check.sv").write_text((HERE / "che_rowfactor_read_index.sv").read_text()
                                         + ROWFACTOR_BIND.format(**values))
        paths = [RTL / file for file in ["che_pkg.sv", "che_rowfactor.sv"]] + [folder / "check.sv"]
        top, options = "che_rowfactor", "-G LANES=4"
        values["mode"] = "cover"
    mode, engine = sby_engine(values)
    (folder / "reads.sby").write_text(SBY.format(options=mode, engine=engine, top=top, params=options,
                                                 files=" ".join(path.name for path in paths),
                                                 paths="\n".join(str(path) for path in paths)))
    code = run(["sby", "-f", "reads.sby"], folder / "sby.log", folder, args.timeout)
    if code is None:
        return "undecided", f"timed out after {args.timeout} s"
    text = (folder / "sby.log").read_text()
    step = re.search(r"(?:failed assertion|reached cover statement).* step (\d+)|asserted in frame (\d+)", text)
    at = f" at step {step.group(1) or step.group(2)}" if step else ""
    kind_mode = values.get("mode", "pdr")
    if "DONE (PASS" in text:
        if kind_mode == "cover":
            return "covered", f"trace{at}"
        if kind_mode in ("bmc", "abc bmc3"):
            return "passed-bmc", f"no counterexample within {values['depth']} cycles"
        how = "PDR" if kind_mode == "pdr" else f"k-induction, depth {values.get('depth', 3)}"
        return "proved", how
    if "DONE (FAIL" in text:
        if kind_mode == "cover":
            return "not covered", f"no trace within {values['depth']} cycles"
        return "fails", "counterexample" + at
    if "DONE (UNKNOWN" in text:
        return "undecided", "no proof (sby.log)"
    return "error", "no verdict (sby.log)"


def abstract_multipliers(model, out):
    """Replace each bvmul, the whole body of a define-fun, by a shared uninterpreted function."""
    lines = model.read_text().split("\n")
    widths = set()
    count = 0
    for index, line in enumerate(lines):
        if "(bvmul " not in line:
            continue
        match = re.match(r"\(define-fun \|[^|]+\| \(\(state \|[^|]+\|\)\) \(_ BitVec (\d+)\) \(bvmul ", line)
        if not match or line.count("(bvmul ") != 1:
            raise RuntimeError(f"a multiplier that is not a whole define-fun: {line[:120]}")
        width = match.group(1)
        widths.add(width)
        lines[index] = line.replace("(bvmul ", f"(|uf_mul_{width}| ", 1)
        count += 1
    first = next(i for i, line in enumerate(lines) if line.startswith(("(define-fun", "(declare-fun")))
    lines[first:first] = [f"(declare-fun |uf_mul_{w}| ((_ BitVec {w}) (_ BitVec {w})) (_ BitVec {w}))"
                          for w in sorted(widths)]
    out.write_text("\n".join(lines))
    return count


def claim_lines():
    """Source lines of the port assertions in the miter."""
    lines = (HERE / "che_rowfactor_read_miter.sv").read_text().split("\n")
    found = {number for number, line in enumerate(lines, 1)
             if re.search(r"assert \((factor|corr_re|corr_im|busy)_a == \1_b\)", line)}
    if len(found) != 4:
        raise RuntimeError("the four port assertions are not found in che_rowfactor_read_miter.sv")
    return found


def smtbmc_status(log):
    text = log.read_text()
    if "Status: PASSED" in text:
        return "passed", None
    if "Status: FAILED" in text:
        match = re.search(r"Assert failed in \S+: \S*?che_rowfactor_read_miter\.sv:(\d+)", text)
        return "failed", int(match.group(1)) if match else None
    return "error", None


def job_miter(name, kind, params, folder, args):
    folder.mkdir(parents=True)
    text = (args.patched / "che_rowfactor.sv").read_text()
    if text.count(PATCHED_READ) != 2:
        raise RuntimeError("the patched reads of ka_row_value are not found twice")
    if params.get("broken"):
        text = text.replace(PATCHED_READ, BROKEN_READ)
    text = text.replace("module che_rowfactor #(", "module che_rowfactor_patched #(", 1)
    (folder / "che_rowfactor_patched.sv").write_text(
        "// Generated by eco/reach/prove_reads.py from the patched che_rowfactor.sv\n" + text)
    shutil.copy(RTL / "che_pkg.sv", folder)
    shutil.copy(RTL / "che_rowfactor.sv", folder)
    shutil.copy(HERE / "che_rowfactor_read_miter.sv", folder)
    files = "che_pkg.sv che_rowfactor.sv che_rowfactor_patched.sv che_rowfactor_read_miter.sv"
    (folder / "model.ys").write_text(MODEL_SCRIPT.format(files=files, reads=FROZEN_READS, **params))
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], folder / "yosys.out", folder, 600) != 0:
        return "error", "the model was not written (model.log)"
    count = abstract_multipliers(folder / "model.smt2", folder / "model_uf.smt2")
    if count != 16:
        return "error", f"{count} multipliers abstracted, 16 expected (8 in each copy)"

    depth = str(params["depth"])
    base = [args.smtbmc, "-s", "yices", "--presat", "--noprogress", "-t", depth, "model_uf.smt2"]
    code = run(base, folder / "base.log", folder, args.timeout)
    if code is None:
        return "undecided", f"base case timed out after {args.timeout} s"
    status, line = smtbmc_status(folder / "base.log")
    if status == "failed":
        where = "a port" if line in claim_lines() else "an invariant"
        return "fails", f"base case: counterexample within {depth} cycles, at {where} (line {line})"
    if status != "passed":
        return "error", "base case gave no status (base.log)"
    if params["INVARIANTS"] == 0:
        return "passed-base", f"no counterexample within {depth} cycles"
    code = run(base[:4] + ["-i"] + base[4:], folder / "induction.log", folder, args.timeout)
    if code is None:
        return "undecided", f"induction timed out after {args.timeout} s"
    status, line = smtbmc_status(folder / "induction.log")
    if status == "passed":
        return "proved", f"base case of {depth} cycles and induction passed"
    if status == "failed":
        return "undecided", f"induction step failed at line {line}: the invariants are not inductive"
    return "error", "induction gave no status (induction.log)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "eco_reach")
    parser.add_argument("--only", default="", help="comma-separated job names")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each solver call")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--smtbmc", default="yosys-smtbmc")
    args = parser.parse_args()

    for tool in ["yosys", "sby", args.smtbmc, "yices-smt2", "yosys-abc", "patch"]:
        if shutil.which(tool) is None:
            print(f"reads: {tool} is not installed")
            return 1
    jobs = [job for job in JOBS if not args.only or job[0] in args.only.split(",")]
    if not jobs:
        print("reads: no job selected")
        return 1
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    args.patched = patched_tree(args.out)
    proofs = args.out / "proofs"
    shutil.rmtree(proofs, ignore_errors=True)
    proofs.mkdir()
    print(f"reads: {len(jobs)} jobs, {args.jobs} at a time, in {proofs}", flush=True)

    def work(job):
        name, kind, params, claim, reads, what = job
        started = time.time()
        try:
            verdict, detail = (job_miter if kind == "miter" else job_sby)(name, kind, params, proofs / name, args)
        except Exception as error:  # a crash is a failed job, never a pass
            verdict, detail = "error", f"{type(error).__name__}: {error}"
        return job, verdict, detail, time.time() - started

    failures = 0
    begun = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(work, job) for job in jobs]):
            job, verdict, detail, seconds = future.result()
            name, kind, params, claim, reads, what = job
            good = verdict == claim
            failures += not good
            print(f"reads: {name} (reads {reads}; {what}): {verdict}, {detail}, in {seconds:.0f} s; "
                  f"claim {claim}: {'as claimed' if good else 'NOT AS CLAIMED'}", flush=True)
    print(f"reads: {len(jobs) - failures} of {len(jobs)} jobs as claimed in {time.time() - begun:.0f} s")
    print("READ PROOF PASS" if failures == 0 else "READ PROOF FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
