#!/usr/bin/env python3
# ============================================================================
# check_antenna.py  Markers of the strict antenna deck's report
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as tree

# Rules that the deck writes a category for, whether or not they fire. A
# report that lacks one was cut short or comes from another deck
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES  = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
          + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
          + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])


def bounds(value):
    """Box of a polygon, edge or box value, in um."""
    numbers = [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({min(xs):.3f}, {min(ys):.3f}) to ({max(xs):.3f}, {max(ys):.3f})"


def read_report(path, top):
    root = tree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"root element is {root.tag}, not report-database")
    found_top = root.findtext("top-cell")
    if found_top != top:
        raise ValueError(f"top cell is {found_top}, not {top}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError("no categories or no items section")
    names = {category.findtext("name") for category in categories.iter("category")}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        raise ValueError(f"no category for {', '.join(missing)}")

    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            raise ValueError(f"a marker names category '{category}', which the report does not list")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [bounds(value) for value in values if value.startswith(("polygon:", "box:", "edge:"))]
        others = [value for value in values if not value.startswith(("polygon:", "box:", "edge:"))]
        markers.append((category, item.findtext("cell"), int(item.findtext("multiplicity") or 1), shapes, others))
    return len(names), markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--top", default="gdc")
    args = parser.parse_args()

    try:
        categories, markers = read_report(args.report, args.top)
    except (OSError, tree.ParseError, ValueError, IndexError) as error:
        print(f"FAULT read: {args.report}: {error}")
        print("check_antenna: FAIL, the report can't be read")
        return 1

    print(f"antenna: {args.report}: {categories} rules, {len(markers)} markers")
    counts = {}
    for category, cell, multiplicity, shapes, others in markers:
        counts[category] = counts.get(category, 0) + 1
        print(f"FAULT {category} in {cell}: {', '.join(shapes) or 'no shape'}"
              + (f" x{multiplicity}" if multiplicity != 1 else "")
              + (f" [{'; '.join(others)}]" if others else ""))
    for category, count in sorted(counts.items()):
        print(f"antenna: {category}: {count} markers")
    print(f"check_antenna: {'FAIL' if markers else 'PASS'}, {len(markers)} markers")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
