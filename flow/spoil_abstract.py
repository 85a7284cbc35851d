#!/usr/bin/env python3
# ============================================================================
# spoil_abstract.py  Abstract with one golden stream pin on the west edge
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# gold_tvalid turned onto the west edge at y = 600 um, same layer and size
def to_west(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}0 600 {y2 - y1:g} {600 + x2 - x1:g} ;"

pin = re.search(r"^\s*PIN gold_tvalid\s*$.*?^\s*END gold_tvalid\s*$", text, re.S | re.M)
moved_pin, moved = re.subn(r"(RECT\s+)([-\d. ]+?)\s*;", to_west, pin.group(0))
text = text[:pin.start()] + moved_pin + text[pin.end():]

open(target, "w").write(text)
print(f"spoilt {target}: {moved} shapes of gold_tvalid moved to the west edge")
