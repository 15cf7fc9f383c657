# ============================================================================
# views_power.py  IR-drop and current-density reports of the final block
# ============================================================================

import argparse
import collections
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib

import signoff_config

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off out folder with ir/, power/ and report.json")
parser.add_argument("--db", required=True, help="final database, which the sign-off run must have judged")
parser.add_argument("--gds", required=True, help="final GDS, which the sign-off run must have judged")
parser.add_argument("--toml", required=True, help="sign-off configuration, for the IR-drop limit and the taps")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die area")
parser.add_argument("--em-work", required=True, help="work folder of check_em_grid.py")
parser.add_argument("--em-log", required=True, help="log of check_em_grid.py")
parser.add_argument("--em-half-log", required=True, help="log of check_em.py on the same currents at a 50 % derate")
parser.add_argument("--net", action="append", required=True, help="supply nets, the power net first")
parser.add_argument("--ir-report", required=True)
parser.add_argument("--map", required=True, help="drop map, PNG")
parser.add_argument("--em-report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return handle.read().split("\n")


# ----------------------------------------------------------------------------
# Sign-off run of this layout
# ----------------------------------------------------------------------------

report_path = os.path.join(args.signoff, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    judged = set(report["inputs"].values())
except (OSError, ValueError, KeyError, AttributeError) as error:
    fail(f"cannot read the verdict and inputs of {report_path}: {error}")
for path in (args.db, args.gds):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in judged:
        fail(f"the sign-off run in {args.signoff} judged no file with the checksum of {path}")

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
supply = {}
points = {}
worst = {}
for net in args.net:
    log = os.path.join(args.signoff, "ir", f"{net}.log")
    found = [re.match(r"Supply voltage\s*:\s*(\S+) V", line) for line in lines_of(log)]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{log} gives no single supply voltage")
    supply[net] = float(found[0].group(1))

    path = os.path.join(args.signoff, "ir", f"{net}.voltage.csv")
    rows = lines_of(path)
    if rows[0] != HEADER:
        fail(f"{path} has an unknown header: {rows[0]}")
    points[net] = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        fields = row.split(",")
        try:
            instance, terminal, layer = fields[:3]
            x, y, volts = map(float, fields[3:])
        except ValueError:
            fail(f"{path} line {number} cannot be read: {row}")
        drop = abs(volts - supply[net])
        points[net].append((x, y, drop))
        if net not in worst or drop > worst[net][0]:
            worst[net] = (drop, instance, terminal, layer, x, y)
    if not points[net]:
        fail(f"{path} holds no voltages")

nominal = supply[args.net[0]]
if nominal <= 0:
    fail(f"the first net, {args.net[0]}, must be the power net")
config = signoff_config.load(args.toml)
try:
    limit = float(config["limits"]["ir_drop_pct"])
    sources = config["power"]["sources"]
except (KeyError, TypeError, ValueError) as error:
    fail(f"{args.toml} gives no IR-drop limit or no taps: {error}")

# Power of the run
power_path = os.path.join(args.signoff, "power", "instances.tsv")
table = lines_of(power_path)
header = table[0].split("\t")
if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
    fail(f"{power_path} has an unknown header: {table[0]}")
watts = 0.0
for number, row in enumerate(table[1:], 2):
    if not row:
        continue
    try:
        watts += float(row.split("\t")[-1])
    except ValueError:
        fail(f"{power_path} line {number} cannot be read: {row}")

# ----------------------------------------------------------------------------
# Die and taps of the final DEF
# ----------------------------------------------------------------------------

if not os.path.isfile(args.def_file):
    fail(f"{args.def_file} does not exist")
units, die, pins_text = None, None, None
rows_y = set()
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("ROW ") and units:
            rows_y.add(int(line.split()[4]) / units)
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA") and units:
            numbers = [int(word) for word in line.split() if re.fullmatch(r"-?\d+", word)]
            die = [value / units for value in numbers]
        elif line.startswith("PINS "):
            pins_text = ""
        elif line.startswith("END PINS"):
            break
        elif pins_text is not None:
            pins_text += line
if not die or len(die) != 4 or pins_text is None or len(rows_y) < 2:
    fail(f"{args.def_file} gives no units, no rectangular die area, no rows or no pins")
rows_y = sorted(rows_y)
row_pitch = min(upper - lower for lower, upper in zip(rows_y, rows_y[1:]))
tap_pins = collections.defaultdict(list)
for entry in pins_text.split(";"):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
    if not head or head.group(2) not in args.net:
        continue
    ports = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                       r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
    for layer, x0, y0, x1, y1, x, y, orient in ports:
        if orient != "N":
            fail(f"{args.def_file}: tap of {head.group(2)} turned {orient}, which this script does not place")
        tap_pins[head.group(2)].append((layer, (int(x) + int(x0)) / units, (int(y) + int(y0)) / units,
                                        (int(x) + int(x1)) / units, (int(y) + int(y1)) / units))

# ----------------------------------------------------------------------------
# Tap currents of the stand-in solve
# ----------------------------------------------------------------------------

# The solve feeds each rail at the configuration's sources, which must lie on
# the layout's own taps.
for net in args.net:
    for layer, x, y in sources.get(net, []):
        if not any(pin[0] == layer and pin[1] <= x <= pin[3] and pin[2] <= y <= pin[4] for pin in tap_pins[net]):
            fail(f"the source of {net} at {x}, {y} on {layer} in {args.toml} lies on no tap of {args.def_file}")
    if not sources.get(net):
        fail(f"{args.toml} gives {net} no source")

NODE = re.compile(r"^node_(\w+?)_(-?\d+)_(-?\d+)$", re.IGNORECASE)
taps = {}
drawn = {}
for net in args.net:
    deck = os.path.join(args.em_work, f"{net}.sp")
    raw = os.path.join(args.em_work, f"{net}.raw")
    sources_at = {}
    drawn[net] = 0.0
    for line in lines_of(deck):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("V") and len(words) >= 5:
            match = NODE.match(words[1])
            if not match:
                fail(f"{deck}: a source on an unknown node: {line}")
            sources_at[f"i({words[0].lower()})"] = (match.group(1), int(match.group(2)) / 1000,
                                                     int(match.group(3)) / 1000)
        elif words[0].startswith("I") and len(words) >= 5:
            try:
                drawn[net] += abs(float(words[4]))
            except ValueError:
                fail(f"{deck}: cannot read {line}")
    if not sources_at:
        fail(f"{deck} holds no supply source")

    names, values, part = [], [], None
    for line in lines_of(raw):
        if line.startswith("Variables:"):
            part = "names"
        elif line.startswith("Values:"):
            part = "values"
        elif part == "names":
            words = line.split()
            if len(words) >= 3:
                names.append(words[1].lower())
        elif part == "values":
            words = line.split()
            if words:
                try:
                    values.append(float(words[-1]))
                except ValueError:
                    fail(f"{raw}: cannot read {line}")
    if not names or len(names) != len(values):
        fail(f"{raw} holds {len(names)} names and {len(values)} values")
    solution = dict(zip(names, values))
    taps[net] = []
    for name, (layer, x, y) in sorted(sources_at.items()):
        if name not in solution:
            fail(f"{raw} lacks the current {name}")
        nearest = min(sources.get(net, []), key=lambda point: abs(point[1] - x) + abs(point[2] - y),
                      default=None)
        taps[net].append((x, y, layer, abs(solution[name]), nearest))
    total = sum(tap[3] for tap in taps[net])
    if abs(total - drawn[net]) > 1e-3 * drawn[net]:
        fail(f"{net}: the taps carry {1000 * total:.3f} mA, the cells draw {1000 * drawn[net]:.3f} mA")

# ----------------------------------------------------------------------------
# IR-drop report
# ----------------------------------------------------------------------------

with open(args.ir_report, "w") as handle:
    out = handle.write
    out(f"Static IR drop and tap currents of the final block\n\n")
    out(f"Sign-off run      {args.signoff} ({verdict})\n")
    out(f"Power             {1000 * watts:.2f} mW, the run's workload power ({power_path})\n")
    out(f"Nominal supply    {nominal:.3f} V\n")
    out(f"Limit             {limit:.2f} % per rail ({args.toml})\n\n")
    out("Worst static drop per rail, from the sign-off run's voltage files:\n\n")
    out(f"{'Rail':6s} {'Drop mV':>8s} {'Drop %':>7s}  {'Instance':28s} {'Pin':5s} {'Layer':8s} "
        f"{'x um':>9s} {'y um':>9s}\n")
    for net in args.net:
        drop, instance, terminal, layer, x, y = worst[net]
        out(f"{net:6s} {1000 * drop:8.2f} {100 * drop / nominal:7.3f}  {instance:28s} {terminal:5s} {layer:8s} "
            f"{x:9.2f} {y:9.2f}\n")
    out("\nCurrent at each tap, from the solve of check_em_grid.py (the sign-off run's power on the\n"
        "grid without the grid model's pin joints), at the run's power and at 1.25 times:\n\n")
    out(f"{'Rail':6s} {'Node x um':>10s} {'Node y um':>10s} {'Layer':10s} {'Tap x um':>9s} {'Tap y um':>9s} "
        f"{'mA':>8s} {'1.25x mA':>9s} {'Share':>6s}\n")
    for net in args.net:
        for x, y, layer, amperes, nearest in taps[net]:
            tap_x, tap_y = (f"{nearest[1]:9.2f}", f"{nearest[2]:9.2f}") if nearest else (f"{'-':>9s}", f"{'-':>9s}")
            out(f"{net:6s} {x:10.2f} {y:10.2f} {layer:10s} {tap_x} {tap_y} {1000 * amperes:8.2f} "
                f"{1250 * amperes:9.2f} {100 * amperes / drawn[net]:5.1f}%\n")
        out(f"{net:6s} {'all taps':>10s} {'':10s} {'':10s} {'':9s} {'':9s} {1000 * drawn[net]:8.2f} "
            f"{1250 * drawn[net]:9.2f}\n")
print(f"IR drop: " + ", ".join(f"{net} {1000 * worst[net][0]:.2f} mV" for net in args.net))

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
}
SCALE = 3
WIDTH = 800
MARGIN = 40
panel_height = round(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
bar_height = 24
height = MARGIN + len(args.net) * (panel_height + MARGIN) + bar_height + MARGIN
image = [bytearray(b"\xff" * (3 * (WIDTH + 2 * MARGIN))) for _ in range(height)]
top = max(worst[net][0] for net in args.net)
STOPS = [(0.0, (48, 18, 59)), (0.25, (40, 120, 240)), (0.5, (30, 200, 120)), (0.75, (240, 200, 30)),
         (1.0, (200, 20, 20))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (stop, high) in zip(STOPS, STOPS[1:]):
        if fraction <= stop:
            part = (fraction - start) / (stop - start)
            return tuple(round(a + (b - a) * part) for a, b in zip(low, high))
    return STOPS[-1][1]


def paint(x, y, rgb):
    if 0 <= y < height and 0 <= x < WIDTH + 2 * MARGIN:
        image[y][3 * x:3 * x + 3] = bytes(rgb)


def text(x, y, words):
    for char in words:
        glyph = GLYPHS[char]
        for row in range(5):
            for column in range(3):
                if glyph[3 * row + column] == "1":
                    for dy in range(SCALE):
                        for dx in range(SCALE):
                            paint(x + SCALE * column + dx, y + SCALE * row + dy, (0, 0, 0))
        x += 4 * SCALE


step = (die[2] - die[0]) / WIDTH
for index, net in enumerate(args.net):
    y0 = MARGIN + index * (panel_height + MARGIN)
    text(MARGIN, y0 - 6 * SCALE, net)
    bins = collections.defaultdict(float)
    for x, y, drop in points[net]:
        column = min(int((x - die[0]) / step), WIDTH - 1)
        row = min(int((die[3] - y) / step), panel_height - 1)
        bins[column, row] = max(bins[column, row], drop)
    # Cell pins of one rail lie on every other row, so a square between two
    # of them takes the worse of its neighbours within two rows.
    reach = math.ceil(2 * row_pitch / step)
    for row in range(panel_height):
        for column in range(WIDTH):
            near = [bins[column, other] for other in range(row - reach, row + reach + 1) if (column, other) in bins]
            if (column, row) in bins:
                rgb = colour(bins[column, row] / top)
            elif near:
                rgb = colour(max(near) / top)
            else:
                rgb = (225, 225, 225)
            paint(MARGIN + column, y0 + row, rgb)

    # Taps as outlines and the worst drop as a cross
    for layer, x0, tap_y0, x1, tap_y1 in tap_pins[net]:
        left, right = MARGIN + int((x0 - die[0]) / step), MARGIN + int((x1 - die[0]) / step)
        upper, lower = y0 + int((die[3] - tap_y1) / step), y0 + int((die[3] - tap_y0) / step)
        for column in range(left - 2, right + 3):
            for row in (upper - 2, lower + 2):
                paint(column, row, (0, 0, 0))
        for row in range(upper - 2, lower + 3):
            for column in (left - 2, right + 2):
                paint(column, row, (0, 0, 0))
    column = MARGIN + int((worst[net][4] - die[0]) / step)
    row = y0 + int((die[3] - worst[net][5]) / step)
    for offset in range(-6, 7):
        for width in (-1, 0, 1):
            paint(column + offset, row + width, (0, 0, 0))
            paint(column + width, row + offset, (0, 0, 0))
    for column in range(-1, WIDTH + 1):
        paint(MARGIN + column, y0 - 1, (0, 0, 0))
        paint(MARGIN + column, y0 + panel_height, (0, 0, 0))
    for row in range(-1, panel_height + 1):
        paint(MARGIN - 1, y0 + row, (0, 0, 0))
        paint(MARGIN + WIDTH, y0 + row, (0, 0, 0))
bar = height - MARGIN - bar_height
for column in range(WIDTH):
    rgb = colour(column / (WIDTH - 1))
    for row in range(bar_height // 2):
        paint(MARGIN + column, bar + row, rgb)
for fraction in (0.0, 0.5, 1.0):
    label = f"{1000 * top * fraction:.1f}"
    x = MARGIN + round(fraction * (WIDTH - 1)) - (len(label) * 4 * SCALE if fraction == 1.0 else 0)
    text(x, bar + bar_height // 2 + 3, label)

raw_rows = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.map, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH + 2 * MARGIN, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw_rows, 9)))
    handle.write(chunk(b"IEND", b""))
with open(args.ir_report, "a") as handle:
    handle.write(f"\nDrop map in {os.path.basename(args.map)}: the worst drop in each {step:.2f} um square, "
                 f"on a scale from 0 to {1000 * top:.2f} mV, grey where no cell pin lies, with the taps\n"
                 f"outlined and the worst drop of each rail crossed.\n")

# ----------------------------------------------------------------------------
# Current-density report
# ----------------------------------------------------------------------------

grid_log = lines_of(args.em_log)
try:
    start = next(number for number, line in enumerate(grid_log) if line.startswith("Worst share of the DC limit"))
except StopIteration:
    fail(f"{args.em_log} has no table of worst shares")
shares = []
for line in grid_log[start + 1:]:
    if not line.startswith("  "):
        break
    shares.append(line.rstrip())
if not shares:
    fail(f"{args.em_log} has an empty table of worst shares")
verdicts = [line for line in grid_log if re.match(r"(PASS|FAIL): current density without pin joints", line)]
if len(verdicts) != 1:
    fail(f"{args.em_log} has no verdict of check_em_grid.py")

half_log = lines_of(args.em_half_log)
count = [re.match(r"(PASS|FAIL): current density, (\d+) over 50% of the limit, (\d+) not found, (\d+) checked", line)
         for line in half_log]
count = [match for match in count if match]
if len(count) != 1:
    fail(f"{args.em_half_log} has no count of segments over 50 %")
over, missing, checked = (int(count[0].group(index)) for index in (2, 3, 4))
listed = [line[len("FAIL: "):] for line in half_log
          if line.startswith("FAIL: ") and not line.startswith("FAIL: current density")
          and "is not in the database" not in line]
if missing:
    fail(f"{args.em_half_log}: {missing} segments of the currents are not in the database")
if len(listed) != over:
    fail(f"{args.em_half_log} lists {len(listed)} of the {over} segments over 50 %, so the report would be incomplete")

with open(args.em_report, "w") as handle:
    out = handle.write
    out("Supply current density of the final block\n\n")
    out(f"Sign-off run      {args.signoff} ({verdict})\n")
    out(f"Power             {1000 * watts:.2f} mW, judged at 1.25 times\n")
    out("Currents          solve of check_em_grid.py, without the grid model's pin joints\n")
    out("Limit             60 % of the technology LEF's DC limit\n\n")
    out("Worst share of the DC limit per layer and via layer:\n\n")
    for line in shares:
        out(line + "\n")
    out(f"\n{verdicts[0]}\n\n")
    out(f"Segments and vias over 50 % of the limit: {over} of {checked}\n")
    for line in listed:
        out(f"  {line}\n")
print(f"Current density: {verdicts[0]}, {over} of {checked} over 50 %")
print(f"PASS: reports in {args.ir_report}, {args.map} and {args.em_report}")
