#!/usr/bin/env python3
# ============================================================================
# macro_power.py  Macro power that the sign-off adds per instance
# ============================================================================

import argparse
import csv
import json
import re
import sys


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------

def read_power_runs(path, clock_ns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"{path}: cannot be read ({error.strerror})")
    if not rows:
        raise InputError(f"{path}: no macro rows")
    macros = {}
    for row in rows:
        try:
            if row["run"] != "workload":
                raise InputError(f"{path}: run {row['run']}, not workload")
            if abs(float(row["clock_ns"]) - clock_ns) > 1e-3 * clock_ns:
                raise InputError(f"{path}: core clock {float(row['clock_ns']):.3f} ns, not the grade's {clock_ns:.3f} ns")
            macros[row["instance"]] = (row["cell"], float(row["counted_mw"]))
        except (KeyError, ValueError, TypeError):
            raise InputError(f"{path}: row {row} unreadable")
    return macros


# ----------------------------------------------------------------------------
# Sign-off power run
# ----------------------------------------------------------------------------

def read_signoff(folder, clock_ns):
    report_path = f"{folder}/report.json"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{report_path}: cannot be read ({error})")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise InputError(f"{report_path}: no passed power check")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}

    total = re.match(r"^([\d.]+) mW on the run (.+?), mode ([^,\s]+), corner (\S+)", items.get("total", ""))
    if not total:
        raise InputError(f"{report_path}: power total '{items.get('total')}' unreadable")
    if "workload" not in total.group(2) or not total.group(4).startswith("typ"):
        raise InputError(f"{report_path}: power of run {total.group(2)} at corner {total.group(4)}, "
                         "not the workload at the typical corner")
    period = re.search(r"runs clk at ([\d.]+) ns", items.get("period/clk", ""))
    if not period:
        raise InputError(f"{report_path}: period of clk '{items.get('period/clk')}' unreadable")
    if abs(float(period.group(1)) - clock_ns) > 1e-3 * clock_ns:
        raise InputError(f"{report_path}: the workload runs clk at {period.group(1)} ns, not the grade's {clock_ns:.3f} ns")
    try:
        macro_figure = float(power["figures"]["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{report_path}: no macro_power_mw figure")

    instances_path = f"{folder}/power/instances.tsv"
    macros = {}
    try:
        with open(instances_path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"].startswith("RM_IHPSG13_"):
                    macros[row["instance"].replace("\\", "")] = (row["cell"], 1e3 * float(row["total_w"]))
    except OSError as error:
        raise InputError(f"{instances_path}: cannot be read ({error.strerror})")
    except (KeyError, ValueError, TypeError):
        raise InputError(f"{instances_path}: unreadable")
    if not macros:
        raise InputError(f"{instances_path}: no macro rows")
    return macros, float(total.group(1)), macro_figure


# ----------------------------------------------------------------------------
# Difference per instance of each size
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counted macro power less the sign-off's own, per instance of each size.")
    parser.add_argument("macros", metavar="CSV", help="macro table of the workload power run")
    parser.add_argument("signoff", metavar="FOLDER", help="output folder of a sign-off power run")
    parser.add_argument("--clock-ns", type=float, required=True, metavar="NS", help="core clock period of the speed grade")
    arguments = parser.parse_args()

    try:
        counted = read_power_runs(arguments.macros, arguments.clock_ns)
        signoff, signoff_total, signoff_macros = read_signoff(arguments.signoff, arguments.clock_ns)
        if sorted(counted) != sorted(signoff):
            missing = sorted(set(counted) ^ set(signoff))
            raise InputError(f"the power run and the sign-off differ in their macros: {', '.join(missing[:4])}")
        for name, (cell, _) in counted.items():
            if signoff[name][0] != cell:
                raise InputError(f"macro {name} is {cell} in the power run and {signoff[name][0]} in the sign-off")
    except InputError as error:
        print(f"macro_power: {error}")
        print("macro_power: FAIL")
        return 1

    # The sign-off's own figure leaves out what its configuration adds
    own_total = sum(power for _, power in signoff.values())
    print(f"core clock {arguments.clock_ns:.3f} ns; sign-off power {signoff_total:.2f} mW, macros {signoff_macros:.3f} mW, "
          f"of which {own_total:.3f} mW by its own weighting and {signoff_macros - own_total:.3f} mW added by macro_mw")
    print()
    print(f"{'cell':<34}{'count':>6}{'counted':>10}{'sign-off':>10}{'added':>9}")
    print(f"{'':<34}{'':>6}{'(mW)':>10}{'(mW)':>10}{'(mW)':>9}")
    additions = {}
    for cell in sorted({cell for cell, _ in counted.values()}):
        names = [name for name, (kind, _) in counted.items() if kind == cell]
        counted_mean = sum(counted[name][1] for name in names) / len(names)
        signoff_mean = sum(signoff[name][1] for name in names) / len(names)
        additions[cell] = counted_mean - signoff_mean
        print(f"{cell:<34}{len(names):>6}{counted_mean:>10.4f}{signoff_mean:>10.4f}{additions[cell]:>9.4f}")
    print()
    for cell, value in additions.items():
        print(f"macro_mw.{cell} = {value:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
