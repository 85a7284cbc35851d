#!/usr/bin/env python3
# ============================================================================
# pin_plan.py  Pin positions of a routed DEF as a placement script
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+) (.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PLACE = re.compile(r"^\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")


def read_pins(path):
    units = None
    pins = []
    current = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                match = PIN.match(line)
                if match:
                    supply = "USE POWER" in line or "USE GROUND" in line
                    current = None if supply else {"name": match.group(1), "shapes": [], "place": None}
                    if current:
                        pins.append(current)
                    continue
                if current is None:
                    continue
                match = LAYER.match(line)
                if match:
                    current["shapes"].append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
                    continue
                match = PLACE.match(line)
                if match:
                    current["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                    continue
                if line.strip() not in ("+ PORT",):
                    sys.exit(f"pin_plan: unread line in the PINS section: {line.rstrip()}")
    if units is None:
        sys.exit(f"pin_plan: no UNITS line in {path}")
    if not pins:
        sys.exit(f"pin_plan: no signal pin in {path}")
    return units, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    args = parser.parse_args()

    units, pins = read_pins(args.def_file)
    lines = []
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        if len(pin["shapes"]) != 1 or pin["place"] is None:
            sys.exit(f"pin_plan: port {pin['name']} has {len(pin['shapes'])} shapes and "
                     f"{'a' if pin['place'] else 'no'} place, one of each is expected")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y, orient = pin["place"]
        if orient != "N" or x0 != -x1 or y0 != -y1:
            sys.exit(f"pin_plan: port {pin['name']} is not a centred shape in orientation N")
        name = pin["name"].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"place_pin -pin_name {name:<18} -layer {layer} "
                     f"-pin_size {{{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}}} "
                     f"-location {{{x / units:.3f} {y / units:.3f}}} -force_to_die_boundary")

    with open(args.output, "w") as out:
        name = args.output.split("/")[-1]
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# {name}  Pin positions of {args.source}\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write(f"# Written by flow/pin_plan.py from {args.source}'s routed DEF, not by hand\n\n")
        out.write("\n".join(lines) + "\n")
    print(f"pin_plan: {len(lines)} ports written to {args.output}")


if __name__ == "__main__":
    main()
