#!/usr/bin/env python3
"""Sign-off's power and cell area of each level by group: clock tree, hold buffers, other logic and SRAMs."""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ["clock tree", "hold buffers", "other logic", "SRAMs"]

# The groups must add up to sign-off's power and cell area to these.
POWER_TOLERANCE_MW = 0.005
AREA_TOLERANCE_UM2 = 0.01


def fail(text):
    sys.exit(f"FAIL {text}")


def liberty_areas(power_script):
    """Cell areas from the Liberty files that sign-off's power session read."""
    found = re.search(r"set ::so::libs \[list (.*)\]", power_script.read_text())
    if not found:
        fail(f"{power_script}: no Liberty list")
    areas = {}
    for name in re.findall(r'"([^"]+)"', found.group(1)):
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as liberty:
            text = liberty.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{]*?\barea\s*:\s*([\d.eE+-]+)', text):
            areas.setdefault(cell.group(1), float(cell.group(2)))
    return areas


def sign_off_groups(clocks_log):
    """Instances that sign-off's power check put on the clock tree and among the registers."""
    found = collections.defaultdict(set)
    for line in clocks_log.read_text().splitlines():
        if line.startswith("GROUP "):
            _, kind, instance = line.split(" ", 2)
            found[kind].add(instance)
    if not found["clock"] or not found["sequential"]:
        fail(f"{clocks_log}: no clock or sequential group")
    return found


def group_of(instance, cell, clock, partition):
    if cell == partition:
        return "partitions"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "taps and fill"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if instance in clock:
        return "clock tree"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    return "other logic"


def read_level(folder, config, partition):
    report = json.loads((folder / "report.json").read_text())["figures"]
    macro_mw = tomllib.loads(config.read_text()).get("power", {}).get("macro_mw", {})
    areas = liberty_areas(folder / "power" / "power.tcl")
    groups = sign_off_groups(folder / "power" / "clocks.log")
    power = collections.defaultdict(float)
    area = collections.defaultdict(float)
    cells = collections.Counter()
    with open(folder / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{folder}: not sign-off's instance table")
        for line in table:
            instance, cell, *_, total = line.rstrip("\n").split("\t")
            group = group_of(instance, cell, groups["clock"], partition)
            # A macro's Liberty leaves out its array; sign-off adds the
            # configured figure for each instance.
            power[group] += float(total) * 1e3 + macro_mw.get(cell, 0.0)
            cells[group] += 1
            if group == "other logic" and instance in groups["sequential"]:
                power["registers"] += float(total) * 1e3
                cells["registers"] += 1
            if group in GROUPS and group != "SRAMs":
                if cell not in areas:
                    fail(f"{folder}: no Liberty area for {cell}")
                area[group] += areas[cell]
    return report, power, area, cells


def print_level(name, own_mw, report, power, area, cells):
    measured = sum(power[group] for group in GROUPS)
    if abs(measured - own_mw) > POWER_TOLERANCE_MW:
        fail(f"{name}: the groups add up to {measured:.3f} mW, sign-off gives {own_mw:.3f} mW")
    cell_area = sum(area.values())
    if abs(cell_area - report["cell_area_um2"]) > AREA_TOLERANCE_UM2:
        fail(f"{name}: the groups hold {cell_area:.2f} um2 of cells, sign-off counts {report['cell_area_um2']:.2f}")
    print(f"{'group':14} {'cells':>6} {'mW':>8} {'share':>6} {'um2':>9} {'share':>6}")
    for group in GROUPS:
        area_text = f"{area[group]:9.2f} {100 * area[group] / cell_area:5.1f}%" if group != "SRAMs" else ""
        print(f"{group:14} {cells[group]:6d} {power[group]:8.3f} {100 * power[group] / own_mw:5.1f}% {area_text}")
    print(f"{'total':14} {sum(cells[group] for group in GROUPS):6d} {measured:8.3f} {'':6} {cell_area:9.2f}")
    print(f"other logic holds {cells['registers']} registers at {power['registers']:.3f} mW")
    print(f"FIGURE {name}_registers_mw {power['registers']:.4f}")
    for group in GROUPS:
        slug = group.replace(" ", "_")
        print(f"FIGURE {name}_{slug}_mw {power[group]:.4f}")
        print(f"FIGURE {name}_{slug}_cells {cells[group]}")
        if group != "SRAMs":
            print(f"FIGURE {name}_{slug}_um2 {area[group]:.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="RUN:CONFIG, the partition's sign-off run and configuration")
    parser.add_argument("--top", help="RUN:CONFIG, the top's, which is given less its partitions")
    parser.add_argument("--partition-cell", default="dtuq_pair")
    parser.add_argument("--partitions", type=int, default=8)
    args = parser.parse_args()

    folder, config = (pathlib.Path(path) for path in args.partition.split(":", 1))
    report, power, area, cells = read_level(folder, config, args.partition_cell)
    partition_mw = report["power_mw"]
    print(f"{args.partition_cell}: power_mw {partition_mw:.3f} ({folder})")
    print_level(args.partition_cell, partition_mw, report, power, area, cells)

    if args.top:
        folder, config = (pathlib.Path(path) for path in args.top.split(":", 1))
        report, power, area, cells = read_level(folder, config, args.partition_cell)
        if cells["partitions"] != args.partitions:
            fail(f"{folder}: {cells['partitions']} partitions, not {args.partitions}")
        # The top's table lists each partition without power, and sign-off
        # adds the partition run's figure for each.
        own_mw = report["power_mw"] - args.partitions * partition_mw
        print(f"top: power_mw {report['power_mw']:.3f} less {args.partitions} x {partition_mw:.3f} "
              f"= {own_mw:.3f} mW of its own ({folder})")
        print_level("dtuq", own_mw, report, power, area, cells)


if __name__ == "__main__":
    main()
