#!/usr/bin/env python3
# ============================================================================
# lef_pins_compare.py  Pins of two abstracts, shape by shape
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract whose pins must stay")
parser.add_argument("candidate", help="abstract to compare")
args = parser.parse_args()


def pins(path):
    found = {}
    name = None
    lines = []
    for line in open(path):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match and name is None:
            name = match.group(1)
            lines = []
            continue
        if name is not None and re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
            found[name] = [" ".join(item.split()) for item in lines if item.strip()]
            name = None
            continue
        if name is not None:
            lines.append(line)
    if name is not None:
        sys.exit(f"FAIL: pin {name} of {path} has no END")
    if not found:
        sys.exit(f"FAIL: {path} has no pin")
    return found


reference = pins(args.reference)
candidate = pins(args.candidate)
failures = []
for name in sorted(set(reference) | set(candidate)):
    if name not in candidate:
        failures.append(f"{name} is missing from {args.candidate}")
    elif name not in reference:
        failures.append(f"{name} is new in {args.candidate}")
    elif reference[name] != candidate[name]:
        changed = next(i for i, (a, b) in enumerate(zip(reference[name] + [""], candidate[name] + [""])) if a != b)
        failures.append(f"{name} differs: '{(reference[name] + [''])[changed]}' became '{(candidate[name] + [''])[changed]}'")
for message in failures:
    print(f"FAIL: {message}")
if failures:
    sys.exit(1)
print(f"PASS: the {len(reference)} pins of {args.candidate} equal those of {args.reference}, shape for shape")
