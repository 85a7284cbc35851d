#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views read as chip integration reads them
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TOLERANCE_NS   = 0.010      # model against the block, every port and side
SLEW_NS        = 0.100      # transition at every input, clocks included
LOAD_PF        = 0.010      # load on every output, as in the port budgets
SIGNAL_LAYERS  = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER   = "TopMetal1"
CHIP_LAYER     = "TopMetal2"
SUPPLIES       = {"VDD": "POWER", "VSS": "GROUND"}
VIEW_CORNERS   = ["slow", "typ", "fast"]
TIMED_CORNERS  = ["slow", "fast"]
GRADED_MODES   = ["func", "mbist"]
SHIFT_PERIOD   = 50.0
OTHER_PERIODS  = {"ring_clk": 40.0, "tap_tck": 50.0}
CLOCK_PORTS    = {"clk", "ring_clk", "tap_tck"}
GOLD_MASTER    = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LINE_MASTER    = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Edge of each interface, first match wins
EDGES = [
    (r"gold_",           "north"),
    (r"live_",           "west"),
    (r"defect_",         "east"),
    (r"(ring_|tap_)",    "south"),
    (r"scan_",           "south"),
    (r"(clk|rst_n)$",    "south"),
]

# Clock of each port in func, first match wins. rst_n is bounded by a
# maximum delay and the scan controls are held by case analysis
CLOCKS = [
    (r"scan_(in|out)\[7\]",  "ring_clk"),
    (r"scan_(in|out)\[",     "clk"),
    (r"(gold|live|defect)_", "clk"),
    (r"ring_",               "ring_clk"),
    (r"tap_",                "tap_tck"),
]

# Ports listed in the record for each interface
LISTED = ["gold_tdata[0]", "gold_tvalid", "gold_tready",
          "live_tdata[31]", "live_tvalid", "live_tready",
          "defect_tready", "defect_tdata[63]", "defect_tvalid",
          "ring_sdi", "ring_shift", "ring_sdo",
          "tap_tms", "tap_trst_n", "tap_tdo"]

faults = []


def fault(part, text):
    faults.append(f"{part}: {text}")


def first_match(table, name):
    return next((value for pattern, value in table if re.match(pattern, name)), None)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_netlist_ports(path):
    text = open(path).read(200000)
    header = re.search(r"^module gdc\b(.*?)\);(.*?)^\s*(wire|sg13g2_|RM_)", text, re.S | re.M)
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  header.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, header.group(0)


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+)", pin.group(2))
        use = re.search(r"USE (\S+)", pin.group(2))
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "rects": layer_rects(pin.group(2)),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(text):
    rects, layer = [], None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
            rects.append((layer, tuple(values)))
    return rects


def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(2), re.S | re.M)
            layers = {layer for layer, _ in layer_rects(obstruction.group(1))} if obstruction else set()
            macros[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), layers)
    return macros


def read_def(path, macro_lefs):
    units, die, macros, grid = 1000.0, None, [], []
    net = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and " RM_" in line:
                found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in macro_lefs:
                    (width, height), layers = macro_lefs[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(found.group(3)) / units, float(found.group(4)) / units
                    macros.append((found.group(1), found.group(2), (x, y, x + width, y + height), layers))
            elif section == "SPECIALNETS":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                for layer, width, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)",
                        line):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = float(width) / 2
                    xs = sorted((float(x1), float(x2)))
                    ys = sorted((float(y1), float(y2)))
                    box = ((xs[0] - (half if xs[0] == xs[1] else 0)) / units,
                           (ys[0] - (half if ys[0] == ys[1] else 0)) / units,
                           (xs[1] + (half if xs[0] == xs[1] else 0)) / units,
                           (ys[1] + (half if ys[0] == ys[1] else 0)) / units)
                    grid.append((net, layer, box))
    return die, macros, grid


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\S+?)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    nominal = {key: float(value) for key, value in
               re.findall(r"^\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)", text[:20000], re.M)}
    return cell.group(1) if cell else None, pins, nominal


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def subtract(box, cut):
    x1, y1, x2, y2 = box
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [box]
    parts = []
    if a1 > x1:
        parts.append((x1, y1, a1, y2))
    if a2 < x2:
        parts.append((a2, y1, x2, y2))
    middle = (max(x1, a1), max(y1, b1), min(x2, a2), min(y2, b2))
    if b1 > y1:
        parts.append((middle[0], y1, middle[2], b1))
    if b2 < y2:
        parts.append((middle[0], b2, middle[2], y2))
    return parts


