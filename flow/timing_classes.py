#!/usr/bin/env python3
# ============================================================================
# timing_classes.py  Setup slack of a layout by path class
# ============================================================================

import argparse
import re
import sys

CLASSES = [
    ("macro read capture",       lambda s, e: "u_macro/A_DOUT" in s),
    ("macro inputs",             lambda s, e: "u_macro/" in e),
    ("reset recovery",           lambda s, e: e.endswith("/RESET_B") or e.endswith("/SET_B")),
    ("port to clock-gate enable", lambda s, e: "/" not in s and e.endswith("/GATE")),
    ("clock-gate enable",        lambda s, e: e.endswith("/GATE")),
    ("port to register",         lambda s, e: "/" not in s),
    ("register to port",         lambda s, e: "/" not in e),
    ("BIST",                     lambda s, e: re.search(r"u_mbist|u_collar|u_tap", s + e) is not None),
    ("compare stage",            lambda s, e: e.startswith("u_compare.")),
    ("registration array",       lambda s, e: e.startswith("u_register.")),
    ("lane reconstruction",      lambda s, e: re.match(r"lane\[\d+\]\.u_lane\.(x_|left|upper_left|above)", e) is not None),
    ("lane bit parser",          lambda s, e: re.match(r"lane\[\d+\]\.u_lane\.(buffer|position|code_count|half_|d_|k|parser|"
                                                         r"word_index|pending|framing)", e) is not None),
    ("lane other",               lambda s, e: e.startswith("lane[")),
    ("golden path",              lambda s, e: re.match(r"u_golden|slot\[", e) is not None),
    ("other",                    lambda s, e: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    summary = {}
    classes = {name: [] for name, _ in CLASSES}
    with open(args.report) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "path" and len(fields) >= 4:
                slack = float(fields[1])
                classes[classify(fields[2], fields[3])].append((slack, fields[2], fields[3]))
            elif fields[0] in ("failing_endpoints", "wns", "tns") and len(fields) == 2:
                summary[fields[0]] = fields[1]
            else:
                sys.exit(f"timing_classes: unread line: {line.rstrip()}")
    for key in ("failing_endpoints", "wns", "tns"):
        if key not in summary:
            sys.exit(f"timing_classes: no {key} line in {args.report}")

    counted = sum(len(paths) for paths in classes.values())
    if counted == 0:
        sys.exit(f"timing_classes: no path in {args.report}")
    failing = sum(1 for paths in classes.values() for slack, _, _ in paths if slack < 0)
    if failing != int(summary["failing_endpoints"]):
        print(f"note: {failing} failing paths listed against {summary['failing_endpoints']} failing endpoints "
              f"(recovery and gating checks count apart)")

    print(f"{args.title} wns {summary['wns']} ns, tns {summary['tns']} ns, "
          f"{summary['failing_endpoints']} failing endpoints, {counted} endpoints read")
    print(f"{'class':27} {'endpoints':>9} {'failing':>7} {'worst':>8}  worst path")
    for name, _ in CLASSES:
        paths = sorted(classes[name])
        if not paths:
            print(f"{name:27} {0:9d} {0:7d} {'-':>8}")
            continue
        misses = sum(1 for slack, _, _ in paths if slack < 0)
        slack, start, end = paths[0]
        print(f"{name:27} {len(paths):9d} {misses:7d} {slack:8.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
