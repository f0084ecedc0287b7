#!/usr/bin/env python3
"""Checks the bench's cancelled samples against the model's mac_cancel."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import chamois_fixed as fixed


def main(path):
    lines = Path(path).read_text().split("\n")
    checked = 0
    nonzero = 0
    mismatches = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        values = [int(v) for v in line.split()]
        rx = (values[0], values[1])
        cancel = (values[2], values[3])
        taps = values[4:]
        weights = [(taps[4 * t], taps[4 * t + 1]) for t in range(24)]
        regressor = [(taps[4 * t + 2], taps[4 * t + 3]) for t in range(24)]
        expected = fixed.mac_cancel(weights, regressor, rx)
        checked += 1
        if fixed.replica(weights, regressor) != (0, 0):
            nonzero += 1
        if expected != cancel:
            mismatches += 1
            if mismatches <= 10:
                print("line %d: cancel %s, model %s" % (number, cancel, expected))
    print("model check: %d samples, %d with a replica, %d mismatches" % (checked, nonzero, mismatches))
    if checked == 0 or nonzero == 0:
        print("model check: nothing to compare")
        return 1
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
