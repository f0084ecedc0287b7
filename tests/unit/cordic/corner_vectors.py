#!/usr/bin/env python3
"""Corner cases for the CORDIC unit benches, with results from the reference model.

Writes the four vector files of `chamois_fixed.py unit-vectors` in the same
formats: extreme entries, zero operands, diagonals at the flush threshold and
the largest eliminations, whose results saturate in to_entry.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import chamois_fixed as fixed  # noqa: E402

ENTRY_MAX = (1 << 31) - 1
ENTRY_MIN = -(1 << 31)
EXTREMES = [0, 1, -1, 8, -8, ENTRY_MAX, ENTRY_MIN, ENTRY_MAX - 1, ENTRY_MIN + 1,
            2047 << 13, -(2048 << 13), fixed.ENTRY_ONE, -fixed.ENTRY_ONE]
DIAGONALS = [0, 1, 2, fixed.DELTA_DEFAULT, ENTRY_MAX, 1 << 30, 1 << 20]
FORGETS = range(fixed.FORGET_MIN, fixed.FORGET_MAX + 1)


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def update_fields(rot):
    return [hexed(rot["identity"], 1), hexed(rot["quadrant"], 2),
            hexed(rot["phase"], fixed.CORDIC_ITERATIONS), hexed(rot["row"], fixed.CORDIC_ITERATIONS)]


def flush_fields(rot):
    return [hexed(rot["identity"], 1), hexed(rot["zero_re"], 1), hexed(rot["zero_im"], 1),
            hexed(rot["quotient_re"], fixed.LINEAR_DIGITS),
            hexed(rot["quotient_im"], fixed.LINEAR_DIGITS)]


def boundary_updates(rng):
    lines = ["# diag x_re x_im m new_diag identity quadrant phase row"]
    for diag in DIAGONALS:
        for x_re in EXTREMES:
            for x_im in EXTREMES:
                m = rng.choice(FORGETS)
                new_diag, rot = fixed.boundary_update(diag, x_re, x_im, m)
                lines.append(" ".join([hexed(diag, 32), hexed(x_re, 32), hexed(x_im, 32),
                                       hexed(m, 4), hexed(new_diag, 32)] + update_fields(rot)))
    return lines


def boundary_flushes(rng):
    lines = ["# diag x_re x_im m identity zero_re zero_im quotient_re quotient_im"]
    for m in FORGETS:
        threshold = fixed.flush_threshold(m)
        for diag in [threshold - 1, threshold, threshold + 1, 0, -1, ENTRY_MIN, ENTRY_MAX]:
            for x_re in EXTREMES:
                x_im = rng.choice(EXTREMES)
                rot = fixed.boundary_flush(diag, x_re, x_im, m)
                lines.append(" ".join([hexed(diag, 32), hexed(x_re, 32), hexed(x_im, 32),
                                       hexed(m, 4)] + flush_fields(rot)))
    return lines


def rotate_updates(rng):
    lines = ["# r_re r_im x_re x_im m identity quadrant phase row "
             "new_r_re new_r_im new_x_re new_x_im"]
    for r_re in EXTREMES:
        for x_re in EXTREMES:
            m = rng.choice(FORGETS)
            _, rot = fixed.boundary_update(rng.choice(DIAGONALS), rng.choice(EXTREMES),
                                           rng.choice(EXTREMES), m)
            r_im = rng.choice(EXTREMES)
            x_im = rng.choice(EXTREMES)
            result = fixed.rotate_update(r_re, r_im, x_re, x_im, rot, m)
            lines.append(" ".join([hexed(r_re, 32), hexed(r_im, 32), hexed(x_re, 32),
                                   hexed(x_im, 32), hexed(m, 4)] + update_fields(rot)
                                  + [hexed(v, 32) for v in result]))
    return lines


def eliminations(rng):
    lines = ["# r_re r_im x_re x_im identity zero_re zero_im quotient_re quotient_im "
             "new_x_re new_x_im"]
    operands = []
    for zero_re in (0, 1):
        for zero_im in (0, 1):
            top = 1 << (fixed.LINEAR_DIGITS - 1)
            for quotient in (0, 2 * top - 1, top, top - 1):
                rot = {"identity": zero_re & zero_im, "zero_re": zero_re, "zero_im": zero_im,
                       "quotient_re": 0 if zero_re else quotient,
                       "quotient_im": 0 if zero_im else quotient ^ (top // 3)}
                for r_re in EXTREMES:
                    operands.append((r_re, rng.choice(EXTREMES), rng.choice(EXTREMES),
                                     rng.choice(EXTREMES), rot))
    # largest sums: every quotient digit and every operand at its extreme
    ones = (1 << fixed.LINEAR_DIGITS) - 1
    for x_re in (ENTRY_MIN, ENTRY_MAX):
        for x_im in (ENTRY_MIN, ENTRY_MAX):
            for r_re in (ENTRY_MIN, ENTRY_MAX):
                for r_im in (ENTRY_MIN, ENTRY_MAX):
                    for quotient_re in (0, ones):
                        for quotient_im in (0, ones):
                            rot = {"identity": 0, "zero_re": 0, "zero_im": 0,
                                   "quotient_re": quotient_re, "quotient_im": quotient_im}
                            operands.append((r_re, r_im, x_re, x_im, rot))
    for r_re, r_im, x_re, x_im, rot in operands:
        new_re, new_im = fixed.eliminate(r_re, r_im, x_re, x_im, rot)
        lines.append(" ".join([hexed(r_re, 32), hexed(r_im, 32), hexed(x_re, 32), hexed(x_im, 32)]
                              + flush_fields(rot) + [hexed(new_re, 32), hexed(new_im, 32)]))
    return lines


def main(argv):
    if len(argv) != 1:
        sys.stderr.write("usage: corner_vectors.py OUTDIR\n")
        return 2
    rng = random.Random(11)
    outdir = Path(argv[0])
    outdir.mkdir(parents=True, exist_ok=True)
    for name, lines in [("boundary_update.txt", boundary_updates(rng)),
                        ("boundary_flush.txt", boundary_flushes(rng)),
                        ("rotate_update.txt", rotate_updates(rng)),
                        ("eliminate.txt", eliminations(rng))]:
        (outdir / name).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
