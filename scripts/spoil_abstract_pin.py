#!/usr/bin/env python3
# ============================================================================
# spoil_abstract_pin.py  Abstracts with one pin moved or OBS dropped
# ============================================================================

import re
import sys

source, moved_path, dropped_path = sys.argv[1:4]
text = open(source).read()

# gold_tvalid one Metal2 track east, same layer and size
def east(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1 + 0.48:.3f} {y1:.3f} {x2 + 0.48:.3f} {y2:.3f} ;"

pin = re.search(r"^\s*PIN gold_tvalid\s*$.*?^\s*END gold_tvalid\s*$", text, re.S | re.M)
moved_pin = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", east, pin.group(0), count=1)
open(moved_path, "w").write(text[:pin.start()] + moved_pin + text[pin.end():])
print(f"spoilt {moved_path}: gold_tvalid moved 0.48 um east")

obstruction = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$\n", text, re.S | re.M)
open(dropped_path, "w").write(text[:obstruction.start()] + text[obstruction.end():])
print(f"spoilt {dropped_path}: OBS section left out")
