#!/usr/bin/env python3
"""Replays a sequencer testbench log through the reference model and compares."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import chamois_fixed as fixed  # noqa: E402


def main(path):
    factor = None
    flushes = []            # [expected weights, weights seen]
    unconsumed = False      # a finished flush that no swap has taken
    errors = []
    counts = {"update": 0, "flush": 0, "weight": 0, "swap": 0, "factor": 0}

    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        word = line.split()
        if not word:
            continue
        kind = word[0]
        values = [int(v) for v in word[1:]]
        counts[kind] = counts.get(kind, 0) + 1

        if kind == "clear":
            factor = fixed.new_factor(values[0])
        elif kind == "update":
            m = values[0]
            samples = values[1:]
            x = [(samples[2 * t], samples[2 * t + 1]) for t in range(fixed.TAPS)]
            d = (samples[48], samples[49])
            fixed.update_pass(factor, x, d, m)
        elif kind == "flush":
            flushes.append([fixed.flush(factor, values[0]), {}])
            unconsumed = False
        elif kind == "weight":
            address, w_re, w_im = values
            expected, seen = flushes[-1]
            if address in seen:
                errors.append("line %d: weight %d written twice" % (number, address))
            seen[address] = (w_re, w_im)
            if expected[address] != (w_re, w_im):
                errors.append("line %d: weight %d is %s, model %s"
                              % (number, address, (w_re, w_im), expected[address]))
            if len(seen) == fixed.TAPS:
                unconsumed = True
        elif kind == "swap":
            if values[0] != int(unconsumed):
                errors.append("line %d: swap sees flush done %d, model %d"
                              % (number, values[0], int(unconsumed)))
            if values[0]:
                unconsumed = False
        elif kind == "factor":
            i, j, re, im = values
            if factor[i][j] != (re, im):
                errors.append("line %d: R[%d][%d] is %s, model %s"
                              % (number, i, j, (re, im), factor[i][j]))
        else:
            errors.append("line %d: unknown record %s" % (number, kind))

    if counts["factor"] != fixed.TAPS * fixed.COLUMNS - fixed.TAPS * (fixed.TAPS - 1) // 2:
        errors.append("factor dump has %d entries" % counts["factor"])
    for index, (_, seen) in enumerate(flushes):
        if len(seen) != fixed.TAPS:
            errors.append("flush %d wrote %d weights" % (index, len(seen)))

    print("updates %d, flushes %d, weights %d, swaps %d, factor entries %d"
          % (counts["update"], counts["flush"], counts["weight"], counts["swap"], counts["factor"]))
    for error in errors[:20]:
        print("MISMATCH " + error)
    print("%s: %d mismatches" % ("FAIL" if errors else "PASS", len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
