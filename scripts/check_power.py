#!/usr/bin/env python3
# ============================================================================
# check_power.py  Power of the three workloads and their ratios
# ============================================================================

import argparse
import re
import sys

# Specification, section 12.3 Workloads
IDLE_LIMIT_PCT = 15.0
HALF_LIMIT_PCT = 60.0

RUNS = ("workload", "idle", "half")
SWATH_RUNS = ("workload", "half")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
MIN_ANNOTATED_PCT = 95.0
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"

ENABLE_COLUMNS = ("clock", "men", "wen", "ren", "bist_clock", "bist_men", "bist_wen", "bist_ren")
ESTIMATE_COLUMNS = "macros_mw total_mw macros_router_mw total_router_mw total_of_full_load_pct total_router_of_full_load_pct"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------

def sections(text):
    parts = {"header": []}
    name = "header"
    for line in text.splitlines():
        found = re.match(r"^section (\w+)\s*$", line)
        if found:
            name = found.group(1)
            parts[name] = []
        else:
            parts[name].append(line)
    return parts


def macro_name(name):
    name = name.replace("\\", "")
    if name.startswith("gdc_tb.dut."):
        name = name[len("gdc_tb.dut."):]
    if name.endswith(".power_access"):
        name = name[:-len(".power_access")]
    return name


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: cannot be read ({error.strerror})")
    parts = sections(text)

    header = {}
    for line in parts["header"]:
        if line.strip():
            key, _, value = line.partition(" ")
            header.setdefault(key, value.strip())
    for key in ("run", "database", "parasitics", "corner", "clock_ns", "window_ps", "cycles",
                "beats", "row_beats", "closes", "bands", "activity"):
        if key not in header:
            raise ReportError(f"{path}: no {key} line")
    window = header["window_ps"].split()
    if len(window) != 2 or not all(value.isdigit() for value in window) or not header["cycles"].isdigit():
        raise ReportError(f"{path}: window '{header['window_ps']}' or cycles '{header['cycles']}' unreadable")
    begin, end = (int(value) for value in window)
    cycles = int(header["cycles"])
    if end <= begin or cycles <= 0:
        raise ReportError(f"{path}: empty window {begin} to {end} ps, {cycles} cycles")
    try:
        clock_ns = float(header["clock_ns"])
    except ValueError:
        raise ReportError(f"{path}: clock period '{header['clock_ns']}' unreadable")
    cycle_ns = (end - begin) / cycles / 1000.0
    if abs(cycle_ns - clock_ns) > 0.01 * clock_ns:
        raise ReportError(f"{path}: the window gives {cycle_ns:.3f} ns a cycle, the clock is {clock_ns:.3f} ns")

    # Live beats of the swath inside the window, none in the idle run
    beats = header["beats"].split()
    if beats == ["none", "none"]:
        first_beat = last_beat = None
    elif len(beats) == 2 and all(re.fullmatch(r"-?\d+", value) for value in beats):
        first_beat, last_beat = (int(value) for value in beats)
    else:
        raise ReportError(f"{path}: beats '{header['beats']}' unreadable")
    for key in ("row_beats", "closes", "bands"):
        if not header[key].isdigit():
            raise ReportError(f"{path}: {key} '{header[key]}' unreadable")
    row_beats = int(header["row_beats"])
    rows = (last_beat - first_beat + 1) / row_beats if first_beat is not None and row_beats else 0.0

    # Diagnostic sections need only be present
    for name in ("clock_gates", "clocked_registers", "units", "highest"):
        if not any(line.strip() for line in parts.get(name, [])):
            raise ReportError(f"{path}: no {name} section")

    # Activity sources
    if "activity" not in parts:
        raise ReportError(f"{path}: no activity section")
    sources = {}
    for line in parts["activity"]:
        if not line.strip():
            continue
        found = re.match(r"^(\w+)\s+(\d+)\s*$", line)
        if not found:
            raise ReportError(f"{path}: activity line '{line}' unreadable")
        sources[found.group(1)] = int(found.group(2))
    if "vcd" not in sources or "unannotated" not in sources:
        raise ReportError(f"{path}: activity section lacks the vcd or unannotated count")
    pins = sum(sources.values())
    annotated_pct = 100.0 * sources["vcd"] / pins if pins else 0.0

    # Power by group, in watts
    if "power" not in parts:
        raise ReportError(f"{path}: no power section")
    groups = {}
    for line in parts["power"]:
        found = re.match(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*$", line)
        if found and found.group(1) in GROUPS:
            if found.group(1) in groups:
                raise ReportError(f"{path}: {found.group(1)} row twice")
            groups[found.group(1)] = [float(found.group(i)) for i in range(2, 6)]
    for group in GROUPS:
        if group not in groups:
            raise ReportError(f"{path}: no {group} row in the power section")
    for column, label in enumerate(("internal", "switching", "leakage", "total")):
        parts_sum = sum(groups[group][column] for group in GROUPS[:-1])
        total = groups["Total"][column]
        if abs(parts_sum - total) > 1e-3 * max(abs(total), 1e-9):
            raise ReportError(f"{path}: {label} groups add to {parts_sum:.4e} W, the total row says {total:.4e} W")

    libraries = [line.split(None, 1)[1].strip() for line in parts["header"] if line.startswith("library ")]
    macros_at_rest = instance_rows(path, parts, "macros_clock_at_rest")
    macro_rows = instance_rows(path, parts, "macros")
    if sorted(macros_at_rest) != sorted(macro_rows):
        raise ReportError(f"{path}: the macros at rest are not the macros of the power section")
    access = access_counts(path, parts, macro_rows)
    enables = enable_rows(path, parts, macro_rows)

    cell = [sum(groups[group][column] for group in CELL_GROUPS) for column in range(4)]
    return {
        "path": path,
        "run": header["run"],
        "database": header["database"],
        "parasitics": header["parasitics"],
        "corner": header["corner"],
        "clock_ns": clock_ns,
        "activity": header["activity"],
        "cycles": cycles,
        "rows": rows,
        "closes": int(header["closes"]),
        "bands": int(header["bands"]),
        "window_us": (end - begin) / 1e6,
        "annotated_pct": annotated_pct,
        "cell": cell,
        "macro": groups["Macro"],
        "total": groups["Total"][3],
        "libraries": libraries,
        "macro_rows": macro_rows,
        "macros_at_rest": macros_at_rest,
        "access": access,
        "enables": enables,
        "window_s": (end - begin) * 1e-12,
    }


def instance_rows(path, parts, name):
    if name not in parts:
        raise ReportError(f"{path}: no {name} section")
    rows = {}
    for line in parts[name]:
        found = re.match(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+(\S+)\s*$", line)
        if found:
            rows[macro_name(found.group(2))] = float(found.group(1))
    if not rows:
        raise ReportError(f"{path}: no instance rows in the {name} section")
    return rows


# Counts of clock edges by enable state {MEN, WEN, REN}, for the functional
# and the BIST clock pin, and of edges with an unknown enable
def access_counts(path, parts, macro_rows):
    if "macro_access" not in parts:
        raise ReportError(f"{path}: no macro_access section")
    access = []
    for line in parts["macro_access"]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 19 or not all(field.isdigit() for field in fields[2:]):
            raise ReportError(f"{path}: macro_access line '{line}' unreadable")
        counts = [int(field) for field in fields[2:]]
        access.append({"instance": macro_name(fields[0]), "cell": fields[1], "functional": counts[0:8],
                       "bist": counts[8:16], "unknown": counts[16]})
    if len(access) != len(macro_rows):
        raise ReportError(f"{path}: {len(access)} macros counted in the simulation, {len(macro_rows)} in the database")
    return access


# Clock rises a cycle and enable duties of each macro, as annotated
def enable_rows(path, parts, macro_rows):
    if "macro_enables" not in parts:
        raise ReportError(f"{path}: no macro_enables section")
    enables = {}
    for line in parts["macro_enables"]:
        fields = line.split()
        if not fields or fields[0] == "macro":
            continue
        if len(fields) != 1 + len(ENABLE_COLUMNS) or not all(re.fullmatch(NUMBER, field) for field in fields[1:]):
            raise ReportError(f"{path}: macro_enables line '{line}' unreadable")
        enables[macro_name(fields[0])] = dict(zip(ENABLE_COLUMNS, (float(field) for field in fields[1:])))
    if sorted(enables) != sorted(macro_rows):
        raise ReportError(f"{path}: the macros of the macro_enables section are not those of the power section")
    return enables


# ----------------------------------------------------------------------------
# Macro energy by clock edge
# ----------------------------------------------------------------------------

def clock_pin_energies(library_path, pin, prefix):
    try:
        with open(library_path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{library_path}: cannot be read ({error.strerror})")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise ReportError(f"{library_path}: energy unit is not 1 pF times 1 V squared")

    start = re.search(rf"\bpin\s*\(\s*{pin}\s*\)", text)
    if not start:
        raise ReportError(f"{library_path}: no pin {pin}")
    following = re.compile(r"\b(pin|bus)\s*\(").search(text, start.end())
    block = text[start.end():following.start() if following else len(text)]

    groups = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*(' + NUMBER
                        + r')\s*\)\s*;\s*\}\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*(' + NUMBER + r')\s*\)', block)
    if not groups or len(groups) != len(re.findall(r"\binternal_power\s*\(", block)):
        raise ReportError(f"{library_path}: internal power of pin {pin} is not all scalar and conditional")

    # Energy in pJ for each state {MEN, WEN, REN} at the edge
    energies = []
    for state in range(8):
        values = {f"{prefix}MEN": state >> 2 & 1, f"{prefix}WEN": state >> 1 & 1, f"{prefix}REN": state & 1}
        energy = 0.0
        for condition, rise, fall in groups:
            if evaluate(condition, values, library_path):
                energy += float(rise) + float(fall)
        energies.append(energy)
    return energies


def evaluate(condition, values, library_path):
    words = []
    for token in re.findall(r"\w+|[!&|()]|\S", condition):
        if token in values:
            words.append(str(values[token]))
        elif token in ("!", "&", "|", "(", ")"):
            words.append({"!": " not ", "&": " and ", "|": " or "}.get(token, token))
        else:
            raise ReportError(f"{library_path}: condition '{condition}' unreadable")
    return bool(eval("".join(words), {"__builtins__": {}}))


# Probability of each enable state when the three enables are taken as
# independent signals with their annotated duties
def duty_shares(men, wen, ren):
    shares = []
    for state in range(8):
        share = 1.0
        for bit, duty in ((state >> 2 & 1, men), (state >> 1 & 1, wen), (state & 1, ren)):
            share *= duty if bit else 1.0 - duty
        shares.append(share)
    return shares


# Clock-pin power of each macro in watts, once from the counted edges and once
# from the annotated duties as the router weighs them
def macro_clock_power(report):
    rows = []
    unknown = 0
    for macro in report["access"]:
        name = macro["instance"]
        library = [path for path in report["libraries"] if path.split("/")[-1].startswith(macro["cell"] + "_")]
        if len(library) != 1:
            raise ReportError(f"{report['path']}: {len(library)} libraries for {macro['cell']}")
        if name not in report["enables"]:
            raise ReportError(f"{report['path']}: macro {name} counted in the simulation is not in the database")
        functional = clock_pin_energies(library[0], "A_CLK", "A_")
        bist = clock_pin_energies(library[0], "A_BIST_CLK", "A_BIST_")

        counted_pj = sum(count * energy for count, energy in zip(macro["functional"], functional))
        counted_pj += sum(count * energy for count, energy in zip(macro["bist"], bist))
        unknown += macro["unknown"]

        activity = report["enables"][name]
        model_pj = 0.0
        for prefix, energies in (("", functional), ("bist_", bist)):
            shares = duty_shares(activity[prefix + "men"], activity[prefix + "wen"], activity[prefix + "ren"])
            edges = activity[prefix + "clock"] * report["cycles"]
            model_pj += edges * sum(share * energy for share, energy in zip(shares, energies))

        edges = sum(macro["functional"])
        rows.append({
            "instance": name,
            "cell": macro["cell"],
            "clock_per_cycle": edges / report["cycles"],
            "men_duty": activity["men"],
            "men_at_edges": sum(macro["functional"][4:8]) / edges if edges else 0.0,
            "read_at_edges": macro["functional"][5] / edges if edges else 0.0,
            "write_at_edges": macro["functional"][6] / edges if edges else 0.0,
            "router": report["macro_rows"][name] - report["macros_at_rest"][name],
            "model": model_pj * 1e-12 / report["window_s"],
            "counted": counted_pj * 1e-12 / report["window_s"],
            "at_rest": report["macros_at_rest"][name],
        })
    if unknown:
        raise ReportError(f"{report['path']}: {unknown} macro clock edges with an unknown enable")
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def print_runs(reports):
    print(f"{'run':<10}{'cycles':>8}{'window':>9}{'rows':>7}{'closes':>8}{'annotated':>11}{'cells':>9}"
          f"{'macros':>10}{'total':>9}{'macros':>9}{'total':>9}")
    print(f"{'':<10}{'':>8}{'':>9}{'':>7}{'':>8}{'':>11}{'':>9}{'counted':>10}{'counted':>9}{'router':>9}{'router':>9}")
    print(f"{'':<10}{'':>8}{'(us)':>9}{'':>7}{'':>8}{'(%)':>11}" + "".join(f"{'(mW)':>{width}}" for width in (9, 10, 9, 9, 9)))
    for report in reports:
        print(f"{report['run']:<10}{report['cycles']:>8}{report['window_us']:>9.2f}{report['rows']:>7.2f}"
              f"{report['closes']:>8}{report['annotated_pct']:>11.1f}{1e3 * report['cell'][3]:>9.3f}"
              f"{1e3 * report['macros_counted']:>10.3f}{1e3 * report['total_counted']:>9.3f}"
              f"{1e3 * report['macro'][3]:>9.3f}{1e3 * report['total']:>9.3f}")
    print()
    print("Standard cells by kind (mW): internal, switching, leakage")
    for report in reports:
        internal, switching, leakage, _ = (1e3 * value for value in report["cell"])
        print(f"  {report['run']:<10}{internal:>9.3f}{switching:>10.3f}{leakage:>9.4f}")
    print()
    print("Macro figures rest on the single-value energies of the SRAM Liberty and are estimates.")
    print()


def print_macros(report):
    print(f"Macro clock pins, run {report['run']}: edges a cycle, MEN duty over the window, and the share of")
    print("edges with MEN, a read and a write; clock-pin power by the router, by the product of the enable")
    print("duties, and by the counted edges (mW)")
    print(f"{'macro':<28}{'edges':>7}{'MEN':>7}{'MEN':>7}{'read':>7}{'write':>7}{'router':>9}{'duties':>9}{'counted':>9}")
    print(f"{'':<28}{'':>7}{'duty':>7}{'edges':>7}{'edges':>7}{'edges':>7}")
    for row in sorted(report["macro_power"], key=lambda row: row["instance"]):
        print(f"{row['instance']:<28}{row['clock_per_cycle']:>7.3f}{row['men_duty']:>7.3f}{row['men_at_edges']:>7.3f}"
              f"{row['read_at_edges']:>7.3f}{row['write_at_edges']:>7.3f}{1e3 * row['router']:>9.4f}"
              f"{1e3 * row['model']:>9.4f}{1e3 * row['counted']:>9.4f}")
    print()


def write_table(path, reports):
    workload = reports[0]
    lines = ["run,cycles,window_us,rows,band_closes,activity,annotated_pct,cells_mw,macros_mw,total_mw,"
             "macros_router_mw,total_router_mw,cells_of_full_load_pct,total_of_full_load_pct,"
             "total_router_of_full_load_pct,estimate"]
    for report in reports:
        lines.append(f"{report['run']},{report['cycles']},{report['window_us']:.2f},{report['rows']:.2f},"
                     f"{report['closes']},{report['activity']} test={report['run']},{report['annotated_pct']:.1f},"
                     f"{1e3 * report['cell'][3]:.3f},{1e3 * report['macros_counted']:.3f},"
                     f"{1e3 * report['total_counted']:.3f},{1e3 * report['macro'][3]:.3f},{1e3 * report['total']:.3f},"
                     f"{100.0 * report['cell'][3] / workload['cell'][3]:.2f},"
                     f"{100.0 * report['total_counted'] / workload['total_counted']:.2f},"
                     f"{100.0 * report['total'] / workload['total']:.2f},{ESTIMATE_COLUMNS}")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise ReportError(f"{path}: cannot be written ({error.strerror})")


# Each macro of one run with its power over the window: counted clock edges
# plus the rest of the macro, and the router's own figure
def write_macro_table(path, report):
    lines = ["run,clock_ns,cycles,instance,cell,counted_mw,router_mw,at_rest_mw"]
    for row in sorted(report["macro_power"], key=lambda row: row["instance"]):
        lines.append(f"{report['run']},{report['clock_ns']},{report['cycles']},{row['instance']},{row['cell']},"
                     f"{1e3 * (row['at_rest'] + row['counted']):.6f},"
                     f"{1e3 * report['macro_rows'][row['instance']]:.6f},{1e3 * row['at_rest']:.6f}")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise ReportError(f"{path}: cannot be written ({error.strerror})")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of the three workloads and their ratios.")
    parser.add_argument("reports", nargs=3, metavar="REPORT", help="reports of the workload, idle and half runs, in that order")
    parser.add_argument("--table", metavar="CSV", help="table of the figures to write")
    parser.add_argument("--macro-table", metavar="CSV", help="table of the workload's macros to write")
    parser.add_argument("--clock-ns", type=float, metavar="NS", help="core clock period of the speed grade")
    arguments = parser.parse_args()

    try:
        reports = [read_report(path) for path in arguments.reports]
        for report in reports:
            report["macro_power"] = macro_clock_power(report)
            at_rest = sum(row["at_rest"] for row in report["macro_power"])
            report["macros_counted"] = at_rest + sum(row["counted"] for row in report["macro_power"])
            report["macros_model"] = at_rest + sum(row["model"] for row in report["macro_power"])
            report["total_counted"] = report["cell"][3] + report["macros_counted"]
    except ReportError as error:
        print(f"check_power: {error}")
        print("check_power: FAIL")
        return 1

    problems = []
    for expected, report in zip(RUNS, reports):
        if report["run"] != expected:
            problems.append(f"{report['path']} holds run {report['run']}, not {expected}")
        if report["annotated_pct"] < MIN_ANNOTATED_PCT:
            problems.append(f"{report['path']}: {report['annotated_pct']:.1f}% of pins annotated, under {MIN_ANNOTATED_PCT:.0f}%")
        if expected in SWATH_RUNS and (report["bands"] == 0 or report["closes"] != report["bands"]):
            problems.append(f"{report['path']}: the window holds {report['closes']} of {report['bands']} band closes")
    for key in ("database", "parasitics", "corner", "clock_ns"):
        values = {str(report[key]) for report in reports}
        if len(values) != 1:
            problems.append(f"the reports differ in {key}: {', '.join(sorted(values))}")
    if arguments.clock_ns is not None:
        for report in reports:
            if abs(report["clock_ns"] - arguments.clock_ns) > 1e-3 * arguments.clock_ns:
                problems.append(f"{report['path']}: core clock {report['clock_ns']:.3f} ns, "
                                f"not the grade's {arguments.clock_ns:.3f} ns")

    workload, idle, half = reports
    print(f"database {workload['database']}, parasitics {workload['parasitics']}, corner {workload['corner']}, "
          f"core clock {workload['clock_ns']:.3f} ns")
    print()
    print_runs(reports)
    print_macros(workload)

    # Macro power three ways
    for report in reports:
        router = report["macro"][3]
        model = report["macros_model"]
        print(f"{report['run']}: macros {1e3 * router:.3f} mW by the router, {1e3 * model:.3f} mW by the enable duties, "
              f"{1e3 * report['macros_counted']:.3f} mW by the counted edges")
    print()

    ratios = []
    if workload["cell"][3] <= 0 or workload["total"] <= 0:
        problems.append("the workload report shows no power")
    else:
        ratios.append(("idle ratio", "standard cells, idle over full load",
                       100.0 * idle["cell"][3] / workload["cell"][3], IDLE_LIMIT_PCT))
        ratios.append(("half ratio", "with the router's macro power",
                       100.0 * half["total"] / workload["total"], HALF_LIMIT_PCT))
        ratios.append(("half ratio", "with macro power from clock edges by state",
                       100.0 * half["total_counted"] / workload["total_counted"], HALF_LIMIT_PCT))
    for name, meaning, value, limit in ratios:
        status = "pass" if value <= limit else "FAIL"
        print(f"{name}  {value:6.2f}%  limit {limit:.0f}%  {status}  ({meaning})")
        if value > limit:
            problems.append(f"{name} {value:.2f}% over {limit:.0f}% ({meaning})")

    if arguments.table and ratios:
        try:
            write_table(arguments.table, reports)
            print(f"table {arguments.table}")
        except ReportError as error:
            problems.append(str(error))
    if arguments.macro_table:
        try:
            write_macro_table(arguments.macro_table, workload)
            print(f"macro table {arguments.macro_table}")
        except ReportError as error:
            problems.append(str(error))

    for problem in problems:
        print(f"check_power: {problem}")
    print(f"check_power: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
