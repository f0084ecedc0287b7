#!/usr/bin/env python3
import cmath
import math
import random
import sys
import traceback

import numpy as np

import chamois_chain_model as chain_model
import chamois_fixed as fixed
import chamois_float as floating

ENTRY = float(1 << 24)

# Bit-exact results of a few operands, each also checked against complex
# Givens and division in floating point by the tests below.
GOLDEN_BOUNDARY = [
    ((0x00200000, 0x00800000, -0x00300000, 6),
     (9197496, {"identity": 0, "quadrant": 0, "phase": 0x545, "row": 0xD98})),
    ((0x01000000, -(2048 << 13), 0x00123456, 4),
     (23389227, {"identity": 0, "quadrant": 1, "phase": 0x9F0, "row": 0xF3C})),
]
GOLDEN_ROTATION = [
    ((0x00400000, -0x00234567, 0x00055555, -(1000 << 13), 1, 4),
     (0x0020E717, 0x00419B71, -0x00366E0E, 0x006EF99A)),
]
GOLDEN_FLUSH = [
    ((0x00C00000, 0x01000000, -0x00400000, 6),
     {"identity": 0, "zero_re": 0, "zero_im": 0, "quotient_re": 0x2AAAAA, "quotient_im": 0x1D5555}),
]
GOLDEN_WEIGHT = (0x155555, -0x55555)
GOLDEN_ELIMINATION = [
    ((0x00400000, -0x00234567, 0x00055555, -0x00100000, 0), (-0x00443E33, 0x00345C87)),
]


def entry(value):
    return fixed.saturate32(int(round(value * ENTRY)))


def random_pivot(rng):
    return complex(rng.uniform(-1, 1), rng.uniform(-1, 1))


# CONVERSIONS

def test_conversions():
    assert fixed.wrap40(1 << 39) == -(1 << 39)
    assert fixed.wrap40(-(1 << 39) - 1) == (1 << 39) - 1
    assert fixed.to_entry(11) == 1 and fixed.to_entry(12) == 2 and fixed.to_entry(-13) == -2
    assert fixed.to_entry(1 << 39) == (1 << 31) - 1
    assert fixed.to_entry(-(1 << 39)) == -(1 << 31)
    assert fixed.entry_to_internal(-1) == -8
    assert fixed.sample_to_entry(-2048) == -(1 << 24)
    top = (1 << fixed.LINEAR_DIGITS) - 1
    assert fixed.quotient_weight(top, 0) == (1 << (fixed.WEIGHT_BITS - 1)) - 1
    assert fixed.quotient_weight(0, 0) == -top
    assert fixed.quotient_weight(1 << 21, 0) == 1
    assert fixed.quotient_weight(0, 1) == 0
    assert fixed.quotient_value(top, 0) == 4.0 - 2.0 ** -20


