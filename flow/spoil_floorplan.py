#!/usr/bin/env python3
# ============================================================================
# spoil_floorplan.py  Placed DEF with a turned macro and misplaced ports
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first golden macro of bank A turned by 90 degrees
text, turned = re.subn(r"(- \S*gold_a\S* RM_IHPSG13_1P_256x32_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )(N|FS)",
                       r"\1E", text, count=1)

# The golden stream ports moved to the west edge
def to_west(match):
    return f"{match.group(1)}+ PLACED ( 0 {match.group(3)} )"

pins = re.search(r"^PINS .*?^END PINS", text, re.S | re.M)
moved_pins, moved = re.subn(r"(- gold_\S+ .*?)\+ PLACED \( (-?\d+) (-?\d+) \)", to_west, pins.group(0), flags=re.S)
text = text[:pins.start()] + moved_pins + text[pins.end():]

open(target, "w").write(text)
print(f"spoilt {target}: {turned} macro turned, {moved} golden stream ports moved west")
