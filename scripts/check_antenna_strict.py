# ============================================================================
# check_antenna_strict.py  Gate antenna ratios from the stricter deck
# ============================================================================

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", help=".lyrdb written by the stricter antenna deck")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
parser.add_argument("--lef", action="append", default=[],
                    help="LEF files with the macros and cells of the DEF (space-separated lists allowed)")
parser.add_argument("--gds", help="the layout of the report, to trace each gate to its pin")
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--tolerance", type=float, default=220.0,
                    help="ratio up to which a gate over the limit may stand")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish():
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}: stricter antenna check, {len(failures)} failures")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Rules of the deck
# ----------------------------------------------------------------------------

# Cumulative metal steps of Ant.b, each with the property that holds its
# ratio and the per-layer ratios that the deck adds up to it
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
STEP_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

POLYGON = re.compile(r"polygon: \(([-0-9.,;]+)\)$")
PROPERTY = re.compile(r"\[#(\w+)\] float: (-?[0-9.]+(?:e[-+]?[0-9]+)?|nan|inf)$")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if not os.path.isfile(args.report):
    fail(f"{args.report} does not exist")
    finish()
try:
    root = ElementTree.parse(args.report).getroot()
except ElementTree.ParseError as error:
    fail(f"{args.report} is not a readable report: {error}")
    finish()

categories = {element.findtext("name", "").strip() for element in root.iterfind("categories/category")}
missing = [name for name in CATEGORIES if name not in categories]
if missing:
    fail(f"{args.report} lacks categories {', '.join(missing)}")
    finish()
unknown = sorted(categories - set(CATEGORIES))
if unknown:
    fail(f"{args.report} has categories that the deck does not write: {', '.join(unknown)}")

shapes = {}
others = {}
for number, item in enumerate(root.iterfind("items/item"), 1):
    category = (item.findtext("category") or "").strip().strip("'")
    texts = [(value.text or "").strip() for value in item.iterfind("values/value")]
    points = None
    values = {}
    for text in texts:
        polygon = POLYGON.match(text)
        value = PROPERTY.match(text)
        if polygon and points is None:
            points = [tuple(float(word) for word in pair.split(",")) for pair in polygon.group(1).split(";")]
        elif value:
            values[value.group(1)] = float(value.group(2))
        else:
            fail(f"item {number} ({category}): cannot parse value '{text}'")
    if category not in CATEGORIES:
        fail(f"item {number}: unknown category '{category}'")
        continue
    if points is None or len(points) < 3:
        fail(f"item {number} ({category}): no polygon")
        continue
    key = tuple(sorted(points))
    if not category.startswith("Ant.b_"):
        others.setdefault(category, []).append(points)
        continue

    # The deck's ratio at a step is the sum of the layer ratios up to it
    step = METALS.index(category[len("Ant.b_"):])
    name = STEP_RATIOS[step]
    layers = LAYER_RATIOS[:step + 1]
    absent = [ratio for ratio in [name] + layers if ratio not in values]
    if absent:
        fail(f"item {number} ({category}): no value {', '.join(absent)}")
        continue
    ratio = values[name]
    total = sum(values[layer] for layer in layers)
    if not math.isfinite(ratio) or abs(total - ratio) > 1e-6 * max(1.0, ratio):
        fail(f"item {number} ({category}): {name} {ratio} is not the sum {total:.6f} of its layer ratios")
        continue
    shape = shapes.setdefault(key, {"points": points, "steps": {}})
    shape["steps"][step] = ratio

markers = len(root.findall("items/item"))
print(f"report: {args.report}, {len(categories)} categories, {markers} markers, "
      f"{len(shapes)} gate shapes under Ant.b")
for category, polygons in sorted(others.items()):
    fail(f"{category}: {len(polygons)} markers, first at {polygons[0][0][0]:.3f} {polygons[0][0][1]:.3f}")


