#!/usr/bin/env python3
# ============================================================================
# def_paths.py  Routed paths of each net in joining order
# ============================================================================

# The router writes some nets with a path that starts at a point which only
# a later path of the net reaches. OpenROAD's DEF reader leaves such a path
# unjoined, and its extraction then loses the part behind it. The same
# shapes are written again so that each path starts at a point already
# reached, and a wire is turned round where only its far end is reached

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
LAYER = r"(\S+(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*)"
WIRE = re.compile(r"^" + LAYER + r"\s+(\([^)]*\))\s+(\([^)]*\))\s*$")
SPOT = re.compile(r"^" + LAYER + r"\s+(\([^)]*\))\s+(\S+|RECT\s+\([^)]*\))\s*$")


def parse_point(text, previous):
    match = POINT.fullmatch(text.strip())
    if not match:
        return None
    x, y, extension = match.groups()
    if x == "*":
        x = previous[0]
    if y == "*":
        y = previous[1]
    if x is None or y is None:
        return None
    return (int(x), int(y), extension.strip() if extension else None)


def parse_element(text):
    """One path of a net as (kind, layer, points, rest)"""
    match = WIRE.match(text)
    if match:
        layer, first, second = match.groups()
        start = parse_point(first, (None, None))
        end = parse_point(second, start[:2] if start else (None, None))
        if start and end:
            return ("wire", layer, [start, end], "")
    match = SPOT.match(text)
    if match:
        layer, point, rest = match.groups()
        spot = parse_point(point, (None, None))
        if spot and spot[2] is None and (rest.startswith("RECT") or re.fullmatch(r"[A-Za-z]\w*", rest)):
            return ("spot", layer, [spot], rest)
    return None


def point_text(point, previous=None):
    x, y, extension = point
    xs = "*" if previous and previous[0] == x else str(x)
    ys = "*" if previous and previous[1] == y else str(y)
    return f"( {xs} {ys}{' ' + extension if extension else ''} )"


def element_text(element):
    kind, layer, points, rest = element
    if kind == "wire":
        return f"{layer} {point_text(points[0])} {point_text(points[1], points[0])}"
    return f"{layer} {point_text(points[0])} {rest}"


def joining_order(elements):
    """The elements with each one starting at a point already reached"""
    remaining = list(elements)
    ordered = []
    reached = set()
    while remaining:
        for index, element in enumerate(remaining):
            kind, layer, points, rest = element
            start = points[0][:2]
            if not ordered or start in reached:
                break
            if kind == "wire" and points[1][:2] in reached:
                element = (kind, layer, [points[1], points[0]], rest)
                break
        else:
            # A part joined only through a pin keeps its own start
            index, element = 0, remaining[0]
        remaining.pop(index)
        ordered.append(element)
        reached.update(point[:2] for point in element[2])
    return ordered


def shapes(elements):
    keys = []
    for kind, layer, points, rest in elements:
        ends = sorted(point for point in points)
        keys.append((kind, layer, tuple(ends), rest))
    return sorted(keys)


def rewrite(lines):
    out = []
    inside = False
    index = 0
    nets = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if not inside or not line.startswith("    - "):
            out.append(line)
            index += 1
            continue

        # One net: header lines, then its routed paths
        block = [line]
        while not block[-1].rstrip().endswith(";"):
            index += 1
            if index >= len(lines):
                sys.exit("def_paths: the NETS section ends inside a net")
            block.append(lines[index])
        index += 1
        header = []
        elements = []
        for text in block:
            stripped = text.strip()
            last = stripped.endswith(";")
            body = stripped[:-1].rstrip() if last else stripped
            if body.startswith("+ ROUTED "):
                body = body[len("+ ROUTED "):]
            elif body.startswith("NEW "):
                body = body[len("NEW "):]
            else:
                if elements:
                    sys.exit(f"def_paths: unread line after the paths of a net: {text.rstrip()}")
                header.append(text)
                continue
            element = parse_element(body)
            if element is None:
                sys.exit(f"def_paths: unread path: {text.rstrip()}")
            elements.append(element)
        if not elements:
            out.extend(block)
            continue

        ordered = joining_order(elements)
        if shapes(ordered) != shapes(elements):
            sys.exit(f"def_paths: the shapes of net {block[0].split()[1]} changed")
        if ordered == elements:
            out.extend(block)
            continue
        nets += 1
        if header[-1].rstrip().endswith(";"):
            sys.exit(f"def_paths: net {block[0].split()[1]} ends before its paths")
        out.extend(header)
        for position, element in enumerate(ordered):
            lead = "      + ROUTED " if position == 0 else "      NEW "
            tail = " ;" if position == len(ordered) - 1 else ""
            out.append(lead + element_text(element) + tail)
    return out, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as text:
        lines = text.read().split("\n")
    if not any(line.startswith("NETS ") for line in lines):
        sys.exit(f"def_paths: no NETS section in {args.input}")
    out, nets = rewrite(lines)
    with open(args.output, "w") as text:
        text.write("\n".join(out))
    print(f"def_paths: {nets} nets written again in joining order")


if __name__ == "__main__":
    main()