def covered(box, cover):
    left = [box]
    for cut in cover:
        left = [part for piece in left for part in subtract(piece, cut)]
        if not left:
            return True
    return all((x2 - x1) < 1e-3 or (y2 - y1) < 1e-3 for x1, y1, x2, y2 in left)


def edges_touched(box, width, height, slack=0.005):
    x1, y1, x2, y2 = box
    touched = set()
    if x1 <= slack:
        touched.add("west")
    if x2 >= width - slack:
        touched.add("east")
    if y1 <= slack:
        touched.add("south")
    if y2 >= height - slack:
        touched.add("north")
    return touched


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def sdc_views(grades):
    """Each SDC view with the period of every clock that it must create."""
    views = {}
    for mode in GRADED_MODES:
        for grade, period in grades.items():
            views[f"gdc_{mode}_{grade}"] = dict(OTHER_PERIODS, clk=period)
    views["gdc_shift"] = {clock: SHIFT_PERIOD for clock in CLOCK_PORTS}
    return views


def check_files(views, rc, grades):
    names = ["gdc.gds", "gdc.lef", "gdc.v", f"gdc_{rc}.spef"]
    names += [f"gdc_{corner}.lib" for corner in VIEW_CORNERS]
    names += [f"{view}.sdc" for view in sdc_views(grades)]
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fault("files", f"{path} is missing or empty")
    spef = views / f"gdc_{rc}.spef"
    if spef.is_file() and '*DESIGN "gdc"' not in open(spef).read(4000):
        fault("files", f"{spef} describes another design than gdc")
    return len(names)


def check_gds(path, die, macros, macro_lefs):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["gdc"]:
        fault("gds", f"top cells are {tops}, not gdc alone")
        return
    top = layout.cell("gdc")
    box = top.dbbox()
    width, height = die[2] - die[0], die[3] - die[1]
    if box.left < -0.005 or box.bottom < -0.005 or box.right > width + 0.005 or box.top > height + 0.005:
        fault("gds", f"gdc spans {box}, beyond the die of {width} x {height} um")
    print(f"gds: top cell gdc, {box.width():.2f} x {box.height():.2f} um")

    # A macro that was not merged stays an empty cell of its name
    for master in (GOLD_MASTER, LINE_MASTER):
        cell = layout.cell(master)
        placed = sum(1 for inst in top.each_inst() if cell and inst.cell_index == cell.cell_index())
        wanted = sum(1 for _, name, _, _ in macros if name == master)
        (lef_width, lef_height), _ = macro_lefs[master]
        size = (cell.dbbox().width(), cell.dbbox().height()) if cell and not cell.is_empty() else (0, 0)
        print(f"gds: {master}: {placed} placed, layout {size[0]:.2f} x {size[1]:.2f} um")
        if placed != wanted:
            fault("gds", f"{master} is placed {placed} times, the layout has {wanted}")
        if size[0] < lef_width - 0.01 or size[1] < lef_height - 0.01:
            fault("gds", f"{master} has no layout of its LEF size {lef_width} x {lef_height} um, so it is not merged")


