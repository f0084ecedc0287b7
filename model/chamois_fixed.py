#!/usr/bin/env python3
import random
import sys
from pathlib import Path

# SIZES
TAPS = 24
COLUMNS = TAPS + 1
CORDIC_ITERATIONS = 12
LINEAR_FIRST_SHIFT = -1
LINEAR_DIGITS = 22

# FORMATS
INTERNAL_BITS = 40
ENTRY_BITS = 32
WEIGHT_BITS = 23
WEIGHT_FRACTION = 20
SAMPLE_BITS = 12
SAMPLE_TO_ENTRY = 13
SAMPLE_TO_INTERNAL = 16
ENTRY_TO_INTERNAL = 3
ENTRY_ONE = 1 << 24

FORGET_MIN = 3
FORGET_MAX = 8
FORGET_DEFAULT = 6
DELTA_DEFAULT = 0x00200000

_MASK40 = (1 << INTERNAL_BITS) - 1
_HALF40 = 1 << (INTERNAL_BITS - 1)
_ENTRY_MAX = (1 << (ENTRY_BITS - 1)) - 1
_ENTRY_MIN = -(1 << (ENTRY_BITS - 1))
_SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
_SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
_ITERATIONS = range(CORDIC_ITERATIONS)
_DIGIT_SHIFTS = tuple(range(LINEAR_FIRST_SHIFT, LINEAR_FIRST_SHIFT + LINEAR_DIGITS))


# BASIC CONVERSIONS

def wrap40(v):
    return ((v + _HALF40) & _MASK40) - _HALF40


def saturate12(v):
    return _SAMPLE_MAX if v > _SAMPLE_MAX else _SAMPLE_MIN if v < _SAMPLE_MIN else v


def saturate32(v):
    return _ENTRY_MAX if v > _ENTRY_MAX else _ENTRY_MIN if v < _ENTRY_MIN else v


def to_entry(v):
    v = (v + 4) >> 3
    return _ENTRY_MAX if v > _ENTRY_MAX else _ENTRY_MIN if v < _ENTRY_MIN else v


def entry_to_internal(e):
    return wrap40(e << ENTRY_TO_INTERNAL)


def sample_to_entry(s):
    return s << SAMPLE_TO_ENTRY


def scale(v):
    v = ((v >> 1) + (v >> 3) - (v >> 6) - (v >> 9) - (v >> 12) + (v >> 14)
         + (v >> 16) - (v >> 20) - (v >> 23) + (v >> 28))
    return ((v + _HALF40) & _MASK40) - _HALF40


def beta(v, m):
    v = v - (v >> (m + 1))
    return ((v + _HALF40) & _MASK40) - _HALF40


