#!/usr/bin/env python3
# ============================================================================
# views_sdc_reference.py  Mode constraints with a layout's budget references
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--effective", required=True, help="sign-off's effective constraints of the layout")
parser.add_argument("--layout", required=True, help="the layout's name in the header")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# References that sign-off took, by clock
taken = {}
pattern = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
for line in open(args.effective):
    match = pattern.search(line)
    if match:
        taken.setdefault(match[1], set()).add(match[2])
for clock, pins in sorted(taken.items()):
    if len(pins) != 1:
        sys.exit(f"FAIL: sign-off took {len(pins)} reference pins for {clock}: {sorted(pins)}")
if set(taken) != {"clk", "tck"}:
    sys.exit(f"FAIL: references for {sorted(taken)} in {args.effective}, expected clk and tck")

# The mode constraints name one reference per clock
text = open(args.sdc).read()
names = {"core_reference": "clk", "test_reference": "tck"}
count = 0
for variable, clock in names.items():
    line = re.compile(r"^(set " + variable + r" \[get_pins \{)([^}]+)(\}\])", re.M)
    if line.search(text):
        text, replaced = line.subn(lambda m: m[1] + next(iter(taken[clock])) + m[3], text)
        count += replaced
if "reference_pin" in text and count == 0:
    sys.exit(f"FAIL: {args.sdc} uses reference pins but sets no core_reference or test_reference")
text = text.replace("final layout of run release-1.0", f"final layout of {args.layout}")
open(args.out, "w").write(text)
print(f"{args.out}: {count} reference registers from {args.effective}")
