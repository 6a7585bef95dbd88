#!/usr/bin/env python3
"""Holds a placed dtuq top and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib

from check_floorplan import layer_number, read_config, read_def, read_sizes, trace_chains

PARTITIONS = 8
COLUMNS = 4
MAX_CHANNEL = 12.0
# the top's own chains; the others pass through the partitions
TOP_CHAINS = range(64, 68)
PIN_SIDES = [
    (r"tone_", "south"),
    (r"(rs_req_|rs_ret_|dtu_out_)", "north"),
    (r"(apb_|olr_|clk$|pclk$|rst_n$|presetn$|scan_|test_mode$)", "west"),
]


def read_lef_sizes(path, sizes):
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))


def outline(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", required=True, help="the partition view")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_sizes(config["PLATFORM"])
    read_lef_sizes(args.lef, sizes)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    failures = []

    # partitions: two rows of four, unmirrored, partition p in column p % 4
    pairs = {n: c for n, c in design["components"].items() if c[0] == "dtuq_pair"}
    names = [f"u_pair{p}" for p in range(PARTITIONS)]
    if sorted(pairs) != sorted(names):
        failures.append(f"partitions {sorted(pairs)} are not u_pair0 to u_pair{PARTITIONS - 1}")
        names = [n for n in names if n in pairs]
    boxes = {n: outline(pairs[n], sizes) for n in names}
    for name in names:
        if pairs[name][3] != "N":
            failures.append(f"{name} has orientation {pairs[name][3]}, not R0")
    channels = []
    for p in range(PARTITIONS):
        west = f"u_pair{p}"
        east = f"u_pair{p + 1}"
        if p % COLUMNS < COLUMNS - 1 and west in boxes and east in boxes:
            gap = boxes[east][0] - boxes[west][2]
            channels.append(gap)
            overlap = min(boxes[east][3], boxes[west][3]) - max(boxes[east][1], boxes[west][1])
            if overlap < 0.5 * (boxes[west][3] - boxes[west][1]):
                failures.append(f"{east} is not in the row of {west}")
            if not 0 < gap <= MAX_CHANNEL + 1e-3:
                failures.append(f"channel between {west} and {east} is {gap:.3f} um, not above 0 and at most {MAX_CHANNEL}")
        south = f"u_pair{p}"
        north = f"u_pair{p + COLUMNS}"
        if p < COLUMNS and south in boxes and north in boxes:
            gap = boxes[north][1] - boxes[south][3]
            channels.append(gap)
            if abs(boxes[north][0] - boxes[south][0]) > 1e-3:
                failures.append(f"{north} does not stand above {south}")
            if not 0 < gap <= MAX_CHANNEL + 1e-3:
                failures.append(f"channel between {south} and {north} is {gap:.3f} um, not above 0 and at most {MAX_CHANNEL}")

    # pin sides by interface
    die_height = die[3] - die[1]
    for pin, (layer, x, y) in design["pins"].items():
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else
                "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        wanted = next((s for pattern, s in PIN_SIDES if re.match(pattern, pin)), None)
        if wanted is None:
            failures.append(f"pin {pin} belongs to no interface")
        elif side != wanted:
            failures.append(f"pin {pin} is on the {side} edge, not the {wanted}")
    if "clk" in design["pins"] and abs(design["pins"]["clk"][2] - (die[1] + die[3]) / 2) > 0.05 * die_height:
        failures.append("clk is not at mid-height of the west edge")

    # routing layers: signals up to the top layer, the layers above it for supply only
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if config.get("MAX_ROUTING_LAYER") != top_layer:
        failures.append(f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')} is not the top layer {top_layer}")
    for pin, (layer, x, y) in design["pins"].items():
        if layer_number(layer) > layer_number(top_layer):
            failures.append(f"pin {pin} is on {layer}, above {top_layer}")
    supply_layers = sorted(design["special_layers"], key=layer_number)
    if top_supply not in supply_layers:
        failures.append(f"the supply grid has no straps on {top_supply}")
    for layer in supply_layers:
        if layer_number(layer) > layer_number(top_supply):
            failures.append(f"the supply grid uses {layer}, above {top_supply}")

    # utilization of the die that the partitions leave free
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    pair_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    cell_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(outline(c, sizes))
                    for n, c in design["components"].items() if n not in pairs)
    utilization = (cell_area + pair_area) / core_area
    free_utilization = cell_area / (core_area - pair_area)
    density = float(config["PLACE_DENSITY"])
    if free_utilization > density:
        failures.append(f"cells fill {free_utilization:.1%} of the free core, over the placement density {density:.0%}")

    # the top's scan chains
    lengths = trace_chains(design, failures, TOP_CHAINS)

    widest = max(channels) if channels else float("nan")
    print(f"utilization {utilization:.1%} ({free_utilization:.1%} of the free core), {len(pairs)} partitions, "
          f"widest channel {widest:.3f} um, {len(design['pins'])} pins, supply on {' '.join(supply_layers)}, "
          f"chains of {min(lengths)} to {max(lengths)} flops")
    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("top floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
