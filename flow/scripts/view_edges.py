"""Adds max_transition to the data input pins of a Liberty view written by
write_timing_model (view_edges.tcl).

Usage: view_edges.py LIB BUDGET_PS CLOCK_PORT...

The view's time unit must be 1ps. Every pin(...) group whose direction is
input, and whose name is not a clock port, gets "max_transition : BUDGET;"
after its direction. Bus groups carry their bits as pin groups, so only the
bits get it. The file is rewritten in place; the script fails if the view
holds no data input pin, or if any already carries a max_transition.
"""
import re
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: view_edges.py LIB BUDGET_PS CLOCK_PORT...")
    path, budget, clocks = argv[1], float(argv[2]), set(argv[3:])
    lines = open(path).read().split("\n")
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        sys.exit(f"{path}: time unit is not 1ps")
    if any("max_transition" in line for line in lines):
        sys.exit(f"{path}: already holds a max_transition")
    out, pin, limited, clocked = [], None, 0, 0
    for line in lines:
        out.append(line)
        opened = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if opened:
            pin = opened.group(1)
            continue
        if re.match(r'\s*bus\(', line):
            pin = None
            continue
        if pin is not None and re.match(r'\s*direction\s*:\s*input\s*;', line):
            if pin in clocks:
                clocked += 1
            else:
                indent = re.match(r'(\s*)', line).group(1)
                out.append(f"{indent}max_transition : {budget:.4f};")
                limited += 1
            pin = None
        elif pin is not None and re.match(r'\s*direction\s*:', line):
            pin = None
    if limited == 0:
        sys.exit(f"{path}: no data input pin found")
    open(path, "w").write("\n".join(out))
    print(f"{limited} data input pins limited to {budget:g} ps, {clocked} clock pins left alone")


if __name__ == "__main__":
    main(sys.argv)
