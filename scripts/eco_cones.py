#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Fan-in cones of the ECO's changed registers
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist of the patched RTL, with final register names")
parser.add_argument("start", help="synthesized netlist of the released RTL, with final register names")
parser.add_argument("--registers", required=True, help="changed register patterns, one per line")
parser.add_argument("--names", required=True, help="RTL and final name of each renamed register")
parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell and macro")
parser.add_argument("--final", required=True,
                    help="final netlist of the released database, whose instances a cone may read")
parser.add_argument("--out", required=True, help="written: cells, connections and clocks of the cones")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Output pins by cell
# ----------------------------------------------------------------------------

outputs = {}
for path in args.liberty:
    cell = None
    group = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs.setdefault(cell, set())
            continue
        match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            group = re.sub(r"\[\d+\]$", "", match.group(2))
            continue
        if cell and group and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(group)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

name_pattern = r"\\\S+|[A-Za-z_][\w$]*"
instance_start = re.compile(rf"^\s+(\w+)\s+({name_pattern})\s+\(\s*$")
connection = re.compile(rf"^\s*\.(\w+)\((.*)\),?\s*$")
net_pattern = re.compile(rf"({name_pattern})(\s*\[\d+\])?")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    bits = []
    for item in text.split(","):
        match = net_pattern.fullmatch(item.strip())
        if not match:
            sys.exit(f"FAIL: cannot read the connection {item.strip()!r}")
        bits.append(plain(match.group(1)) + (match.group(2) or "").replace(" ", ""))
    return list(reversed(bits))


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    for line in open(path):
        if current is None:
            match = re.match(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(low, high + 1):
                        ports.add(f"{match.group(5)}[{bit}]")
                else:
                    ports.add(match.group(5))
                continue
            if re.match(r"^\s+assign\s", line):
                continue
            match = instance_start.match(line)
            if match:
                current = plain(match.group(2))
                cells[current] = {"master": match.group(1), "pins": {}}
            continue
        if line.strip() == ");":
            current = None
            continue
        match = connection.match(line)
        if not match:
            sys.exit(f"FAIL: cannot read the line {line.strip()!r} of {path}")
        pin, text = match.groups()
        bits = nets_of(text)
        if len(bits) == 1:
            cells[current]["pins"][pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                cells[current]["pins"][f"{pin}[{index}]"] = bit
    return cells, ports


cells, ports = read_netlist(args.netlist)
start_cells, _ = read_netlist(args.start)

for entry in cells.values():
    if entry["master"] not in outputs:
        sys.exit(f"FAIL: no Liberty cell {entry['master']}")

drivers = {}
for name, entry in cells.items():
    for pin, net in entry["pins"].items():
        if re.sub(r"\[\d+\]$", "", pin) in outputs[entry["master"]]:
            if net in drivers:
                sys.exit(f"FAIL: net {net} has two drivers")
            drivers[net] = (name, pin)


def is_register(name):
    return cells[name]["master"].startswith("sg13g2_dfrbp")


def is_buffer(name):
    return cells[name]["master"].startswith("sg13g2_buf_")


# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

patterns = []
for line in open(args.registers):
    line = line.split("#")[0].strip()
    if line:
        patterns.append(line)

# A pattern matches a register's final name or its name in the flat RTL,
# with * as the only wildcard
def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


rtl_names = {}
for line in open(args.names):
    rtl_name, final_name = line.split()
    rtl_names[final_name] = rtl_name

registers = sorted(name for name in cells if is_register(name))
changed = []
for pattern in patterns:
    matched = [name for name in registers if matches(name, pattern)
               or matches(rtl_names.get(name, name), pattern)]
    if not matched:
        sys.exit(f"FAIL: the pattern {pattern} matches no register of {args.netlist}")
    changed.extend(matched)
changed = sorted(set(changed))

# Registers that synthesis numbers keep their output net's name instead
start_by_output = {}
for name, entry in start_cells.items():
    if entry["master"].startswith("sg13g2_dfrbp"):
        start_by_output[entry["pins"]["Q"]] = name
start_name = {}
for name in registers:
    if name in start_cells:
        start_name[name] = name
    elif cells[name]["pins"]["Q"] in start_by_output:
        start_name[name] = start_by_output[cells[name]["pins"]["Q"]]

new_registers = sorted(name for name in registers if name not in start_name)
unlisted = [name for name in new_registers if name not in changed]
if unlisted:
    sys.exit(f"FAIL: new registers outside the list: {' '.join(unlisted[:5])}")
kept = set(start_name.values())
lost = sorted(name for name in start_cells if start_cells[name]["master"].startswith("sg13g2_dfrbp")
              and name not in kept)
if lost:
    sys.exit(f"FAIL: released registers missing from the patched netlist: {' '.join(lost[:5])}")

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# A cone runs back from a register input to register and macro outputs and
# ports. Buffers are passed through, since repair sizes the copied cone on
# its placed wires.
boundary = {}
cone = {}


# A named net of the released netlist ends a cone too, so that shared
# signals such as the functional reset keep their one source
anonymous = re.compile(r"_\d+_")
start_nets = set()
for entry in start_cells.values():
    start_nets.update(entry["pins"].values())


def is_shared(net):
    return not anonymous.fullmatch(net) and net in start_nets


def source_of(net):
    while not is_shared(net) and net in drivers and is_buffer(drivers[net][0]):
        net = cells[drivers[net][0]]["pins"]["A"]
    return net


# ----------------------------------------------------------------------------
# Gates that the released netlist already has
# ----------------------------------------------------------------------------

# A gate of the patched netlist whose cell and input signals equal those of
# a gate of the released netlist computes the same signal, so a cone ends
# at that gate's output in the database instead of copying it. Signals are
# compared from the registers, macros and ports forward, and the released
# gate must still be in the final netlist (physical repair only adds
# buffers, resizes and swaps equal pins, so a gate keeps its function).
final_instance = re.compile(rf"^\s*(\w+)\s+({name_pattern})\s+\(")
final_instances = set()
for line in open(args.final):
    match = final_instance.match(line)
    if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
        final_instances.add(plain(match.group(2)))
if len(final_instances) < len(start_cells) // 2:
    sys.exit(f"FAIL: read only {len(final_instances)} instances from {args.final}")

start_drivers = {}
for name, entry in start_cells.items():
    if entry["master"] not in outputs:
        sys.exit(f"FAIL: no Liberty cell {entry['master']}")
    for pin, net in entry["pins"].items():
        if re.sub(r"\[\d+\]$", "", pin) in outputs[entry["master"]]:
            start_drivers[net] = (name, pin)


def start_source(net):
    while net in start_drivers and start_cells[start_drivers[net][0]]["master"].startswith("sg13g2_buf_"):
        net = start_cells[start_drivers[net][0]]["pins"]["A"]
    return net


def input_pins(entry):
    return sorted((pin, net) for pin, net in entry["pins"].items()
                  if re.sub(r"\[\d+\]$", "", pin) not in outputs[entry["master"]])


start_gates = {}
for name, entry in start_cells.items():
    master = entry["master"]
    if master.startswith(("sg13g2_dfrbp", "sg13g2_buf_", "RM_")) or name not in final_instances:
        continue
    key = (master, tuple((pin, start_source(net)) for pin, net in input_pins(entry)))
    start_gates.setdefault(key, name)

equal = {}


def start_signal(net):
    """The released netlist's net that carries the same signal, or None"""
    net = source_of(net)
    if net in equal:
        return equal[net]
    equal[net] = None
    if net in ports or is_shared(net):
        equal[net] = net
    elif net in drivers:
        name, pin = drivers[net]
        master = cells[name]["master"]
        if master.startswith("sg13g2_dfrbp"):
            if name in start_name:
                equal[net] = start_source(start_cells[start_name[name]]["pins"][pin])
        elif master.startswith("RM_"):
            if name in start_cells:
                equal[net] = start_source(start_cells[name]["pins"][pin])
        else:
            signals = []
            for input_pin, input_net in input_pins(cells[name]):
                signal = start_signal(input_net)
                if signal is None:
                    return None
                signals.append((input_pin, signal))
            gate = start_gates.get((master, tuple(signals)))
            if gate is not None:
                equal[net] = start_source(start_cells[gate]["pins"][pin])
                reused[net] = (gate, pin)
    return equal[net]


reused = {}


def trace(net):
    net = source_of(net)
    if net in boundary or net in cone:
        return
    if not is_shared(net) and net not in ports and net in drivers \
            and not is_register(drivers[net][0]) and start_signal(net) is not None and net in reused:
        gate, pin = reused[net]
        boundary[net] = f"start {gate} {pin}"
        return
    if is_shared(net) and net not in ports:
        name, pin = drivers[net]
        if is_register(name) and name in new_set:
            sys.exit(f"FAIL: net {net} of the released netlist is driven by the new register {name}")
        if is_register(name):
            boundary[net] = f"start {start_name[name]} {pin}"
        else:
            boundary[net] = f"net {net}"
            shared_nets.add(net)
        return
    if net not in drivers:
        if net not in ports:
            sys.exit(f"FAIL: net {net} has no driver")
        boundary[net] = f"port {net}"
        return
    name, pin = drivers[net]
    master = cells[name]["master"]
    if is_register(name) or master.startswith("RM_"):
        if is_register(name) and name in new_set:
            boundary[net] = f"new {name} {pin}"
        elif is_register(name):
            boundary[net] = f"start {start_name[name]} {pin}"
        else:
            if name not in start_cells:
                sys.exit(f"FAIL: boundary cell {name} is not in the released netlist")
            boundary[net] = f"start {name} {pin}"
        return
    cone[net] = name
    for input_pin, input_net in cells[name]["pins"].items():
        if re.sub(r"\[\d+\]$", "", input_pin) not in outputs[master]:
            trace(input_net)


new_set = set(new_registers)
shared_nets = set()
sys.setrecursionlimit(100000)
clock_pins = ("CLK",)
for register in changed:
    for pin, net in cells[register]["pins"].items():
        if pin in outputs[cells[register]["master"]] or pin in clock_pins:
            continue
        if register in new_set or pin == "D":
            trace(net)

# ----------------------------------------------------------------------------
# Clock of each new register
# ----------------------------------------------------------------------------

# The clock root of a register is the port or the clock gate output that
# its clock net reaches through buffers
clocks = {}
for register in new_registers:
    net = source_of(cells[register]["pins"]["CLK"])
    if net in ports:
        clocks[register] = f"port {net}"
    elif net in drivers:
        name, pin = drivers[net]
        clocks[register] = f"gate {name} {pin}"
    else:
        sys.exit(f"FAIL: the clock of {register} has no root")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def net_key(net):
    net = source_of(net)
    if net in boundary:
        return boundary[net]
    if net in cone:
        return f"cone {net}"
    sys.exit(f"FAIL: net {net} is neither in a cone nor at its edge")


with open(args.out, "w") as out:
    out.write("# Generated by scripts/eco_cones.py from the patched netlist; do not edit\n")
    for register in changed:
        if register in new_set:
            out.write(f"register\t{register}\tnew\t{cells[register]['master']}\n")
        else:
            out.write(f"register\t{start_name[register]}\tchanged\t{cells[register]['master']}\n")
        for pin, net in sorted(cells[register]["pins"].items()):
            name = register if register in new_set else start_name[register]
            if pin in outputs[cells[register]["master"]]:
                if register in new_set:
                    out.write(f"output\t{name}\t{pin}\t{net}\n")
            elif pin in clock_pins:
                if register in new_set:
                    out.write(f"clock\t{name}\t{clocks[register]}\n")
            elif register in new_set or pin == "D":
                out.write(f"input\t{name}\t{pin}\t{net_key(net)}\n")
    # Register pins that a shared net of the patched netlist reaches through
    # buffers, whose nets in the database carry the same signal
    loads = {}
    for name, entry in cells.items():
        if not is_register(name) or name in new_set:
            continue
        for pin, pin_net in entry["pins"].items():
            if pin in outputs[entry["master"]]:
                continue
            source = source_of(pin_net)
            if source in shared_nets:
                loads.setdefault(source, []).append(f"{start_name[name]}/{pin}")
    for net in sorted(shared_nets):
        if net not in loads:
            sys.exit(f"FAIL: the shared net {net} reaches no released register")
        for load in sorted(loads[net]):
            out.write(f"tap\t{net}\t{load}\n")
    for net, name in sorted(cone.items()):
        entry = cells[name]
        out.write(f"cell\t{name}\t{entry['master']}\n")
        for pin, pin_net in sorted(entry["pins"].items()):
            if re.sub(r"\[\d+\]$", "", pin) in outputs[entry["master"]]:
                out.write(f"drives\t{name}\t{pin}\t{pin_net}\n")
            else:
                out.write(f"input\t{name}\t{pin}\t{net_key(pin_net)}\n")

print(f"eco_cones: {len(changed)} changed registers ({len(new_registers)} new), {len(cone)} cone cells, "
      f"{len(boundary)} boundary nets, {sum(1 for key in boundary.values() if key.startswith('start _'))} "
      f"of them outputs of released gates")
