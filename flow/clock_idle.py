#!/usr/bin/env python3
# ============================================================================
# clock_idle.py  Clock nets that run while every gate is closed
# ============================================================================

# From each clock port the tree is followed through buffers and inverters to
# its sinks. A clock gate ends the walk, since its output stops in idle. The
# nets walked are those that toggle in idle, and each is sorted by what it
# feeds: the trunk shared by gates and registers, the branches to gates only,
# and the branches to free-running registers only

import argparse
import re
import sys
from collections import defaultdict

CLOCKS = ("clk", "ring_clk", "tap_tck")


def read_lef(paths):
    """Pin directions and cell sizes by master"""
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                elif fields[0] == "SIZE" and master and len(fields) >= 4:
                    sizes[master] = float(fields[1]) * float(fields[3])
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions, sizes


def read_def(path):
    """Components, net pins and routed length of each net"""
    units = None
    masters = {}
    nets = {}
    section = None
    current = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1]] = fields[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = {"pins": [], "length": 0}
                if current is None:
                    continue
                for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+ ROUTED")[0].split("NEW")[0]):
                    if not re.fullmatch(r"-?\d+|\*", comp):
                        nets[current]["pins"].append((comp, pin))
                body = stripped.split("+ ROUTED", 1)[-1] if "+ ROUTED" in stripped else (
                    stripped[4:] if stripped.startswith("NEW ") else "")
                found = point.findall(body)
                if len(found) >= 2 and "RECT" not in body:
                    (x0, y0), (x1, y1) = found[0], found[1]
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    nets[current]["length"] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                if stripped.endswith(";"):
                    current = None
    if units is None or not masters or not nets:
        sys.exit(f"clock_idle: {path} lacks units, components or nets")
    return units, masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--instances", help="file for the cells of each part: clock, part, role, name")
    args = parser.parse_args()
    listing = []

    directions, sizes = read_lef(args.lef)
    units, masters, nets = read_def(args.def_file)
    net_of = {}
    for name, net in nets.items():
        for comp, pin in net["pins"]:
            net_of[(comp, pin)] = name

    print(f"{args.title}")
    print(f"{'clock':9} {'part':14} {'nets':>5} {'wire um':>9} {'cells':>6} {'cell um2':>9} {'gates':>6} "
          f"{'registers':>9} {'macros':>6}")
    for clock in CLOCKS:
        root = next((name for name, net in nets.items() if ("PIN", clock) in net["pins"]), None)
        if root is None:
            sys.exit(f"clock_idle: no net on port {clock}")

        # Walk the tree and note the sinks below each net
        children = defaultdict(list)
        sinks = {}
        drivers = {}
        stack = [root]
        while stack:
            name = stack.pop()
            counts = {"gates": 0, "registers": 0, "macros": 0}
            for comp, pin in nets[name]["pins"]:
                if comp == "PIN":
                    continue
                master = masters.get(comp)
                if master is None:
                    sys.exit(f"clock_idle: component {comp} of net {name} is not placed")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"clock_idle: no direction of {master}/{pin}")
                if direction == "OUTPUT":
                    continue
                if re.match(r"sg13g2_(buf|inv)_", master):
                    outputs = [out for out, kind in directions[master].items() if kind == "OUTPUT"]
                    child = net_of.get((comp, outputs[0])) if outputs else None
                    if child:
                        children[name].append(child)
                        drivers[child] = comp
                        stack.append(child)
                elif "lgcp" in master:
                    counts["gates"] += 1
                elif master.startswith("RM_"):
                    counts["macros"] += 1
                elif pin == "CLK":
                    counts["registers"] += 1
                else:
                    sys.exit(f"clock_idle: {master}/{pin} on clock net {name} is no known sink")
            sinks[name] = counts

        # Sinks below each net, leaves first
        order = []
        stack = [root]
        while stack:
            name = stack.pop()
            order.append(name)
            stack.extend(children[name])
        below = {}
        for name in reversed(order):
            total = dict(sinks[name])
            for child in children[name]:
                for key, value in below[child].items():
                    total[key] += value
            below[name] = total

        parts = defaultdict(lambda: {"nets": 0, "wire": 0, "cells": 0, "area": 0.0,
                                     "gates": 0, "registers": 0, "macros": 0})
        for name in order:
            total = below[name]
            if total["gates"] and (total["registers"] or total["macros"]):
                part = "trunk"
            elif total["gates"]:
                part = "to gates"
            else:
                part = "to registers"
            entry = parts[part]
            entry["nets"] += 1
            entry["wire"] += nets[name]["length"]
            if name in drivers:
                entry["cells"] += 1
                entry["area"] += sizes.get(masters[drivers[name]], 0.0)
                listing.append((clock, part.replace(" ", "_"), "driver", drivers[name]))
            for comp, pin in nets[name]["pins"]:
                master = masters.get(comp, "")
                if comp != "PIN" and directions.get(master, {}).get(pin) != "OUTPUT":
                    if "lgcp" in master:
                        listing.append((clock, part.replace(" ", "_"), "gate", comp))
                    elif pin == "CLK" and not re.match(r"sg13g2_(buf|inv)_", master):
                        listing.append((clock, part.replace(" ", "_"), "register", comp))
            for key in ("gates", "registers", "macros"):
                entry[key] += sinks[name][key]
        for part in ("trunk", "to gates", "to registers"):
            if part not in parts:
                continue
            entry = parts[part]
            print(f"{clock:9} {part:14} {entry['nets']:5d} {entry['wire'] / units:9.0f} {entry['cells']:6d} "
                  f"{entry['area']:9.1f} {entry['gates']:6d} {entry['registers']:9d} {entry['macros']:6d}")

    if args.instances:
        with open(args.instances, "w") as out:
            for row in listing:
                out.write(" ".join(row) + "\n")


if __name__ == "__main__":
    main()
