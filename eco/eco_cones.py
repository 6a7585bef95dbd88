"""Lists the registers that a synthesized netlist adds to a frozen one, and the fan-in cones to copy, as Tcl."""
import argparse
import fnmatch
import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Cells by name, each (master, {pin: net}), and the driver of each net."""
    with open(path) as source:
        text = source.read()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, drivers


def is_register(master):
    return master.startswith(("DFF", "SDF"))


parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
parser.add_argument("--cone", action="append", default=[],
                    help="register name pattern whose fan-in cone is copied; other new registers get none")
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells, drivers = read_netlist(args.synth)
frozen, _ = read_netlist(args.frozen)
frozen_registers = {name for name, (master, _) in frozen.items() if is_register(master)}

registers = sorted(name for name, (master, _) in cells.items()
                   if is_register(master) and name not in frozen_registers)
missing = sorted(name for name in frozen_registers
                 if name not in cells or not is_register(cells[name][0]))
if missing:
    raise SystemExit(f"registers of the frozen netlist not in the new one: {' '.join(missing[:10])}")


# A signal is a register's QN, its true value, or a copied gate's output.
# Inverters straight after a register are not copied, so the ECO can take
# the true value from an inverter that the layout already has. Every cone
# ends at registers, so a port is a fault.
def signal(net, gates):
    if net not in drivers:
        raise SystemExit(f"net {net} in a copied cone has no driving cell")
    name, pin = drivers[net]
    master, pins = cells[name]
    if is_register(master):
        if pin != "QN":
            raise SystemExit(f"{name} drives the cone from {pin}; the scan flops have QN only")
        return ["register", name]
    if master.startswith("INV"):
        source = signal(pins["A"], gates)
        if source[0] == "register":
            return ["true", source[1]]
        if source[0] == "true":
            return ["register", source[1]]
    if name not in gates:
        gates[name] = None
        inputs = [(p, signal(n, gates)) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
        gates[name] = (master, inputs, [(p, n) for p, n in pins.items() if p in OUTPUT_PINS], owner)
    return ["gate", net]


# Each gate is listed with the first register whose cone reached it, which
# tells the ECO where to place it.
gates = {}
entries = []
for name in registers:
    master, pins = cells[name]
    if pins.get("CLK") != "clk":
        raise SystemExit(f"{name} is clocked by {pins.get('CLK')}, not by the clock port")
    copied = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cone)
    owner = name
    entries.append((name, master, signal(pins["D"], gates) if copied else None))


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"name {text} needs quoting that this writer does not do")
    return "{" + text + "}"


def tcl_signal(value):
    return "{" + " ".join(tcl_word(part) for part in value) + "}"


with open(args.out, "w") as target:
    target.write(f"# Written by eco/eco_cones.py from {args.synth} against {args.frozen}.\n")
    target.write("# New registers: name, master, and the signal at D (empty where the ECO taps it).\n")
    target.write("set eco_registers {\n")
    for name, master, d_signal in entries:
        target.write(f"  {{{tcl_word(name)} {master} {tcl_signal(d_signal) if d_signal else '{}'}}}\n")
    target.write("}\n")
    target.write("# Gates of the copied cones: synthesis name, master, inputs, output nets and owner.\n")
    target.write("set eco_gates {\n")
    for name, (master, inputs, outputs, owner) in gates.items():
        pins = " ".join(f"{pin} {tcl_signal(value)}" for pin, value in inputs)
        outs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in outputs)
        target.write(f"  {{{tcl_word(name)} {master} {{{pins}}} {{{outs}}} {tcl_word(owner)}}}\n")
    target.write("}\n")

print(f"{len(entries)} new registers, {sum(1 for e in entries if e[2])} with copied cones of {len(gates)} gates")
