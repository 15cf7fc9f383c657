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
parser.add_argument("--previous", help="manifest of the release before, to compare with")
parser.add_argument("--changes", help="written into the folder: every view, changed or not since --previous")
args = parser.parse_args()


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The list of changes is written first, so that the manifest covers it
if args.changes:
    if not args.previous or not os.path.isfile(args.previous):
        print(f"FAIL: the manifest of the previous release {args.previous} does not exist")
        sys.exit(1)
    previous = {}
    for line in open(args.previous):
        digest, name = line.split()
        previous[name] = digest
    rows = []
    for name in args.expect:
        if name == args.changes:
            continue
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            print(f"FAIL: {name} is missing")
            sys.exit(1)
        if name not in previous:
            status = "new"
        elif previous[name] == digest_of(path):
            status = "unchanged"
        else:
            status = "changed"
        rows.append(f"{name:<24s}{status}")
    with open(os.path.join(args.folder, args.changes), "w") as handle:
        handle.write(f"# Views against {args.previous}, written by scripts/views_manifest.py\n")
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))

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
    size = os.path.getsize(os.path.join(args.folder, name))
    total += size
    lines.append(f"{digest_of(os.path.join(args.folder, name))}  {name}")
    print(f"{size:>12d}  {name}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"PASS: {len(present)} views, {total} bytes, checksums in {args.out}")
