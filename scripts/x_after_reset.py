#!/usr/bin/env python3
"""Four-state reset simulation of a level's RTL: no control output unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from scan_shift import kit_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["tb/fakeram_256x128.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file list (designs/NAME.json)")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="RTL change applied to a copy of the sources first")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on the bench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, args.design)))
    top = design["top"]
    sources = [os.path.join(ROOT, path) for path in MODELS + design["files"]]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL cannot read {' '.join(missing)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    if args.patch:
        # A patch names the paths of a source tree, whose root holds the
        # design file's folder: the checkout, or a patched copy of it.
        tree = os.path.dirname(os.path.dirname(os.path.join(ROOT, args.design)))
        copy = os.path.join(args.out, "sources")
        shutil.rmtree(copy, ignore_errors=True)
        copied = []
        for path in sources:
            base = tree if os.path.commonpath([tree, path]) == tree else ROOT
            target = os.path.join(copy, os.path.relpath(path, base))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(path, target)
            copied.append(target)
        status = subprocess.run(["patch", "-s", "-p1", "-d", copy, "-i", os.path.abspath(args.patch)]).returncode
        if status != 0:
            print(f"FAIL {args.patch} does not apply")
            return 1
        sources = copied

    # The top's clock mux is built from kit cells.
    sources = kit_models(args.cells, args.out)[:1] + sources

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(sources + [os.path.join(ROOT, "scripts", "x_after_reset.sv")]) + "\n")

    log = os.path.join(args.out, "simulation.log")
    if os.path.exists(log):
        os.remove(log)
    bench = f"x_after_reset_{top}"
    command = args.simulate.format(files=file_list, top=bench, log=log, seed=args.seed)
    status = subprocess.run(command, shell=True).returncode
    if not os.path.isfile(log):
        print(f"FAIL the simulator wrote no log ({command})")
        return 1

    failures = []
    figures = {}
    done = False
    for line in open(log):
        if line.startswith("X ") and " unknown at " in line:
            failures.append(line[2:].strip())
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
        done |= line.startswith("X done")
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    if not done or "x_unknown_control_bits" not in figures:
        failures.append(f"the simulation did not finish (exit {status}), see {log}")
    elif status != 0 and not failures:
        failures.append(f"the simulator exited with {status}, see {log}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS no control output of {top} is unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
