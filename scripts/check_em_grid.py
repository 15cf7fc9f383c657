# ============================================================================
# check_em_grid.py  Supply current density from a solve without pin joints
# ============================================================================
#
# Stands in for check_em.py while the sign-off run's current files carry
# currents that its grid model makes up (see "Supply current density" in the
# verification notes). The network is OpenROAD's own, written by
# em_grid.tcl with write_pg_spice. That model joins every rectangle of a cell
# pin to one node of the pin by 1 mOhm, so that a row of multi-finger cells
# forms a chain of near shorts along the rail, and the rail pieces between
# two cells' fingers carry the whole current that flows along the row. Here
# each standard cell's pin node is taken out and its current is shared
# among its rectangles. A hard macro keeps its joints, as in the sign-off
# run, since its own grid ties its supply pins together. The deck is then
# solved by ngspice, and the currents are written in the sign-off run's
# format for check_em.py to judge.

import argparse
import collections
import os
import re
import subprocess
import sys

import signoff_config

parser = argparse.ArgumentParser()
layout = parser.add_mutually_exclusive_group(required=True)
layout.add_argument("--db", help="the routed .odb")
layout.add_argument("--def", dest="def_file", help="a .def, read with --cell-lef")
parser.add_argument("--cell-lef", action="append", default=[], help="cell LEFs for --def")
parser.add_argument("--lef", required=True, help="technology LEF with RESISTANCE and DCCURRENTDENSITY")
parser.add_argument("--power", required=True, help="per-instance power, the sign-off run's power/instances.tsv")
parser.add_argument("--toml", help="sign-off configuration whose [power] sources are the supply taps")
parser.add_argument("--source", action="append", default=[], metavar="NET:LAYER:X:Y",
                    help="a supply tap, in place of --toml")
parser.add_argument("--source-size", type=float, default=10.0, help="side of a tap's square, um")
parser.add_argument("--net", action="append", required=True, help="supply nets to judge")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--split-block-pins", action="store_true",
                    help="share hard macros' currents among their pin rectangles too, in place of their joints")
parser.add_argument("--power-scale", type=float, default=1.25)
parser.add_argument("--derate", type=float, default=0.6)
parser.add_argument("--work", required=True, help="folder for the decks and solutions")
parser.add_argument("--openroad", default="openroad", help="OpenROAD, also run with -python for check_em.py")
parser.add_argument("--ngspice", default="ngspice")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    sys.exit(1)


for path in [args.db or args.def_file, args.lef, args.power, args.toml] + args.cell_lef:
    if path and not os.path.isfile(path):
        fail(f"{path} does not exist")
