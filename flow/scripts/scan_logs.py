#!/usr/bin/env python3
"""Fails a flow run whose logs show a constraint problem or a broken floorplan."""
import re
import sys
from pathlib import Path

# Each rule: the logs it reads, what it looks for, and what a hit means.
RULES = [
    ("1_synth", r"\[WARNING STA-03\d\d\].* not found", "a constraint names nothing"),
    ("1_synth", r"\[WARNING STA-0471\]", "an exception has no valid objects"),
    ("*", r"\[ERROR ", "a step stopped with an error"),
    ("2_1_floorplan", r"There (are|is) \d+ unconstrained endpoints?", "unconstrained endpoints"),
    ("2_1_floorplan", r"missing set_(input|output)_delay", "a port without a budget"),
    ("2_1_floorplan", r"no clock", "a register without a clock"),
    ("2_2_floorplan_macro", r"MPL-0006|FLW-090\d", "a macro that does not fit or has no place"),
    ("2_4_floorplan_pdn", r"\[WARNING PDN-", "a warning from the grid generator"),
    ("3_3_place_gp", r"\[WARNING GPL-", "a warning from the global placer"),
]

# The stages through global placement, each of which must have left a log.
STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
          "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp"]


def main():
    run = Path(sys.argv[1])
    logs = run / "logs"
    problems = []
    for stage in STAGES:
        if not (logs / f"{stage}.log").is_file():
            problems.append(f"{stage}: no log, the stage did not run")
    for stage, pattern, meaning in RULES:
        files = sorted(logs.glob("*.log")) if stage == "*" else [logs / f"{stage}.log"]
        for path in files:
            if not path.is_file():
                continue
            for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
                if re.search(pattern, line):
                    problems.append(f"{path.name}:{number}: {meaning}: {line.strip()}")
    for problem in problems:
        print(problem)
    slack = [line for line in (logs / "3_3_place_gp.log").read_text().splitlines()
             if line.startswith("CHAMOIS")] if (logs / "3_3_place_gp.log").is_file() else []
    for line in slack:
        print(line)
    if problems:
        print(f"scan_logs: {len(problems)} problems in {run}")
        return 1
    print(f"scan_logs: {run} clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