def check_lef(lef, ports, die, macros, grid, taps):
    if not lef or lef["name"] != "gdc":
        fault("lef", "no MACRO gdc")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    if not lef["size"] or abs(lef["size"][0] - width) > 0.005 or abs(lef["size"][1] - height) > 0.005:
        fault("lef", f"SIZE {lef['size']} is not the die, {width} x {height} um")

    # Signal pins by edge and layer
    pins = lef["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        fault("lef", f"port {name} has no pin")
    for name in sorted(signals - set(ports)):
        fault("lef", f"pin {name} is no port of the netlist")
    region = pin_regions(macros, width)
    counts = {}
    for name in sorted(signals & set(ports)):
        pin = pins[name]
        if pin["direction"] != ports[name]:
            fault("lef", f"{name} is {pin['direction']} in the abstract and {ports[name]} in the netlist")
        layers = {layer for layer, _ in pin["rects"]}
        if not layers or not layers <= SIGNAL_LAYERS:
            fault("lef", f"{name} lies on {sorted(layers)}, not on {sorted(SIGNAL_LAYERS)}")
        touched = set()
        for _, box in pin["rects"]:
            touched |= edges_touched(box, width, height)
        edge = first_match(EDGES, name)
        if touched != {edge}:
            fault("lef", f"{name} lies on the {'/'.join(sorted(touched)) or 'inside'} edge, not on the {edge} edge")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        low, high = region(name)
        along = [(box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
                 for _, box in pin["rects"]]
        if any(position < low - 0.5 or position > high + 0.5 for position in along):
            fault("lef", f"{name} at {min(along):.2f} um lies outside its range {low:.2f} to {high:.2f} um")
    print("lef: signal pins by edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}"
                                                  for edge in ("north", "west", "east", "south")))

    # Nothing of the block on the chip's layer
    for name, pin in pins.items():
        if any(layer == CHIP_LAYER for layer, _ in pin["rects"]):
            fault("lef", f"{name} has a shape on {CHIP_LAYER}, which belongs to the chip")
    if any(layer == CHIP_LAYER for layer, _ in lef["obstructions"]):
        fault("lef", f"an obstruction lies on {CHIP_LAYER}, which belongs to the chip")

    # Obstructions over the macros and the grid
    blocked = {}
    for layer, box in lef["obstructions"]:
        blocked.setdefault(layer, []).append(box)
    for name, master, box, layers in macros:
        for layer in sorted(layers):
            if not covered(box, blocked.get(layer, [])):
                fault("lef", f"macro {name} is not covered on {layer}")
    print(f"lef: {len(macros)} macros checked for cover on their own obstruction layers")
    supply_shapes = {}
    for name in SUPPLIES:
        for layer, box in pins.get(name, {}).get("rects", []):
            supply_shapes.setdefault((name, layer), []).append(box)
    open_shapes = 0
    for net, layer, box in grid:
        if not covered(box, blocked.get(layer, []) + supply_shapes.get((net, layer), [])):
            open_shapes += 1
            if open_shapes <= 5:
                fault("lef", f"grid shape of {net} on {layer} at {box} is neither pin nor obstruction")
    if open_shapes > 5:
        fault("lef", f"{open_shapes - 5} more grid shapes are neither pin nor obstruction")
    print(f"lef: {len(grid)} grid shapes checked for cover, {open_shapes} open")

    # Supply pins and the chip's taps
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin:
            fault("lef", f"no supply pin {name}")
            continue
        if pin["use"] != use:
            fault("lef", f"{name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["rects"]}
        if layers != {SUPPLY_LAYER}:
            fault("lef", f"{name} lies on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        straps = set()
        for layer, x, y in taps.get(name, []):
            under = [box for shape_layer, box in pin["rects"]
                     if shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            edge = "north" if y > height / 2 else "south"
            if not any(edge in edges_touched(box, width, height) for box in under):
                fault("lef", f"tap of {name} at ({x}, {y}) on {layer} has no pin strap that reaches the {edge} edge")
            full = [box for box in under if {"north", "south"} <= edges_touched(box, width, height)]
            if not full:
                fault("lef", f"tap of {name} at ({x}, {y}) on {layer} has no pin strap from the north to the south edge")
            else:
                straps.add((round(full[0][0], 3), round(full[0][2], 3)))
            other = [other_name for other_name in SUPPLIES if other_name != name and any(
                box[0] <= x <= box[2] and box[1] <= y <= box[3]
                for shape_layer, box in pins.get(other_name, {}).get("rects", []) if shape_layer == layer)]
            if other:
                fault("lef", f"tap of {name} at ({x}, {y}) lands on {other[0]} as well")
        print(f"lef: {name}: {len(pin['rects'])} shapes on {'/'.join(sorted(layers))}, "
              f"{len(taps.get(name, []))} taps on {len(straps)} straps")
        if len(taps.get(name, [])) != 6:
            fault("lef", f"{name} has {len(taps.get(name, []))} taps in the sign-off configuration, not six")
        if len(straps) != 3:
            fault("lef", f"the taps of {name} land on {len(straps)} straps, not three")


def pin_regions(macros, width):
    centre = width / 2
    gold = [box for _, master, box, _ in macros if master == GOLD_MASTER]
    lines = sorted(box for _, master, box, _ in macros if master == LINE_MASTER)
    bank_bottom = min(box[1] for box in gold)
    ranges = [
        (r"gold_",                 (lines[1][2], lines[2][0])),
        (r"(live|defect)_",        (20, bank_bottom - 20)),
        (r"(clk|rst_n)$",          (centre - 20, centre + 20)),
        (r"(scan|ring|tap)_",      (centre - 400, centre + 400)),
    ]
    return lambda name: first_match(ranges, name)


def check_liberty(views, ports, expected):
    for corner in VIEW_CORNERS:
        cell, pins, nominal = read_liberty(views / f"gdc_{corner}.lib")
        if cell != "gdc":
            fault("liberty", f"gdc_{corner}.lib holds cell {cell}, not gdc")
        for name in sorted(set(ports) - pins):
            fault("liberty", f"gdc_{corner}.lib has no pin {name}")
        for name in sorted(pins - set(ports)):
            fault("liberty", f"gdc_{corner}.lib pin {name} is no port of the netlist")
        if nominal != expected[corner]:
            fault("liberty", f"gdc_{corner}.lib is at {nominal}, not at the corner's {expected[corner]}")
        print(f"liberty: gdc_{corner}.lib, {len(pins)} pins, "
              f"{nominal.get('voltage')} V, {nominal.get('temperature')} C")


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def session(reports, name, environment):
    out = reports / f"{name}.txt"
    log = reports / f"{name}.log"
    environment = dict(os.environ, OUT=str(out), **environment)
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_suffix(".tcl"))],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        fault("timing", f"session {name} stopped (exit {result.returncode}), see {log}")
        return {}
    figures = {}
    for line in open(out):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
        elif len(words) == 4:
            figures[(words[0], words[1])] = float(words[3])
    return figures


def write_wrapper(path, header):
    ports = re.search(r"\((.*)", header, re.S).group(1)
    names = [name.strip() for name in re.split(r",", ports.split(")")[0])]
    declarations = re.findall(r"^\s*((?:input|output|inout)[^;]*;)", header, re.M)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as wrapper:
        wrapper.write(f"module gdc_top ({', '.join(names)});\n")
        wrapper.write("".join(f"  {line}\n" for line in declarations))
        wrapper.write(f"  gdc u_block (\n    {connections});\nendmodule\n")


def open_spares(path):
    """Spare cells of the netlist whose output is on no net."""
    count = 0
    for found in re.finditer(r"^\s*sg13g2_\w+\s+(spare_\S+)\s*\((.*?)\);", open(path).read(), re.M | re.S):
        if not re.search(r"\.(X|Y|Q|Z)\s*\(", found.group(2)):
            count += 1
    return count


def check_parasitics(flat, corner, spares):
    # A spare cell's open output is a driver without a net, which the SPEF
    # cannot annotate, so exactly that many drivers stay unannotated
    for key in ("unannotated_drivers", "partially_unannotated_drivers", "spef_warnings"):
        expected = spares if key == "unannotated_drivers" else 0
        if key not in flat:
            fault("parasitics", f"{corner}: {key} was not reported")
        elif flat[key] != expected:
            fault("parasitics", f"{corner}: {int(flat[key])} {key.replace('_', ' ')}, not {expected}")
    print(f"parasitics: {corner}: {int(flat.get('unannotated_drivers', -1))} unannotated drivers "
          f"({spares} spare cells with open outputs), "
          f"{int(flat.get('partially_unannotated_drivers', -1))} partly annotated, "
          f"{int(flat.get('spef_warnings', -1))} warnings reading the SPEF")


def compare_timing(flat, model, corner, table):
    kinds = ("setup", "hold", "late", "early")
    keys = {key for key in list(flat) + list(model) if isinstance(key, tuple) and key[0] in kinds}
    worst = {}
    for kind, port in sorted(keys):
        block, view = flat.get((kind, port)), model.get((kind, port))
        if block is None or view is None:
            fault("timing", f"{corner}: {kind} of {port} is only in the {'model' if block is None else 'block'}")
            continue
        difference = view - block
        if abs(difference) > abs(worst.get(kind, (0, ""))[0]):
            worst[kind] = (difference, port)
        if abs(difference) > TOLERANCE_NS:
            fault("timing", f"{corner}: {kind} of {port} is {view:.4f} ns in the model and {block:.4f} ns in the block")
        table.append((corner, port, kind, block, view, difference,
                      flat.get((f"plain_{kind}", port)), model.get((f"plain_{kind}", port))))
    compared = len({port for _, port in keys})
    print(f"timing: {corner}: {len(keys)} figures of {compared} ports, largest model minus block: " +
          ", ".join(f"{kind} {worst[kind][0] * 1000:+.1f} ps ({worst[kind][1]})" for kind in kinds if kind in worst))


def check_timing(views, reports, args, ports, header):
    wrapper = reports / "gdc_top.v"
    write_wrapper(wrapper, header)
    port_file = reports / "ports.txt"
    with open(port_file, "w") as listing:
        for name in ports:
            clock = first_match(CLOCKS, name)
            if clock and name not in CLOCK_PORTS:
                listing.write(f"{name} {clock}\n")
    common = {"SDC": str(views / f"gdc_func_{args.liberty_grade}.sdc"), "PORTS": str(port_file),
              "SLEW": str(SLEW_NS), "LOAD": str(LOAD_PF)}
    table = []
    for corner in TIMED_CORNERS:
        libs = args.slow_libs if corner == "slow" else args.fast_libs
        flat = session(reports, f"block_{corner}", dict(common, VIEW="flat", LIBS=libs, TOP="gdc",
                                                        NETLIST=str(views / "gdc.v"),
                                                        SPEF=str(views / f"gdc_{args.rc}.spef")))
        model = session(reports, f"model_{corner}", dict(common, VIEW="model", TOP="gdc_top",
                                                         LIBS=str(views / f"gdc_{corner}.lib"),
                                                         NETLIST=str(wrapper)))
        if flat:
            check_parasitics(flat, corner, open_spares(views / "gdc.v"))
        if flat and model:
            compare_timing(flat, model, corner, table)
    with open(reports / "port_timing.txt", "w") as listing:
        listing.write("corner port kind block_ns model_ns difference_ps block_underated_ns model_underated_ns\n")
        for corner, port, kind, block, view, difference, plain_block, plain_view in table:
            listing.write(f"{corner} {port} {kind} {block:.4f} {view:.4f} {difference * 1000:+.1f} "
                          f"{plain_block if plain_block is None else f'{plain_block:.4f}'} "
                          f"{plain_view if plain_view is None else f'{plain_view:.4f}'}\n")
    print(f"timing: listed ports, derated (block, model, difference), tolerance {TOLERANCE_NS * 1000:.0f} ps")
    for corner, port, kind, block, view, difference, _, _ in table:
        if port in LISTED:
            print(f"  {corner:5} {port:17} {kind:6} {block:8.4f} {view:8.4f} {difference * 1000:+6.1f} ps")


def check_sdc(views, reports, args):
    for view, periods in sdc_views(args.grades).items():
        figures = session(reports, f"sdc_{view}", {"VIEW": "sdc", "LIBS": args.slow_libs, "TOP": "gdc",
                                                   "NETLIST": str(views / "gdc.v"),
                                                   "SDC": str(views / f"{view}.sdc")})
        if figures.get("sdc_warnings") != 0:
            fault("sdc", f"{view}.sdc: {figures.get('sdc_warnings')} warnings when read with the netlist")
        if figures.get("clocks") != 3:
            fault("sdc", f"{view}.sdc creates {figures.get('clocks')} clocks, not 3")
        for clock, period in sorted(periods.items()):
            found = figures.get(f"period_{clock}")
            if found is None or abs(found - period) > 0.0005:
                fault("sdc", f"{view}.sdc gives {clock} a period of {found} ns, not {period} ns")
        print(f"sdc: {view}.sdc read with the netlist, {int(figures.get('clocks', 0))} clocks, "
              f"{int(figures.get('sdc_warnings', -1))} warnings, periods " +
              ", ".join(f"{clock} {figures.get(f'period_{clock}')}" for clock in sorted(periods)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--macro-lefs", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--typ-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--grades", required=True, help="grade:period pairs, such as '133:7.518 160:6.250'")
    parser.add_argument("--liberty-grade", required=True, help="grade whose period the Liberty views are written at")
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--lef", help="abstract to check in place of the one among the views")
    parser.add_argument("--only", default="files,gds,lef,liberty,timing,sdc")
    args = parser.parse_args()
    parts = args.only.split(",")
    args.grades = {grade: float(period) for grade, period in (pair.split(":") for pair in args.grades.split())}
    if args.liberty_grade not in args.grades:
        parser.error(f"--liberty-grade {args.liberty_grade} is none of the grades {sorted(args.grades)}")
    args.reports.mkdir(parents=True, exist_ok=True)

    try:
        if "files" in parts:
            print(f"files: {check_files(args.views, args.rc, args.grades)} views looked for")
        ports, header = read_netlist_ports(args.views / "gdc.v")
        print(f"netlist: {len(ports)} port bits")
        macro_lefs = read_macro_lefs(args.macro_lefs.split())
        die, macros, grid = read_def(args.def_path, macro_lefs)
        if "gds" in parts:
            check_gds(args.views / "gdc.gds", die, macros, macro_lefs)
        if "lef" in parts:
            taps = {net: points for net, points in
                    tomllib.load(open(args.config, "rb"))["power"]["sources"].items()}
            check_lef(read_lef(args.lef or args.views / "gdc.lef"), ports, die, macros, grid, taps)
        if "liberty" in parts:
            expected = {}
            for corner, libs in zip(VIEW_CORNERS, (args.slow_libs, args.typ_libs, args.fast_libs)):
                expected[corner] = read_liberty(libs.split()[0])[2]
            check_liberty(args.views, ports, expected)
        if "timing" in parts:
            check_timing(args.views, args.reports, args, ports, header)
        if "sdc" in parts:
            check_sdc(args.views, args.reports, args)
    except (OSError, KeyError, AttributeError, IndexError, ValueError) as error:
        fault("read", f"{type(error).__name__}: {error}")

    for text in faults:
        print(f"FAULT {text}")
    print(f"check_views: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
