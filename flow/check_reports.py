#!/usr/bin/env python3
# ============================================================================
# check_reports.py  Verdict on the reports of the placed-stage checks
# ============================================================================

import sys
from pathlib import Path

# Report, counted item and what a non-zero count means
CHECKS = [
    ("unmatched.rpt",     "unmatched",     "constraints match nothing"),
    ("unconstrained.rpt", "unconstrained", "endpoints are unconstrained"),
    ("macros.rpt",        "illegal",       "macro placements are illegal"),
    ("supplies.rpt",      "unconnected",   "supply connections are missing"),
]


def count(path, item):
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == item:
            return int(words[1])
    return None


def main():
    folder = Path(sys.argv[1])
    failed = False
    for name, item, meaning in CHECKS:
        path = folder / name
        found = count(path, item) if path.is_file() else None
        if found is None:
            print(f"FAIL {name}: missing or unreadable")
            failed = True
        elif found:
            print(f"FAIL {name}: {found} {meaning}")
            for line in path.read_text().splitlines()[1:11]:
                print(f"     {line.strip()}")
            failed = True
        else:
            print(f"pass {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
