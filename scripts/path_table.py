#!/usr/bin/env python3
# ============================================================================
# path_table.py  Worst paths of a timing report as a table
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Worst paths of OpenSTA full_clock_expanded reports")
parser.add_argument("reports", nargs="+")
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(SLACK.pattern, block, re.M)
        if not end or not slack:
            raise SystemExit(f"{path}: a path without endpoint or slack after {start}")
        arrival_part = block.split("data arrival time")[0]
        rows = []
        for line in arrival_part.splitlines():
            match = ROW.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                rows.append((fanout is not None, float(delay), float(time), pin))
        launch = None
        for index, (is_output, delay, time, pin) in enumerate(rows):
            if pin.split("/")[0] == start.split("/")[0] and not is_output:
                launch = index
        if launch is None:
            launch = next((i for i, row in enumerate(rows) if row[3] == start or row[3].startswith(start + "/")), None)
        if launch is None:
            raise SystemExit(f"{path}: cannot find the launch point of {start}")
        data = rows[launch:]
        total = data[-1][2] - data[0][2]
        wire = sum(delay for is_output, delay, _, _ in data[1:] if not is_output)
        levels = sum(1 for is_output, _, _, _ in data[1:] if is_output) - 1
        paths.append((float(slack[1]), start, end[1], max(levels, 0), 100 * wire / total if total > 0 else 0.0, total))
    return paths


paths = []
for report in args.reports:
    paths += parse(report)
if not paths:
    raise SystemExit("no paths found")
paths.sort()
print(f"{'Slack':>8}  {'Levels':>6}  {'Net':>6}  {'Data':>7}  Start -> End")
for slack, start, end, levels, wire, total in paths[:args.count]:
    print(f"{slack:8.3f}  {levels:6d}  {wire:5.1f}%  {total:7.3f}  {start} -> {end}")
