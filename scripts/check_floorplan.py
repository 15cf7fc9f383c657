#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout against the floorplan and scan plan
# ============================================================================

import argparse
import os
import re
import sys
import signoff_config
from collections import defaultdict

CHECKS = ["outline", "macros", "halos", "pins", "taps", "scan", "gates", "layers"]

WEST = re.compile(r"^(clk|rst_n|in_\w+|fb_\w+)(\[\d+\])?$")
EAST = re.compile(r"^out_\w+\[\d+\]$")
SOUTH = re.compile(r"^(tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
FIRST_STAGE = re.compile(r"first_stage|u_reset_sync\.stages\\?\[0\\?\]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_CELL = re.compile(r"^sg13g2_sdf")
GATE_CELL = "sg13g2_slgcp_1"
INSERTED_GATE = re.compile(r"(^|\.)cg_gate_\d+$")
OUTPUT_PIN = re.compile(r"^(Q|Q_N|X|Y|L_HI|L_LO|GCLK|A_DOUT\[\d+\])$")

# DEF orientation of a macro whose pins face each side
PIN_SIDE_ORIENT = {"east": "W", "west": "E"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path, overrides=()):
    """Plain NAME = value lines of a make file, with $(NAME) expanded."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_0-9]+)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match[1]] = " ".join(match[2].split())

    # Command-line settings, as make takes them
    for setting in overrides:
        name, equals, value = setting.partition("=")
        if not equals or name not in values:
            raise SystemExit(f"--set {setting}: {path} has no setting {name}")
        values[name] = value

    def expand(value):
        for _ in range(10):
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m[1], os.environ.get(m[1], "")), value)
        return value

    return {name: expand(value) for name, value in values.items()}


def read_strip_table(path):
    """Unit pattern, strips and strip of each unit, as the floorplan uses them."""
    text = open(path).read()
    pattern = re.search(r"proc unit_of \{name\} \{\s*if \{\[regexp \{([^{}]+)\} \$name unit\]\}", text)
    strips = re.search(r"^set strips \{([^{}]*)\}", text, re.M)
    table = re.search(r"^set strip_units \{((?:[^{}]|\{[^{}]*\})*)\}", text, re.M)
    if not (pattern and strips and table):
        raise SystemExit(f"{path} has no unit_of pattern, strips list or strip_units table that this check reads")
    strips = strips[1].split()
    strip_of_unit = {}
    for strip, units in re.findall(r"(\S+)\s*\{([^{}]*)\}", table[1]):
        for unit in units.split():
            strip_of_unit[unit] = strip
    listed = re.findall(r"(\S+)\s*\{", table[1])
    if listed != strips:
        raise SystemExit(f"{path}: strip_units lists {listed}, the strips are {strips}")
    return re.compile(pattern[1]), strips, strip_of_unit


def read_lef_sizes(paths):
    """Sizes of macros and sites, by name."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.specialnets = set()
        self.special_shapes = defaultdict(list)
        self.vias = {}
        self.routed_layers = defaultdict(set)
        self.rows = []
        self.blockages = []
        self.parse(open(path).read())

    def parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = int(match[1])
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise SystemExit("DEF has no DIEAREA")
        self.die = tuple(int(v) / self.units for v in match.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, _, step, _ = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_vias(self.section(text, "VIAS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"), special=False)
        self.parse_nets(self.section(text, "SPECIALNETS"), special=True)
        for box in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(v) / self.units for v in box.groups()))

    def parse_vias(self, body):
        """Each generated via's metal extents, by layer."""
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            shapes = {}
            for layer, *box in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
                shapes[layer] = tuple(int(v) / self.units for v in box)
            rule = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+).*?"
                             r"\+\s+CUTSPACING\s+(\d+)\s+(\d+).*?\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest, re.S)
            if rule:
                cut_x, cut_y, bottom, top, space_x, space_y, *enclosure = rule.groups()
                rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", rest)
                rows, cols = (int(rowcol[1]), int(rowcol[2])) if rowcol else (1, 1)
                array_x = cols * int(cut_x) + (cols - 1) * int(space_x)
                array_y = rows * int(cut_y) + (rows - 1) * int(space_y)
                for layer, (enc_x, enc_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                    half_x = (array_x / 2 + int(enc_x)) / self.units
                    half_y = (array_y / 2 + int(enc_y)) / self.units
                    shapes[layer] = (-half_x, -half_y, half_x, half_y)
            elif not shapes:
                raise SystemExit(f"via {name} has neither shapes nor a rule that this check reads")
            self.vias[name] = shapes

    def parse_special_wiring(self, net, text):
        """Rectangles of a special net's wires and vias, by layer."""
        for statement in re.split(r"\+\s+ROUTED\s+|\bNEW\s+", text)[1:]:
            match = re.match(r"(\S+)\s+(\d+)(.*)", statement, re.S)
            if not match:
                raise SystemExit(f"special wiring of {net} not understood: {statement[:60]}")
            layer, width, rest = match[1], int(match[2]) / self.units, match[3]
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / self.units, last[1] if y == "*" else int(y) / self.units))
            via = re.search(r"\)\s+(\w+)\s*$", rest.split("+ RECT")[0].split("+ POLYGON")[0].strip())
            if via and via[1] in self.vias:
                x, y = points[-1]
                for via_layer, (x0, y0, x1, y1) in self.vias[via[1]].items():
                    self.special_shapes[via_layer].append((net, x + x0, y + y0, x + x1, y + y1))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if ya == yb:
                    self.special_shapes[layer].append((net, min(xa, xb), ya - width / 2, max(xa, xb), ya + width / 2))
                elif xa == xb:
                    self.special_shapes[layer].append((net, xa - width / 2, min(ya, yb), xa + width / 2, max(ya, yb)))
                else:
                    raise SystemExit(f"special wiring of {net} has a diagonal segment on {layer}")
        for layer, *box in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            self.special_shapes[layer].append((net, *(int(v) / self.units for v in box)))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match[1] if match else ""

    def parse_components(self, body):
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place[2]) / self.units, int(place[3]) / self.units, place[4])
            self.components[name] = (master, location)

    def parse_pins(self, body):
        for entry in body.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            shapes = []
            for (layer, *box), (x, y, _) in zip(layers, places):
                x0, y0, x1, y1 = (int(v) for v in box)
                shapes.append((layer, (int(x) + x0) / self.units, (int(y) + y0) / self.units,
                               (int(x) + x1) / self.units, (int(y) + y1) / self.units))
            self.pins.setdefault(name, {"net": net, "use": use[1] if use else "SIGNAL", "shapes": []})
            self.pins[name]["shapes"] += shapes

    def parse_nets(self, body, special):
        for entry in body.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            if special:
                self.specialnets.add(name)
                self.parse_special_wiring(name, rest)
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", rest.split("+ ROUTED")[0].split("+ USE")[0])
            self.nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest):
                self.routed_layers[layer].add(name)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")
        print(f"FAIL {check}: {text}")

    def note(self, check, text):
        print(f"     {check}: {text}")


