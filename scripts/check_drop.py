#!/usr/bin/env python3
# ============================================================================
# check_drop.py  Static drop scaled to 1.25 times full load
# ============================================================================

import argparse
import json
import re
import sys

# Specification, static IR drop per rail
LOAD_SCALE = 1.25
LIMIT_PCT  = 2.0


def main():
    parser = argparse.ArgumentParser(description="Static drop of a sign-off report scaled to 1.25 times its power.")
    parser.add_argument("report", metavar="REPORT", help="report.json of a sign-off run with its power and ir checks")
    arguments = parser.parse_args()

    problems = []
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_drop: {arguments.report}: cannot be read ({error})")
        print("check_drop: FAIL")
        return 1

    checks = report.get("checks", {})
    power = {item.get("name"): item.get("text", "") for item in checks.get("power", {}).get("items", [])}
    total = re.match(r"^([\d.]+) mW on the run ([^,]+)", power.get("total", ""))
    if total:
        print(f"power {total.group(1)} mW on the run {total.group(2)}, {LOAD_SCALE:g} times: "
              f"{LOAD_SCALE * float(total.group(1)):.2f} mW")
    else:
        problems.append(f"{arguments.report}: no power total")

    # Static drop is linear in the currents, so it scales with the load
    rails = 0
    for item in checks.get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"^([\d.]+) %", item.get("text", ""))
        if not found:
            problems.append(f"{arguments.report}: {name} '{item.get('text')}' unreadable")
            continue
        rails += 1
        drop = float(found.group(1))
        scaled = LOAD_SCALE * drop
        status = "pass" if scaled <= LIMIT_PCT else "FAIL"
        print(f"{name[5:]:<5} {drop:7.4f}% measured  {scaled:7.4f}% at {LOAD_SCALE:g} times  limit {LIMIT_PCT:g}%  {status}")
        if scaled > LIMIT_PCT:
            problems.append(f"{name[5:]}: {scaled:.4f}% at {LOAD_SCALE:g} times full load, over {LIMIT_PCT:g}%")
    if rails == 0:
        problems.append(f"{arguments.report}: no drop figure of the ir check")

    for problem in problems:
        print(f"check_drop: {problem}")
    print(f"check_drop: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
