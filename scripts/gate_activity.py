#!/usr/bin/env python3
# ============================================================================
# gate_activity.py  Clock gate duty and saving from the workload run
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram/verilog")

# Instance power of release 1.1's sign-off run 11 (typical corner, workload
# run): a free-running scan register at the median, and the highest figure
# of a clock gate on the free-running clock
REGISTER_UW = 4.64
GATE_UW = 5.78

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--groups", required=True)
parser.add_argument("--models", default="tests/activity/models.sv")
parser.add_argument("--memories", nargs="+", default=[
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")])
parser.add_argument("--memory-core", default=os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
parser.add_argument("--liberty", default=os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
parser.add_argument("--test", default="workload")
parser.add_argument("--period", default="7.299")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

for path in [args.netlist, args.design, args.groups, args.models, args.memory_core, args.liberty] + args.memories:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} does not exist")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for result in ("gate_activity.tsv", "summary.txt"):
    (out / result).unlink(missing_ok=True)


# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

design = json.load(open(args.design))
bench = design.get("bench") or {}
if not bench.get("top") or not bench.get("files"):
    sys.exit(f"FAIL: {args.design} names no bench")

# The bench imports the design's packages, which the netlist does not hold
packages = [path for path in design.get("files", [])
            if re.search(r"^\s*package\s+\w+", pathlib.Path(path).read_text(), re.M)]
sources = packages + bench["files"]
case = pathlib.Path(f"tests/cases/{args.test}.hex")
for path in sources + [str(case)]:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} does not exist")


# ----------------------------------------------------------------------------
# Gating groups
# ----------------------------------------------------------------------------

COLUMNS = ["gate", "prefix", "unit", "enable", "polarity", "registers"]
groups = {}
header = None
for number, line in enumerate(open(args.groups), 1):
    line = line.rstrip("\n")
    if not line or line.startswith("#"):
        continue
    fields = line.split("\t")
    if header is None:
        header = fields
        if header != COLUMNS:
            sys.exit(f"FAIL: {args.groups} has columns {' '.join(header)}, expected {' '.join(COLUMNS)}")
        continue
    if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[5].isdigit():
        sys.exit(f"FAIL: {args.groups} line {number} unparsed: {line}")
    group = int(fields[0])
    if group in groups:
        sys.exit(f"FAIL: {args.groups} lists group {group} twice")
    groups[group] = {"prefix": fields[1], "unit": fields[2], "registers": int(fields[5])}
if not groups:
    sys.exit(f"FAIL: {args.groups} lists no groups")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

GATE_CELL = "sg13g2_slgcp_1"
REGISTER = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_buf_")
INSERTED = re.compile(r"\.cg_gate_(\d+)$")

text = open(args.netlist).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
name = r"(\\\S+\s|[A-Za-z_][\w$]*)"
net_pattern = r"(\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?)"

aliases = {}
for match in re.finditer(rf"\bassign\s+{net_pattern}\s*=\s*{net_pattern}\s*;", text):
    aliases[match[1].strip()] = match[2].strip()


def canonical(net):
    net = net.strip()
    while net in aliases:
        net = aliases[net]
    return net


def plain(instance):
    return instance[1:] if instance.startswith("\\") else instance


cells = {}
loads = defaultdict(list)
instance = re.compile(rf"^\s*([A-Za-z_]\w*)\s+{name}\s*\((.*?)\)\s*;", re.S | re.M)
for match in instance.finditer(text):
    master, inst, body = match[1], plain(match[2].strip()), match[3]
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        if pin[2]:
            pins[pin[1]] = canonical(pin[2])
    cells[inst] = (master, pins)
    for pin, net in pins.items():
        loads[net].append((inst, pin))


def clocked_registers(net):
    """Registers whose clock pin a gated clock reaches through buffers."""
    count = 0
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master, pins = cells[inst]
            if pin == "CLK" and REGISTER.match(master):
                count += 1
            elif pin == "A" and BUFFER.match(master) and "X" in pins:
                pending.append(pins["X"])
    return count


failures = []
gates = {}
for inst, (master, pins) in cells.items():
    if master != GATE_CELL:
        continue
    match = INSERTED.search(inst)
    if match:
        group = int(match[1])
    elif inst.endswith(".u_gate"):
        group = None
    else:
        failures.append(f"clock gate {inst} is neither inserted (cg_gate_N) nor hand-instantiated (u_gate)")
        continue
    gates[inst] = {"group": group, "registers": clocked_registers(pins.get("GCLK", ""))}
if not gates:
    sys.exit(f"FAIL: {args.netlist} holds no {GATE_CELL}")

by_group = {gate["group"]: inst for inst, gate in gates.items() if gate["group"] is not None}
for group, row in sorted(groups.items()):
    inst = by_group.get(group)
    if inst is None:
        failures.append(f"group {group} ({row['prefix']}) has no gate cg_gate_{group} in the netlist")
        continue
    if inst != f"{row['prefix']}.cg_gate_{group}":
        failures.append(f"gate {inst} does not sit under its group's prefix {row['prefix']}")
    if gates[inst]["registers"] != row["registers"]:
        failures.append(f"gate {inst} clocks {gates[inst]['registers']} registers, "
                        f"group {group} lists {row['registers']}")
for group in sorted(set(by_group) - set(groups)):
    failures.append(f"gate {by_group[group]} belongs to no group of {args.groups}")
if len(by_group) != sum(1 for gate in gates.values() if gate["group"] is not None):
    failures.append("two inserted gates carry the same group number")
for inst, gate in gates.items():
    if gate["registers"] == 0:
        failures.append(f"gate {inst} clocks no register")

# Hand-instantiated gates take the unit of the groups that share their prefix
units = sorted({row["unit"] for row in groups.values()}, key=len, reverse=True)
for inst, gate in gates.items():
    if gate["group"] is not None:
        gate["unit"] = groups[gate["group"]]["unit"]
    else:
        gate["unit"] = next((unit for unit in units if inst.startswith(unit + ".")), "-")

hand = sum(1 for gate in gates.values() if gate["group"] is None)
print(f"{len(cells)} cells, {len(gates)} clock gates: {len(by_group)} inserted, {hand} hand-instantiated")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models and simulation
# ----------------------------------------------------------------------------

# The verilator wrapper starts verilator_bin and make, so a time-out ends
# the whole process group to leave none of them running.
def run(command, log):
    start = time.monotonic()
    tool = pathlib.Path(command[0]).name
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        sys.exit(f"FAIL: {tool} is not installed")
    try:
        stdout, stderr = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        sys.exit(f"FAIL: {tool} ran past {args.timeout} s")
    (out / log).write_text(stdout + stderr)
    if process.returncode:
        sys.exit(f"FAIL: {tool} stopped with code {process.returncode} (see {out / log})")
    return stdout, time.monotonic() - start


masters = sorted({master for master, _ in cells.values()})
kit_cells = [master for master in masters if master.startswith("sg13g2_") and master != GATE_CELL]
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; select {' '.join(kit_cells)}; "
     f"write_verilog -noattr -selected {out / 'cells.v'}"], "cells.log")