def core_box(design, sizes, site):
    """The core as the rows cover it."""
    if not design.rows:
        raise SystemExit("DEF has no rows")
    x0 = min(row[0] for row in design.rows)
    x1 = max(row[2] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + sizes[site][1]
    return x0, y0, x1, y1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master.startswith("RM_IHPSG13") and location:
            width, height = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, master)
    return boxes


def plain(name):
    return name.replace("\\", "")


def check_outline(design, config, sizes, report, core):
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect = die_width / die_height
    target = float(config["DIE_ASPECT"])
    report.note("outline", f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.4f}, core {width:.2f} x {height:.2f} um")
    if abs(aspect - target) > 0.001 * target:
        report.fail("outline", f"die aspect {aspect:.4f}, the plan is {target}")
    fixed_width, fixed_height = float(config["CORE_WIDTH"]), float(config["CORE_HEIGHT"])
    if abs(width - fixed_width) > 0.01 or abs(height - fixed_height) > 0.01:
        report.fail("outline", f"core {width:.2f} x {height:.2f} um, the settings fix it at {fixed_width} x {fixed_height} um")
    cells = macros = 0.0
    for master, location in design.components.values():
        if master not in sizes:
            report.fail("outline", f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macros += area
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += area
    utilization = (cells + macros) / (width * height)
    limit = float(config["CORE_UTILIZATION"])
    report.note("outline", f"utilization {100 * utilization:.1f} % (cells {cells:.0f} um2, macros {macros:.0f} um2)")
    tolerance = float(config["UTILIZATION_TOLERANCE"])
    if utilization > limit + tolerance:
        report.fail("outline", f"utilization {100 * utilization:.1f} % is above the plan's {100 * limit:.0f} %")
    if config.get("FINAL") and utilization < limit - tolerance:
        report.fail("outline", f"utilization {100 * utilization:.2f} % of the final layout is more than "
                    f"{100 * tolerance:.1f} points below the plan's {100 * limit:.0f} %")


def check_macros(design, config, sizes, report, core):
    boxes = macro_boxes(design, sizes)
    columns = [entry.split(",") for entry in config["MACRO_COLUMNS"].split()]
    clearance = float(config["MACRO_END_CLEARANCE"])
    gap = 2 * float(config["HALO_OTHER_EDGE"])
    by_unit = {}
    for name, box in boxes.items():
        unit = re.match(r"(g_\w+\[\d+\])", plain(name))
        if unit:
            by_unit[unit[1]] = (name, box)
    expected = {unit for column in columns for unit in column[:2]}
    for unit in sorted(expected - by_unit.keys()):
        report.fail("macros", f"{unit} is not placed")
    for unit in sorted(by_unit.keys() - expected):
        report.fail("macros", f"{unit} has no column")
    previous = None
    for index, (south, north, side, strip) in enumerate(columns, 1):
        if south not in by_unit or north not in by_unit:
            continue
        south_box, north_box = by_unit[south][1], by_unit[north][1]
        for unit, box in ((south, south_box), (north, north_box)):
            if box[4] != PIN_SIDE_ORIENT[side]:
                report.fail("macros", f"{unit} in column {index} has orientation {box[4]}, its pins must face {side} ({PIN_SIDE_ORIENT[side]})")
            if box[1] < core[1] + clearance - 0.01 or box[3] > core[3] - clearance + 0.01:
                report.fail("macros", f"{unit} lies within {clearance} um of the core's north or south edge")
        if abs(south_box[0] - north_box[0]) > 0.01:
            report.fail("macros", f"column {index}: {south} and {north} are not stacked")
        if south_box[3] > north_box[1]:
            report.fail("macros", f"column {index}: {south} is not under {north}")
        if previous is not None:
            if south_box[0] <= previous[2]:
                report.fail("macros", f"column {index} is not east of column {index - 1}")
            elif side == "east" and columns[index - 2][2] == "west" and south_box[0] - previous[2] > gap + 0.5:
                report.fail("macros", f"columns {index - 1} and {index} are not back to back")
        previous = south_box
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        if a[0] < core[0] or a[1] < core[1] or a[2] > core[2] or a[3] > core[3]:
            report.fail("macros", f"{plain(first)} is outside the core")
        for second in names[i + 1:]:
            b = boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.fail("macros", f"{plain(first)} overlaps {plain(second)}")
    report.note("macros", f"{len(boxes)} macros in {len(columns)} columns")


def check_halos(design, config, sizes, report, core):
    pin_halo = float(config["HALO_PIN_EDGE"])
    other = float(config["HALO_OTHER_EDGE"])
    zones = []
    for name, (x0, y0, x1, y1, orient, _) in macro_boxes(design, sizes).items():
        west = pin_halo if orient == "E" else other
        east = pin_halo if orient == "W" else other
        zones.append((x0 - west, y0 - other, x1 + east, y1 + other, plain(name)))
    inside = 0
    for name, (master, location) in design.components.items():
        if master.startswith("RM_IHPSG13") or not location or master not in sizes:
            continue
        x, y, orient = location
        width, height = sizes[master]
        for zx0, zy0, zx1, zy1, macro in zones:
            if x < zx1 - 0.001 and zx0 < x + width - 0.001 and y < zy1 - 0.001 and zy0 < y + height - 0.001:
                inside += 1
                if inside <= 5:
                    report.fail("halos", f"{plain(name)} lies in the halo of {macro}")
    if inside > 5:
        report.fail("halos", f"{inside} cells lie in macro halos in all")
    report.note("halos", f"{len(zones)} macro halos of {other} um, {pin_halo} um on pin edges")


def pin_side(shapes, die):
    x0, y0, x1, y1 = die
    sides = set()
    for _, sx0, sy0, sx1, sy1 in shapes:
        if abs(sx0 - x0) < 0.01:
            sides.add("west")
        if abs(sx1 - x1) < 0.01:
            sides.add("east")
        if abs(sy0 - y0) < 0.01:
            sides.add("south")
        if abs(sy1 - y1) < 0.01:
            sides.add("north")
    return sides


def check_sources(design, sources, report):
    """The sign-off configuration feeds each rail at exactly its taps."""
    for net in ("VDD", "VSS"):
        taps = [box for pin in design.pins.values() if pin["net"] == net
                for layer, *box in pin["shapes"] if layer == "TopMetal2"]
        listed = [(x, y) for layer, x, y in sources.get(net, []) if layer == "TopMetal2"]
        if len(listed) != len(taps) or any(sum(x0 <= x <= x1 and y0 <= y <= y1 for x, y in listed) != 1
                                           for x0, y0, x1, y1 in taps):
            report.fail("pins", f"the sign-off sources of {net} {listed} are not one in each of its taps")


def overlaps(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def check_taps(design, config, sizes, report, core):
    """Every tap is a TopMetal2 pin on the die edge with a free approach."""
    die_x0, die_y0, die_x1, die_y1 = design.die
    shapes = design.special_shapes.get("TopMetal2", [])
    count = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        net = pin["net"]
        taps = [box for layer, *box in pin["shapes"] if layer == "TopMetal2"]
        if len(taps) != 4:
            report.fail("taps", f"{net} has {len(taps)} TopMetal2 taps, the plan has four")
        for x0, y0, x1, y1 in taps:
            count += 1
            where = f"{net} tap at {(x0 + x1) / 2:.1f} {(y0 + y1) / 2:.1f}"
            south, north = y0 - die_y0, die_y1 - y1
            edge = "south" if south <= north else "north"
            if min(south, north) > 0.001:
                report.fail("taps", f"{where} does not touch the die edge ({min(south, north):.2f} um from the {edge} edge)")
            corridor = (x0, die_y0, x1, y1) if edge == "south" else (x0, y0, x1, die_y1)
            crossed = sorted({other for other, *box in shapes if other != net and overlaps(corridor, box)})
            if crossed:
                report.fail("taps", f"{where}: the straight TopMetal2 path to the {edge} edge crosses {', '.join(crossed)}")
            if not any(other == net and overlaps((x0, y0, x1, y1), box) for other, *box in shapes):
                report.fail("taps", f"{where} is joined to no TopMetal2 wire of {net}")
    report.note("taps", f"{count} supply taps, {len(shapes)} TopMetal2 supply shapes")


def check_pins(design, config, sizes, report, core):
    die = design.die
    height = die[3] - die[1]
    width = die[2] - die[0]
    middle_y = (core[1] + core[3]) / 2
    for name, pin in sorted(design.pins.items()):
        name = plain(name)
        if not pin["shapes"]:
            report.fail("pins", f"{name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                x = (x0 + x1) / 2 - core[0]
                y = (y0 + y1) / 2
                width = core[2] - core[0]
                quarter = min(abs(x - f * width) for f in (0.25, 0.75))
                middle = abs(x - 0.5 * width)
                edge = min(abs(y - die[1]), abs(die[3] - y))
                if layer != "TopMetal2" or (quarter > 30.0 and middle > 60.0) or edge > 60.0:
                    report.fail("pins", f"supply tap {name} on {layer} at {x0:.1f} {y0:.1f} is neither beside a quarter "
                                "of the width nor near the middle of the north or south edge")
            continue
        sides = pin_side(pin["shapes"], die)
        want = "west" if WEST.match(name) else "east" if EAST.match(name) else "south" if SOUTH.match(name) else None
        if want is None:
            report.fail("pins", f"{name} has no side in the pin plan")
            continue
        if sides != {want}:
            report.fail("pins", f"{name} is on the {'/'.join(sorted(sides)) or 'inside'} edge, the plan puts it {want}")
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if want == "west" and abs(y - middle_y) > height / 4:
            report.fail("pins", f"{name} at y {y:.1f} is not around mid-height")
        if want == "south" and abs(x - width / 2) > width / 6:
            report.fail("pins", f"{name} at x {x:.1f} is not near the centre of the south edge")
        if want == "east":
            lane = re.match(r"out_\w+\[(\d+)\]", name)
            index = int(lane[1])
            lane_number = index // 8 if name.startswith("out_data") else index
            south_half = lane_number in (0, 1)
            if south_half != (y < middle_y):
                report.fail("pins", f"{name} (lane {lane_number}) lies in the wrong half of the east edge")
    if config.get("SIGNOFF_SOURCES") is not None:
        check_sources(design, config["SIGNOFF_SOURCES"], report)
    report.note("pins", f"{len(design.pins)} pins checked")


def check_scan(design, config, sizes, report, core):
    chains = int(config["SCAN_CHAINS"])
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                pin_net[pin] = net
                continue
            master = design.components.get(component, ("", None))[0]
            if pin in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK") or (pin == "A_DOUT"):
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin, master))
    output_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component != "PIN" and pin in ("Q", "X"):
                output_net[(component, pin)] = net

    def forward(net, seen):
        """Scan inputs and scan outputs reached from a net through buffers."""
        found = []
        for component, pin, master in loads.get(net, []):
            if BUFFER.match(master) and pin == "A":
                following = output_net.get((component, "X"))
                if following and following not in seen:
                    seen.add(following)
                    found += forward(following, seen)
            elif pin == "SCD":
                found.append(("cell", component))
        for port, port_net in pin_net.items():
            if port_net == net and port.startswith("scan_out"):
                found.append(("port", port))
        return found

    scan_cells = {name for name, (master, _) in design.components.items() if SCAN_CELL.match(master)}
    counted = set()
    lengths = []
    for chain in range(chains):
        start = pin_net.get(f"scan_in[{chain}]")
        if start is None:
            report.fail("scan", f"scan_in[{chain}] drives nothing")
            continue
        reached = forward(start, {start})
        length = 0
        last = None
        while True:
            cells = [name for kind, name in reached if kind == "cell"]
            ports = [name for kind, name in reached if kind == "port"]
            if ports:
                if ports != [f"scan_out[{chain}]"] or cells:
                    report.fail("scan", f"chain {chain} ends on {ports} with {len(cells)} more scan inputs")
                break
            if len(cells) != 1:
                report.fail("scan", f"chain {chain} forks or stops after {length} registers ({len(cells)} scan inputs follow)")
                break
            last = cells[0]
            if last in counted:
                report.fail("scan", f"chain {chain} passes {plain(last)} twice")
                break
            counted.add(last)
            length += 1
            net = output_net.get((last, "Q"))
            reached = forward(net, {net}) if net else []
        if last and FIRST_STAGE.search(last):
            report.fail("scan", f"chain {chain} ends on the synchronizer stage {plain(last)}")
        lengths.append(length)
    missing = scan_cells - counted
    if missing:
        report.fail("scan", f"{len(missing)} scan registers are on no chain, e.g. {plain(sorted(missing)[0])}")
    if lengths and max(lengths) - min(lengths) > 2:
        report.fail("scan", f"chains are not balanced: {lengths}")
    report.note("scan", f"{len(lengths)} chains of {lengths}")


def strip_bands(design, config, sizes, core, strips):
    """West and east edge of each strip, split in the middle of the columns between them."""
    by_unit = {}
    for name, box in macro_boxes(design, sizes).items():
        unit = re.match(r"(g_\w+\[\d+\])", plain(name))
        if unit:
            by_unit[unit[1]] = box
    columns = [entry.split(",") for entry in config["MACRO_COLUMNS"].split()]
    if any(south not in by_unit for south, *_ in columns):
        return None

    # A group of columns back to back ends with one whose pins face east
    edges = [core[0]]
    names = [strips[0]]
    west = None
    for south, _, side, strip in columns:
        box = by_unit[south]
        west = box[0] if west is None else west
        if side == "east":
            edges.append((west + box[2]) / 2)
            names.append(strip)
            west = None
    if west is not None:
        edges.append((west + by_unit[columns[-1][0]][2]) / 2)
        names.append(strips[-1])
    edges.append(core[2])
    if names != strips:
        return None
    return list(zip(names, edges, edges[1:]))


def check_gates(design, config, sizes, report, core):
    unit_pattern, strips, strip_of_unit = read_strip_table(config["FLOORPLAN_SCRIPT"])

    # The finish stage renames registers after their output nets, so a
    # final layout's names are mapped back to the ones the floorplan sorted
    synthesis_name = {}
    if config.get("REGISTER_NAMES"):
        for line in open(config["REGISTER_NAMES"]):
            fields = line.split()
            if len(fields) != 2:
                report.fail("gates", f"unparsed line in {config['REGISTER_NAMES']}: {line.strip()}")
                continue
            synthesis_name[fields[1]] = fields[0]

    def strip_of(name):
        name = synthesis_name.get(plain(name), plain(name))
        unit = unit_pattern.match(name)
        return strip_of_unit.get(unit[1] if unit else "", strips[0])

    def master_of(component):
        return design.components.get(component, ("", None))[0]

    net_of = {}
    loads = defaultdict(list)
    driving = set()
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if OUTPUT_PIN.match(pin):
                driving.add(component)
            elif component != "PIN":
                loads[net].append((component, pin))

    # Nets that carry scan_en through buffers
    scan_net = net_of.get(("PIN", "scan_en"))
    if scan_net is None:
        report.fail("gates", "the port scan_en drives no net")
    scan_nets = {scan_net} if scan_net else set()
    pending = list(scan_nets)
    while pending:
        for component, pin in loads[pending.pop()]:
            following = net_of.get((component, "X"))
            if pin == "A" and BUFFER.match(master_of(component)) and following and following not in scan_nets:
                scan_nets.add(following)
                pending.append(following)

    def source(net):
        """What drives a net, traced back through buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(component, pin) for component, pin in design.nets.get(net, [])
                       if component == "PIN" or OUTPUT_PIN.match(pin)]
            if len(drivers) == 1 and BUFFER.match(master_of(drivers[0][0])) and (drivers[0][0], "A") in net_of:
                net = net_of[(drivers[0][0], "A")]
                continue
            if not drivers:
                return f"net {plain(net)}, which has no driver"
            return ", ".join(f"port {pin}" if component == "PIN" else f"{plain(component)} ({master_of(component)} {pin})"
                             for component, pin in drivers)
        return f"a loop of buffers through {plain(net)}"

    def clocked(net, seen):
        """Loads of a gated clock, through the tree's buffers."""
        found = []
        for component, pin in loads.get(net, []):
            # Dummy loads of the tree and antenna diodes drive nothing
            if pin == "A" and component not in driving:
                continue
            following = net_of.get((component, "X"))
            if pin == "A" and BUFFER.match(master_of(component)) and following:
                if following not in seen:
                    seen.add(following)
                    found += clocked(following, seen)
            else:
                found.append((component, pin))
        return found

    gates = sorted(name for name, (master, _) in design.components.items() if master == GATE_CELL)
    if not gates:
        report.fail("gates", f"no {GATE_CELL} in the layout, the plan gates the decoders' recursions and the output lanes")
    inserted = [gate for gate in gates if INSERTED_GATE.search(plain(gate))]
    for gate in gates:
        net = net_of.get((gate, "SCE"))
        if net is None:
            report.fail("gates", f"{plain(gate)}: SCE is unconnected, not on scan_en")
        elif net not in scan_nets:
            report.fail("gates", f"{plain(gate)}: SCE comes from {source(net)}, not from scan_en")

    # Registers of each inserted gate by strip
    bands = strip_bands(design, config, sizes, core, strips)
    registers = 0
    spread = []
    for gate in inserted:
        net = net_of.get((gate, "GCLK"))
        found = clocked(net, {net}) if net else []
        if not found:
            report.fail("gates", f"{plain(gate)} drives no register")
            continue
        registers += len(found)
        for component, pin in found:
            if pin != "CLK" or master_of(component) == GATE_CELL:
                report.fail("gates", f"{plain(gate)} drives {master_of(component)} {pin} of {plain(component)}, not a register clock")
        by_strip = defaultdict(list)
        for component, _ in found:
            by_strip[strip_of(component)].append(component)
        if len(by_strip) > 1:
            report.fail("gates", f"{plain(gate)} drives registers in strips {', '.join(sorted(by_strip))}, "
                        f"e.g. " + ", ".join(f"{plain(members[0])} in {strip}" for strip, members in sorted(by_strip.items())))
        if bands:
            placed = defaultdict(int)
            for component, _ in found:
                master, location = design.components[component]
                if location and master in sizes:
                    middle = location[0] + sizes[master][0] / 2
                    placed[next((name for name, _, east in bands if middle < east), bands[-1][0])] += 1
            if len(placed) > 1:
                spread.append((len(found) - max(placed.values()), plain(gate), sorted(placed.items())))
    report.note("gates", f"{len(gates)} clock gates checked for SCE on scan_en, "
                f"{len(inserted)} inserted gates over {registers} registers checked for one strip each")

    # Placement gives only a note, since only the decoders are fenced to their strips
    if not inserted:
        return
    if not bands:
        report.note("gates", "no strip bands found from the macro columns, the placement of gated registers is not judged")
    elif spread:
        outside, gate, counts = max(spread)
        report.note("gates", f"{len(spread)} of {len(inserted)} inserted gates have registers placed in more than one strip band, "
                    f"most {gate} ({', '.join(f'{strip} {count}' for strip, count in counts)})")
    else:
        report.note("gates", f"all {len(inserted)} inserted gates have their registers placed in one strip band")


def check_layers(design, config, sizes, report, core):
    if config.get("MAX_ROUTING_LAYER") != "Metal5":
        report.fail("layers", f"signals are routed up to {config.get('MAX_ROUTING_LAYER')}, the plan stops at Metal5")
    if config.get("TRUNK_LAYER") != "TopMetal1":
        report.fail("layers", f"the clock trunk layer is {config.get('TRUNK_LAYER')}, the plan allows TopMetal1")
    trunk = set(config.get("TRUNK_NETS", "").split())
    for layer in ("TopMetal1", "TopMetal2"):
        for net in sorted(design.routed_layers.get(layer, ())):
            if layer == "TopMetal2" or net not in trunk:
                report.fail("layers", f"signal net {plain(net)} is routed on {layer}")
    report.note("layers", f"signals up to {config.get('MAX_ROUTING_LAYER')}, trunk nets {sorted(trunk) or 'none yet'} on TopMetal1")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--signoff", help="sign-off configuration whose power sources must be the taps")
    parser.add_argument("--final", action="store_true", help="hold utilization to the target from below as well")
    parser.add_argument("--register-names", help="synthesis and final register names, for a finished layout")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting of the config file that the make command line overrides")
    options = parser.parse_args()

    config = read_config(options.config, options.set)
    config["FLOORPLAN_SCRIPT"] = os.path.join(os.path.dirname(options.config), "floorplan.tcl")
    if options.final:
        config["FINAL"] = "1"
    if options.register_names:
        config["REGISTER_NAMES"] = options.register_names
    if options.signoff:
        config["SIGNOFF_SOURCES"] = signoff_config.load(options.signoff).get("power", {}).get("sources", {})
    kit = config["KIT_DIR"]
    lefs = [config["TECH_LEF"], config["CELL_LEF"]] + [f"{kit}/sg13g2_sram/lef/{cell}.lef" for cell in config["MACRO_CELLS"].split()]
    sizes = read_lef_sizes(lefs)
    design = Design(options.def_file)
    core = core_box(design, sizes, config["SITE"])
    report = Report()
    for name in options.only.split(","):
        if name not in CHECKS:
            raise SystemExit(f"unknown check {name}")
        globals()[f"check_{name}"](design, config, sizes, report, core)
    if report.failures:
        print(f"FLOORPLAN FAIL: {len(report.failures)} findings")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
