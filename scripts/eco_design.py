#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of a patched source copy
# ============================================================================

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
args = parser.parse_args()

copy = pathlib.PurePosixPath(args.copy)
path = pathlib.Path(args.copy) / "design.json"
design = json.loads(path.read_text())

# Sources, bench and model of the copy; cases, specification and flow stay
# the project's own
copied = ("rtl/", "tb/", "model/")


def relocate(name):
    if not name.startswith(copied):
        return name
    if not (pathlib.Path(args.copy) / name).is_file():
        sys.exit(f"FAIL: {name} is not in the copy {copy}")
    return str(copy / name)


design["files"] = [relocate(name) for name in design["files"]]
design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]
design["model"] = relocate(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