models = (out / "cells.v").read_text()
missing = [master for master in kit_cells if f"module {master}(" not in models]
if missing:
    sys.exit(f"FAIL: no Liberty model for {', '.join(missing)}")

# FUNCTIONAL selects the SRAM models without specify blocks, as in the BIST
# check. The build takes most of the time, so the C++ is compiled at -O1 and
# the dataflow optimizer is off; the run itself takes seconds.
build = out / "obj"
include_dirs = [f"-I{path}" for path in bench.get("inc") or []]
_, build_seconds = run(
    ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "+define+FUNCTIONAL", "--timescale", "1ns/1ps", "--x-initial", "unique", "-fno-dfg",
     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", *include_dirs,
     "--top-module", bench["top"], "--Mdir", str(build), "-o", bench["top"],
     str(out / "cells.v"), args.models, args.memory_core, *args.memories, args.netlist, *sources], "build.log")

# Registers start at zero, as in sign-off's own gate-level runs. The Liberty
# models reset only on an edge of RESET_B, so from random starts the byte
# lanes can hold a valid byte at the first clock edge, which the bench fails.
simulated, run_seconds = run([str(build / bench["top"]), f"+test={args.test}", f"+period_ns={args.period}",
                              f"+verilator+seed+{args.seed}"], "run.log")
