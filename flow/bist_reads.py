#!/usr/bin/env python3
# ============================================================================
# bist_reads.py  BIST read classes by grade period
# ============================================================================

import argparse
import sys

SHOWN = 5


def fail(message):
    sys.exit(f"bist_reads: {message}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        fail(f"not a number in line: {line}")


def read_report(path):
    """One session's lines: period, worst path, macro clock pins and both classes"""
    report = {"clocks": {}, "read": [], "compare": []}
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("period", "wns", "read_endpoints", "macro_outputs", "compare_endpoints") and len(fields) == 2:
                report[kind] = number(fields[1], line)
            elif kind in ("layout", "parasitics") and len(fields) == 2:
                report[kind] = fields[1]
            elif kind == "worst" and len(fields) == 4:
                report["worst"] = (number(fields[1], line), fields[2], fields[3])
            elif kind == "clock" and len(fields) == 8:
                early_clock, late_clock, early_bist, late_bist = (number(field, line) for field in fields[4:])
                report["clocks"][fields[1]] = {
                    "clock_net": fields[2], "bist_net": fields[3],
                    "clock": (early_clock, late_clock), "bist": (early_bist, late_bist),
                }
            elif kind == "read" and len(fields) == 5:
                report["read"].append((number(fields[1], line), fields[2], fields[3], fields[4]))
            elif kind == "compare" and len(fields) == 4:
                report["compare"].append((number(fields[1], line), fields[2], fields[3]))
            else:
                fail(f"unread line in {path}: {line.rstrip()}")

    for key in ("period", "layout", "parasitics", "wns", "worst", "read_endpoints", "macro_outputs", "compare_endpoints"):
        if key not in report:
            fail(f"no {key} line in {path}")
    if not report["clocks"]:
        fail(f"no macro clock pins in {path}")
    if abs(report["worst"][0] - report["wns"]) > 1e-4:
        fail(f"worst path {report['worst'][0]} differs from wns {report['wns']} in {path}")

    # Every capture register, and every fail flop, needs its path
    for kind, count in (("read", report["read_endpoints"]), ("compare", report["compare_endpoints"])):
        ends = [path[-1] for path in report[kind]]
        if count == 0 or not ends:
            fail(f"no {kind} path in {path}")
        if len(set(ends)) != len(ends) or len(ends) != count:
            fail(f"{len(ends)} {kind} paths for {int(count)} endpoints in {path}")
    if report["read_endpoints"] != report["macro_outputs"]:
        fail(f"{int(report['read_endpoints'])} capture registers for {int(report['macro_outputs'])} macro outputs in {path}")
    for _, macro, _, _ in report["read"]:
        if macro not in report["clocks"]:
            fail(f"read path from {macro}, which has no clock line, in {path}")
    return report


def lag(clocks, macro):
    """Late A_BIST_CLK arrival less late A_CLK arrival"""
    return clocks[macro]["bist"][1] - clocks[macro]["clock"][1]


def summary(label, slacks):
    slacks = sorted(slacks)
    failing = sum(1 for slack in slacks if slack < 0)
    return f"{label:44} {len(slacks):9d} {failing:7d} {slacks[0]:8.3f}"


def short(pin):
    return pin.replace("$_DFF_P_", "").replace("$_DFFE_PP0P_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    reports = sorted((read_report(path) for path in args.reports), key=lambda report: -report["period"])
    periods = [report["period"] for report in reports]
    if len(set(periods)) != len(periods):
        fail(f"a period is given twice: {', '.join(f'{period:.3f}' for period in periods)}")
    clocks = reports[0]["clocks"]
    for report in reports[1:]:
        if (report["layout"], report["parasitics"]) != (reports[0]["layout"], reports[0]["parasitics"]):
            fail(f"the {report['period']:.3f} ns session read another layout or other parasitics")
        if report["clocks"] != clocks:
            fail(f"macro clock pins differ between {reports[0]['period']:.3f} and {report['period']:.3f} ns")

    print(f"BIST reads of {args.title} in mode mbist at the slow corner")
    print(f"layout      {reports[0]['layout']}")
    print(f"parasitics  {reports[0]['parasitics']}")
    print()
    print("Macro clock pins: rising clk arrival, early and late (ns)")
    print(f"{'macro':28} {'A_CLK':>15} {'A_BIST_CLK':>15} {'lag':>7}  same net  nets")
    for macro, pins in sorted(clocks.items()):
        same = "yes" if pins["clock_net"] == pins["bist_net"] else "no"
        print(f"{macro:28} {pins['clock'][0]:7.3f} {pins['clock'][1]:7.3f} {pins['bist'][0]:7.3f} {pins['bist'][1]:7.3f} "
              f"{lag(clocks, macro):7.3f}  {same:8}  {pins['clock_net']} {pins['bist_net']}")
    lags = [lag(clocks, macro) for macro in clocks]
    spreads = [(pins["bist"][1] - pins["bist"][0]) - (pins["clock"][1] - pins["clock"][0]) for pins in clocks.values()]
    print(f"lag (late A_BIST_CLK less late A_CLK): {min(lags):.3f} to {max(lags):.3f} ns, "
          f"mean {sum(lags) / len(lags):.3f} ns")
    print()
    print("Derived slack is the timed slack less the lag of the path's macro. It keeps the clock-to-output")
    print("delay at A_CLK's slew and the pessimism removal of the A_CLK launch, so it estimates the launch at")
    print(f"A_BIST_CLK. The removal alone could add up to {max(spreads) * 1000:.0f} ps to a derived slack.")

    for report in reports:
        reads = report["read"]
        derived = [(slack - lag(clocks, macro), slack, macro, start, end) for slack, macro, start, end in reads]
        worst, worst_start, worst_end = report["worst"]
        print()
        print(f"Period {report['period']:.3f} ns")
        print(f"worst path of the mode (max delay): {worst:.3f} ns, {short(worst_start)} -> {short(worst_end)}")
        print(f"{'class':44} {'endpoints':>9} {'failing':>7} {'worst':>8}")
        print(summary("read, A_DOUT to capture, launched at A_CLK", [path[0] for path in reads]))
        print(summary("read launched at A_BIST_CLK (derived)", [path[0] for path in derived]))
        print(summary("capture register to collar fail flop", [path[0] for path in report["compare"]]))

        print(f"worst reads as timed{'':22} {'timed':>8} {'derived':>8}")
        for slack, macro, start, end in sorted(reads)[:SHOWN]:
            print(f"  {short(start):36} -> {short(end):30} {slack:8.3f} {slack - lag(clocks, macro):8.3f}")
        print(f"worst reads by derived slack{'':14} {'timed':>8} {'derived':>8}")
        for derived_slack, slack, macro, start, end in sorted(derived)[:SHOWN]:
            print(f"  {short(start):36} -> {short(end):30} {slack:8.3f} {derived_slack:8.3f}")
        print(f"worst capture to fail flop paths{'':10} {'timed':>8}")
        for slack, start, end in sorted(report["compare"])[:SHOWN]:
            print(f"  {short(start):36} -> {short(end):30} {slack:8.3f}")


if __name__ == "__main__":
    main()
