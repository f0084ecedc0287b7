#!/usr/bin/env python3
"""Cells and area of each module in a hierarchical Yosys stat report."""
import re
import sys
from collections import defaultdict


def modules(path):
    found = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            continue
        total = re.match(r"^\s*(\d+)\s+([0-9.E+-]+)\s+cells$", line)
        if name and total:
            found[name] = (int(total.group(1)), float(total.group(2)))
            name = None
    return found


def main():
    path = sys.argv[1]
    found = modules(path)
    hierarchy = found.pop("design hierarchy", None)
    groups = defaultdict(lambda: [0, 0, 0.0])
    for name, (cells, area) in found.items():
        base = name.split("$")[0]
        groups[base][0] += 1
        groups[base][1] += cells
        groups[base][2] += area
    lines = [f"{'module':32} {'copies':>6} {'cells':>8} {'area_um2':>10}"]
    for base, (copies, cells, area) in sorted(groups.items(), key=lambda item: -item[1][1]):
        lines.append(f"{base:32} {copies:6d} {cells:8d} {area:10.1f}")
    if hierarchy:
        lines.append(f"{'all (cells include macros)':32} {'':6} {hierarchy[0]:8d} {hierarchy[1]:10.1f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(path.replace("synth_stat.txt", "synth_cells.txt"), "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
