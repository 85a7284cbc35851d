#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design file of the patched copy for sign-off
# ============================================================================

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path, help="patched copy of the project")
parser.add_argument("output", type=Path)
args = parser.parse_args()

design = json.loads((args.source / "design.json").read_text())
prefix = args.source.as_posix().rstrip("/") + "/"

# Sign-off runs the bench from the project's root, so every path of the copy
# gets its folder, and the bench is told where the copy's cases lie
design["files"] = [prefix + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={prefix}tests/cases/" for plusargs in bench["plusargs"]]
design["model"] = prefix + design["model"]

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(json.dumps(design, indent=2) + "\n")
