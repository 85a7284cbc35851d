#!/usr/bin/env python3
# ============================================================================
# check_abstract.py  Abstract pins and outline against the release's
# ============================================================================

import argparse
import sys

DBU = 1000

# Pin statements that are read but not compared, because they follow the
# wiring inside the block and not its boundary
PIN_FIGURES = {"ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
               "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Reader:
    """Statements of a LEF file, each as its words up to the semicolon."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.lines.append((number, word))
        self.position = 0

    def peek(self):
        if self.position >= len(self.lines):
            return None
        return self.lines[self.position][1]

    def line(self):
        index = min(self.position, len(self.lines) - 1)
        return self.lines[index][0] if self.lines else 0

    def word(self):
        if self.position >= len(self.lines):
            raise LefError(f"{self.path}: the file ends inside a section")
        self.position += 1
        return self.lines[self.position - 1][1]

    def statement(self):
        """Words up to the next semicolon, which is dropped."""
        words = []
        while True:
            word = self.word()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for wanted in words:
            found = self.word()
            if found != wanted:
                raise LefError(f"{self.path}:{self.line()}: '{found}' where '{wanted}' belongs")

    def fail(self, word):
        raise LefError(f"{self.path}:{self.line()}: unparsed statement '{word}'")


def number(reader, text):
    try:
        return round(float(text) * DBU)
    except ValueError:
        raise LefError(f"{reader.path}:{reader.line()}: '{text}' is no number")


def read_geometry(reader, end_words):
    """Shapes of a PORT or OBS section as (layer, kind, points) in DBU."""
    shapes, layer = [], None
    while True:
        word = reader.peek()
        if word is None:
            raise LefError(f"{reader.path}: the file ends inside a PORT or OBS section")
        if word in end_words:
            reader.word()
            return shapes
        words = reader.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{reader.path}:{reader.line()}: {words[0]} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [number(reader, value) for value in values]
            if len(points) % 2 or (words[0] == "RECT" and len(points) != 4):
                raise LefError(f"{reader.path}:{reader.line()}: {words[0]} with {len(points)} coordinates")
            if words[0] == "RECT":
                x1, y1, x2, y2 = points
                points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, words[0], tuple(points)))
        else:
            reader.fail(words[0])


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "shape": None, "shapes": [], "figures": 0}
    while True:
        word = reader.peek()
        if word == "END":
            reader.expect("END", name)
            break
        if word == "PORT":
            reader.word()
            if reader.peek() == "CLASS":
                reader.statement()
            pin["shapes"] += read_geometry(reader, {"END"})
            continue
        words = reader.statement()
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0].lower()] = " ".join(words[1:])
        elif words[0] in PIN_FIGURES:
            pin["figures"] += 1
        else:
            reader.fail(words[0])
    if not pin["direction"]:
        raise LefError(f"{reader.path}: pin {name} has no DIRECTION")
    if not pin["shapes"]:
        raise LefError(f"{reader.path}: pin {name} has no PORT shapes")
    pin["shapes"].sort()
    return pin


def read_macro(reader, name):
    macro = {"name": name, "class": None, "origin": (0, 0), "size": None, "foreign": None,
             "symmetry": None, "pins": {}, "obstructions": None}
    while True:
        word = reader.peek()
        if word == "END":
            reader.expect("END", name)
            break
        if word == "PIN":
            reader.word()
            pin_name = reader.word()
            if pin_name in macro["pins"]:
                raise LefError(f"{reader.path}:{reader.line()}: pin {pin_name} twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if word == "OBS":
            reader.word()
            macro["obstructions"] = sorted(read_geometry(reader, {"END"}))
            continue
        words = reader.statement()
        if words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] == "ORIGIN":
            macro["origin"] = (number(reader, words[1]), number(reader, words[2]))
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (number(reader, words[1]), number(reader, words[3]))
        elif words[0] == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
        elif words[0] == "SYMMETRY":
            macro["symmetry"] = " ".join(words[1:])
        else:
            reader.fail(words[0])
    for key in ("class", "size"):
        if macro[key] is None:
            raise LefError(f"{reader.path}: macro {name} has no {key.upper()}")
    if not macro["pins"]:
        raise LefError(f"{reader.path}: macro {name} has no pins")
    if macro["obstructions"] is None:
        raise LefError(f"{reader.path}: macro {name} has no OBS section")
    return macro


def read_lef(path):
    reader = Reader(path)
    macros, ended = {}, False
    while reader.peek() is not None:
        if ended:
            reader.fail(reader.peek())
        word = reader.word()
        if word == "MACRO":
            name = reader.word()
            macros[name] = read_macro(reader, name)
        elif word == "END":
            reader.expect("LIBRARY")
            ended = True
        elif word == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect("END", "UNITS")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID"):
            reader.position -= 1
            reader.statement()
        else:
            reader.position -= 1
            reader.fail(word)
    if not ended:
        raise LefError(f"{path}: no END LIBRARY")
    return macros


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def microns(points):
    return " ".join(f"{value / DBU:g}" for value in points)


def compare(reference, abstract):
    faults = []
    for key in ("class", "origin", "size", "foreign", "symmetry"):
        if reference[key] != abstract[key]:
            faults.append(f"{key.upper()} is {abstract[key]}, in the release {reference[key]}")

    ours, theirs = abstract["pins"], reference["pins"]
    for pin in sorted(set(theirs) - set(ours)):
        faults.append(f"pin {pin} of the release is missing")
    for pin in sorted(set(ours) - set(theirs)):
        faults.append(f"pin {pin} is not in the release")
    for pin in sorted(set(ours) & set(theirs)):
        for key in ("direction", "use", "shape"):
            if ours[pin][key] != theirs[pin][key]:
                faults.append(f"pin {pin}: {key.upper()} {ours[pin][key]}, in the release {theirs[pin][key]}")
        added = [shape for shape in ours[pin]["shapes"] if shape not in theirs[pin]["shapes"]]
        lost = [shape for shape in theirs[pin]["shapes"] if shape not in ours[pin]["shapes"]]
        if len(ours[pin]["shapes"]) != len(theirs[pin]["shapes"]):
            faults.append(f"pin {pin}: {len(ours[pin]['shapes'])} shapes, in the release {len(theirs[pin]['shapes'])}")
        for layer, kind, points in lost:
            faults.append(f"pin {pin}: {kind} {layer} {microns(points)} of the release is missing")
        for layer, kind, points in added:
            faults.append(f"pin {pin}: {kind} {layer} {microns(points)} is not in the release")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract of the release")
    parser.add_argument("abstract", help="abstract to check")
    parser.add_argument("--macro", default="gdc")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference).get(args.macro)
        abstract = read_lef(args.abstract).get(args.macro)
    except (OSError, LefError) as error:
        print(f"FAULT read: {error}")
        print("check_abstract: FAIL")
        return 1
    for path, macro in ((args.reference, reference), (args.abstract, abstract)):
        if macro is None:
            print(f"FAULT read: {path} has no MACRO {args.macro}")
            print("check_abstract: FAIL")
            return 1

    width, height = (value / DBU for value in abstract["size"])
    shapes = sum(len(pin["shapes"]) for pin in abstract["pins"].values())
    layers = sorted({layer for pin in abstract["pins"].values() for layer, _, _ in pin["shapes"]})
    print(f"abstract: {args.abstract}: MACRO {args.macro}, {width:g} x {height:g} um, "
          f"{len(abstract['pins'])} pins with {shapes} shapes on {', '.join(layers)}, "
          f"{len(abstract['obstructions'])} obstruction shapes")
    print(f"release:  {args.reference}: {len(reference['pins'])} pins with "
          f"{sum(len(pin['shapes']) for pin in reference['pins'].values())} shapes")
    if abstract["obstructions"] != reference["obstructions"]:
        print("note: the obstructions differ from the release's, which is allowed")

    faults = compare(reference, abstract)
    for text in faults:
        print(f"FAULT {text}")
    print(f"check_abstract: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
