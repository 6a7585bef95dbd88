#!/usr/bin/env python3
"""Bench faults: each fault must fail its named bench run with its message, and the run must pass without it."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from scan_shift import kit_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TREE = ["rtl", "tb", "designs", "tests/models"]
ECO_BASE = "Applies after eco/rtl.patch"


def read_case(path):
    """The run, the expected message and the tree of a fault patch, from its header."""
    header = open(path).read().split("\n--- ", 1)[0]
    run = re.search(r"Run: (\+test=\S+)", header)
    expect = re.search(r"^Expect: (.+)$", header, flags=re.M)
    if not run or not expect:
        return None
    return {"name": os.path.basename(path)[:-len(".patch")], "patch": os.path.abspath(path),
            "run": run.group(1), "expect": expect.group(1).strip(),
            "base": "eco" if ECO_BASE in header else "frozen"}


def apply_patch(tree, patch):
    # No fuzz, so that a patch whose context has moved is refused rather than misplaced
    result = subprocess.run(["patch", "-s", "-p1", "-F", "0", "--no-backup-if-mismatch", "-d", tree, "-i", patch],
                            capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).strip()


def make_tree(target, base):
    shutil.rmtree(target, ignore_errors=True)
    for folder in TREE:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(target, folder))
    if base == "eco":
        eco = os.path.join(ROOT, "eco")
        for name in sorted(os.listdir(eco)):
            if name.endswith(".patch"):
                applied, message = apply_patch(target, os.path.join(eco, name))
                if not applied:
                    return f"eco/{name} does not apply: {message}"
    return None


def file_list(tree, cells, out):
    design = json.load(open(os.path.join(tree, "designs", "dtuq.json")))
    bench = design["bench"]
    lines = [f"+incdir+{os.path.join(tree, folder)}" for folder in bench.get("inc") or []]
    lines += cells + [os.path.join(tree, path) for path in design["files"] + bench["files"]]
    missing = [line for line in lines[len(bench.get("inc") or []):] if not os.path.isfile(line)]
    path = os.path.join(out, "files.f")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return path, missing


def simulate(command, tree, cells, out, plusargs):
    """Runs one bench run; returns the exit status, the log and the verdict lines."""
    os.makedirs(out, exist_ok=True)
    files, missing = file_list(tree, cells, out)
    log = os.path.join(out, "run.log")
    if os.path.exists(log):
        os.remove(log)
    if missing:
        return None, log, [], f"missing {' '.join(missing)}"
    status = subprocess.run(command.format(files=files, top="dtuq_tb", log=log, plusargs=plusargs),
                            shell=True).returncode
    if not os.path.isfile(log):
        return status, log, [], "the simulator wrote no log"
    verdicts = [line.strip() for line in open(log, errors="replace") if line.startswith("BENCH ")]
    return status, log, verdicts, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulate", required=True,
                        help="command with {files}, {top}, {log} and {plusargs} that runs the simulator")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cells = kit_models(args.cells, args.out)[:1]
    failures = []

    cases = []
    for path in args.patches:
        case = read_case(path)
        if case is None:
            failures.append(f"{path}: no 'Run: +test=NAME' and 'Expect: MESSAGE' in its header")
        else:
            cases.append(case)

    # Each tree and run without a fault
    trees = {}
    for base in sorted({case["base"] for case in cases}):
        tree = os.path.join(args.out, base, "tree")
        problem = make_tree(tree, base)
        if problem:
            failures.append(f"{base} tree: {problem}")
            continue
        trees[base] = tree
        for run in sorted({case["run"] for case in cases if case["base"] == base}):
            out = os.path.join(args.out, base, run.lstrip("+").replace("=", "_"))
            status, log, verdicts, problem = simulate(args.simulate, tree, cells, out, run)
            passed = problem is None and status == 0 and verdicts == ["BENCH PASS"]
            print(f"{'PASS' if passed else 'FAIL'} {base} {run} without a fault: "
                  f"{problem or (verdicts[-1] if verdicts else f'no verdict, exit {status}')}")
            if not passed:
                failures.append(f"{base} {run} does not pass without a fault, see {log}")

    # Each fault on its own copy of its tree
    for case in cases:
        if case["base"] not in trees:
            failures.append(f"{case['name']}: no {case['base']} tree")
            continue
        out = os.path.join(args.out, "cases", case["name"])
        tree = os.path.join(out, "tree")
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(trees[case["base"]], tree)
        applied, message = apply_patch(tree, case["patch"])
        if not applied:
            print(f"FAIL {case['name']}: the patch does not apply: {message}")
            failures.append(f"{case['name']} does not apply")
            continue
        status, log, verdicts, problem = simulate(args.simulate, tree, cells, out, case["run"])
        caught = [line for line in verdicts if line.startswith("BENCH FAIL") and case["expect"] in line]
        if problem is None and status != 0 and caught and "BENCH PASS" not in verdicts:
            print(f"PASS {case['name']} fails {case['run']}: {caught[0]}")
        else:
            seen = problem or (verdicts[0] if verdicts else f"no verdict, exit {status}")
            print(f"FAIL {case['name']} is not caught by {case['run']} with '{case['expect']}': {seen}")
            failures.append(f"{case['name']} not caught, see {log}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(cases)} bench faults, each caught by its run with its own message")
    return 0


if __name__ == "__main__":
    sys.exit(main())
