#!/usr/bin/env python3
"""IR-drop share and utilization of each level, from its sign-off report."""

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT:SHARE",
                        help="a level's report.json and its share of the drop limit, in percent")
    parser.add_argument("--layout", action="append", default=[], metavar="NAME=DEF",
                        help="the level's layout, which the report must have read")
    parser.add_argument("--total", type=float, required=True, help="drop limit per rail over all levels, in percent")
    args = parser.parse_args()

    layouts = dict(entry.split("=", 1) for entry in args.layout)
    failures = []
    total = 0.0
    for entry in args.level:
        name, rest = entry.split("=", 1)
        path, share = rest.rsplit(":", 1)
        share = float(share)
        try:
            report = json.load(open(path))
            figures = report["figures"]
            drop = float(figures["ir_drop_pct"])
            utilization = float(figures["utilisation_pct"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{name}: cannot read the drop and utilization from {path} ({error})")
            continue

        # A report of an older layout would give an old figure. The report
        # names its inputs as the run saw them, so the layout is matched by
        # content and may be given under another path.
        if name in layouts:
            try:
                digest = hashlib.sha256(open(layouts[name], "rb").read()).hexdigest()
            except OSError as error:
                failures.append(f"{name}: cannot read {layouts[name]} ({error})")
                continue
            if digest not in report.get("inputs", {}).values():
                failures.append(f"{name}: {path} was not made from the current {layouts[name]}")

        total += drop
        print(f"FIGURE ir_drop_pct_{name} {drop:.3f}")
        print(f"FIGURE utilization_pct_{name} {utilization:.2f}")
        if drop > share:
            failures.append(f"{name}: IR drop {drop:.3f}% over its share of {share:.1f}%")

    print(f"FIGURE ir_drop_pct_levels {total:.3f}")
    if total > args.total:
        failures.append(f"IR drop of the levels together {total:.3f}%, over {args.total:.1f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS IR drop within each level's share and {args.total:.1f}% together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
