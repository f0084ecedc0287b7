#!/usr/bin/env python3
"""Maps the modules of an RTLIL design with ABC in parallel jobs, each module as Yosys would."""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def split_modules(text):
    """Returns the autoidx and (name, text, cell count, box) for each module, a box being a library cell."""
    autoidx = 0
    modules = []
    pending = []
    body = None
    for line in text.splitlines(keepends=True):
        if body is not None:
            body.append(line)
            if line.rstrip("\n") == "end":
                block = "".join(body)
                name = re.match(r"module (\S+)", body[len(pending)]).group(1)
                cells = sum(1 for entry in body if entry.startswith("  cell "))
                blackbox = any(entry.startswith(("attribute \\blackbox ", "attribute \\whitebox "))
                               for entry in pending)
                modules.append((name, block, cells, blackbox))
                body = None
                pending = []
        elif line.startswith("autoidx "):
            autoidx = max(autoidx, int(line.split()[1]))
        elif line.startswith("attribute "):
            pending.append(line)
        elif line.startswith("module "):
            body = pending + [line]
    return autoidx, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("mapped")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--yosys", default="yosys")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    options = parser.parse_args(sys.argv[1:split])
    abc = sys.argv[split + 1:]

    autoidx, modules = split_modules(Path(options.design).read_text())
    boxes = "".join(block for _, block, _, blackbox in modules if blackbox)
    logic = [(name, block, cells) for name, block, cells, blackbox in modules if not blackbox]

    # Largest modules first, each to the lightest job.
    jobs = [[] for _ in range(max(1, min(options.jobs, len(logic))))]
    loads = [0] * len(jobs)
    for name, block, cells in sorted(logic, key=lambda module: -module[2]):
        lightest = loads.index(min(loads))
        jobs[lightest].append(block)
        loads[lightest] += cells + 1

    folder = Path(options.mapped).parent
    def run(index):
        source = folder / f"job{index}.il"
        target = folder / f"job{index}_mapped.il"
        source.write_text(f"autoidx {autoidx}\n" + boxes + "".join(jobs[index]))
        script = f"read_rtlil {source}; abc {' '.join(abc)}; write_rtlil {target}"
        result = subprocess.run([options.yosys, "-q", "-l", str(folder / f"job{index}.log"), "-p", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode:
            raise RuntimeError(f"ABC job {index} failed: {result.stderr.strip()}")
        return split_modules(target.read_text())

    with ThreadPoolExecutor(len(jobs)) as pool:
        results = list(pool.map(run, range(len(jobs))))

    mapped = {}
    for job_autoidx, job_modules in results:
        autoidx = max(autoidx, job_autoidx)
        for name, block, _, blackbox in job_modules:
            if not blackbox:
                mapped[name] = block
    missing = [name for name, _, _ in logic if name not in mapped]
    if missing:
        sys.exit(f"abc_modules: {len(missing)} modules came back unmapped, such as {missing[0]}")
    Path(options.mapped).write_text(f"autoidx {autoidx}\n" + "".join(mapped[name] for name, _, _ in logic))
    print(f"abc_modules: {len(logic)} modules in {len(jobs)} jobs of {min(loads)} to {max(loads)} cells")


if __name__ == "__main__":
    main()
