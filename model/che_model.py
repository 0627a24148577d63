#!/usr/bin/env python3
# Binnacle-CHE reference model

import math

import numpy as np

ROWS = 32
COLS = 64
MAX_ATOMS = 12
KT_WORDS = 192
KT_ANGLE_BASE = 0
KT_DELAY_BASE = 64
OFFSETS = range(-4, 4)

STOP_COUNT = 0
STOP_THRESHOLD = 1
STOP_DUPLICATE = 2
STOP_PIVOT = 3
STOP_NAMES = {STOP_COUNT: "count", STOP_THRESHOLD: "threshold", STOP_DUPLICATE: "duplicate", STOP_PIVOT: "pivot"}

EMPTY_RECORD = 1 << 45


# Integer helpers

def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def rne(value, shift):
    # Works on Python ints and numpy int64 arrays alike.
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Kernels and the kernel table

def dirichlet(n, x):
    samples = np.arange(n)
    return np.exp(2j * np.pi * x * samples / n).sum() / n


def quantize_q15(value):
    return (sat(round(32768.0 * value.real), 16), sat(round(32768.0 * value.imag), 16))


def kernel_tables():
    """Return (angle, delay) tables as int64 arrays [offset + 4][m][re, im]."""
    angle = np.zeros((8, ROWS, 2), dtype=np.int64)
    delay = np.zeros((8, COLS, 2), dtype=np.int64)
    for offset in OFFSETS:
        for m in range(ROWS):
            angle[offset + 4, m] = quantize_q15(dirichlet(ROWS, offset / 8 - m))
        for m in range(COLS):
            delay[offset + 4, m] = quantize_q15(dirichlet(COLS, offset / 8 - m))
    return angle, delay


