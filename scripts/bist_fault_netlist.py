#!/usr/bin/env python3
"""Run an extra bench's tests on the final netlist that sign-off simulated.

Sign-off's gate-level simulation (check gatesim) runs only the main bench;
the bist_fault run is an extra bench, whose fault modules are bound into
the kit's SRAM models. This script takes the gate-level compile command that
sign-off wrote (gatesim/final/build.log.cmd: the flattened final netlist,
the SRAM models and the testbench), adds tb/tdec_tb_fault.sv ahead of
tb/tdec_tb.sv, builds it in a folder of its own and runs +test=bist_fault
from all ones and from three random starts, as sign-off runs each test.
Each run must print BENCH PASS. --file and --test take another extra bench
file from the same folder as the bench, and its tests.

With --bench, no build is made: the given simulator runs the test and the
log lines are judged the same way (used to show the check failing on a
bench without the forced bits).
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

STARTS = [
    ("ones", ["+verilator+rand+reset+1"]),
    ("seed1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
    ("seed2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
    ("seed3", ["+verilator+rand+reset+2", "+verilator+seed+3"]),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def build(gatesim, out, jobs, extra):
    cmd_file = gatesim / "build.log.cmd"
    if not cmd_file.is_file():
        fail(f"{cmd_file} does not exist (run sign-off's gatesim check first)")
    line = cmd_file.read_text().strip()
    match = re.fullmatch(r"cd (\S+) && (verilator .*)", line)
    if not match:
        fail(f"{cmd_file}: unexpected command line: {line[:120]}")
    root, command = match.group(1), match.group(2)
    words = shlex.split(command)
    bench = [i for i, w in enumerate(words) if w.endswith("/tb/tdec_tb.sv")]
    mdir = [i for i, w in enumerate(words) if w == "--Mdir"]
    if len(bench) != 1 or len(mdir) != 1:
        fail(f"{cmd_file}: expected one tb/tdec_tb.sv and one --Mdir")
    fault = str(pathlib.Path(root) / pathlib.Path(words[bench[0]]).parent / extra)
    if fault in words:
        fail(f"{cmd_file} already holds {fault}")
    obj = out / "obj"
    words[mdir[0] + 1] = str(obj.resolve())
    words.insert(bench[0], fault)
    out.mkdir(parents=True, exist_ok=True)
    (out / "compile.cmd").write_text(f"cd {root} && {shlex.join(words)}\n")
    with open(out / "compile.log", "w") as log:
        rc = subprocess.call(words, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if rc != 0:
        fail(f"verilator exited with {rc}, see {out / 'compile.log'}")
    with open(out / "build.log", "w") as log:
        rc = subprocess.call(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}",
                              "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                             stdout=log, stderr=subprocess.STDOUT)
    if rc != 0:
        fail(f"the C++ build exited with {rc}, see {out / 'build.log'}")
    return root, obj / "bench"


def period_of(gatesim):
    """The clock period that sign-off's gate-level runs used."""
    for cmd in sorted(gatesim.glob("run.test=*.log.cmd")):
        match = re.search(r"\+period_ns=([0-9.]+)", cmd.read_text())
        if match:
            return match.group(1)
    fail(f"no run command with +period_ns in {gatesim}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gatesim", type=pathlib.Path, help="sign-off's gatesim/final folder")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, help="an already built simulator")
    parser.add_argument("--root", default=".", help="folder to run in (with --bench)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--file", default="tdec_tb_fault.sv", help="extra bench file beside tdec_tb.sv")
    parser.add_argument("--test", action="append", help="a test to run (default bist_fault)")
    args = parser.parse_args()
    tests = args.test or ["bist_fault"]

    period = period_of(args.gatesim)
    if args.bench:
        root, bench = args.root, args.bench
        args.out.mkdir(parents=True, exist_ok=True)
    else:
        root, bench = build(args.gatesim, args.out, args.jobs, args.file)
    if not pathlib.Path(bench).is_file():
        fail(f"{bench} does not exist")

    failures = 0
    runs = 0
    for test in tests:
        for name, plusargs in STARTS:
            runs += 1
            cmd = [str(pathlib.Path(bench).resolve()), "+verilator+seed+1", f"+test={test}",
                   f"+period_ns={period}"] + plusargs
            log_path = args.out / f"{test}.{name}.log"
            try:
                run = subprocess.run(cmd, cwd=root, capture_output=True, text=True, timeout=600)
            except subprocess.TimeoutExpired:
                print(f"FAIL: {test} ({name}) ran over 600 s")
                failures += 1
                continue
            log_path.write_text(run.stdout + run.stderr)
            lines = (run.stdout + run.stderr).splitlines()
            verdict = [l for l in lines if l.startswith("BENCH ")]
            errors = [l for l in lines if l.startswith("ERROR")]
            if run.returncode != 0 or verdict != ["BENCH PASS"] or errors:
                failures += 1
                for line in errors[:5]:
                    print(f"  {line}")
                print(f"FAIL: {test} ({name}) on the final netlist: "
                      f"{verdict[0] if verdict else 'no BENCH line'}, exit {run.returncode}, see {log_path}")
            else:
                print(f"PASS: {test} ({name}) on the final netlist")
    if failures:
        print(f"FAIL: {failures} of {runs} runs")
        sys.exit(1)
    print(f"PASS: {' '.join(tests)} on the final netlist from {len(STARTS)} starts each")

if __name__ == "__main__":
    main()
