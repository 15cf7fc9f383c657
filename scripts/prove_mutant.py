#!/usr/bin/env python3
# ============================================================================
# prove_mutant.py  Sequential equivalence of a mutant and the RTL
# ============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="mutant number or label")
parser.add_argument("--patch", required=True, help="the mutation, for patch -p1 from the repository root")
parser.add_argument("--top", required=True, help="module, or proof context, that is compared")
parser.add_argument("--helper", action="append", default=[], help="context or observer source, read with both designs")
parser.add_argument("--differ", action="append", default=[], help="internal signal that the mutation may change")
parser.add_argument("--blackbox", action="append", default=[],
                    help="module outside the mutation's reach, shared by both designs unopened")
parser.add_argument("--depth", type=int, default=1, help="induction depth")
parser.add_argument("--bmc", type=int, default=24, help="cycles searched for a difference when the proof fails")
parser.add_argument("--design", default="design.json")
parser.add_argument("--root", default=".", help="folder that the patch's paths start from")
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()

label = f"mutant {args.name}"
for path in [args.patch, args.design] + args.helper:
    if not pathlib.Path(path).is_file():
        sys.exit(f"FAIL: {label}: {path} does not exist")
out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# ----------------------------------------------------------------------------
# Reference and mutated sources
# ----------------------------------------------------------------------------

sources = json.load(open(args.design))["files"]
mutant = out / "mutant"
for source in sources:
    target = mutant / source
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)

result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(mutant / args.root), "-i",
                         str(pathlib.Path(args.patch).resolve())], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"FAIL: {label}: {args.patch} does not apply\n{result.stdout}{result.stderr}")
changed = [source for source in sources if (mutant / source).read_bytes() != pathlib.Path(source).read_bytes()]
if not changed:
    sys.exit(f"FAIL: {label}: {args.patch} changes no RTL file")
print(f"{label}: {args.patch} changes {', '.join(changed)}; compared as {args.top}, "
      f"{len(args.differ)} internal signals may differ", flush=True)

# The reference design alone gets EQUIV_REFERENCE, which observers use for
# invariants that are compared with a constant in the mutant
helpers = " ".join(args.helper)
boxes = "".join(f"blackbox {module}\n" for module in args.blackbox)


def load(name, files, define):
    return f"""read_slang {define} --top {args.top} {" ".join(files)} {helpers}
hierarchy -top {args.top}
{boxes}proc
flatten
memory -nomap
memory_map
opt_clean
rename {args.top} {name}
design -stash {name}
"""


loading = (load("gold", sources, "-D EQUIV_REFERENCE")
           + load("gate", [str(mutant / source) for source in sources], "")
           + "design -copy-from gold -as gold gold\n"
           + "design -copy-from gate -as gate gate\n"
           + "design -copy-from gold =A:blackbox\n")

# ----------------------------------------------------------------------------
# Induction over every signal of the same name
# ----------------------------------------------------------------------------

# A port that the two designs do not share would leave equiv_make as a port
# of its own and escape the comparison, so none may remain.
(out / "differ.txt").write_text("".join(name + "\n" for name in args.differ))
(out / "proof.ys").write_text(loading + f"""equiv_make -blacklist {out / "differ.txt"} gold gate equiv
hierarchy -top equiv
select -assert-none equiv/x:*_gold equiv/x:*_gate
async2sync
equiv_simple -seq 1 -ignore-unknown-cells -set-assumes
equiv_induct -seq {args.depth} -ignore-unknown-cells -set-assumes
equiv_status -assert
""")


def yosys(script, log):
    start = time.monotonic()
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True,
                             timeout=args.timeout)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, time.monotonic() - start, log.read_text(errors="replace") if log.exists() else ""


code, seconds, text = yosys(out / "proof.ys", out / "proof.log")
if code is None:
    sys.exit(f"FAIL: {label}: proof not finished in {args.timeout} s, see {out / 'proof.log'}")
status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
if code == 0 and status and status[2] == "0" and "Equivalence successfully proven!" in text:
    print(f"PROVED: {label} is equivalent to the RTL at the outputs of {args.top}: "
          f"{status[1]} $equiv cells, induction depth {args.depth}, {seconds:.1f} s", flush=True)
    sys.exit(0)
if "Can't match" in text or "Assertion failed: selection is not empty" in text:
    sys.exit(f"FAIL: {label}: a port of {args.top} is not shared by both designs, see {out / 'proof.log'}")
if not status:
    sys.exit(f"FAIL: {label}: proof stopped without a result, see {out / 'proof.log'}")
unproven = sorted({match.strip() for match in re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold\b", text)})
print(f"{label}: {status[2]} of {int(status[1]) + int(status[2])} $equiv cells unproven, "
      f"in {', '.join(unproven[:12])}{' ...' if len(unproven) > 12 else ''}", flush=True)

if args.bmc == 0:
    sys.exit(f"FAIL: {label}: not proved, and no counterexample search was asked for (undecided)")
if "Import constraint from assume cell" in text:
    sys.exit(f"FAIL: {label}: not proved, and the search cannot keep the assumptions of {helpers} (undecided)")

# ----------------------------------------------------------------------------
# Counterexample search from a start of zeros
# ----------------------------------------------------------------------------

# Both designs start from the same state, and rst_n is as free as every other
# input, so any difference comes from the mutation. ABC's BMC is used
# because Yosys's own takes hours at this size. It cannot keep the
# assumptions of a helper, so a proof context with assumptions gets none.
aiger = out / "miter.aig"
(out / "search.ys").write_text(loading + f"""miter -equiv -flatten gold gate miter
hierarchy -top miter
async2sync
opt -fast
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
aigmap
write_aiger -zinit {aiger}
""")
code, seconds, text = yosys(out / "search.ys", out / "search.log")
if code != 0 or not aiger.exists():
    sys.exit(f"FAIL: {label}: not proved, and the miter for the search was not written, see {out / 'search.log'}")
try:
    run = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; bmc3 -F {args.bmc} -T {args.timeout}"],
                         capture_output=True, text=True, timeout=args.timeout + 60)
    text = run.stdout + run.stderr
except subprocess.TimeoutExpired:
    text = ""
(out / "bmc.log").write_text(text)
found = re.search(r"Output 0 of miter \S+ was asserted in frame (\d+)", text)
if found:
    sys.exit(f"FAIL: {label} is not equivalent: from a start of zeros the outputs differ in cycle {found[1]}, "
             f"see {out / 'bmc.log'}")
if re.search(r"No output asserted in (\d+) frames", text):
    sys.exit(f"FAIL: {label}: not proved, no difference within {args.bmc} cycles from a start of zeros (undecided)")
sys.exit(f"FAIL: {label}: not proved, and the search stopped without a result, see {out / 'bmc.log'}")
