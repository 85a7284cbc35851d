#!/usr/bin/env python3
# ============================================================================
# eco_nets.py  DEF copy that keeps only the named nets
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("nets", help="file with one net name a line, as the DEF spells them")
parser.add_argument("--area", help="file for the nets' bounding box in um, with a margin of 20 um")
args = parser.parse_args()

text = open(args.source).read()
names = open(args.nets).read().split()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
points = []

# Power straps would hide the signal wires, so the grid is left out too
def keep_nets(match, names):
    body = match.group(2)
    blocks = re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M)
    kept = [block for block in blocks if block.split()[1] in names]
    for block in kept:
        x = y = 0
        wires = re.sub(r"RECT \([^)]*\)", "", block)
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wires):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
    missing = set(names) - {block.split()[1] for block in kept}
    if missing:
        raise SystemExit(f"eco_nets: no net {' '.join(sorted(missing))} in {args.source}")
    return f"{match.group(1)} {len(kept)} ;\n" + "\n".join(kept) + f"\nEND {match.group(1)}"

text = re.sub(r"^(NETS) \d+ ;\n(.*?)^END NETS", lambda m: keep_nets(m, names), text, flags=re.S | re.M)
text = re.sub(r"^(SPECIALNETS) \d+ ;\n(.*?)^END SPECIALNETS", lambda m: keep_nets(m, []), text, flags=re.S | re.M)
open(args.output, "w").write(text)

if args.area:
    xs = [x / units for x, _ in points]
    ys = [y / units for _, y in points]
    with open(args.area, "w") as area:
        area.write(f"{min(xs) - 20:.1f} {min(ys) - 20:.1f} {max(xs) + 20:.1f} {max(ys) + 20:.1f}\n")