# ----------------------------------------------------------------------------
# Macros and cells from the LEF files
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    master = pin = None
    direction = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            master["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            direction = None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and direction == "INPUT":
            master["pins"].setdefault(pin, []).append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


masters = {}
for path in " ".join(args.lef).split():
    if not os.path.isfile(path):
        fail(f"LEF {path} does not exist")
        finish()
    read_lef(path, masters)


def place(x, y, width, height, orient):
    """Point of a master in the placed frame, less the placement point."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# ----------------------------------------------------------------------------
# Components and nets from the DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


if not os.path.isfile(args.def_file):
    fail(f"DEF {args.def_file} does not exist")
    finish()

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
units = None
components = []
section = None
statement = ""
with open(args.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif section == "COMPONENTS":
            statement = f"{statement} {line.strip()}"
            if ";" in line:
                match = COMPONENT.search(statement)
                master = masters.get(match.group(2)) if match else None
                if master and master["size"]:
                    width, height = master["size"]
                    span = (height, width) if match.group(5) in ("W", "E", "FW", "FE") else (width, height)
                    left, bottom = int(match.group(3)), int(match.group(4))
                    components.append((unescape(match.group(1)), master, match.group(5), left, bottom,
                                       left + span[0] * units, bottom + span[1] * units))
                statement = ""
if units is None or not components:
    fail(f"DEF {args.def_file} has no units or no component of the LEF masters")
    finish()


def pin_boxes(component):
    """Input pin rectangles of a placed component in um, with their layers."""
    name, master, orient, left, bottom, right, top = component
    width, height = master["size"]
    origin_x, origin_y = master["origin"]
    for pin, rects in master["pins"].items():
        for layer, (x1, y1, x2, y2) in rects:
            corners = [place(px + origin_x, py + origin_y, width, height, orient) for px, py in ((x1, y1), (x2, y2))]
            low_x, high_x = sorted(left / units + corner[0] for corner in corners)
            low_y, high_y = sorted(bottom / units + corner[1] for corner in corners)
            yield pin, layer, (low_x, low_y, high_x, high_y)


def locate(x, y):
    """Component that holds the point, its nearest input pin and the distance to it."""
    best = None
    for component in components:
        name, master, orient, left, bottom, right, top = component
        if not (left <= x * units <= right and bottom <= y * units <= top) or not master["pins"]:
            continue
        for pin, layer, (low_x, low_y, high_x, high_y) in pin_boxes(component):
            distance = math.hypot(max(low_x - x, 0, x - high_x), max(low_y - y, 0, y - high_y))
            if best is None or distance < best["distance"]:
                best = {"component": component, "instance": name, "pins": [pin], "distance": distance}
    return best


# ----------------------------------------------------------------------------
# Gates over the limit
# ----------------------------------------------------------------------------

over = []
for shape in shapes.values():
    ratio = max(shape["steps"].values())
    if ratio <= args.limit:
        continue
    first = min(step for step, value in shape["steps"].items() if value > args.limit)
    xs = [point[0] for point in shape["points"]]
    ys = [point[1] for point in shape["points"]]
    entry = {"ratio": ratio, "step": METALS[first], "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2,
             "instance": "none", "pins": [], "distance": float("nan"), "method": "none"}
    found = locate(entry["x"], entry["y"])
    if found:
        entry.update(found, method="nearest")
    over.append(entry)


# ----------------------------------------------------------------------------
# Pins by tracing the gate's net through the layout
# ----------------------------------------------------------------------------

# Layers and their order as the kit's antenna.drc connects them
STACK = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29),
         ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125),
         ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134)]


def trace(layout, top, entry, half):
    """Input pins of the component that the gate's net touches inside a square clip."""
    clip = db.DBox(entry["x"] - half, entry["y"] - half, entry["x"] + half, entry["y"] + half).to_itype(layout.dbu)
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell("clip")
    for name, number in STACK:
        index = layout.find_layer(number, 0)
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec_overlapping(index, clip)) & db.Region(clip)
            cell.shapes(flat.layer(number, 0)).insert(shapes)
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(flat, cell, []))
    stack = {name: netlist.make_layer(flat.layer(number, 0), name) for name, number in STACK}
    previous = None
    for name, _ in STACK:
        netlist.connect(stack[name])
        if previous:
            netlist.connect(stack[previous], stack[name])
        previous = name
    netlist.extract_netlist()
    net = netlist.probe_net(stack["GatPoly"], db.DPoint(entry["x"], entry["y"]))
    if net is None:
        return []
    reached = set()
    for pin, layer, (low_x, low_y, high_x, high_y) in pin_boxes(entry["component"]):
        box = db.DBox(low_x, low_y, high_x, high_y).to_itype(layout.dbu)
        if layer in stack and clip.contains(box.center()):
            if not (netlist.shapes_of_net(net, stack[layer], True) & db.Region(box)).is_empty():
                reached.add(pin)
    return sorted(reached)