def test_scale_removes_gain():
    gain = 1.0
    for i in range(fixed.CORDIC_ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    for value in (1 << 30, 12345678901, -(1 << 37)):
        assert abs(fixed.scale(int(value * gain)) - value) <= 16 + abs(value) * 2.0 ** -32, value


def test_factor_layout():
    seen = set()
    for i in range(fixed.TAPS):
        for j in range(i, fixed.COLUMNS):
            linear, bank, word = fixed.factor_index(i, j)
            assert word < 108 and bank == linear % 3
            seen.add(linear)
    assert seen == set(range(324))


# UPDATE UNITS

def givens(a, pivot, b, x):
    a_forgotten = a
    g = abs(pivot)
    r = math.hypot(a_forgotten, g)
    c = a_forgotten / r
    s = g / r
    u = x * cmath.exp(-1j * cmath.phase(pivot))
    return r, c * b + s * u, c * u - s * b


def test_boundary_update_matches_givens():
    rng = random.Random(1)
    for _ in range(300):
        m = rng.randint(3, 8)
        diag = entry(2.0 ** rng.uniform(-10, 5))
        pivot = random_pivot(rng)
        new_diag, rot = fixed.boundary_update(diag, entry(pivot.real), entry(pivot.imag), m)
        a = diag / ENTRY * (1.0 - 2.0 ** -(m + 1))
        expected = math.hypot(a, abs(complex(entry(pivot.real), entry(pivot.imag)) / ENTRY))
        assert abs(new_diag / ENTRY - expected) <= 2e-5 * expected + 2e-7, (diag, pivot)
        assert rot["identity"] == 0


def test_identity_row():
    new_diag, rot = fixed.boundary_update(0x00200000, 0, 0, 6)
    assert rot["identity"] == 1 and new_diag == 0x00200000 - (0x00200000 >> 7)
    result = fixed.rotate_update(0x00100000, -0x00100000, 0x1234, -0x5678, rot, 6)
    assert result == (0x00100000 - 0x2000, -0x00100000 + 0x2000, 0x1234, -0x5678)


def test_quadrant_codes():
    assert fixed.boundary_update(0x00200000, -(1 << 20), 1 << 20, 6)[1]["quadrant"] == 1
    assert fixed.boundary_update(0x00200000, -(1 << 20), 0, 6)[1]["quadrant"] == 1
    assert fixed.boundary_update(0x00200000, -(1 << 20), -(1 << 20), 6)[1]["quadrant"] == 3
    assert fixed.boundary_update(0x00200000, 0, -(1 << 20), 6)[1]["quadrant"] == 0


def test_rotation_of_pivot_row_matches_boundary():
    # The rotation unit fed with the boundary's own operands must give the
    # new diagonal bit for bit and leave a near-zero row value.
    rng = random.Random(2)
    for _ in range(300):
        m = rng.randint(3, 8)
        diag = entry(2.0 ** rng.uniform(-10, 5))
        pivot = random_pivot(rng) * 2.0 ** rng.uniform(-8, 2)
        x_re, x_im = entry(pivot.real), entry(pivot.imag)
        new_diag, rot = fixed.boundary_update(diag, x_re, x_im, m)
        r_re, r_im, left_re, left_im = fixed.rotate_update(diag, 0, x_re, x_im, rot, m)
        assert r_re == new_diag, (diag, x_re, x_im, m)
        limit = 4 + (diag + abs(x_re) + abs(x_im)) * 2.0 ** -(fixed.CORDIC_ITERATIONS - 2)
        assert max(abs(r_im), abs(left_re), abs(left_im)) <= limit, (r_im, left_re, left_im)


def recorded_angle(directions):
    return sum((1.0 if (directions >> i) & 1 else -1.0) * math.atan(2.0 ** -i)
               for i in range(fixed.CORDIC_ITERATIONS))


def rotate_by_record(rot, b, x):
    """Exact rotation by the angles that the recorded directions stand for."""
    quarter = {0: 0.0, 1: -math.pi / 2, 3: math.pi / 2}[rot["quadrant"]]
    u = x * cmath.exp(1j * (quarter + recorded_angle(rot["phase"])))
    angle = recorded_angle(rot["row"])
    return b * math.cos(angle) - u * math.sin(angle), b * math.sin(angle) + u * math.cos(angle)


def test_rotate_update_matches_givens():
    # Against the rotation by the recorded angles the only errors are the
    # roundings. The recorded angles miss the Givens angles by up to the last
    # micro-rotation's angle.
    rng = random.Random(3)
    for _ in range(300):
        m = rng.randint(3, 8)
        diag = entry(2.0 ** rng.uniform(-4, 4))
        pivot = random_pivot(rng)
        r = complex(rng.uniform(-8, 8), rng.uniform(-8, 8))
        x = random_pivot(rng)
        _, rot = fixed.boundary_update(diag, entry(pivot.real), entry(pivot.imag), m)
        result = fixed.rotate_update(entry(r.real), entry(r.imag), entry(x.real), entry(x.imag), rot, m)
        new_r = complex(result[0], result[1]) / ENTRY
        new_x = complex(result[2], result[3]) / ENTRY
        forget = 1.0 - 2.0 ** -(m + 1)
        b = complex(entry(r.real), entry(r.imag)) / ENTRY * forget
        u = complex(entry(x.real), entry(x.imag)) / ENTRY
        scale = abs(r) + abs(x)

        exact_r, exact_x = rotate_by_record(rot, b, u)
        assert abs(new_r - exact_r) <= 1e-6 * scale, (new_r, exact_r)
        assert abs(new_x - exact_x) <= 1e-6 * scale, (new_x, exact_x)

        _, givens_r, givens_x = givens(diag / ENTRY * forget,
                                       complex(entry(pivot.real), entry(pivot.imag)) / ENTRY, b, u)
        limit = 2.0 ** -(fixed.CORDIC_ITERATIONS - 2) * scale
        assert abs(new_r - givens_r) <= limit and abs(new_x - givens_x) <= limit


def test_golden_update_units():
    for arguments, expected in GOLDEN_BOUNDARY:
        assert fixed.boundary_update(*arguments) == expected, arguments
    for (r_re, r_im, x_re, x_im, golden, m), expected in GOLDEN_ROTATION:
        _, rot = fixed.boundary_update(*GOLDEN_BOUNDARY[golden][0])
        assert fixed.rotate_update(r_re, r_im, x_re, x_im, rot, m) == expected


# FLUSH UNITS

def test_division():
    rng = random.Random(4)
    for _ in range(300):
        m = rng.randint(3, 8)
        diag = entry(2.0 ** rng.uniform(-5, 5))
        x = complex(rng.uniform(-4, 4), rng.uniform(-4, 4))
        rot = fixed.boundary_flush(diag, entry(x.real), entry(x.imag), m)
        if diag < fixed.flush_threshold(m):
            assert rot["identity"] == 1 and rot["quotient_re"] == 0
            continue
        for part, zero, bits in ((x.real, "zero_re", "quotient_re"), (x.imag, "zero_im", "quotient_im")):
            # last digit plus one truncated step of the divisor per digit below 2^-3
            quotient = fixed.quotient_value(rot[bits], rot[zero])
            largest = 4.0 - 2.0 ** -20
            expected = max(min(entry(part) / diag, largest), -largest)
            limit = 2.0 ** -20 + 17.0 / (diag << fixed.ENTRY_TO_INTERNAL)
            assert abs(quotient - expected) <= limit, (diag, part, quotient, expected)
            assert rot[zero] or fixed.quotient_weight(rot[bits], 0) % 2 == 1


def test_flush_flags():
    below = fixed.boundary_flush((1 << 16) - 1, fixed.ENTRY_ONE, 0, 6)
    assert below == {"identity": 1, "zero_re": 1, "zero_im": 1, "quotient_re": 0, "quotient_im": 0}
    start = fixed.boundary_flush(1 << 16, fixed.ENTRY_ONE, 0, 6)
    assert start["identity"] == 0 and start["zero_im"] == 1 and start["quotient_im"] == 0
    assert fixed.boundary_flush(fixed.ENTRY_ONE, 0, 0, 6)["identity"] == 1
    saturated = fixed.boundary_flush(1 << 18, (1 << 31) - 1, -(1 << 31), 8)
    assert saturated["quotient_re"] == (1 << 22) - 1 and saturated["quotient_im"] == 0
    assert fixed.flush_weight(saturated) == ((1 << 22) - 1, -(1 << 22) + 1)
    assert fixed.flush_weight(below) == (0, 0) and fixed.flush_weight(start)[1] == 0


def test_eliminate_matches_float():
    rng = random.Random(5)
    for _ in range(300):
        diag = entry(2.0 ** rng.uniform(-2, 4))
        x_i = complex(rng.uniform(-4, 4), rng.uniform(-4, 4))
        r = complex(rng.uniform(-4, 4), rng.uniform(-4, 4))
        x_j = complex(rng.uniform(-4, 4), rng.uniform(-4, 4))
        rot = fixed.boundary_flush(diag, entry(x_i.real), entry(x_i.imag), 6)
        q = complex(fixed.quotient_value(rot["quotient_re"], rot["zero_re"]),
                    fixed.quotient_value(rot["quotient_im"], rot["zero_im"]))
        result = fixed.eliminate(entry(r.real), entry(r.imag), entry(x_j.real), entry(x_j.imag), rot)
        expected = complex(entry(x_j.real), entry(x_j.imag)) / ENTRY - q * complex(entry(r.real), entry(r.imag)) / ENTRY
        if abs(expected.real) < 127 and abs(expected.imag) < 127:
            assert abs(complex(*result) / ENTRY - expected) <= 2.0 ** -20


def test_golden_flush_units():
    for arguments, expected in GOLDEN_FLUSH:
        assert fixed.boundary_flush(*arguments) == expected, arguments
    assert fixed.flush_weight(GOLDEN_FLUSH[0][1]) == GOLDEN_WEIGHT
    for (r_re, r_im, x_re, x_im, golden), expected in GOLDEN_ELIMINATION:
        rot = fixed.boundary_flush(*GOLDEN_FLUSH[golden][0])
        assert fixed.eliminate(r_re, r_im, x_re, x_im, rot) == expected


def test_golden_check_rejects_one_step():
    # A result off by one entry step must not match the golden rotation.
    (r_re, r_im, x_re, x_im, golden, m), expected = GOLDEN_ROTATION[0]
    _, rot = fixed.boundary_update(*GOLDEN_BOUNDARY[golden][0])
    result = list(fixed.rotate_update(r_re, r_im, x_re, x_im, rot, m))
    result[2] += 1
    assert tuple(result) != expected


# PASSES

def test_passes_solve_least_squares():
    rng = random.Random(6)
    truth = [complex(rng.gauss(0, 0.15), rng.gauss(0, 0.15)) for _ in range(fixed.TAPS)]
    idle = {6, 7, 8}
    factor = fixed.new_factor()
    for _ in range(80):
        x = [(0, 0) if t in idle else (rng.randint(-600, 600), rng.randint(-600, 600)) for t in range(fixed.TAPS)]
        acc = sum(w * complex(*h) for w, h in zip(truth, x))
        fixed.update_pass(factor, x, (int(round(acc.real)), int(round(acc.imag))), 6)
    for t in idle:
        assert factor[t][t][1] == 0 and all(v == (0, 0) for v in factor[t][t + 1:])
    weights = fixed.flush(factor, 6)
    exact = floating.back_substitute(floating.factor_from_entries(factor))
    flushed = np.array([complex(*w) for w in weights]) / float(1 << 20)
    assert np.max(np.abs(flushed - exact)) <= 16 * 2.0 ** -20
    for t in idle:
        assert weights[t] == (0, 0)
    busy = [t for t in range(fixed.TAPS) if t not in idle]
    assert np.max(np.abs(flushed[busy] - np.array(truth)[busy])) < 0.01


def test_mac_cancel():
    weights = [(0, 0)] * fixed.TAPS
    weights[0] = (1 << 20, 0)
    weights[5] = (0, -(1 << 19))
    regressor = [(0, 0)] * fixed.TAPS
    regressor[0] = (100, -7)
    regressor[5] = (3, 1)
    assert fixed.replica(weights, regressor) == (101, -8)
    assert fixed.mac_cancel(weights, regressor, (0, 0)) == (-101, 8)
    weights[0] = ((1 << 22) - 1, 0)
    regressor[0] = (-2048, 2047)
    assert fixed.mac_cancel(weights, regressor, (2047, -2048)) == (2047, -2048)


# CHAIN AND FRAMES

def test_frame_schedule_and_delay_change():
    rng = np.random.default_rng(7)
    samples = 3 * chain_model.FRAME_SAMPLES
    tx_re, tx_im = chain_model.transmit_streams(rng, samples)
    first = [2, 9, 17, 25, 33, 41, 50, 60]
    second = [3, 4, 5, 6, 7, 8, 9, 10]
    segments = [(0, first, chain_model.leakage_taps(rng))]
    rx_re, rx_im = chain_model.receive_stream(rng, tx_re, tx_im, segments)
    tx = chain_model.sample_lists(tx_re, tx_im)
    rx = chain_model.sample_lists(rx_re, rx_im)

    top = chain_model.Top(chains=[{"delay0": chain_model.delay_register(first[:4]),
                                   "delay1": chain_model.delay_register(first[4:])}] * chain_model.CHAINS,
                          control=0xFE)
    cancel = []
    for n in range(samples):
        cancel.append(top.step(tx[n], [rx[n]] * chain_model.CHAINS))
        if n == 700:
            top.write(1, "delay0", chain_model.delay_register(second[:4]))
            top.write(1, "delay1", chain_model.delay_register(second[4:]))

    adapting = top.chains[2]
    assert [n for n, _ in adapting.events] == [508, 1020, 1532]
    assert all(cancel[n][2] == rx[n] for n in range(508))
    assert any(cancel[n][2] != rx[n] for n in range(508, 512))
    assert adapting.swaps == 3 and top.chains[0].swaps == 0
    assert all(cancel[n][0] == rx[n] for n in range(samples))

    changed = top.chains[1]
    assert [n for n, _ in changed.events] == [508, 1020, 1024, 1532]
    assert changed.delays == second
    assert all(cancel[n][1] == rx[n] for n in range(1024, 1532))
    assert cancel[1023][1] == cancel[1023][2]

    assert [frame for frame, _, _ in adapting.powers] == [0, 1, 2]
    frame_one = range(512, 1024)
    assert adapting.powers[1][1] == sum(rx[n][0] ** 2 + rx[n][1] ** 2 for n in frame_one)
    assert adapting.powers[1][2] == sum(cancel[n][2][0] ** 2 + cancel[n][2][1] ** 2 for n in frame_one)


def test_delay_clamp():
    assert chain_model.decode_delays(0x3F3D0100, 0x0302023C) == [2, 2, 60, 60, 60, 2, 2, 3]


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("pass  " + name)
        except Exception:
            failed += 1
            print("FAIL  " + name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
