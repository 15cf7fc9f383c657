#!/usr/bin/env python3
# ============================================================================
# register_names.py  Register names as the flat RTL gives them
# ============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("registers", help="registers and their output nets, from synthesis (JSON)")
parser.add_argument("--map", required=True, help="written: old and new instance name per line")
parser.add_argument("--netlist-out", required=True, help="written: the netlist with the new names")
args = parser.parse_args()

instance_line = re.compile(r"^(\s+)(sg13g2_\w+)\s+(\\\S+|\S+)\s+\(\s*$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


# Output net of every register, by bit
module = json.load(open(args.registers))["modules"]
if len(module) != 1:
    sys.exit(f"register_names: {len(module)} modules in {args.registers}, not one")
module = next(iter(module.values()))
names_by_bit = {}
for net, entry in module["netnames"].items():
    if net.startswith("$"):
        continue
    offset = entry.get("offset", 0)
    for index, bit in enumerate(entry["bits"]):
        name = net if len(entry["bits"]) == 1 else f"{net}[{index + offset}]"
        names_by_bit.setdefault(bit, []).append(name)

# A register is renamed to its output net and keeps its type suffix. Those
# with a private name keep it.
renames = {}
for cell, entry in module["cells"].items():
    if cell.startswith("$"):
        continue
    output = entry["connections"].get("Q")
    if output is None or len(output) != 1:
        sys.exit(f"register_names: {cell} has no single Q bit")
    names = names_by_bit.get(output[0], [])
    if len(names) != 1:
        sys.exit(f"register_names: {cell} drives {len(names)} named nets")
    new = names[0] + (cell[cell.index("$"):] if "$" in cell else "")
    if new != cell:
        renames[cell] = new

# Registers that the synthesis kept, and unique new names
lines = open(args.netlist).read().split("\n")
instances = set()
for line in lines:
    match = instance_line.match(line)
    if match:
        instances.add(plain(match.group(3)))
renames = {old: new for old, new in renames.items() if old in instances}
if len(set(renames.values())) != len(renames):
    sys.exit("register_names: two registers would take one name")
for new in renames.values():
    if new in instances and new not in renames:
        sys.exit(f"register_names: {new} is taken")

count = 0
for index, line in enumerate(lines):
    match = instance_line.match(line)
    if match and plain(match.group(3)) in renames:
        new = renames[plain(match.group(3))]
        lines[index] = f"{match.group(1)}{match.group(2)} {escaped(new)} ("
        count += 1
if count != len(renames):
    sys.exit(f"register_names: {count} of {len(renames)} registers renamed")

with open(args.netlist_out, "w") as out:
    out.write("\n".join(lines))
with open(args.map, "w") as out:
    for old, new in sorted(renames.items()):
        out.write(f"{old} {new}\n")
print(f"register_names: {len(renames)} registers take the name of their output net")