os.makedirs(args.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Technology: resistance of each layer
# ----------------------------------------------------------------------------

order = []
kind = {}
ohms = {}
layer = None
for line in open(args.lef):
    words = line.split()
    if len(words) == 2 and words[0] == "LAYER":
        # a layer's own block; "LAYER name ;" inside a via is not one
        layer = words[1]
    elif layer and words[:1] == ["TYPE"] and len(words) >= 2:
        if words[1] in ("ROUTING", "CUT") and layer not in kind:
            order.append(layer)
            kind[layer] = words[1]
    elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
        layer = None
    elif layer and words[:1] == ["RESISTANCE"]:
        value = words[2] if words[1:2] == ["RPERSQ"] else words[1]
        try:
            ohms[layer] = float(value.rstrip(";"))
        except ValueError:
            fail(f"cannot read the resistance of {layer}: {line.strip()}")
if not ohms:
    fail(f"{args.lef} gives no layer a resistance")


# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

sources = collections.defaultdict(list)
if args.toml:
    config = signoff_config.load(args.toml)
    try:
        for net, points in config["power"]["sources"].items():
            for layer_name, x, y in points:
                sources[net].append((layer_name, float(x), float(y)))
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{args.toml} has no readable [power] sources: {error}")
for text in args.source:
    try:
        net, layer_name, x, y = text.split(":")
        sources[net].append((layer_name, float(x), float(y)))
    except ValueError:
        fail(f"cannot read --source {text}")

# ----------------------------------------------------------------------------
# One net
# ----------------------------------------------------------------------------

NODE = re.compile(r"^(?:Node|BPinNode|ITermNode)_(\w+?)_(-?\d+)_(-?\d+)$")


def node_place(name):
    match = NODE.match(name)
    if not match:
        fail(f"unknown node name {name}")
    return match.group(1), int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0


def judge(net):
    if not sources[net]:
        fail(f"no supply tap is given for {net}")
    half = args.source_size / 2
    deck = os.path.join(args.work, f"{net}.psm.sp")
    blocks_file = os.path.join(args.work, f"{net}.blocks.txt")
    env = dict(os.environ)
    env.update({
        "EM_NET": net, "EM_VOLTS": str(args.volts), "EM_POWER": os.path.abspath(args.power),
        "EM_SPICE": os.path.abspath(deck), "EM_BLOCKS": os.path.abspath(blocks_file),
        "EM_OHMS": " ".join(f"{name} {ohms[name]}" for name in order if name in ohms),
        "EM_SOURCES": ";".join(f"{layer_name} {x - half} {y - half} {x + half} {y + half}"
                               for layer_name, x, y in sources[net]),
    })
    if args.db:
        env["EM_DB"] = os.path.abspath(args.db)
    else:
        env["EM_DEF"] = os.path.abspath(args.def_file)
        env["EM_LEFS"] = " ".join(os.path.abspath(path) for path in [args.lef] + args.cell_lef)
    if os.path.exists(deck):
        os.remove(deck)
    log = os.path.join(args.work, f"{net}.psm.log")
    try:
        with open(log, "w") as file:
            run = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                  os.path.join(HERE, "em_grid.tcl")],
                                 stdout=file, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{net}: OpenROAD did not finish: {error}")
    text = open(log).read()
    if run.returncode != 0 or "EM GRID WRITTEN" not in text or not os.path.isfile(deck):
        fail(f"{net}: OpenROAD did not write the grid, see {log}")

    # The deck: resistors, sinks and sources. A hard macro keeps its joints,
    # since its own grid ties its supply pins together.
    blocks = {line.strip() for line in open(blocks_file) if line.strip()}
    resistors = []
    joints = collections.defaultdict(list)
    sinks = {}
    supplies = []
    block_pins = set()
    owner = None
    for line in open(deck):
        words = line.split()
        if line.startswith("* Sink for "):
            owner = line[len("* Sink for "):].strip().replace("\\", "").rsplit("/", 1)[0]
            continue
        if not words or words[0].startswith("*") or words[0].startswith("."):
            continue
        try:
            if words[0].startswith("R"):
                a, b, value = words[1], words[2], float(words[3].removeprefix("R="))
                if a.startswith("ITermNode_"):
                    joints[a].append(b)
                elif b.startswith("ITermNode_"):
                    joints[b].append(a)
                else:
                    resistors.append((a, b, value))
            elif words[0].startswith("I"):
                if owner is None:
                    fail(f"{net}: a sink in {deck} without its pin: {line.strip()}")
                sinks[words[1]] = sinks.get(words[1], 0.0) + abs(float(words[4]))
                if owner in blocks:
                    block_pins.add(words[1])
                owner = None
            elif words[0].startswith("V"):
                supplies.append(words[1])
            else:
                fail(f"{net}: unknown line in {deck}: {line.strip()}")
        except (IndexError, ValueError):
            fail(f"{net}: cannot read {deck}: {line.strip()}")
    if not resistors or not supplies:
        fail(f"{net}: {deck} holds no grid or no source")
    if not args.split_block_pins:
        for pin in block_pins:
            resistors += [(pin, node, 1e-3) for node in joints.pop(pin)]

    # Keep what hangs together with the sources
    parent = {}

    def find(node):
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(node, node) != root:
            parent[node], node = root, parent[node]
        return root

    for a, b, _ in resistors:
        parent[find(a)] = find(b)
    top = find(supplies[0])
    if any(find(node) != top for node in supplies):
        fail(f"{net}: the taps are not joined by the grid")
    lost = 0.0
    loads = collections.defaultdict(float)
    for pin, current in sinks.items():
        if not pin.startswith("ITermNode_"):
            fail(f"{net}: a sink on {pin}, not on a pin node")
        if not args.split_block_pins and pin in block_pins:
            if find(pin) != top:
                lost += current
            loads[pin] += current
            continue
        rectangles = [node for node in joints.get(pin, []) if find(node) == top]
        if not rectangles:
            lost += current
            continue
        for node in rectangles:
            loads[node] += current / len(rectangles)
    total = sum(sinks.values())
    if lost > 1e-9 * max(total, 1e-12):
        fail(f"{net}: {lost:.3e} A of {total:.3e} A is drawn by pins that no grid reaches")

    solved = os.path.join(args.work, f"{net}.sp")
    raw = os.path.join(args.work, f"{net}.raw")
    with open(solved, "w") as file:
        file.write(f"* {net} supply grid without pin joints, from {os.path.basename(deck)}\n")
        for index, (a, b, value) in enumerate(resistors):
            if find(a) == top:
                file.write(f"R{index} {a} {b} {value:.6e}\n")
        for index, (node, current) in enumerate(loads.items()):
            file.write(f"I{index} {node} 0 DC {current:.6e}\n")
        for index, node in enumerate(supplies):
            file.write(f"V{index} {node} 0 DC 0\n")
        file.write(".options klu\n.control\nset filetype=ascii\nop\n"
                   f"write {os.path.abspath(raw)} all\n.endc\n.end\n")
    if os.path.exists(raw):
        os.remove(raw)
    try:
        spice = subprocess.run([args.ngspice, "-b", solved], capture_output=True, text=True,
                               timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{net}: ngspice did not finish: {error}")
    with open(os.path.join(args.work, f"{net}.ngspice.log"), "w") as file:
        file.write(spice.stdout + spice.stderr)
    if spice.returncode != 0 or not os.path.isfile(raw) or "gmin stepping" in spice.stdout + spice.stderr:
        fail(f"{net}: ngspice did not solve the grid, see {net}.ngspice.log")

    # Node voltages
    names, values, part = [], [], None
    for line in open(raw):
        if line.startswith("Variables:"):
            part = "names"
        elif line.startswith("Values:"):
            part = "values"
        elif part == "names":
            words = line.split()
            if len(words) >= 3:
                names.append(words[1])
        elif part == "values":
            words = line.split()
            if words:
                values.append(float(words[-1]))
    if not names or len(names) != len(values):
        fail(f"{net}: cannot read {raw}")
    volts = {}
    for name, value in zip(names, values):
        if name.startswith("v(") and name.endswith(")"):
            volts[name[2:-1].lower()] = value
        elif not name.startswith("i("):
            volts[name.lower()] = value

    # Currents in the sign-off run's format, for check_em.py to judge
    csv_path = os.path.join(args.work, f"{net}.current.csv")
    rows = 0
    with open(csv_path, "w") as file:
        file.write("Node0 Layer,Node0 X location,Node0 Y location,"
                   "Node1 Layer,Node1 X location,Node1 Y location,Current\n")
        for a, b, value in resistors:
            if find(a) != top or any(node.startswith(("BPinNode_", "ITermNode_")) for node in (a, b)):
                continue
            if a.lower() not in volts or b.lower() not in volts:
                fail(f"{net}: the solution lacks {a} or {b}")
            current = abs(volts[a.lower()] - volts[b.lower()]) / value
            layer0, x0, y0 = node_place(a)
            layer1, x1, y1 = node_place(b)
            file.write(f"{layer0},{x0:.4f},{y0:.4f},{layer1},{x1:.4f},{y1:.4f},{current:.3e}\n")
            rows += 1
    print(f"{net}: {rows} segments and vias, {1000 * sum(loads.values()):.3f} mA drawn by "
          f"{len(sinks)} pins, solved by ngspice")
    return csv_path


currents = [judge(net) for net in args.net]
judge_command = args.openroad.split() + ["-python", "-no_init", "-no_splash",
                                         os.path.join(HERE, "check_em.py"),
                                         os.path.abspath(args.db or args.def_file)] + currents + [
    "--lef", args.lef, "--power-scale", str(args.power_scale), "--derate", str(args.derate)]
sys.stdout.flush()
status = subprocess.run(judge_command, timeout=args.timeout).returncode
if status != 0:
    print("FAIL: current density without pin joints")
else:
    print("PASS: current density without pin joints")
sys.exit(status)
