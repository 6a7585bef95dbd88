#!/usr/bin/env python3
"""Hold buffers of a routed partition by the end they pad and the clocks of its flops."""

import argparse
import collections
import csv
import sys


def end_class(row):
    kind = row["class"].replace("_inv", "").replace("_buf", "")
    start = row["start_kind"].split("_")[0]
    if kind in ("si", "logic_si"):
        return "scan shift" if start == "flop" else "scan entry"
    if kind in ("sram", "logic_sram"):
        return "SRAM input"
    if kind in ("d", "logic_d"):
        if start == "port":
            return "port input to D"
        if start == "flop" and kind == "d":
            return "flop to D, buffers and inverters only"
        return "logic to D"
    if kind in ("output", "logic_output"):
        return "port output"
    return "other"


def clock_relation(row):
    if int(row["launch_depth"]) == 0:
        return "port, no clock path"
    shared = int(row["shared"])
    if shared == int(row["launch_depth"]) == int(row["capture_depth"]):
        return "same leaf"
    launch_gated = row["launch_gated"] == "1"
    capture_gated = row["capture_gated"] == "1"
    if row["common_gated"] == "1" and not launch_gated and not capture_gated:
        return "same clock gate, other leaf"
    if launch_gated and capture_gated:
        return "gated, other gates"
    if capture_gated:
        return "free to gated"
    if launch_gated:
        return "gated to free"
    return "free, other leaves"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the table of scripts/hold_causes.tcl")
    args = parser.parse_args()

    with open(args.table) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {args.table}: no hold buffers")

    buffers = collections.Counter()
    ends = collections.Counter()
    for row in rows:
        count = int(row["buffers"])
        if not count:
            continue
        kind = end_class(row)
        buffers[kind] += count
        ends[kind] += 1

    total = sum(buffers.values())
    print("hold buffers by the end they pad (a tree of buffers counts at its end with least slack)")
    print(f"{'class':40} {'buffers':>8} {'ends':>6}")
    for kind, count in buffers.most_common():
        print(f"{kind:40} {count:8} {ends[kind]:6}")
    print(f"{'total':40} {total:8} {sum(ends.values()):6}")

    hops = [row for row in rows if int(row["buffers"]) and end_class(row) == "scan shift" and row["launch"]]
    if hops:
        print()
        print("padded scan shift hops: capture clock minus launch clock")
        relation = collections.Counter(clock_relation(row) for row in hops)
        for name, count in relation.most_common():
            print(f"  {name:38} {count:6}")
        spread = collections.Counter()
        for row in hops:
            difference = float(row["capture"]) - float(row["launch"])
            spread[int(difference // 5) * 5] += 1
        for low in sorted(spread):
            print(f"  {low:+4d} to {low + 5:+4d} ps {spread[low]:22}")
    print(f"FIGURE hold_buffers {total}")


if __name__ == "__main__":
    main()
