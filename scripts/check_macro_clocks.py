#!/usr/bin/env python3
# ============================================================================
# check_macro_clocks.py  Both macro clock pins on one net
# ============================================================================

import argparse
import re
import sys

MACRO = re.compile(r"RM_IHPSG13_1P_\w+")
PINS = ("A_CLK", "A_BIST_CLK")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        sys.exit(f"check_macro_clocks: no {name} section")
    return text[start.end():end.start()]


def main():
    parser = argparse.ArgumentParser(description="Check that each macro's A_CLK and A_BIST_CLK share a net")
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    # Macro instances
    macros = {}
    for statement in section(text, "COMPONENTS").split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-" and MACRO.fullmatch(fields[2]):
            macros[fields[1]] = {}
    if not macros:
        sys.exit("check_macro_clocks: no macro in the DEF")

    # Clock pin nets
    for statement in section(text, "NETS").split(";"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        head = statement.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance in macros and pin in PINS:
                macros[instance][pin] = fields[1]

    faults = 0
    print(f"{'macro':36} {'A_CLK':28} A_BIST_CLK")
    for name in sorted(macros):
        nets = macros[name]
        clock = nets.get("A_CLK", "none")
        bist = nets.get("A_BIST_CLK", "none")
        verdict = "ok" if clock == bist and clock != "none" else "FAULT"
        faults += verdict != "ok"
        print(f"{name:36} {clock:28} {bist:28} {verdict}")
    print(f"macros {len(macros)}, on one clock net {len(macros) - faults}, faults {faults}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