print(f"build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", simulated, re.M)
if verdict != ["PASS"]:
    failures.append(f"the bench ended with {verdict[-1] if verdict else 'no verdict'} (see {out / 'run.log'})")

scope = f"{bench['top']}.dut."
counts = {}
for line in simulated.splitlines():
    if not line.startswith("GATE "):
        continue
    match = re.fullmatch(r"GATE (\S+) (\d+) (\d+)", line)
    if not match or not match[1].startswith(scope):
        failures.append(f"unparsed gate line: {line}")
        continue
    inst = match[1][len(scope):]
    if inst not in gates:
        failures.append(f"the simulation printed gate {inst}, which the netlist does not hold")
    elif inst in counts:
        failures.append(f"gate {inst} printed twice")
    else:
        counts[inst] = (int(match[2]), int(match[3]))

for inst in sorted(set(gates) - set(counts)):
    failures.append(f"gate {inst} is missing from the printout")
for inst, (clock, enabled) in counts.items():
    if clock == 0 or enabled > clock:
        failures.append(f"gate {inst} counted {enabled} enabled of {clock} clock cycles")

if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)

figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", simulated, re.M))


# ----------------------------------------------------------------------------
# Table and estimate
# ----------------------------------------------------------------------------

def order(inst):
    group = gates[inst]["group"]
    return (group is None, group if group is not None else 0, inst)


rows = []
for inst in sorted(gates, key=order):
    gate = gates[inst]
    clock, enabled = counts[inst]
    rows.append((inst, gate["group"], gate["unit"], gate["registers"], clock, enabled, enabled / clock))

with open(out / "gate_activity.tsv", "w") as table:
    table.write("gate\tgroup\tunit\tregisters\tclock_cycles\tenabled_cycles\tduty\n")
    for inst, group, unit, registers, clock, enabled, duty in rows:
        table.write(f"{inst}\t{'-' if group is None else group}\t{unit}\t{registers}\t{clock}\t{enabled}\t{duty:.4f}\n")


def mean_duty(selected):
    registers = sum(row[3] for row in selected)
    return registers, sum(row[3] * row[6] for row in selected) / registers if registers else 0.0


# Saving of one inserted gate against its registers on the free-running
# clock, less the gate's own power
def saving_uw(row):
    return row[3] * REGISTER_UW * (1.0 - row[6]) - GATE_UW


inserted = [row for row in rows if row[1] is not None]
handmade = [row for row in rows if row[1] is None]
per_unit = defaultdict(list)
for row in inserted:
    per_unit[row[2]].append(row)

lines = [f"{args.test} run, {args.netlist}, clk {args.period} ns, {rows[0][4]} clock cycles",
         f"channel_msps {figures.get('channel_msps', '-')}", ""]
registers, duty = mean_duty(inserted)
lines.append(f"inserted gates           {len(inserted):6d}   registers {registers:6d}   mean duty {duty:.4f}")
registers, duty = mean_duty(handmade)
lines.append(f"hand-instantiated gates  {len(handmade):6d}   registers {registers:6d}   mean duty {duty:.4f}")
losing = [row for row in inserted if saving_uw(row) < 0]
lines.append(f"inserted gates that cost more than they save: {len(losing)}")
lines.append("")
lines.append(f"Clock-pin power saved by the inserted gates ({REGISTER_UW} uW per free-running register, "
             f"{GATE_UW} uW per gate)")
lines.append("")
lines.append(f"{'unit':26s} {'gates':>6s} {'registers':>10s} {'mean duty':>10s} {'saved mW':>9s}")
total = 0.0
for unit in sorted(per_unit):
    selected = per_unit[unit]
    registers, duty = mean_duty(selected)
    saved = sum(saving_uw(row) for row in selected) / 1000.0
    total += saved
    lines.append(f"{unit:26s} {len(selected):6d} {registers:10d} {duty:10.4f} {saved:9.3f}")
registers, duty = mean_duty(inserted)
lines.append(f"{'total':26s} {len(inserted):6d} {registers:10d} {duty:10.4f} {total:9.3f}")

(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"PASS: {len(rows)} clock gates counted, table in {out / 'gate_activity.tsv'}")
