# ============================================================================
# views_parasitics.py  Wire capacitance of each SPEF against sign-off's
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off out folder with report.json")
parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "SPEF"),
                    help="a corner as sign-off names it (slow, typ, fast) and its SPEF")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest relative difference")
args = parser.parse_args()

failures = []
report_path = os.path.join(args.signoff, "report.json")
try:
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL: cannot read the figures of {report_path}: {error}")
    sys.exit(1)

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
for corner, path in args.spef:
    names = [name for name in figures if name.startswith(f"wire_capacitance_{corner}_") and name.endswith("_pf")]
    if len(names) != 1:
        failures.append(f"{report_path} has no single wire capacitance of the {corner} corner")
        continue
    if not os.path.isfile(path):
        failures.append(f"{path} does not exist")
        continue
    scale, total, nets = None, 0.0, 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS:
                    failures.append(f"{path} line {number}: unknown capacitance unit {line.strip()}")
                    break
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                if scale is None:
                    failures.append(f"{path} line {number}: a net before the capacitance unit")
                    break
                try:
                    total += float(line.split()[2]) * scale
                except (IndexError, ValueError):
                    failures.append(f"{path} line {number} cannot be read: {line.strip()}")
                    break
                nets += 1
    if not nets:
        failures.append(f"{path} holds no net")
        continue
    signed = float(figures[names[0]])
    difference = (total - signed) / signed
    print(f"{corner}: {nets} nets, {total:.3f} pF of wire capacitance, sign-off {names[0]} {signed:.3f} pF "
          f"({100 * difference:+.3f} %)")
    if abs(difference) > args.tolerance:
        failures.append(f"{path} holds {total:.3f} pF, sign-off timed {signed:.3f} pF at the {corner} corner")

for message in failures:
    print(f"FAIL: {message}")
if failures:
    sys.exit(1)
print(f"PASS: every SPEF within {100 * args.tolerance:.1f} % of the wire capacitance that sign-off timed")
