#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bB][01xXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}


def bit_names(name, width):
    """Bits of a port or net, least significant first."""
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stream = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def until(stop):
        found = []
        while stream[position] != stop:
            found.append(take())
        take()
        return found

    def item(token):
        literal = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if literal:
            digits = literal.group(2).replace("_", "").rjust(int(literal.group(1)), "0")
            return [f"1'b{digit}" for digit in digits]
        if re.fullmatch(r"\[\d+:\d+\]", stream[position]):
            high, low = map(int, take()[1:-1].split(":"))
            return list(reversed(bit_names(token, (high, low))))
        return [token]

    def connection():
        """A pin's connection as bits, most significant first; None when open."""
        token = take()
        if token == ")":
            return None
        if token == "{":
            parts = []
            while True:
                parts.extend(item(take()))
                if take() == "}":
                    break
        else:
            parts = item(token)
        take()
        return parts

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        until(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if re.fullmatch(r"\[\d+:\d+\]", stream[position]):
                    width = tuple(map(int, take()[1:-1].split(":")))
                for name in until(";"):
                    if name == ",":
                        continue
                    module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                continue
            if word == "assign":
                left = item(take())
                take()
                right = item(take())
                take()
                module.instances[f"assign {left[0]}"] = ("assign", {"Y": left, "A": right})
                continue
            cell = word
            name = take()
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ".":
                    pin = take()
                    take()
                    pins[pin] = connection()
            take()
            module.instances[name] = (cell, pins)
    return modules


def pin_bits(module, pins):
    """{pin bit: net bit} of one instance, with whole buses split."""
    flat = {}
    for pin, nets in pins.items():
        if nets is None:
            continue
        if len(nets) == 1 and "[" not in nets[0] and module.widths.get(nets[0]) is not None:
            nets = list(reversed(bit_names(nets[0], module.widths[nets[0]])))
        if len(nets) == 1:
            flat[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                flat[f"{pin}[{index}]"] = net
    return flat


class Chains:
    """Chains of one module, traced from each scan_out bit back to its scan_in bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.pins = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            flat = pin_bits(module, pins)
            self.pins[name] = (cell, flat)
            for pin, net in flat.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.blocks:
            return self.blocks[cell].module.ports.get(base) == "output"
        if cell == "assign":
            return base == "Y"
        return base in OUTPUT_PINS or base.endswith("_out")

    def trace(self, chain):
        """(flops, inverted, lockups, passed blocks) of one chain, or an error text."""
        net = f"scan_out[{chain}]"
        flops = inverted = lockups = 0
        blocks = []
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                return flops, inverted, lockups, blocks
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return f"reaches {net}"
            if net in seen:
                return f"loops at net {net}"
            seen.add(net)
            if net not in self.drivers:
                return f"net {net} has no driver"
            name, pin = self.drivers[net]
            cell, flat = self.pins[name]
            if cell in self.blocks:
                port = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not port:
                    return f"passes {name}/{pin}, which is no scan output"
                index = int(port.group(1))
                inner = self.blocks[cell].trace(index)
                if isinstance(inner, str):
                    return f"{name} chain {index} {inner}"
                flops += inner[0]
                inverted ^= inner[1]
                lockups += inner[2]
                blocks.append(f"{name}:{index}")
                net = flat.get(f"scan_in[{index}]", "")
            elif re.match(r"(SDF|DFF)[HL]", cell):
                if "SI" not in flat:
                    return f"passes {name} ({cell}), which has no scan input"
                flops += 1
                inverted ^= pin == "QN"
                net = flat["SI"]
            elif re.match(r"D[HL]Lx", cell):
                lockups += 1
                net = flat["D"]
            elif re.match(r"(BUF|HB)", cell) or cell == "assign":
                net = flat["A"]
            elif re.match(r"(CK)?INV", cell):
                inverted ^= 1
                net = flat["A"]
            else:
                return f"passes {name} ({cell})"


def kit_models(cells_dir, out_dir):
    """Cell models of every Vt flavour, from the kit's RVT files.

    Register and latch outputs get a 10 ps delay, so that the result does not
    rest on the simulator's event order. With the clock tree at zero delay, a
    register whose clock passes fewer cells could otherwise update before the
    next register of its chain samples it."""
    paths = []
    text = ""
    for group in CELL_FILES:
        names = [name for name in os.listdir(cells_dir) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
        if len(names) != 1:
            sys.exit(f"FAIL no single RVT model file for {group} in {cells_dir}")
        text += open(os.path.join(cells_dir, names[0])).read() + "\n"
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    primitives = {}
    for primitive in re.findall(r"primitive .*?endprimitive\n", text, flags=re.S):
        primitives.setdefault(primitive.split()[1], primitive)
    cells = re.sub(r"primitive .*?endprimitive\n", "", text, flags=re.S)
    for flavour in ("R", "L", "SL"):
        path = os.path.join(out_dir, f"cells_{flavour}.v")
        with open(path, "w") as out:
            if flavour == "R":
                out.write("".join(primitives.values()))
            out.write(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--test-mode", action="store_true", help="the level has a test_mode pin, held at 1")
    parser.add_argument("--balance", type=float, default=0.10, help="largest max/min - 1 within a level")
    parser.add_argument("--models", action="append", default=[], help="model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on the bench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist] + [entry.split("=", 1)[1] for entry in args.block] + args.models:
        if not os.path.isfile(path):
            sys.exit(f"FAIL cannot read {path}")

    # trace
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        modules = read_netlist(path)
        if name not in modules:
            sys.exit(f"FAIL {path} has no module {name}")
        blocks[name] = Chains(modules[name], {})
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL {args.netlist} has no module {args.top}")
    top = Chains(modules[args.top], blocks)

    failures = []
    chains = []
    for chain in range(args.chains):
        found = top.trace(chain)
        if isinstance(found, str):
            failures.append(f"chain {chain} {found}")
            chains.append(None)
            continue
        flops, inverted, lockups, passed = found
        chains.append(found)
        print(f"chain {chain}: {flops} flops, {'inverting' if inverted else 'non-inverting'}, "
              f"{lockups} lockup latches{', through ' + ' '.join(passed) if passed else ''}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    lengths = [found[0] for found in chains]
    if min(lengths) == 0:
        print("FAIL a chain holds no flop: scan is not stitched in this netlist")
        return 1
    levels = {}
    for chain, found in enumerate(chains):
        levels.setdefault("block" if found[3] else "own", []).append(found[0])
    for level, sizes in sorted(levels.items()):
        balance = max(sizes) / min(sizes) - 1
        print(f"FIGURE scan_chains_{level} {len(sizes)}")
        print(f"FIGURE scan_min_flops_{level} {min(sizes)}")
        print(f"FIGURE scan_max_flops_{level} {max(sizes)}")
        print(f"FIGURE scan_balance_pct_{level} {100 * balance:.2f}")
        if balance > args.balance:
            failures.append(f"{level} chains of {min(sizes)} to {max(sizes)} flops differ by "
                            f"{100 * balance:.1f}%, over {100 * args.balance:.0f}%")
    print(f"FIGURE scan_spread_pct {100 * (max(lengths) / min(lengths) - 1):.2f}")
    print(f"FIGURE scan_flops {sum(lengths)}")

    # bench
    cycles = max(lengths) + 64
    with open(os.path.join(args.out, "scan_shift_chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(found[1]) for found in chains) + "};\n")
        connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
        if args.test_mode:
            connections.append(".test_mode(test_mode)")
        out.write(f"`define SCAN_DUT {args.top} dut ({', '.join(connections)});\n")
    # Tap, fill and decap cells have no function and no model.
    physical = sorted({cell for chains_of in [top] + list(blocks.values())
                       for cell, _ in chains_of.pins.values() if re.match(r"(TAPCELL|FILLER|DECAP)", cell)})
    with open(os.path.join(args.out, "physical_cells.v"), "w") as out:
        out.writelines(f"module {cell} ();\nendmodule\n" for cell in physical)
    files = kit_models(args.cells, args.out) + [os.path.join(args.out, "physical_cells.v")] + args.models
    files += [entry.split("=", 1)[1] for entry in args.block]
    files += [args.netlist, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.sv")]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write(f"+incdir+{os.path.abspath(args.out)}\n")
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # shift
    log = os.path.join(args.out, "simulation.log")
    command = args.simulate.format(files=file_list, top="scan_shift_tb", log=log, seed=args.seed)
    status = subprocess.run(command, shell=True).returncode
    if not os.path.isfile(log):
        print(f"FAIL the simulator wrote no log ({command})")
        return 1
    seen = {}
    done = False
    for line in open(log):
        match = re.match(r"SCAN chain (\d+) length (-?\d+) mismatches (\d+)", line)
        if match:
            seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        done |= line.startswith("SCAN done")
    if status != 0 or not done:
        failures.append(f"the simulation did not finish (exit {status}), see {log}")
    failed = set()
    for chain, length in enumerate(lengths):
        if chain not in seen:
            failures.append(f"chain {chain} has no result in {log}")
            failed.add(chain)
            continue
        shifted, mismatches = seen[chain]
        if shifted < 0:
            failures.append(f"chain {chain} never gave a known bit in {cycles} cycles")
        elif shifted != length:
            failures.append(f"chain {chain} shifted through {shifted} cycles, the netlist has {length} flops")
            failed.add(chain)
        if mismatches:
            failures.append(f"chain {chain} gave {mismatches} wrong bits")
            failed.add(chain)
    print(f"FIGURE scan_shift_cycles {cycles}")
    print(f"FIGURE scan_shift_failed_chains {len(failed)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {args.chains} chains shift {min(lengths)} to {max(lengths)} flops with the expected pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
