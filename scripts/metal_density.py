# ============================================================================
# metal_density.py  Die and window metal density of a GDS
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the layout's only one")
parser.add_argument("--map", default=os.path.join(TECH, "sg13g2.map"), help="kit layer map (drawing and fill)")
parser.add_argument("--lyp", default=os.path.join(TECH, "sg13g2.lyp"), help="kit layer properties (slits, boundaries)")
parser.add_argument("--rules", default=os.path.join(TECH, "drc/rule_decks/sg13g2_tech_default.json"),
                    help="rule values of the kit's density deck")
parser.add_argument("--windows", action="store_true", help="also list the density of every window")
args = parser.parse_args()
start = time.time()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layers and rules of the kit
# ----------------------------------------------------------------------------

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Rule names and value keys as the kit's density.drc uses them. The deck
# judges windows only on Metal1 to Metal5 (MFil.h, MFil.k).
GLOBAL_RULES = {
    "Metal1": ("M1.j", "M1.k", "M1_j", "M1_k"),
    "Metal2": ("M2.j", "M2.k", "Mn_j", "Mn_k"),
    "Metal3": ("M3.j", "M3.k", "Mn_j", "Mn_k"),
    "Metal4": ("M4.j", "M4.k", "Mn_j", "Mn_k"),
    "Metal5": ("M5.j", "M5.k", "Mn_j", "Mn_k"),
    "TopMetal1": ("TM1.c", "TM1.d", "TM1_c", "TM1_d"),
    "TopMetal2": ("TM2.c", "TM2.d", "TM2_c", "TM2_d"),
}
WINDOW_RULES = {f"Metal{n}": (f"M{n}Fil.h", f"M{n}Fil.k") for n in range(1, 6)}

for path in (args.map, args.lyp, args.rules):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

drawing = {}
fill = {}
for line in open(args.map):
    words = line.split()
    if len(words) != 4 or words[0].startswith("#"):
        continue
    name, purposes, layer, datatype = words
    if "NET" in purposes.split(","):
        drawing[name] = (int(layer), int(datatype))
    elif purposes == "FILL":
        fill[name] = (int(layer), int(datatype))

