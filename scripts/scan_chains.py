#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains and clock domains of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------------

CHAINS       = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
SCAN_CLOCKS  = {"clk", "ring_clk"}
TEST_CLOCK   = "tap_tck"
SCAN_ENABLE  = "scan_en"

# First stage of every synchronizer, which must not end a chain
SYNC_FIRST_STAGE = "meta_q"

# Cells that pass a signal on unchanged or inverted
BUFFERS    = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS  = ("sg13g2_inv_",)
CLOCK_GATE = "sg13g2_slgcp_"
TIE_CELLS  = ("sg13g2_tiehi", "sg13g2_tielo")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def read_directions(model_paths):
    outputs = {}
    for path in model_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            names.discard("wire")
            names.discard("reg")
            outputs[match.group(1)] = names
    return outputs


def split_statements(text):
    # Escaped names run to the next white space and may hold any character
    statements = []
    start = 0
    i = 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if c == ";":
            statements.append((start, i + 1))
            start = i + 1
        i += 1
    return statements


def name_token(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def parse_connections(body):
    pins = {}
    i = 0
    while True:
        dot = body.find(".", i)
        if dot < 0:
            return pins
        open_paren = body.find("(", dot)
        pin = body[dot + 1:open_paren].strip()
        depth = 1
        j = open_paren + 1
        while depth:
            c = body[j]
            if c == "\\":
                while not body[j].isspace():
                    j += 1
                continue
            if c == "(":
                depth += 1
            elif c == ")":
                depth -= 1
            j += 1
        pins[pin] = name_token(body[open_paren + 1:j - 1])
        i = j


INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    text = open(path).read()
    instances = []
    aliases = []
    for start, end in split_statements(text):
        statement = text[start:end]
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            if words and words[0] == "assign":
                left, right = statement.strip()[len("assign"):-1].split("=", 1)
                aliases.append((name_token(left), name_token(right)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan_chains: cannot read the statement at offset {start}: {statement.strip()[:80]}")
        cell, name, body = match.groups()
        instances.append(Instance(cell, name, parse_connections(body), (start, end)))
    return text, instances, aliases


class Graph:
    def __init__(self, instances, aliases, outputs):
        CELL_OUTPUTS.update(outputs)
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = dict(aliases)
        self.names = defaultdict(set)
        for left, _ in aliases:
            self.names[self.resolve(left)].add(left)
        for inst in instances:
            cell_outputs = outputs.get(inst.cell)
            if cell_outputs is None:
                sys.exit(f"scan_chains: no model for cell {inst.cell} ({inst.name})")
            for pin, net in inst.pins.items():
                net = self.resolve(net)
                if pin in cell_outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def loads_of(self, net):
        return self.loads.get(self.resolve(net), [])

    def names_of(self, net):
        net = self.resolve(net)
        return {net} | self.names.get(net, set())


# Output pins of each cell, from its model. A flop whose output is open is
# written without that pin, so flops are told by their model
CELL_OUTPUTS = {}


def is_flop(inst):
    return "CLK" in inst.pins and CELL_OUTPUTS.get(inst.cell, set()) & {"Q", "Q_N"} and not inst.cell.startswith(CLOCK_GATE)


def is_scan_flop(inst):
    return is_flop(inst) and "SCD" in inst.pins


def passes(inst):
    return inst.cell.startswith(BUFFERS) or inst.cell.startswith(INVERTERS)


def is_spare(graph, inst, clock):
    # A spare flop has its clock on a tie cell and an output that nothing reads
    if not clock.startswith(TIE_CELLS):
        return False
    for pin in ("Q", "Q_N"):
        net = inst.pins.get(pin, "")
        if net and (graph.loads_of(net) or len(graph.names_of(net)) > 1):
            return False
    return True


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def root_of(graph, net, through_gates):
    inversions = 0
    for _ in range(10000):
        net = graph.resolve(net)
        if net not in graph.driver:
            return net, inversions
        inst, _ = graph.driver[net]
        if passes(inst):
            inversions += inst.cell.startswith(INVERTERS)
            net = inst.pins["A"]
        elif through_gates and inst.cell.startswith(CLOCK_GATE):
            net = inst.pins["CLK"]
        else:
            return f"{inst.cell} {inst.name}", inversions
    return "a loop", inversions


def next_scan_inputs(graph, net):
    # Forward through buffers and inverters to scan inputs and scan outputs
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        net = graph.resolve(net)
        if net in seen:
            continue
        seen.add(net)
        for name in graph.names_of(net):
            if name.startswith("scan_out["):
                found.append(("port", name, inversions))
        for inst, pin in graph.loads_of(net):
            if passes(inst) and pin == "A":
                out = "X" if "X" in inst.pins else "Y"
                stack.append((inst.pins[out], inversions + inst.cell.startswith(INVERTERS)))
            elif is_scan_flop(inst) and pin == "SCD":
                found.append(("flop", inst, inversions))
    return found


def trace_chain(graph, chain, faults):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        found = next_scan_inputs(graph, net)
        if len(found) != 1:
            where = flops[-1].name if flops else net
            names = ", ".join(item[1].name if item[0] == "flop" else item[1] for item in found) or "nothing"
            faults.append(f"chain {chain}: after {where} ({len(flops)} flops) the chain reaches {names}")
            return flops, inversions, False
        kind, target, hops = found[0]
        inversions += hops
        if kind == "port":
            if target != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends on {target}")
                return flops, inversions, False
            return flops, inversions, True
        if target in flops:
            faults.append(f"chain {chain}: loops back to {target.name}")
            return flops, inversions, False
        flops.append(target)
        net = target.pins["Q"] if "Q" in target.pins else target.pins["Q_N"]
        inversions += "Q" not in target.pins


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="cell and macro models, for pin directions")
    parser.add_argument("--plusargs", help="file for the chain lengths as simulator plusargs")
    parser.add_argument("--report", help="file for the chain table")
    args = parser.parse_args()

    outputs = read_directions(args.models)
    _, instances, aliases = read_netlist(args.netlist)
    graph = Graph(instances, aliases, outputs)
    faults = []

    # Clock domain of every flop. Spare flops belong to no domain and no chain
    domain = {}
    spares = []
    for inst in instances:
        if is_flop(inst):
            clock, _ = root_of(graph, inst.pins["CLK"], through_gates=True)
            if is_spare(graph, inst, clock):
                spares.append(inst.name)
                continue
            domain[inst.name] = clock
    counts = defaultdict(int)
    for clock in domain.values():
        counts[clock] += 1

    # Chains
    lines = []
    on_chain = {}
    lengths = []
    for chain in range(CHAINS):
        flops, inversions, whole = trace_chain(graph, chain, faults)
        lengths.append(len(flops) if whole else -1)
        for position, inst in enumerate(flops):
            if inst.name in on_chain:
                faults.append(f"chain {chain}: {inst.name} is also on chain {on_chain[inst.name][0]}")
            on_chain[inst.name] = (chain, position)
            if domain[inst.name] != CHAIN_CLOCKS[chain]:
                faults.append(f"chain {chain}: {inst.name} is clocked by {domain[inst.name]}, not {CHAIN_CLOCKS[chain]}")
            enable, enable_inversions = root_of(graph, inst.pins["SCE"], through_gates=False)
            if enable != SCAN_ENABLE or enable_inversions % 2:
                faults.append(f"chain {chain}: the scan enable of {inst.name} comes from {enable}")
        if inversions % 2:
            faults.append(f"chain {chain}: inverts between scan_in and scan_out")
        if flops and SYNC_FIRST_STAGE in flops[-1].name:
            faults.append(f"chain {chain}: ends on the synchronizer stage {flops[-1].name}")
        last = flops[-1].name if flops else "none"
        lines.append(f"chain {chain}  {CHAIN_CLOCKS[chain]:<8}  {len(flops):5d} flops  {'whole' if whole else 'broken'}  last {last}")

    # Every flop of a scan domain on a chain, and no test clock flop
    for name, clock in sorted(domain.items()):
        if clock in SCAN_CLOCKS and name not in on_chain:
            faults.append(f"{name} on {clock} is on no chain")
        elif clock == TEST_CLOCK and name in on_chain:
            faults.append(f"{name} on {TEST_CLOCK} is on chain {on_chain[name][0]}")
        elif clock not in SCAN_CLOCKS and clock != TEST_CLOCK:
            faults.append(f"{name} is clocked from {clock}")

    summary = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
    lines.append(f"flops by clock: {summary}")
    lines.append(f"flops on chains: {len(on_chain)}")
    lines.append(f"spare flops, clock tied and output unread: {len(spares)}")
    lines += [f"fault: {text}" for text in faults[:50]]
    if len(faults) > 50:
        lines.append(f"fault: {len(faults) - 50} more")
    print("\n".join(lines))

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    if faults:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for chain, length in enumerate(lengths):
                plusargs.write(f"+chain_length{chain}={length}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
