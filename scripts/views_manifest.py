# ============================================================================
# views_manifest.py  Checksums of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the views folder")
parser.add_argument("--expect", nargs="+", required=True, help="every file the folder must hold")
parser.add_argument("--out", required=True, help="manifest to write, in sha256sum's format")
args = parser.parse_args()

failures = []
if not os.path.isdir(args.folder):
    print(f"FAIL: {args.folder} is not a folder")
    sys.exit(1)

# The manifest does not list itself
present = sorted(name for name in os.listdir(args.folder)
                 if os.path.abspath(os.path.join(args.folder, name)) != os.path.abspath(args.out))
for name in args.expect:
    path = os.path.join(args.folder, name)
    if name not in present:
        failures.append(f"{name} is missing")
    elif not os.path.isfile(path):
        failures.append(f"{name} is not a file")
    elif os.path.getsize(path) == 0:
        failures.append(f"{name} is empty")
for name in present:
    if name not in args.expect:
        failures.append(f"{name} is not a view; remove it or name it in the list")
for message in failures:
    print(f"FAIL: {message}")
if failures:
    sys.exit(1)

lines = []
total = 0
for name in present:
    digest = hashlib.sha256()
    with open(os.path.join(args.folder, name), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    size = os.path.getsize(os.path.join(args.folder, name))
    total += size
    lines.append(f"{digest.hexdigest()}  {name}")
    print(f"{size:>12d}  {name}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"PASS: {len(present)} views, {total} bytes, checksums in {args.out}")
