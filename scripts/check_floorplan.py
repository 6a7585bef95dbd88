#!/usr/bin/env python3
"""Holds a placed dtuq_pair and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

PIN_SIDES = [
    (r"tone_", "south", None),
    (r"req_", "north", 0),
    (r"ret_", "north", 1),
    (r"out_", "north", 2),
    (r"(olr_|sw_|stat_|clk$|rst_n$|scan_)", "west", None),
]
SRAMS = {
    "u_table_store.u_ram0.u_macro": ("west", "south", "FN"),
    "u_table_store.u_ram1.u_macro": ("east", "south", "N"),
    "u_reorder.u_ram0.u_macro": ("west", "north", "FN"),
    "u_reorder.u_ram1.u_macro": ("east", "north", "N"),
    "u_assembler.u_ram.u_macro": ("middle", "middle", "N"),
}
CHAINS = 8
CHAIN_SPREAD = 0.10
MAX_UTILIZATION = 0.60
MAX_FREE_UTILIZATION = 0.65
PASS_THROUGH = {"A": "Y", "D": "Q"}


def read_config(path, values=None):
    """Variables of a config.mk and the files it includes (paths from the project root)."""
    values = {} if values is None else values
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        include = re.match(r"\s*include\s+(\S+)", line)
        if include:
            read_config(include.group(1), values)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_sizes(platform):
    sizes = {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    for lef in glob.glob(os.path.join(flow_home, "platforms", platform, "lef", "*.lef")):
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    return design


def parse_statement(design, section, statement):
    dbu = design["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / dbu, int(y) / dbu, orient)
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ SPECIAL" in statement or not place:
            if layer:
                design["special_layers"].add(layer.group(1))
            return
        design["pins"][name] = (layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    elif section == "NETS":
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"\+ (?:ROUTED|NEW|FIXED) (\S+)", statement))
        design["special_layers"].update(re.findall(r"NEW (\S+) \d+", statement))


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def trace_chains(design, failures, chains=range(CHAINS)):
    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
            outputs[(component, pin)] = net
    components = design["components"]

    def next_stop(net):
        """The scan input or scan output port that a net reaches through buffers."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = components[component][0]
                if master.startswith("SDF") and pin == "SI":
                    found.append((component, pin))
                elif re.match(r"(BUF|HB|INV|DLL)", master) and pin in PASS_THROUGH:
                    todo.append(outputs.get((component, PASS_THROUGH[pin])))
        return found

    lengths = []
    stitched = set()
    for chain in chains:
        start = f"scan_in[{chain}]"
        net = next((n for n, c in design["nets"].items() if ("PIN", start) in c), None)
        length = 0
        while net:
            stops = next_stop(net)
            if len(stops) != 1:
                failures.append(f"chain {chain}: {len(stops)} scan inputs or outputs follow net {net}")
                break
            component, pin = stops[0]
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {pin}")
                break
            if component in stitched:
                failures.append(f"chain {chain} loops at {component}")
                break
            stitched.add(component)
            length += 1
            net = outputs.get((component, "QN"))
        lengths.append(length)
    flops = [name for name, component in components.items() if component[0].startswith("SDF")]
    if len(stitched) != len(flops):
        failures.append(f"{len(flops) - len(stitched)} of {len(flops)} scan flops are on no chain")
    if min(lengths) == 0 or max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        failures.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within 10%")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_sizes(config["PLATFORM"])
    design = read_def(args.def_file)
    failures = []

    # outline
    die = [float(v) for v in config["DIE_AREA"].split()]
    core = [float(v) for v in config["CORE_AREA"].split()]
    dbu = design["dbu"]
    if [round(v / dbu, 3) for v in design["die"]] != [round(v, 3) for v in die]:
        failures.append(f"die {design['die']} is not DIE_AREA {die}")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if abs(core_height - 2 * core_width) > 0.01 * core_height:
        failures.append(f"core {core_width:.2f} x {core_height:.2f} um is no 1:2 portrait")

    # utilization
    macros = {n: c for n, c in design["components"].items() if c[0].startswith("fakeram")}
    cell_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box(c, sizes))
                    for n, c in design["components"].items() if n not in macros)
    macro_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box(c, sizes)) for c in macros.values())
    core_area = core_width * core_height
    utilization = (cell_area + macro_area) / core_area
    free_utilization = cell_area / (core_area - macro_area)
    if utilization > MAX_UTILIZATION:
        failures.append(f"utilization {utilization:.1%} is over {MAX_UTILIZATION:.0%}")
    if free_utilization > MAX_FREE_UTILIZATION:
        failures.append(f"cells fill {free_utilization:.1%} of the free core, over {MAX_FREE_UTILIZATION:.0%}")

    # SRAM places and orientations
    if sorted(macros) != sorted(SRAMS):
        failures.append(f"SRAMs {sorted(macros)} are not the planned five")
    for name, (column, row, orient) in SRAMS.items():
        if name not in macros:
            continue
        x0, y0, x1, y1 = box(macros[name], sizes)
        wanted_x = {"west": abs(x0 - core[0]), "east": abs(x1 - core[2]),
                    "middle": abs((x0 + x1) - (core[0] + core[2])) / 2}[column]
        wanted_y = {"south": abs(y0 - core[1]), "north": abs(y1 - core[3]),
                    "middle": abs((y0 + y1) - (core[1] + core[3])) / 2}[row]
        if wanted_x > 0.1 or wanted_y > 0.1:
            failures.append(f"{name} is not at the {row} {column} place of the core")
        if macros[name][3] != orient:
            failures.append(f"{name} has orientation {macros[name][3]}, not {orient}")

    # halos
    halo = float(config["SRAM_HALO"])
    keepouts = [box(c, sizes) for c in macros.values()]
    for name, component in design["components"].items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for k0, k1, k2, k3 in keepouts:
            if x0 < k2 + halo - 1e-3 and x1 > k0 - halo + 1e-3 and y0 < k3 + halo - 1e-3 and y1 > k1 - halo + 1e-3:
                failures.append(f"{name} lies in the {halo} um halo of an SRAM")
                break

    # pin sides
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    for pin, (layer, x, y) in design["pins"].items():
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else
                "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        rule = next(((s, t) for pattern, s, t in PIN_SIDES if re.match(pattern, pin)), None)
        if rule is None:
            failures.append(f"pin {pin} belongs to no interface")
            continue
        wanted, third = rule
        if side != wanted:
            failures.append(f"pin {pin} is on the {side} edge, not the {wanted}")
        elif third is not None and not third * die_width / 3 - 0.5 <= x <= (third + 1) * die_width / 3 + 0.5:
            failures.append(f"pin {pin} is outside its third of the north edge")
    if "clk" in design["pins"] and abs(design["pins"]["clk"][2] - (die[1] + die[3]) / 2) > 0.05 * die_height:
        failures.append("clk is not at mid-height of the west edge")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if config.get("MAX_ROUTING_LAYER") != top_layer:
        failures.append(f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')} is not the top layer {top_layer}")
    for pin, (layer, x, y) in design["pins"].items():
        if layer_number(layer) > layer_number(top_layer):
            failures.append(f"pin {pin} is on {layer}, above {top_layer}")
    for layer in design["special_layers"]:
        if layer_number(layer) > layer_number(top_supply):
            failures.append(f"the supply grid uses {layer}, above {top_supply}")

    # scan chains
    lengths = trace_chains(design, failures)

    print(f"utilization {utilization:.1%} ({free_utilization:.1%} of the free core), "
          f"{len(macros)} SRAMs, {len(design['pins'])} pins, chains {lengths}")
    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
