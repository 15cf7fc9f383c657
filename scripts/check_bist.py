#!/usr/bin/env python3
# ============================================================================
# check_bist.py  Memory BIST and TAP simulated on the netlist
# ============================================================================

import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram/verilog")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--bench", default="tb/bist_gate_tb.sv")
parser.add_argument("--models", default="tests/bist/models.sv")
parser.add_argument("--memories", nargs="+", default=[
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")])
parser.add_argument("--memory-core", default=os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
parser.add_argument("--liberty", default=os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--seed", type=int, default=7)
args = parser.parse_args()

for path in [args.netlist, args.bench, args.models, args.memory_core, args.liberty] + args.memories:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} does not exist")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Macro number, memory and instance, as the BIST status register numbers them
MACROS = [
    ("buffer (0, 0)",     "g_buffer[0]", 48),
    ("buffer (0, 1)",     "g_buffer[1]", 48),
    ("buffer (1, 0)",     "g_buffer[2]", 48),
    ("buffer (1, 1)",     "g_buffer[3]", 48),
    ("extrinsic store 0", "g_store[0]",  48),
    ("extrinsic store 1", "g_store[1]",  48),
    ("window bank 0",     "g_bank[0]",   64),
    ("window bank 1",     "g_bank[1]",   64),
    ("buffer (2, 0)",     "g_buffer[4]", 48),
    ("buffer (2, 1)",     "g_buffer[5]", 48),
    ("buffer (3, 0)",     "g_buffer[6]", 48),
    ("buffer (3, 1)",     "g_buffer[7]", 48),
    ("extrinsic store 2", "g_store[2]",  48),
    ("extrinsic store 3", "g_store[3]",  48),
    ("window bank 2",     "g_bank[2]",   64),
    ("window bank 3",     "g_bank[3]",   64),
]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

text = open(args.netlist).read()
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
masters = set()
macros = {}
for match in instance.finditer(text):
    master, name = match[1], match[2].lstrip("\\")
    masters.add(master)
    size = re.fullmatch(r"RM_IHPSG13_1P_256x(48|64)_c2_bm_bist", master)
    if size:
        macros[name] = int(size[1])

failures = []
for number, (memory, prefix, width) in enumerate(MACROS):
    name = f"{prefix}.u_sram.u_macro"
    if macros.get(name) != width:
        failures.append(f"macro {number} ({memory}) has no 256x{width} instance {name} in the netlist")
if len(macros) != len(MACROS):
    failures.append(f"the netlist holds {len(macros)} SRAM macros, expected {len(MACROS)}")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)
print(f"{len(masters)} cell types, {len(macros)} SRAM macros")


# ----------------------------------------------------------------------------
# Cell models and simulation
# ----------------------------------------------------------------------------

# The verilator wrapper starts verilator_bin and make, so a time-out ends
# the whole process group to leave none of them running.
def run(command, log, timeout=args.timeout):
    start = time.monotonic()
    tool = pathlib.Path(command[0]).name
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        sys.exit(f"FAIL: {tool} is not installed")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        sys.exit(f"FAIL: {tool} ran past {timeout} s")
    (out / log).write_text(stdout + stderr)
    if process.returncode:
        sys.exit(f"FAIL: {tool} stopped with code {process.returncode} (see {out / log})")
    return stdout, time.monotonic() - start


kit_cells = sorted(m for m in masters if m.startswith("sg13g2_") and m != "sg13g2_slgcp_1")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; select {' '.join(kit_cells)}; "
     f"write_verilog -noattr -selected {out / 'cells.v'}"], "cells.log")
models = (out / "cells.v").read_text()
missing = [master for master in kit_cells if f"module {master}(" not in models]
if missing:
    sys.exit(f"FAIL: no Liberty model for {', '.join(missing)}")

# FUNCTIONAL selects the kit models without specify blocks. Their timing
# checks drive the delayed inputs, which Verilator leaves undriven. The run
# is short and mostly idle, so the dataflow optimizer and the C++ optimizer
# are switched off. On the placed netlist that halves the build time.
build = out / "obj"
_, build_seconds = run(
    ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "+define+FUNCTIONAL", "--timescale", "1ns/1ps", "--x-initial", "unique", "-fno-dfg",
     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
     "--top-module", "bist_gate_tb", "--Mdir", str(build), "-o", "bist_gate_tb",
     str(out / "cells.v"), args.models, args.memory_core, *args.memories, args.netlist, args.bench], "build.log")
simulated, run_seconds = run([str(build / "bist_gate_tb"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}"], "run.log")
print(f"build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

results = {}
for line in simulated.splitlines():
    if line.startswith("MODEL "):
        print(f"model: {line[6:]}")
    if not line.startswith("RESULT "):
        continue
    match = re.fullmatch(r"RESULT (\w+) (\S+) (pass|FAIL)(?: (.*))?", line)
    if not match:
        failures.append(f"unparsed bench line: {line}")
        continue
    results[match[1]] = (match[2], match[3] == "pass", match[4] or "")

descriptions = {
    "reset":        "in_ready is {value} after rst_n",
    "idcode":       "IDCODE reads 0x{value}, expected 0x17dec001",
    "bypass":       "BYPASS returns 0x{value} for 0xb2, expected 0x164",
    "request":      "BIST request reads {value} before the start",
    "running":      "BIST running bit seen while polling: {value}",
    "done":         "BIST done {value}, {note}",
    "hold":         "{value} {note}, expected 5129",
    "errors":       "error status reads 0x{value}, expected 0x00",
    "idcode_after": "IDCODE reads 0x{value} after the run",
    "ir_capture":   "{value} {note}",
    "tdo_idle":     "{value} {note}",
}

for name, description in descriptions.items():
    if name not in results:
        failures.append(f"the bench reported no result for {name} (see {out / 'run.log'})")
        continue
    value, passed, note = results[name]
    message = description.format(value=value, note=note)
    if passed:
        print(f"pass: {message}")
    else:
        failures.append(message)

# Each fail bit names its macro
if "fail" in results:
    value, passed, _ = results["fail"]
    if not re.fullmatch(r"[0-9a-f]{4}", value):
        failures.append(f"unparsed fail bits {value}")
    else:
        bits = int(value, 16)
        for number, (memory, prefix, _) in enumerate(MACROS):
            if bits >> number & 1:
                failures.append(f"macro {number} ({memory}, {prefix}) fail bit set, BIST status fail 0x{value}")
        if bits == 0 and passed:
            print("pass: no fail bit set in 16 macros")
        elif bits == 0:
            failures.append("the bench judged fail bits 0x0000 as failing")
elif "done" in results and results["done"][1]:
    failures.append("the bench read no fail bits after done")

if "watchdog" in results:
    failures.append(f"bench watchdog at {results['watchdog'][0]}")
for name in sorted(set(results) - set(descriptions) - {"fail", "watchdog"}):
    failures.append(f"unknown bench result {name}")

verdict = re.findall(r"^BENCH (PASS|FAIL)$", simulated, re.M)
if len(verdict) != 1:
    failures.append(f"the bench gave no verdict (see {out / 'run.log'})")
elif verdict[0] == "FAIL" and not failures:
    failures.append(f"the bench failed without a failing result (see {out / 'run.log'})")

for failure in failures:
    print(f"FAIL: {failure}")
print(f"{'FAIL' if failures else 'PASS'}: BIST and TAP on {args.netlist}, {len(results)} results")
sys.exit(1 if failures else 0)