properties = {}
for match in re.finditer(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", open(args.lyp).read()):
    properties[match.group(1)] = (int(match.group(2)), int(match.group(3)))

layers = {}
for metal in METALS:
    slit = properties.get(f"{metal}.slit")
    if metal not in drawing or metal not in fill or slit is None:
        fail(f"{metal} drawing, fill or slit layer is not in {args.map} and {args.lyp}")
    layers[metal] = (drawing[metal], fill[metal], slit)
for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
    if name not in properties:
        fail(f"{name} is not in {args.lyp}")

rules = json.load(open(args.rules)).get("drc_rules", {})
needed = {"MFil_h_w", "MFil_h", "MFil_k"} | {key for entry in GLOBAL_RULES.values() for key in entry[2:]}
absent = sorted(needed - set(rules))
if absent:
    fail(f"{args.rules} lacks {', '.join(absent)}")
window = float(rules["MFil_h_w"])
step = window / 2
window_low = float(rules["MFil_h"])
window_high = float(rules["MFil_k"])


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if not os.path.isfile(args.gds):
    fail(f"{args.gds} does not exist")
layout = db.Layout()
layout.read(args.gds)
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, give --top")
    top = tops[0]
dbu = layout.dbu


def region(layer_datatype, box=None):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


# The deck's chip is prBoundary, else the seal ring's boundary, else the
# extent of the whole layout
chip = region(properties["prBoundary.drawing"])
chip_source = "prBoundary"
if chip.is_empty():
    chip = region(properties["EdgeSeal.boundary"])
    chip_source = "EdgeSeal.boundary"
if chip.is_empty():
    chip = db.Region(top.bbox())
    chip_source = "layout extent"
bounds = chip.bbox()
if bounds.empty() or chip.area() == 0:
    fail(f"{args.gds} cell {top.name} is empty")
drawn_layers = [layout.find_layer(*layers[metal][0]) for metal in METALS]
if all(index is None or top.begin_shapes_rec(index).at_end() for index in drawn_layers):
    fail(f"{args.gds} cell {top.name} has no shape on any metal layer")


# ----------------------------------------------------------------------------
# Windows as the deck steps them
# ----------------------------------------------------------------------------

def starts(low, extent, size, pitch):
    """Window origins on one axis: a regular grid and one flush with the far edge."""
    if extent < size:
        return [low]
    count = max(1 + math.floor((extent - size) / pitch), 1)
    origins = [low + index * pitch for index in range(count)]
    if extent > size + (count - 1) * pitch:
        origins.append(low + extent - size)
    return origins


size = int(round(window / dbu))
pitch = int(round(step / dbu))
x_starts = starts(bounds.left, bounds.width(), size, pitch)
y_starts = starts(bounds.bottom, bounds.height(), size, pitch)
windows = [db.Box(x, y, x + size, y + size) & bounds for x in x_starts for y in y_starts]

# Every window edge cuts the die, and each layer is measured once per cell
x_cuts = sorted({bounds.left, bounds.right} | {edge for box in windows for edge in (box.left, box.right)})
y_cuts = sorted({bounds.bottom, bounds.top} | {edge for box in windows for edge in (box.bottom, box.top)})
cells = [db.Box(x_cuts[i], y_cuts[j], x_cuts[i + 1], y_cuts[j + 1])
         for i in range(len(x_cuts) - 1) for j in range(len(y_cuts) - 1)]
cell_chip = [(chip & db.Region(cell)).area() for cell in cells]


def measure(metal):
    drawn, filler, slit = layers[metal]
    areas = []
    for cell in cells:
        clip = db.Region(cell)
        shapes = (region(drawn, cell) + region(filler, cell)) - region(slit, cell)
        areas.append((shapes & clip & chip).area())
    return areas


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def percent(value):
    return f"{100 * value:6.2f}"


def corner(box):
    return f"{box.left * dbu:.1f}, {box.bottom * dbu:.1f}"


def inside(cell, box):
    return box.contains(cell.p1) and box.contains(cell.p2)


die_area = chip.area()
print(f"layout: {args.gds}, cell {top.name}, chip from {chip_source} "
      f"({bounds.left * dbu:.2f},{bounds.bottom * dbu:.2f})-({bounds.right * dbu:.2f},{bounds.top * dbu:.2f}) um, "
      f"{die_area * dbu * dbu:.0f} um2")
print(f"windows: {len(windows)} of {window:g} x {window:g} um at a step of {step:g} um, clipped to the chip")
print()

# Limits of the kit's deck
print(f"{'layer':10s}  {'die min':12s}  {'die max':12s}  {'window min':16s}  {'window max':16s}")
for metal in METALS:
    low_rule, high_rule, low_key, high_key = GLOBAL_RULES[metal]
    if metal in WINDOW_RULES:
        window_min = f"{WINDOW_RULES[metal][0]} {100 * window_low:g} %"
        window_max = f"{WINDOW_RULES[metal][1]} {100 * window_high:g} %"
    else:
        window_min = window_max = "none"
    print(f"{metal:10s}  {low_rule + ' ' + format(100 * rules[low_key], 'g') + ' %':12s}  "
          f"{high_rule + ' ' + format(100 * rules[high_key], 'g') + ' %':12s}  {window_min:16s}  {window_max:16s}")
print()

# Measured
results = []
print(f"{'layer':10s}  {'drawn':>6s}  {'fill':>6s}  {'slit':>6s}  {'die %':>6s}  "
      f"{'min %':>6s}  {'window at um':>16s}  {'max %':>6s}  {'window at um':>16s}")
for metal in METALS:
    areas = measure(metal)
    density = sum(areas) / die_area
    local = []
    for box in windows:
        members = [index for index, cell in enumerate(cells) if inside(cell, box)]
        chip_part = sum(cell_chip[index] for index in members)
        if chip_part > 0:
            local.append((sum(areas[index] for index in members) / chip_part, box))
    low = min(local, key=lambda entry: entry[0])
    high = max(local, key=lambda entry: entry[0])
    results.append((metal, local))
    drawn, filler, slit = ("%d/%d" % pair for pair in layers[metal])
    print(f"{metal:10s}  {drawn:>6s}  {filler:>6s}  {slit:>6s}  {percent(density)}  "
          f"{percent(low[0])}  {corner(low[1]):>16s}  {percent(high[0])}  {corner(high[1]):>16s}", flush=True)
print()

if args.windows:
    print(f"{'layer':10s}  {'window at um':>16s}  {'density %':>9s}")
    for metal, local in results:
        for density, box in local:
            print(f"{metal:10s}  {corner(box):>16s}  {percent(density):>9s}")
    print()
print(f"metal density report done in {time.time() - start:.0f} s, a report without a verdict")