def pack_point(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack_point(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_word(points):
    word = 0
    for k, (re, im) in enumerate(points):
        word |= pack_point(re, im) << (32 * k)
    return word


def word_points(word):
    return [unpack_point((word >> (32 * k)) & 0xFFFFFFFF) for k in range(4)]


def kernel_table_words(tables):
    angle, delay = tables
    words = [0] * KT_WORDS
    for offset in OFFSETS:
        for e in range(8):
            words[KT_ANGLE_BASE + 8 * (offset + 4) + e] = pack_word([angle[offset + 4, e + 8 * k] for k in range(4)])
        for e in range(16):
            words[KT_DELAY_BASE + 16 * (offset + 4) + e] = pack_word([delay[offset + 4, e + 16 * k] for k in range(4)])
    return words


def kernel_location(axis_length, offset, m):
    """Word address and point of T[offset][m] in the residue-class layout."""
    if axis_length == ROWS:
        return KT_ANGLE_BASE + 8 * (offset + 4) + m % 8, m // 8
    return KT_DELAY_BASE + 16 * (offset + 4) + m % 16, m // 16


# Positions in eighths

def canonical(position, axis_length):
    # Take the offset from the index before it wraps, or the top bin's +4 would give an offset of 8N - 4.
    position %= 8 * axis_length
    unwrapped = (position + 4) >> 3
    return unwrapped % axis_length, position - 8 * unwrapped


def position_of(index, offset, axis_length):
    return (8 * index + offset) % (8 * axis_length)


def atom_kernels(tables, pos_a, pos_d):
    """Angle kernel by natural angle and delay kernel by natural delay for one atom."""
    angle, delay = tables
    index_a, offset_a = canonical(pos_a, ROWS)
    index_d, offset_d = canonical(pos_d, COLS)
    ka = angle[offset_a + 4, (np.arange(ROWS) - index_a) % ROWS]
    kd = delay[offset_d + 4, (np.arange(COLS) - index_d) % COLS]
    return ka, kd


def to_stored(kernel, bits):
    order = [bitrev(s, bits) for s in range(len(kernel))]
    return kernel[order]


# Bank function

def bank_of(row, word, drop_r4=False):
    r4 = 0 if drop_r4 else (row >> 4) & 1
    high = ((row >> 1) & 1) ^ r4 ^ ((word >> 1) & 1) ^ ((word >> 4) & 1)
    low = (row & 1) ^ (word & 1)
    return (high << 1) | low


def bank_address(row, word):
    return (row << 3) | (word >> 2)


def access_groups(lanes):
    """Yield (kind, [(row, word), ...]) for every cycle of every pass and sweep kind."""
    for row in range(ROWS):
        for word in range(0, 16, 2):
            group = [(row, word), (row, word + 1), (row, word + 16), (row, word + 17)]
            yield from _split_read("row pass read", group, lanes)
        for j in range(8):
            yield from _split_write("row pass write", [(row, 4 * j + i) for i in range(4)], lanes)
    for word in range(32):
        for first in range(0, 16, 2):
            group = [(first, word), (first + 1, word), (first + 16, word), (first + 17, word)]
            yield from _split_read("column pass read", group, lanes)
        for j in range(8):
            yield from _split_write("column pass write", [(4 * j + i, word) for i in range(4)], lanes)
    for group_index in range(8):
        for word in range(32):
            yield from _split_write("sweep", [(4 * group_index + i, word) for i in range(4)], lanes)


def _split_read(kind, group, lanes):
    # At four lanes a read takes words w and w+16 (rows s and s+16), the operands of two butterflies.
    if lanes == 8:
        yield kind, group
    else:
        yield kind, [group[0], group[2]]
        yield kind, [group[1], group[3]]


def _split_write(kind, group, lanes):
    if lanes == 8:
        yield kind, group
    else:
        yield kind, group[:2]
        yield kind, group[2:]


def bank_conflicts(lanes, bank_function=bank_of):
    conflicts = []
    for kind, group in access_groups(lanes):
        banks = [bank_function(row, word) for row, word in group]
        if len(set(banks)) != len(banks):
            conflicts.append((kind, group, banks))
    return conflicts


# Transform

def twiddle(exponent):
    angle = 2 * math.pi * exponent / 64
    return round(16384 * math.cos(angle)), round(-16384 * math.sin(angle))


TWIDDLES = np.array([twiddle(e) for e in range(64)], dtype=np.int64)


def cg_stage(re, im, stage, twiddle_step):
    """One constant-geometry DIF stage along the last axis."""
    half = re.shape[-1] // 2
    a_re, b_re = re[..., :half], re[..., half:]
    a_im, b_im = im[..., :half], im[..., half:]
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)

    # sum branch
    out_re[..., 0::2] = sat(rne(a_re + b_re, 1), 16)
    out_im[..., 0::2] = sat(rne(a_im + b_im, 1), 16)

    # difference branch with twiddle
    k = np.arange(half)
    exponent = ((k >> stage) << stage) * twiddle_step
    w_re = TWIDDLES[exponent, 0]
    w_im = TWIDDLES[exponent, 1]
    t_re = a_re - b_re
    t_im = a_im - b_im
    out_re[..., 1::2] = sat(rne(t_re * w_re - t_im * w_im, 15), 16)
    out_im[..., 1::2] = sat(rne(t_re * w_im + t_im * w_re, 15), 16)
    return out_re, out_im


def transform(pilot_re, pilot_im):
    """Eleven passes. Returns the grid in stored (bit-reversed) order."""
    re = np.array(pilot_re, dtype=np.int64)
    im = np.array(pilot_im, dtype=np.int64)
    for stage in range(6):
        re, im = cg_stage(re, im, stage, 1)
    re, im = re.T.copy(), im.T.copy()
    for stage in range(5):
        re, im = cg_stage(re, im, stage, 2)
    return re.T.copy(), im.T.copy()


def natural_order(stored):
    rows = [bitrev(a, 5) for a in range(ROWS)]
    cols = [bitrev(d, 6) for d in range(COLS)]
    return stored[np.ix_(rows, cols)]


# Peak search and refinement

def power(re, im):
    return re * re + im * im


def peak_search(re, im):
    natural = natural_order(power(re, im))
    flat = int(np.argmax(natural))
    return int(natural.flat[flat]), flat // COLS, flat % COLS


def refine_offset(p0, p_minus, p_plus):
    if p_plus > p_minus:
        side, p_near = 1, p_plus
    else:
        side, p_near = -1, p_minus
    count = sum(1 for k in range(4) if p_near * (15 - 2 * k) ** 2 >= p0 * (2 * k + 1) ** 2)
    return side * count


def refine(re, im, angle, delay):
    natural = natural_order(power(re, im))
    p0 = int(natural[angle, delay])
    offset_a = refine_offset(p0, int(natural[(angle - 1) % ROWS, delay]), int(natural[(angle + 1) % ROWS, delay]))
    offset_d = refine_offset(p0, int(natural[angle, (delay - 1) % COLS]), int(natural[angle, (delay + 1) % COLS]))
    return position_of(angle, offset_a, ROWS), position_of(delay, offset_d, COLS)


# Binary32 arithmetic

def _split(value):
    if value == 0.0:
        return 0, 0
    mantissa, exponent = math.frexp(value)
    return int(mantissa * (1 << 53)), exponent - 53


def round_f32(numerator, exponent):
    """Round numerator * 2^exponent to binary32 (RNE, flush below 2^-126, +0 for zero)."""
    if numerator == 0:
        return 0.0
    negative = numerator < 0
    magnitude = -numerator if negative else numerator
    excess = magnitude.bit_length() - 24
    if excess > 0:
        quotient = magnitude >> excess
        remainder = magnitude - (quotient << excess)
        half = 1 << (excess - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        magnitude = quotient
        exponent += excess
    if magnitude.bit_length() + exponent - 1 < -126:
        return 0.0
    if magnitude.bit_length() + exponent - 1 >= 128:
        return -math.inf if negative else math.inf
    result = math.ldexp(magnitude, exponent)
    return -result if negative else result


def fma(a, b, c):
    mant_a, exp_a = _split(a)
    mant_b, exp_b = _split(b)
    mant_c, exp_c = _split(c)
    product = mant_a * mant_b
    exp_p = exp_a + exp_b
    if product == 0:
        return round_f32(mant_c, exp_c)
    if mant_c == 0:
        return round_f32(product, exp_p)
    base = min(exp_p, exp_c)
    return round_f32((product << (exp_p - base)) + (mant_c << (exp_c - base)), base)


def int_to_f32(value, exponent=0):
    return round_f32(int(value), exponent)


def fix(value, fraction_bits, bits):
    return sat(round(value * (1 << fraction_bits)), bits)


def cmac(acc, a, b):
    return (fma(-a[1], b[1], fma(a[0], b[0], acc[0])), fma(a[1], b[0], fma(a[0], b[1], acc[1])))


def cmsub(acc, a, b):
    return (fma(a[1], b[1], fma(-a[0], b[0], acc[0])), fma(-a[1], b[0], fma(-a[0], b[1], acc[1])))


def cmsubc(acc, a, b):
    return (fma(-a[1], b[1], fma(-a[0], b[0], acc[0])), fma(a[1], b[0], fma(-a[0], b[1], acc[1])))


def cscale(a, r):
    return (fma(a[0], r, 0.0), fma(a[1], r, 0.0))


# Reciprocal square root

def rsqrt_seed(q, t):
    return round(512 / math.sqrt((1 + (t + 0.5) / 64) * 2 ** q)) / 512


RSQRT_SEEDS = [[rsqrt_seed(q, t) for t in range(64)] for q in range(2)]


def rsqrt(d):
    mantissa, exponent = math.frexp(d)
    biased = exponent - 1
    fraction = int((2 * mantissa - 1) * (1 << 23))
    q = biased % 2
    h = (biased - q) // 2
    y = math.ldexp(RSQRT_SEEDS[q][fraction >> 17], -h)
    half_d = fma(d, 0.5, 0.0)
    for _ in range(2):
        y2 = fma(y, y, 0.0)
        u = fma(-half_d, y2, 1.5)
        y = fma(y, u, 0.0)
    return y


# Correlation and Gram entries

def correlate(re, im, ka_stored, kd_stored):
    """c_k of the residual against one atom, as a binary32 pair."""
    kd_re = kd_stored[:, 0][None, :]
    kd_im = kd_stored[:, 1][None, :]

    # sum each row against conj(kd)
    row_re = rne((re * kd_re + im * kd_im).sum(axis=1), 15)
    row_im = rne((im * kd_re - re * kd_im).sum(axis=1), 15)

    # sum the rows against conj(ka)
    ka_re = ka_stored[:, 0]
    ka_im = ka_stored[:, 1]
    total_re = int((row_re * ka_re + row_im * ka_im).sum())
    total_im = int((row_im * ka_re - row_re * ka_im).sum())
    return int_to_f32(total_re, -30), int_to_f32(total_im, -30)


def kernel_at(tables, delta, axis_length):
    index, offset = canonical(delta, axis_length)
    table = tables[0] if axis_length == ROWS else tables[1]
    return table[offset + 4, (-index) % axis_length]


def gram_exact(tables, pos_k, pos_j):
    """G_kj = K32(da) K64(dd) as an exact complex integer in units of 2^-30."""
    ka = kernel_at(tables, pos_j[0] - pos_k[0], ROWS)
    kd = kernel_at(tables, pos_j[1] - pos_k[1], COLS)
    re = int(ka[0]) * int(kd[0]) - int(ka[1]) * int(kd[1])
    im = int(ka[0]) * int(kd[1]) + int(ka[1]) * int(kd[0])
    return re, im


def gram_entry(tables, pos_k, pos_j):
    re, im = gram_exact(tables, pos_k, pos_j)
    return int_to_f32(re, -30), int_to_f32(im, -30)


# Refit

class Refit:
    def __init__(self, tables):
        self.tables = tables
        self.positions = []
        self.lower = []
        self.recip = []
        self.rhs = []
        self.forward = []
        self.gains = []

    def held(self):
        return len(self.positions)

    def run(self, c_k, position):
        """Add one atom. Returns the gain changes, or None on a pivot fail (atom not taken)."""
        k = self.held()
        gram = [gram_entry(self.tables, position, self.positions[j]) for j in range(k)]
        gram_kk = gram_entry(self.tables, position, position)

        # right-hand side
        b_k = c_k
        for j in range(k):
            b_k = cmac(b_k, gram[j], self.gains[j])

        # Cholesky row
        acc = list(gram)
        row = [None] * k
        for m in range(k):
            row[m] = cscale(acc[m], self.recip[m])
            for j in range(m + 1, k):
                acc[j] = cmsubc(acc[j], self.lower[j][m], row[m])

        # pivot
        pivot = gram_kk[0]
        for m in range(k):
            pivot = fma(-row[m][0], row[m][0], pivot)
            pivot = fma(-row[m][1], row[m][1], pivot)
        if not pivot > 0.0:
            return None
        r_k = rsqrt(pivot)

        # forward substitution
        acc_z = b_k
        for j in range(k):
            acc_z = cmsub(acc_z, row[j], self.forward[j])
        z_k = cscale(acc_z, r_k)

        # commit the new row
        self.positions.append(position)
        self.lower.append(row)
        self.recip.append(r_k)
        self.rhs.append(b_k)
        self.forward.append(z_k)

        # back substitution
        acc_x = list(self.forward)
        new_gains = [None] * (k + 1)
        for m in range(k, 0, -1):
            new_gains[m] = cscale(acc_x[m], self.recip[m])
            for j in range(m):
                acc_x[j] = cmsubc(acc_x[j], self.lower[m][j], new_gains[m])
        new_gains[0] = cscale(acc_x[0], self.recip[0])

        # gain changes
        old_gains = self.gains + [(0.0, 0.0)]
        changes = [(fma(old[0], -1.0, new[0]), fma(old[1], -1.0, new[1])) for old, new in zip(old_gains, new_gains)]
        self.gains = new_gains
        return changes


# Update sweep

def update_sweep(re, im, ka_stored, kd_stored, change):
    dq_re = fix(change[0], 15, 18)
    dq_im = fix(change[1], 15, 18)

    # row factor
    ka_re = ka_stored[:, 0]
    ka_im = ka_stored[:, 1]
    f_re = sat(rne(dq_re * ka_re - dq_im * ka_im, 15), 18)[:, None]
    f_im = sat(rne(dq_re * ka_im + dq_im * ka_re, 15), 18)[:, None]

    # point update
    kd_re = kd_stored[:, 0][None, :]
    kd_im = kd_stored[:, 1][None, :]
    new_re = sat(re - rne(f_re * kd_re - f_im * kd_im, 15), 16)
    new_im = sat(im - rne(f_re * kd_im + f_im * kd_re, 15), 16)
    return new_re, new_im


# Records

def pack_record(position, gain):
    index_a, offset_a = canonical(position[0], ROWS)
    index_d, offset_d = canonical(position[1], COLS)
    gain_i = fix(gain[0], 13, 14)
    gain_q = fix(gain[1], 13, 14)
    return ((index_a << 40) | ((offset_a & 7) << 37) | (index_d << 31) | ((offset_d & 7) << 28)
            | ((gain_i & 0x3FFF) << 14) | (gain_q & 0x3FFF))


def unpack_record(record):
    if record >> 45 & 1:
        return None
    return {
        "angle": (record >> 40) & 31,
        "angle_offset": to_signed(record >> 37, 3),
        "delay": (record >> 31) & 63,
        "delay_offset": to_signed(record >> 28, 3),
        "gain": (to_signed(record >> 14, 14) / 8192, to_signed(record, 14) / 8192),
    }


# Grid processing

class GridResult:
    def __init__(self):
        self.records = []
        self.stop = None
        self.positions = []
        self.gains = []
        self.steps = []
        self.transformed = None
        self.peaks = []


def stored_kernels(tables, position):
    ka, kd = atom_kernels(tables, position[0], position[1])
    return to_stored(ka, 5), to_stored(kd, 6)


def run_grid(pilot_re, pilot_im, count, threshold, tables, log=None):
    """Run one grid. steps lists the scheduled work for the cycle model."""
    result = GridResult()
    re, im = transform(pilot_re, pilot_im)
    result.transformed = (re.copy(), im.copy())
    result.steps.append(("transform", 11))
    refit = Refit(tables)

    while True:
        k = refit.held()
        peak, angle, delay = peak_search(re, im)
        result.peaks.append((peak, angle, delay))
        if peak < threshold:
            result.stop = STOP_THRESHOLD
            break

        position = refine(re, im, angle, delay)
        result.steps.append(("refinement", 1))
        if position in refit.positions:
            result.stop = STOP_DUPLICATE
            break

        ka, kd = stored_kernels(tables, position)
        c_k = correlate(re, im, ka, kd)
        result.steps.append(("correlation", 1))

        changes = refit.run(c_k, position)
        result.steps.append(("refit", k))
        if log:
            log("atom %d: peak P=%d at (%d, %d), position (%s, %s), c=(%.6g, %.6g)%s" % (
                k, peak, angle, delay, *[_format_position(p, n) for p, n in zip(position, (ROWS, COLS))],
                c_k[0], c_k[1], "" if changes else ", pivot fail"))
        if changes is None:
            result.stop = STOP_PIVOT
            break

        if k + 1 == count:
            result.stop = STOP_COUNT
            break

        for j, change in enumerate(changes):
            ka, kd = stored_kernels(tables, refit.positions[j])
            re, im = update_sweep(re, im, ka, kd, change)
        result.steps.append(("update", k + 1))

    result.positions = list(refit.positions)
    result.gains = list(refit.gains)
    if result.positions:
        result.records = [pack_record(p, g) for p, g in zip(result.positions, result.gains)]
    else:
        result.records = [EMPTY_RECORD]
    result.steps.append(("records", 1))
    return result


def _format_position(position, axis_length):
    index, offset = canonical(position, axis_length)
    return "%d%+d/8" % (index, offset)


# Cycle model

SWEEP_TURNAROUND = 11
REFINEMENT_CYCLES = 30
RECORD_CYCLES = 40
REFIT_CYCLES = 300


def sweep_cycles(lanes):
    return ROWS * COLS // lanes + SWEEP_TURNAROUND


def refit_chain_cycles(k, latency=5, overhead=0):
    """Refit estimate from the dependent FMA chain, (6k + 5) latencies."""
    return (6 * k + 5) * latency + overhead


def grid_cycles(steps, lanes, refit_cycles=REFIT_CYCLES):
    """Estimate GRID_CYCLES from a step list. refit_cycles is a number or a function of k."""
    sweep = sweep_cycles(lanes)
    total = 0
    for kind, amount in steps:
        if kind == "transform":
            total += amount * sweep
        elif kind == "refinement":
            total += amount * REFINEMENT_CYCLES
        elif kind == "correlation":
            total += amount * sweep
        elif kind == "refit":
            total += refit_cycles(amount) if callable(refit_cycles) else refit_cycles
        elif kind == "update":
            total += amount * sweep
        elif kind == "records":
            total += RECORD_CYCLES
    return total


def issue_figures(steps, lanes):
    """ISSUE_CYCLES and LANE_POINTS of a grid with no stall."""
    passes = sum(amount for kind, amount in steps if kind in ("transform", "correlation", "update"))
    issue_cycles = passes * (ROWS * COLS // lanes)
    lane_points = passes * ROWS * COLS // lanes
    return issue_cycles, lane_points


# Pilot beats

def pilot_beats(pilot_re, pilot_im):
    beats = []
    for row in range(ROWS):
        for q in range(16):
            beats.append(pack_word([(pilot_re[row][4 * q + k], pilot_im[row][4 * q + k]) for k in range(4)]))
    return beats


def pilot_from_beats(beats):
    re = np.zeros((ROWS, COLS), dtype=np.int64)
    im = np.zeros((ROWS, COLS), dtype=np.int64)
    for beat, word in enumerate(beats):
        row, q = divmod(beat, 16)
        for k, (point_re, point_im) in enumerate(word_points(word)):
            re[row, 4 * q + k] = point_re
            im[row, 4 * q + k] = point_im
    return re, im


# Case runner

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main():
    import argparse
    import os

    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case folder with pilot.hex and config.txt")
    parser.add_argument("--kernel-table", help="kernel table hex file (default: generated)")
    parser.add_argument("--refit-cycles", type=int, default=REFIT_CYCLES,
                        help="cycles a refit takes; 0 uses (6k + 5) FMA latencies")
    parser.add_argument("--fma-latency", type=int, default=5)
    args = parser.parse_args()

    # load the case
    tables = kernel_tables()
    if args.kernel_table:
        words = read_hex(args.kernel_table)
        if words != kernel_table_words(tables):
            raise SystemExit("%s does not match the kernel table of this model" % args.kernel_table)
    pilot_re, pilot_im = pilot_from_beats(read_hex(os.path.join(args.case, "pilot.hex")))
    with open(os.path.join(args.case, "config.txt")) as handle:
        count, threshold = [int(line) for line in handle if line.strip()]
    print("case %s: count %d, threshold %d" % (args.case, count, threshold))

    # run the search
    result = run_grid(pilot_re, pilot_im, count, threshold, tables, log=print)
    print("stop %s after %d atoms" % (STOP_NAMES[result.stop], len(result.positions)))
    for record in result.records:
        fields = unpack_record(record)
        if fields is None:
            print("%016x  empty" % record)
        else:
            print("%016x  angle %2d%+d/8  delay %2d%+d/8  gain %+.4f%+.4fj" % (
                record, fields["angle"], fields["angle_offset"], fields["delay"], fields["delay_offset"],
                *fields["gain"]))

    # estimate the cycles
    if args.refit_cycles:
        refit = args.refit_cycles
    else:
        refit = lambda k: refit_chain_cycles(k, args.fma_latency)
    for lanes in (8, 4):
        issue, points = issue_figures(result.steps, lanes)
        print("LANES=%d: grid_cycles %d, issue_cycles %d, lane_points %d" % (
            lanes, grid_cycles(result.steps, lanes, refit), issue, points))


if __name__ == "__main__":
    main()