def clamp_forget(m):
    return min(max(m, FORGET_MIN), FORGET_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CORDIC PRIMITIVES

def _vector(x, y):
    directions = 0
    for i in _ITERATIONS:
        if y < 0:
            directions |= 1 << i
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        x = ((x + _HALF40) & _MASK40) - _HALF40
        y = ((y + _HALF40) & _MASK40) - _HALF40
    return x, y, directions


def _rotate(x, y, directions):
    for i in _ITERATIONS:
        if (directions >> i) & 1:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        x = ((x + _HALF40) & _MASK40) - _HALF40
        y = ((y + _HALF40) & _MASK40) - _HALF40
    return x, y


def _turn(x, y, quadrant):
    if quadrant == 1:
        return y, wrap40(-x)
    if quadrant == 3:
        return wrap40(-y), x
    return x, y


def _shift(v, e):
    return wrap40(v << -e) if e < 0 else v >> e


def _divide(y, x):
    bits = 0
    for e in _DIGIT_SHIFTS:
        step = _shift(x, e)
        if y >= 0:
            bits |= 1 << (WEIGHT_FRACTION - e)
            y = y - step
        else:
            y = y + step
        y = ((y + _HALF40) & _MASK40) - _HALF40
    return bits


def _digit_sum(v, bits):
    total = 0
    for e in _DIGIT_SHIFTS:
        step = v << -e if e < 0 else v >> e
        total += step if (bits >> (WEIGHT_FRACTION - e)) & 1 else -step
    return total


# UPDATE UNITS

def identity_update_rotation():
    return {"identity": 1, "quadrant": 0, "phase": 0, "row": 0}


def boundary_update(diag_entry, x_re_entry, x_im_entry, m):
    a = beta(entry_to_internal(diag_entry), m)
    if x_re_entry == 0 and x_im_entry == 0:
        return to_entry(a), identity_update_rotation()

    x = entry_to_internal(x_re_entry)
    y = entry_to_internal(x_im_entry)
    quadrant = 0
    if x < 0:
        quadrant = 1 if y >= 0 else 3
        x, y = _turn(x, y, quadrant)
    x, _, phase = _vector(x, y)
    g = scale(x)

    r, _, row = _vector(a, g)
    rot = {"identity": 0, "quadrant": quadrant, "phase": phase, "row": row}
    return to_entry(scale(r)), rot


def rotate_update(r_re, r_im, x_re, x_im, rot, m):
    b_re = beta(entry_to_internal(r_re), m)
    b_im = beta(entry_to_internal(r_im), m)
    if rot["identity"]:
        return to_entry(b_re), to_entry(b_im), x_re, x_im

    u_re, u_im = _turn(entry_to_internal(x_re), entry_to_internal(x_im), rot["quadrant"])
    u_re, u_im = _rotate(u_re, u_im, rot["phase"])
    u_re = scale(u_re)
    u_im = scale(u_im)

    row = rot["row"]
    new_r_re, new_x_re = _rotate(b_re, u_re, row)
    new_r_im, new_x_im = _rotate(b_im, u_im, row)
    return (to_entry(scale(new_r_re)), to_entry(scale(new_r_im)),
            to_entry(scale(new_x_re)), to_entry(scale(new_x_im)))


# FLUSH UNITS

def flush_threshold(m):
    return 1 << (m + 10)


def boundary_flush(diag_entry, x_re, x_im, m):
    if diag_entry < flush_threshold(m):
        return {"identity": 1, "zero_re": 1, "zero_im": 1, "quotient_re": 0, "quotient_im": 0}

    divisor = entry_to_internal(diag_entry)
    zero_re = int(x_re == 0)
    zero_im = int(x_im == 0)
    quotient_re = 0 if zero_re else _divide(entry_to_internal(x_re), divisor)
    quotient_im = 0 if zero_im else _divide(entry_to_internal(x_im), divisor)
    return {"identity": zero_re & zero_im, "zero_re": zero_re, "zero_im": zero_im,
            "quotient_re": quotient_re, "quotient_im": quotient_im}


def eliminate(r_re, r_im, x_re, x_im, rot):
    if rot["identity"]:
        return x_re, x_im

    r_re = entry_to_internal(r_re)
    r_im = entry_to_internal(r_im)
    new_re = entry_to_internal(x_re)
    new_im = entry_to_internal(x_im)
    if not rot["zero_re"]:
        new_re -= _digit_sum(r_re, rot["quotient_re"])
        new_im -= _digit_sum(r_im, rot["quotient_re"])
    if not rot["zero_im"]:
        new_re += _digit_sum(r_im, rot["quotient_im"])
        new_im -= _digit_sum(r_re, rot["quotient_im"])
    return to_entry(wrap40(new_re)), to_entry(wrap40(new_im))


def quotient_weight(bits, zero):
    """Quotient of a digit string in weight steps (2^-20), odd unless zero."""
    if zero:
        return 0
    return 2 * bits - ((1 << LINEAR_DIGITS) - 1)


def quotient_value(bits, zero):
    return quotient_weight(bits, zero) / float(1 << WEIGHT_FRACTION)


def flush_weight(rot):
    return (quotient_weight(rot["quotient_re"], rot["zero_re"]),
            quotient_weight(rot["quotient_im"], rot["zero_im"]))


# FACTOR

def new_factor(delta=DELTA_DEFAULT):
    factor = [[(0, 0)] * COLUMNS for _ in range(TAPS)]
    for i in range(TAPS):
        factor[i][i] = (delta, 0)
    return factor


def factor_index(i, j):
    """Linear index, bank and word of entry (i, j)."""
    linear = 25 * i - i * (i - 1) // 2 + (j - i)
    return linear, linear % 3, linear // 3


def update_pass_entries(factor, x, m):
    """Rotates one row of 25 complex entries into the factor, in place."""
    x = list(x)
    for i in range(TAPS):
        row = factor[i]
        diag, rot = boundary_update(row[i][0], x[i][0], x[i][1], m)
        row[i] = (diag, 0)
        for j in range(i + 1, COLUMNS):
            r_re, r_im, x_re, x_im = rotate_update(row[j][0], row[j][1], x[j][0], x[j][1], rot, m)
            row[j] = (r_re, r_im)
            x[j] = (x_re, x_im)
    return factor


def update_pass(factor, x, d, m):
    """Update pass on regressor samples x (24 complex) and receive sample d."""
    entries = [(sample_to_entry(re), sample_to_entry(im)) for re, im in x]
    entries.append((sample_to_entry(d[0]), sample_to_entry(d[1])))
    return update_pass_entries(factor, entries, m)


def flush(factor, m):
    """Back substitution of R w = z on the frozen factor, 24 weights (I, Q)."""
    x = [factor[i][TAPS] for i in range(TAPS)]
    weights = [(0, 0)] * TAPS
    for i in range(TAPS - 1, -1, -1):
        rot = boundary_flush(factor[i][i][0], x[i][0], x[i][1], m)
        weights[i] = flush_weight(rot)
        if rot["identity"]:
            continue
        for j in range(i - 1, -1, -1):
            column = factor[j][i]
            x[j] = eliminate(column[0], column[1], x[j][0], x[j][1], rot)
    return weights


# REPLICA AND CANCELLATION

def replica(weights, regressor):
    acc_re = 0
    acc_im = 0
    for (w_re, w_im), (h_re, h_im) in zip(weights, regressor):
        acc_re += w_re * h_re - w_im * h_im
        acc_im += w_re * h_im + w_im * h_re
    return (wrap40(acc_re) + (1 << 19)) >> 20, (wrap40(acc_im) + (1 << 19)) >> 20


def mac_cancel(weights, regressor, rx):
    replica_re, replica_im = replica(weights, regressor)
    return saturate12(rx[0] - replica_re), saturate12(rx[1] - replica_im)


# UNIT VECTORS

def _hex(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def _random_entry(rng, low=-10, high=5, zero_rate=0.05):
    """Signed entry of magnitude 2^low to 2^high, log-uniform, or a zero."""
    if rng.random() < zero_rate:
        return 0
    value = int(round(2.0 ** rng.uniform(low, high) * ENTRY_ONE))
    return saturate32(-value if rng.random() < 0.5 else value)


def _random_diag(rng, low=-10, high=5):
    return saturate32(int(round(2.0 ** rng.uniform(low, high) * ENTRY_ONE)))


def _random_x(rng):
    """A row value: a full-range sample, a general entry or a zero."""
    choice = rng.random()
    if choice < 0.4:
        return sample_to_entry(rng.randint(_SAMPLE_MIN, _SAMPLE_MAX))
    if choice < 0.9:
        return _random_entry(rng, high=0, zero_rate=0.0)
    return 0


def _random_x_pair(rng):
    if rng.random() < 0.05:
        return 0, 0
    return _random_x(rng), _random_x(rng)


def _random_dividend(rng, diag):
    """A flush x_i: mostly a quotient inside the weight range, some beyond it or zero."""
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.8:
        value = int(round(diag * 2.0 ** rng.uniform(-22, 2)))
        return saturate32(-value if rng.random() < 0.5 else value)
    return _random_entry(rng, high=6, zero_rate=0.0)


def _update_rotation_fields(rot):
    return [_hex(rot["identity"], 1), _hex(rot["quadrant"], 2),
            _hex(rot["phase"], CORDIC_ITERATIONS), _hex(rot["row"], CORDIC_ITERATIONS)]


def _flush_rotation_fields(rot):
    return [_hex(rot["identity"], 1), _hex(rot["zero_re"], 1), _hex(rot["zero_im"], 1),
            _hex(rot["quotient_re"], LINEAR_DIGITS), _hex(rot["quotient_im"], LINEAR_DIGITS)]


def _corner_update_cases():
    cases = [
        (DELTA_DEFAULT, 0, 0),
        (DELTA_DEFAULT, ENTRY_ONE >> 1, 0),
        (DELTA_DEFAULT, -(2048 << 13), 0),
        (DELTA_DEFAULT, -(2048 << 13), -(2048 << 13)),
        (DELTA_DEFAULT, -(2048 << 13), 2047 << 13),
        (DELTA_DEFAULT, 0, -(2048 << 13)),
        (DELTA_DEFAULT, 2047 << 13, 2047 << 13),
        (1 << 29, 2047 << 13, -(2048 << 13)),
        (0, 1 << 13, 0),
        (1, -1, 0),
        (_ENTRY_MAX, _ENTRY_MAX, _ENTRY_MAX),
    ]
    return cases


def write_unit_vectors(outdir, count, seed=1):
    rng = random.Random(seed)
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    # boundary, update mode
    lines = ["# diag x_re x_im m new_diag identity quadrant phase row"]
    operands = [(diag, x_re, x_im, FORGET_DEFAULT) for diag, x_re, x_im in _corner_update_cases()]
    while len(operands) < count:
        x_re, x_im = _random_x_pair(rng)
        operands.append((_random_diag(rng), x_re, x_im, rng.randint(FORGET_MIN, FORGET_MAX)))
    for diag, x_re, x_im, m in operands[:count]:
        new_diag, rot = boundary_update(diag, x_re, x_im, m)
        lines.append(" ".join([_hex(diag, 32), _hex(x_re, 32), _hex(x_im, 32), _hex(m, 4),
                               _hex(new_diag, 32)] + _update_rotation_fields(rot)))
    (outdir / "boundary_update.txt").write_text("\n".join(lines) + "\n")

    # rotation, update mode
    lines = ["# r_re r_im x_re x_im m identity quadrant phase row new_r_re new_r_im new_x_re new_x_im"]
    for _ in range(count):
        m = rng.randint(FORGET_MIN, FORGET_MAX)
        pivot_re, pivot_im = _random_x_pair(rng)
        _, rot = boundary_update(_random_diag(rng), pivot_re, pivot_im, m)
        r_re = _random_entry(rng)
        r_im = _random_entry(rng)
        x_re, x_im = _random_x_pair(rng)
        result = rotate_update(r_re, r_im, x_re, x_im, rot, m)
        lines.append(" ".join([_hex(r_re, 32), _hex(r_im, 32), _hex(x_re, 32), _hex(x_im, 32),
                               _hex(m, 4)] + _update_rotation_fields(rot)
                              + [_hex(v, 32) for v in result]))
    (outdir / "rotate_update.txt").write_text("\n".join(lines) + "\n")

    # boundary, flush mode
    lines = ["# diag x_re x_im m identity zero_re zero_im quotient_re quotient_im"]
    flush_rotations = []
    for index in range(count):
        m = rng.randint(FORGET_MIN, FORGET_MAX)
        diag = _random_diag(rng, low=-12, high=5)
        if index % 8 == 0:
            x_re = saturate32(rng.choice((-4, -2, -1, 1, 2, 4)) * diag)
            x_im = saturate32(rng.choice((-4, -1, 0, 1, 4)) * diag)
        else:
            x_re = _random_dividend(rng, diag)
            x_im = _random_dividend(rng, diag)
        rot = boundary_flush(diag, x_re, x_im, m)
        flush_rotations.append(rot)
        lines.append(" ".join([_hex(diag, 32), _hex(x_re, 32), _hex(x_im, 32), _hex(m, 4)]
                              + _flush_rotation_fields(rot)))
    (outdir / "boundary_flush.txt").write_text("\n".join(lines) + "\n")

    # elimination
    lines = ["# r_re r_im x_re x_im identity zero_re zero_im quotient_re quotient_im new_x_re new_x_im"]
    for index in range(count):
        rot = flush_rotations[(index * 7 + 3) % count]
        r_re = _random_entry(rng)
        r_im = _random_entry(rng)
        x_re = _random_entry(rng, high=6)
        x_im = _random_entry(rng, high=6)
        new_re, new_im = eliminate(r_re, r_im, x_re, x_im, rot)
        lines.append(" ".join([_hex(r_re, 32), _hex(r_im, 32), _hex(x_re, 32), _hex(x_im, 32)]
                              + _flush_rotation_fields(rot) + [_hex(new_re, 32), _hex(new_im, 32)]))
    (outdir / "eliminate.txt").write_text("\n".join(lines) + "\n")


def main(argv):
    if len(argv) >= 3 and argv[0] == "unit-vectors":
        seed = int(argv[3]) if len(argv) > 3 else 1
        write_unit_vectors(argv[1], int(argv[2]), seed)
        return 0
    sys.stderr.write("usage: chamois_fixed.py unit-vectors OUTDIR COUNT [SEED]\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
