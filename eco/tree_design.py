"""Writes a design file of the patched tree: every path that the tree holds a copy of is taken from there."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="patched tree, as a path from the project's root")
parser.add_argument("design", help="design file inside the tree, rewritten in place")
args = parser.parse_args()


def retarget(path):
    copy = os.path.join(args.tree, path)
    return copy if os.path.exists(copy) else path


with open(args.design) as source:
    design = json.load(source)

for key in ("files", "inc"):
    design[key] = [retarget(path) for path in design[key] or []]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = retarget(design[key])
bench = design.get("bench")
if bench:
    for key in ("files", "inc", "data"):
        bench[key] = [retarget(path) for path in bench.get(key) or []]

# Flow scripts are not patched, so they stay at the project's root.
missing = [path for path in design["files"] + (bench or {}).get("files", []) if not os.path.exists(path)]
if missing:
    raise SystemExit(f"{args.design}: no such file: {' '.join(missing)}")

with open(args.design, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
