#!/usr/bin/env python3
# Binnacle-CHE model checks

import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import che_model as model
import gen_cases

TABLES = model.kernel_tables()
WORDS = model.kernel_table_words(TABLES)


def expect_failure(check, *args):
    try:
        check(*args)
    except AssertionError as error:
        print("    expected failure seen: %s" % str(error).splitlines()[0][:100])
        return
    raise AssertionError("check passed on a deliberately wrong input")


def bitrev_list(length):
    bits = length.bit_length() - 1
    return [model.bitrev(index, bits) for index in range(length)]


# Constant-geometry stage formula

def check_stage_formula(exponent_rule):
    rng = np.random.default_rng(11)
    for length in (32, 64):
        stages = length.bit_length() - 1
        x = rng.standard_normal(length) + 1j * rng.standard_normal(length)
        y = x.copy()
        for stage in range(stages):
            out = np.zeros(length, dtype=complex)
            for k in range(length // 2):
                a, b = y[k], y[k + length // 2]
                out[2 * k] = a + b
                out[2 * k + 1] = (a - b) * np.exp(-2j * np.pi * exponent_rule(stage, k, stages) / length)
            y = out
        reference = np.fft.fft(x)[bitrev_list(length)]
        error = np.max(np.abs(y - reference))
        assert error < 1e-9, "stage formula differs from the DFT by %.3g at N=%d" % (error, length)


def test_stage_formula_matches_fft():
    check_stage_formula(lambda stage, k, stages: (k >> stage) << stage)


def test_stage_formula_wrong_exponent_fails():
    expect_failure(check_stage_formula, lambda stage, k, stages: (k >> (stages - 1 - stage)) << (stages - 1 - stage))


# Transform scale and sign

def reference_transform(pilot_re, pilot_im, sign=-1, scale=1 / 2048):
    y = pilot_re + 1j * pilot_im
    rows = np.arange(model.ROWS)
    cols = np.arange(model.COLS)
    angle = np.exp(sign * 2j * np.pi * np.outer(rows, rows) / model.ROWS)
    delay = np.exp(sign * 2j * np.pi * np.outer(cols, cols) / model.COLS)
    return scale * angle @ y @ delay


def check_transform(sign, scale):
    rng = np.random.default_rng(5)
    pilot_re = rng.integers(-12000, 12000, size=(model.ROWS, model.COLS))
    pilot_im = rng.integers(-12000, 12000, size=(model.ROWS, model.COLS))

    # Add a strong tone so that a sign or scale fault cannot hide in the noise.
    rows = np.arange(model.ROWS)[:, None]
    cols = np.arange(model.COLS)[None, :]
    tone = 8000 * np.exp(2j * np.pi * (3 * rows / 32 + 37 * cols / 64))
    pilot_re = pilot_re + np.round(tone.real).astype(np.int64)
    pilot_im = pilot_im + np.round(tone.imag).astype(np.int64)

    re, im = model.transform(pilot_re, pilot_im)
    natural = model.natural_order(re) + 1j * model.natural_order(im)
    reference = reference_transform(pilot_re, pilot_im, sign, scale)
    error = np.max(np.abs(natural - reference))
    print("    largest error %.2f LSB" % error)
    assert error < 4.0, "transform differs from the reference by %.1f LSB" % error


def test_transform_scale_and_sign():
    check_transform(-1, 1 / 2048)


def test_transform_wrong_sign_fails():
    expect_failure(check_transform, +1, 1 / 2048)


def test_transform_wrong_scale_fails():
    expect_failure(check_transform, -1, 1 / 1024)


# Gram identity

def explicit_atom(position_a, position_d):
    alpha = position_a / 8
    tau = position_d / 8
    ka = np.array([model.dirichlet(model.ROWS, alpha - a) for a in range(model.ROWS)])
    kd = np.array([model.dirichlet(model.COLS, tau - d) for d in range(model.COLS)])
    return np.outer(ka, kd)


def quantized_atom(position):
    ka, kd = model.atom_kernels(TABLES, position[0], position[1])
    return np.outer(ka[:, 0] + 1j * ka[:, 1], kd[:, 0] + 1j * kd[:, 1]) / 32768 ** 2


def check_gram(delta_sign):
    rng = random.Random(7)
    worst_exact = 0.0
    worst_quantized = 0.0
    for _ in range(60):
        pos_k = (rng.randrange(256), rng.randrange(512))
        pos_j = ((pos_k[0] + rng.randrange(-12, 13)) % 256, (pos_k[1] + rng.randrange(-12, 13)) % 512)
        inner = np.vdot(explicit_atom(*pos_k), explicit_atom(*pos_j))
        delta_a = delta_sign * (pos_j[0] - pos_k[0]) / 8
        delta_d = delta_sign * (pos_j[1] - pos_k[1]) / 8
        formula = model.dirichlet(model.ROWS, delta_a) * model.dirichlet(model.COLS, delta_d)
        worst_exact = max(worst_exact, abs(inner - formula))

        # table form against the inner product of quantized atoms
        if delta_sign > 0:
            gram = model.gram_exact(TABLES, pos_k, pos_j)
            inner_q = np.vdot(quantized_atom(pos_k), quantized_atom(pos_j))
            worst_quantized = max(worst_quantized, abs(complex(*gram) / 2 ** 30 - inner_q))
    print("    exact %.2g, quantized %.2g" % (worst_exact, worst_quantized))
    assert worst_exact < 1e-9, "G_kj differs from the atoms' inner product by %.3g" % worst_exact
    assert worst_quantized < 5e-4, "table Gram entry differs from the quantized atoms by %.3g" % worst_quantized


def test_gram_identity():
    check_gram(+1)


def test_gram_reversed_difference_fails():
    expect_failure(check_gram, -1)


# Bank function

def check_banks(lanes, drop_r4=False):
    conflicts = model.bank_conflicts(lanes, lambda row, word: model.bank_of(row, word, drop_r4))
    groups = sum(1 for _ in model.access_groups(lanes))
    print("    LANES=%d: %d access groups, %d with a conflict" % (lanes, groups, len(conflicts)))
    assert not conflicts, "%d conflicting groups, first %s" % (len(conflicts), conflicts[0])


def test_bank_function_eight_lanes():
    check_banks(8)


def test_bank_function_four_lanes():
    check_banks(4)


def test_bank_addresses_unique():
    seen = {(model.bank_of(row, word), model.bank_address(row, word)) for row in range(32) for word in range(32)}
    assert len(seen) == 1024


def test_bank_function_without_r4_fails():
    expect_failure(check_banks, 8, True)
    expect_failure(check_banks, 4, True)


# Kernel table layout

def natural_location(axis_length, offset, m):
    if axis_length == model.ROWS:
        return 8 * (offset + 4) + m // 4, m % 4
    return 64 + 16 * (offset + 4) + m // 4, m % 4


def check_kernel_trace(lanes, locate):
    """Trace the kernel words that a sweep needs, cycle by cycle, for every position and offset."""
    rows_per_cycle = lanes // 2
    cycles = model.ROWS * model.COLS // lanes
    faults = []
    for axis_length, table in ((model.ROWS, TABLES[0]), (model.COLS, TABLES[1])):
        bits = axis_length.bit_length() - 1
        for index in range(axis_length):
            for offset in model.OFFSETS:
                reads = {}
                for cycle in range(cycles):
                    row_group, word = divmod(cycle, 32)
                    if axis_length == model.ROWS:
                        stored = [rows_per_cycle * row_group + i for i in range(rows_per_cycle)]
                        slot = cycle // 32
                    else:
                        stored = [2 * word, 2 * word + 1]
                        slot = cycle // 2
                    for place in stored:
                        m = (model.bitrev(place, bits) - index) % axis_length
                        address, point = locate(axis_length, offset, m)
                        if model.word_points(WORDS[address])[point] != tuple(table[offset + 4, m]):
                            faults.append("wrong value at word %d point %d" % (address, point))
                        reads.setdefault(slot, set()).add(address)
                extra = [slot for slot, addresses in reads.items() if len(addresses) > 1]
                if extra:
                    faults.append("N=%d index %d offset %d: %d slots need more than one word" % (
                        axis_length, index, offset, len(extra)))
                expected_slots = cycles // 32 if axis_length == model.ROWS else cycles // 2
                if len(reads) != expected_slots:
                    faults.append("N=%d: %d read slots, expected %d" % (axis_length, len(reads), expected_slots))
    print("    LANES=%d: %d angle and %d delay positions traced over %d cycles" % (
        lanes, 32 * 8, 64 * 8, cycles))
    assert not faults, "%d faults, first: %s" % (len(faults), faults[0])


def test_kernel_layout_eight_lanes():
    check_kernel_trace(8, model.kernel_location)


def test_kernel_layout_four_lanes():
    check_kernel_trace(4, model.kernel_location)


def test_kernel_layout_natural_order_fails():
    # A natural-order table holds the wrong values at the residue-class addresses and needs more words.
    expect_failure(check_kernel_trace, 8, natural_location)


# Refinement roll-over

def refine_path(angle, delay, clamp=False):
    pilot_re, pilot_im = gen_cases.make_pilot([(angle, delay, 0.5 + 0j)])
    re, im = model.transform(pilot_re, pilot_im)
    _, peak_a, peak_d = model.peak_search(re, im)
    natural = model.natural_order(model.power(re, im))
    offset = model.refine_offset(int(natural[peak_a, peak_d]), int(natural[(peak_a - 1) % 32, peak_d]),
                                 int(natural[(peak_a + 1) % 32, peak_d]))
    if clamp:
        return peak_a, min(offset, 3)
    position, _ = model.refine(re, im, peak_a, peak_d)
    return model.canonical(position, model.ROWS)


def check_refinement(clamp):
    for angle, expected in ((5.47, (6, -4)), (31.47, (0, -4))):
        found = refine_path(angle, 10.0, clamp)
        print("    angle %.2f refines to index %d offset %+d" % (angle, *found))
        assert found == expected, "angle %.2f gave %s, expected %s" % (angle, found, expected)


def test_refinement_rolls_over():
    check_refinement(False)


def test_refinement_clamped_fails():
    expect_failure(check_refinement, True)


def test_canonical_form():
    assert model.canonical(31 * 8 + 4, 32) == (0, -4)
    assert model.canonical(5 * 8 + 4, 32) == (6, -4)
    assert model.canonical(-3, 32) == (0, -3)
    assert model.canonical(8 * 63 + 3, 64) == (63, 3)


def test_peak_tie_rule():
    re = np.zeros((model.ROWS, model.COLS), dtype=np.int64)
    im = np.zeros((model.ROWS, model.COLS), dtype=np.int64)
    for angle, delay in ((9, 3), (5, 40), (5, 41)):
        re[model.bitrev(angle, 5), model.bitrev(delay, 6)] = 3000
    im[model.bitrev(20, 5), model.bitrev(2, 6)] = -3000
    assert model.peak_search(re, im) == (9000000, 5, 40)


# Binary32 arithmetic

def exact_fma(a, b, c):
    value = Fraction(a) * Fraction(b) + Fraction(c)
    if value == 0:
        return 0.0
    sign = -1 if value < 0 else 1
    value = abs(value)
    exponent = math.floor(math.log2(value))
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    scaled = value / Fraction(2) ** (exponent - 23)
    integer = math.floor(scaled)
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer % 2):
        integer += 1
    result = Fraction(integer) * Fraction(2) ** (exponent - 23)
    if result < Fraction(2) ** -126:
        return 0.0
    return sign * float(result)


def random_f32(rng, spread=20):
    return float(np.float32(rng.uniform(1, 2) * 2.0 ** rng.randint(-spread, spread) * rng.choice((-1, 1))))


def check_fma(function):
    rng = random.Random(3)
    mismatches = 0
    for _ in range(20000):
        a, b = random_f32(rng), random_f32(rng)
        c = -float(np.float32(a * b)) if rng.random() < 0.3 else random_f32(rng)
        if rng.random() < 0.2:
            c = float(np.float32(c + float(np.float32(rng.uniform(-1, 1)) * 2.0 ** -20) * c))
        if function(a, b, c) != exact_fma(a, b, c):
            mismatches += 1
    print("    %d mismatches in 20000 operations" % mismatches)
    assert mismatches == 0, "%d results differ from the exact rounding" % mismatches


def float32_multiply_add(a, b, c):
    return float(np.float32(a) * np.float32(b) + np.float32(c))


def test_fma_exact():
    check_fma(model.fma)


def test_float32_multiply_add_fails():
    expect_failure(check_fma, float32_multiply_add)


def test_fma_zero_and_flush():
    assert math.copysign(1.0, model.fma(1.0, -1.0, 1.0)) == 1.0
    assert math.copysign(1.0, model.fma(-2.0 ** -70, 2.0 ** -70, 0.0)) == 1.0
    assert model.fma(2.0 ** -100, 2.0 ** -30, 0.0) == 0.0
    assert model.fma(2.0 ** -63, 2.0 ** -63, 0.0) == 2.0 ** -126
    assert model.fma(2.0 ** 100, 2.0 ** 30, 0.0) == math.inf
    assert model.int_to_f32((1 << 24) + 1) == float(1 << 24)
    assert model.int_to_f32((1 << 24) + 3) == float((1 << 24) + 4)


# Reciprocal square root

def test_rsqrt_seed_has_no_ties():
    margin = min(abs((512 / math.sqrt((1 + (t + 0.5) / 64) * 2 ** q)) % 1 - 0.5) for q in range(2) for t in range(64))
    print("    closest seed to a tie: %.4f" % margin)
    assert margin > 1e-6


def check_rsqrt(steps):
    rng = random.Random(9)
    worst = 0.0
    for _ in range(5000):
        d = abs(random_f32(rng, 30))
        if steps == 2:
            y = model.rsqrt(d)
        else:
            mantissa, exponent = math.frexp(d)
            q = (exponent - 1) % 2
            y = math.ldexp(model.RSQRT_SEEDS[q][int((2 * mantissa - 1) * 2 ** 23) >> 17], -((exponent - 1 - q) // 2))
        worst = max(worst, abs(y * math.sqrt(d) - 1))
    print("    largest relative error %.3g" % worst)
    assert worst < 4e-7, "rsqrt relative error %.3g" % worst


def test_rsqrt_accuracy():
    check_rsqrt(2)


def test_rsqrt_seed_alone_fails():
    expect_failure(check_rsqrt, 0)


# Kernel quantization

def test_kernel_rounding_margin():
    margin = 1.0
    for length in (model.ROWS, model.COLS):
        for offset in model.OFFSETS:
            for m in range(length):
                value = 32768 * model.dirichlet(length, offset / 8 - m)
                for part in (value.real, value.imag):
                    if abs(part) < 32767:
                        margin = min(margin, abs(abs(part) % 1 - 0.5))
    print("    closest kernel value to a rounding tie: %.2g LSB" % margin)
    assert margin > 1e-6, "a kernel value lies within %.2g LSB of a tie" % margin


def test_kernel_table_words():
    assert len(WORDS) == model.KT_WORDS
    assert model.word_points(WORDS[8 * 4])[0] == (32767, 0)
    assert model.word_points(WORDS[64 + 16 * 4])[0] == (32767, 0)


# Least squares

def search_grid(pilot_re, pilot_im, positions, full_rhs=True):
    """Take the given atoms in order through correlation, refit and update sweeps."""
    re, im = model.transform(pilot_re, pilot_im)
    refit = model.Refit(TABLES)
    for position in positions:
        ka, kd = model.stored_kernels(TABLES, position)
        c_k = model.correlate(re, im, ka, kd)
        if not full_rhs:
            saved = refit.gains
            refit.gains = [(0.0, 0.0)] * len(saved)
        changes = refit.run(c_k, position)
        if not full_rhs:
            changes = [(new[0] - old[0], new[1] - old[1]) for new, old in zip(refit.gains, saved + [(0.0, 0.0)])]
        for j, change in enumerate(changes):
            ka, kd = model.stored_kernels(TABLES, refit.positions[j])
            re, im = model.update_sweep(re, im, ka, kd, change)
    return refit.gains


def least_squares(pilot_re, pilot_im, positions):
    re, im = model.transform(pilot_re, pilot_im)
    grid = (model.natural_order(re) + 1j * model.natural_order(im)).ravel() / 32768
    atoms = np.stack([quantized_atom(position).ravel() for position in positions], axis=1)
    return np.linalg.lstsq(atoms, grid, rcond=None)[0]


def check_close_paths(full_rhs):
    paths = [(12.0, 20.0, 0.4 + 0j), (12.625, 20.0, 0.4 + 0j)]
    pilot_re, pilot_im = gen_cases.make_pilot(paths)
    positions = [(model.position_of(12, 5, 32), model.position_of(20, 0, 64)),
                 (model.position_of(12, 0, 32), model.position_of(20, 0, 64))]
    gains = search_grid(pilot_re, pilot_im, positions, full_rhs)
    ratios = [complex(*gain) / 0.4 for gain in gains]
    print("    gains over 0.4: %s" % ", ".join("%.4f%+.4fj" % (r.real, r.imag) for r in ratios))
    for ratio in ratios:
        assert abs(ratio - 1) < 0.01, "close-path gains %s are not near 1 and 1" % ratios


def test_close_paths_gains_near_one():
    check_close_paths(True)


def test_close_paths_without_gram_term_fails():
    expect_failure(check_close_paths, False)


def test_close_paths_case_gains_near_one():
    # The search places the first atom between the two paths, so this check fails on the search as specified.
    name, paths, count, threshold, noise = [case for case in gen_cases.case_list() if case[0] == "close_paths"][0]
    pilot_re, pilot_im = gen_cases.make_pilot(paths, noise)
    result = model.run_grid(pilot_re, pilot_im, count, threshold, TABLES)
    ratios = [complex(*gain) / 0.4 for gain in result.gains]
    print("    gains over 0.4: %s" % ", ".join("%.4f%+.4fj" % (r.real, r.imag) for r in ratios))
    assert len(ratios) == 2 and all(abs(ratio - 1) < 0.05 for ratio in ratios), \
        "searched close-path gains are not near 1 and 1"


def test_close_paths_case_matches_least_squares():
    name, paths, count, threshold, noise = [case for case in gen_cases.case_list() if case[0] == "close_paths"][0]
    pilot_re, pilot_im = gen_cases.make_pilot(paths, noise)
    result = model.run_grid(pilot_re, pilot_im, count, threshold, TABLES)
    reference = least_squares(pilot_re, pilot_im, result.positions)
    worst = 0.0
    for position, gain, expected in zip(result.positions, result.gains, reference):
        found = complex(*gain)
        worst = max(worst, abs(found - expected))
        print("    atom at %s: model %.5f%+.5fj, least squares %.5f%+.5fj" % (
            [model.canonical(position[0], 32), model.canonical(position[1], 64)],
            found.real, found.imag, expected.real, expected.imag))
    print("    largest difference %.2g" % worst)
    assert worst < 2e-3, "model gains differ from least squares by %.3g" % worst


def test_workload_matches_least_squares():
    name, paths, count, threshold, noise = [case for case in gen_cases.case_list() if case[0] == "workload"][0]
    pilot_re, pilot_im = gen_cases.make_pilot(paths, noise)
    result = model.run_grid(pilot_re, pilot_im, count, threshold, TABLES)
    reference = least_squares(pilot_re, pilot_im, result.positions)
    worst = max(abs(complex(*gain) - expected) for gain, expected in zip(result.gains, reference))
    print("    %d atoms, largest difference from least squares %.2g" % (len(result.positions), worst))
    assert result.stop == model.STOP_COUNT and len(result.positions) == 12
    assert worst < 2e-3


# Records and cycles

def test_record_packing():
    record = model.pack_record((model.position_of(6, -4, 32), model.position_of(37, 3, 64)), (0.5, -0.25))
    fields = model.unpack_record(record)
    assert record >> 46 == 0
    assert (fields["angle"], fields["angle_offset"], fields["delay"], fields["delay_offset"]) == (6, -4, 37, 3)
    assert fields["gain"] == (0.5, -0.25)
    assert model.unpack_record(model.EMPTY_RECORD) is None
    assert model.pack_record((0, 0), (1.5, -1.5)) & 0xFFFFFFF == (0x1FFF << 14) | 0x2000


def test_cycle_budget():
    steps = [("transform", 11)]
    for k in range(12):
        steps += [("refinement", 1), ("correlation", 1), ("refit", k)]
        if k < 11:
            steps.append(("update", k + 1))
    steps.append(("records", 1))
    eight = model.grid_cycles(steps, 8)
    four = model.grid_cycles(steps, 4)
    chain = model.grid_cycles(steps, 8, model.refit_chain_cycles)
    print("    12 atoms: %d cycles at LANES=8, %d at LANES=4, %d with (6k+5)x5 refits" % (eight, four, chain))
    assert eight == 27763
    assert eight <= 32000 and four <= 56000


def test_cases_reproduce():
    committed = os.path.join(HERE, "..", "tests", "cases")
    assert os.path.isdir(committed), "tests/cases is missing"
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--output", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        compare = filecmp.dircmp(committed, scratch)
        differing = list(compare.diff_files) + list(compare.left_only) + list(compare.right_only)
        for name, sub in compare.subdirs.items():
            differing += [name + "/" + file for file in sub.diff_files + sub.left_only + sub.right_only]
    assert not differing, "tests/cases differs from a fresh run: %s" % differing


# Known misses stay in the suite and are reported, so that a fix shows at once.
LISTED_MISSES = {
    "test_close_paths_case_gains_near_one":
        "the search merges two equal paths 0.6 bin apart into one lobe, so the refit solves for the wrong positions",
}


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failed = []
    missed = []
    for name, function in tests:
        print("%s ..." % name, flush=True)
        try:
            function()
        except AssertionError as error:
            if name in LISTED_MISSES:
                print("  listed miss %s: %s (%s)" % (name, error, LISTED_MISSES[name]))
                missed.append(name)
                continue
            print("  FAIL %s: %s" % (name, error))
            failed.append(name)
            continue
        if name in LISTED_MISSES:
            print("  FAIL %s: passes but is listed as a miss; take it off the list" % name)
            failed.append(name)
            continue
        print("  pass")
    passed = len(tests) - len(failed) - len(missed)
    print("listed misses: %s" % (", ".join(missed) if missed else "none"))
    print("%d passed, %d failed" % (passed, len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
