#!/usr/bin/env python3
# ============================================================================
# spoil_netlist.py  Netlist copies with one known fault
# ============================================================================

import argparse
import re
import sys

from scan_chains import Graph, is_flop, passes, read_directions, read_netlist, trace_chain

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------


def net_text(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, inst, pin, net):
    start, end = inst.span
    statement = text[start:end]
    pattern = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    statement, count = pattern.subn(lambda _: f".{pin}({net_text(net)})", statement, count=1)
    if count != 1:
        sys.exit(f"spoil_netlist: {inst.name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def bypass_scan_flop(graph, text, chain):
    # The flop after the middle one takes its scan data from the middle
    # flop's own scan input, so the middle flop leaves the chain
    faults = []
    flops, _, whole = trace_chain(graph, chain, faults)
    if not whole or len(flops) < 3:
        sys.exit(f"spoil_netlist: chain {chain} cannot be traced: {faults}")
    middle = len(flops) // 2
    skipped, following = flops[middle], flops[middle + 1]
    print(f"chain {chain}: {skipped.name} (position {middle}) bypassed, {len(flops) - 1} flops left on the chain")
    return reconnect(text, following, "SCD", skipped.pins["SCD"])


def drop_port_reset(graph, text, port):
    # The flop that drives the port keeps its clock but loses its reset
    net = port
    for _ in range(100):
        net = graph.resolve(net)
        if net not in graph.driver:
            sys.exit(f"spoil_netlist: {port} has no driving flop")
        inst, _ = graph.driver[net]
        if is_flop(inst):
            break
        if not passes(inst):
            sys.exit(f"spoil_netlist: {port} is driven by {inst.cell} {inst.name}")
        net = inst.pins["A"]
    if "RESET_B" not in inst.pins:
        sys.exit(f"spoil_netlist: {inst.name} has no reset")
    print(f"{port}: reset of {inst.name} tied off")
    return reconnect(text, inst, "RESET_B", "1'b1")


def open_gate(graph, text, name):
    # The gate cell of the named clock gate gets its enable tied high, so
    # its clock runs in every cycle
    plain = name.strip("\\ ")
    for inst in graph.instances:
        if inst.name.strip("\\ ") == plain + ".u_cell" and "GATE" in inst.pins:
            print(f"{name}: enable of {inst.cell} {inst.name} tied high")
            return reconnect(text, inst, "GATE", "1'b1")
    sys.exit(f"spoil_netlist: no gate cell of {name}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one known fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+", help="cell and macro models, for pin directions")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--bypass-scan", type=int, metavar="CHAIN", help="take the middle flop off a chain")
    group.add_argument("--drop-reset", metavar="PORT", help="remove the reset of the flop behind an output")
    group.add_argument("--open-gate", metavar="GATE", help="tie the enable of a clock gate high")
    args = parser.parse_args()

    text, instances, aliases = read_netlist(args.netlist)
    graph = Graph(instances, aliases, read_directions(args.models))

    if args.bypass_scan is not None:
        text = bypass_scan_flop(graph, text, args.bypass_scan)
    elif args.drop_reset is not None:
        text = drop_port_reset(graph, text, args.drop_reset)
    else:
        text = open_gate(graph, text, args.open_gate)

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