if args.gds:
    import klayout.db as db

    if not os.path.isfile(args.gds):
        fail(f"GDS {args.gds} does not exist")
        finish()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
    if top is None:
        fail(f"GDS {args.gds} has no single top cell")
        finish()

    # The deck gives one ratio to all gates of a net, so one trace serves
    # each ratio in an instance. The clip grows once if it reaches no pin.
    traced = {}
    for entry in over:
        if entry["instance"] == "none":
            continue
        key = (entry["instance"], round(entry["ratio"], 6))
        if key not in traced:
            traced[key] = trace(layout, top, entry, 50) or trace(layout, top, entry, 100)
        if traced[key]:
            entry.update(pins=traced[key], distance=float("nan"), method="traced")

wanted = {(entry["instance"], pin) for entry in over for pin in entry["pins"]}
nets = {}
if wanted:
    CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = False
    header = True
    net = None
    with open(args.def_file) as text:
        for line in text:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = unescape(stripped.split()[1])
                header = True
            if header:
                for instance, pin in CONNECTION.findall(stripped.split("+")[0]):
                    if (unescape(instance), pin) in wanted:
                        nets[(unescape(instance), pin)] = net
                if "+" in stripped or ";" in stripped:
                    header = False

print(f"layout: {args.def_file}, {len(components)} components of {len(masters)} LEF masters"
      + (f", gates traced in {args.gds}" if args.gds else ", gates not traced"))
for entry in over:
    if entry["instance"] == "none":
        entry["net"] = "unresolved"
    else:
        entry["net"] = " ".join(sorted({nets.get((entry["instance"], pin), "unconnected") for pin in entry["pins"]}))
print()
print(f"{'ratio':>8s}  {'step':9s}  {'x um':>9s}  {'y um':>9s}  {'instance':34s}  {'pin':22s}  {'found':8s}  net")
over.sort(key=lambda entry: (-entry["ratio"], entry["x"], entry["y"]))
for entry in over:
    found = entry["method"] if entry["method"] != "nearest" else f"{entry['distance']:.1f} um"
    print(f"{entry['ratio']:8.2f}  {entry['step']:9s}  {entry['x']:9.3f}  {entry['y']:9.3f}  "
          f"{entry['instance']:34s}  {' '.join(entry['pins']) or '-':22s}  {found:8s}  {entry['net']}")
print()

# Equal ratios in one instance near different pins leave the net in doubt
groups = {}
for entry in over:
    if entry["method"] == "nearest":
        groups.setdefault((entry["instance"], round(entry["ratio"], 6)), set()).update(entry["pins"])
for (instance, ratio), pins in sorted(groups.items()):
    if len(pins) > 1:
        print(f"note: gate shapes of {instance} at ratio {ratio:.2f} lie nearest to different pins "
              f"({', '.join(sorted(pins))}), so the net is one of theirs")
unresolved = sum(1 for entry in over if entry["instance"] == "none")
if unresolved:
    print(f"note: {unresolved} gate shapes lie in no component of the DEF, so their nets are unresolved")
untraced = sum(1 for entry in over if entry["method"] == "nearest")
if untraced:
    print(f"note: {untraced} gate shapes are named by their nearest input pin, not by a trace")

worst = max((entry["ratio"] for entry in over), default=0.0)
beyond = [entry for entry in over if entry["ratio"] > args.tolerance]
print(f"{len(over)} gate shapes over {args.limit:g}, {len(beyond)} over {args.tolerance:g}, worst {worst:.2f}")
for entry in beyond:
    fail(f"antenna ratio {entry['ratio']:.2f} over {args.tolerance:g} at {entry['x']:.3f} {entry['y']:.3f} "
         f"({entry['step']}, {entry['instance']} {' '.join(entry['pins'])}, {entry['net']})")
finish()
