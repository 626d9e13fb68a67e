#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from SCD to Q and writes their lengths as plusargs."""

import re
import sys

CHAINS = 8

# Spare cells, named as flow/settings.tcl's spare_pattern gives them, are left out of the count
SPARE_PREFIX = "spare_"

# Output pin of each cell family that a chain may pass
OUTPUTS = {"sdf": "Q", "buf": "X", "dlygate": "X", "and2": "X", "inv": "Y"}


def family(cell):
    match = re.match(r"sg13g2_(sdf|buf|dlygate|and2|inv)", cell)
    return match.group(1) if match else None


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    loads = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            target, source = assign.groups()
            instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
            loads.setdefault(source, []).append((f"assign {target}", "A"))
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        name = cell.group(2)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}
        instances[name] = (cell.group(1), pins)
        output = OUTPUTS.get(family(cell.group(1)))
        for pin, net in pins.items():
            if pin != output:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def output_net(instances, name):
    cell, pins = instances[name]
    if cell == "assign":
        return pins["X"]
    return pins.get(OUTPUTS.get(family(cell)))


# Nets of scan_en through buffers and inverters, each with its parity
def enable_nets(instances, loads):
    parity = {}
    queue = [("scan_en", 0)]
    while queue:
        net, inverted = queue.pop()
        if net is None or net in parity:
            continue
        parity[net] = inverted
        for name, pin in loads.get(net, []):
            kind = family(instances[name][0])
            if kind in ("buf", "dlygate"):
                queue.append((output_net(instances, name), inverted))
            elif kind == "inv":
                queue.append((output_net(instances, name), 1 - inverted))
    return parity


# Chain stops reached from a net (scan flops by SCD, or scan_out ports), each with its parity
def chain_ends(instances, loads, enables, start):
    ends = []
    seen = set()
    queue = [(start, 0)]
    while queue:
        net, inverted = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ends.append((net, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            kind = family(cell)
            if cell == "assign" or kind in ("buf", "dlygate"):
                queue.append((output_net(instances, name), inverted))
            elif kind == "inv":
                queue.append((output_net(instances, name), 1 - inverted))
            elif kind == "sdf" and pin == "SCD":
                ends.append((name, inverted))
            elif kind == "and2":
                other = pins.get("B" if pin == "A" else "A")
                if enables.get(other) == 0:
                    queue.append((output_net(instances, name), inverted))
    return ends


def trace(instances, loads, enables, chain):
    members = []
    inverted = 0
    net = f"scan_in[{chain}]"
    after = net
    while True:
        ends = chain_ends(instances, loads, enables, net)
        if len(ends) != 1:
            return members, inverted, f"{len(ends)} ends after {after}"
        end, parity = ends[0]
        inverted ^= parity
        if end.startswith("scan_out"):
            if end != f"scan_out[{chain}]":
                return members, inverted, f"ends on {end}"
            return members, inverted, None
        if end in members:
            return members, inverted, f"loops at {end}"
        members.append(end)
        after = end
        net = output_net(instances, end)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST PLUSARGS")
    netlist, plusargs = sys.argv[1:]
    instances, loads = read_netlist(netlist)
    enables = enable_nets(instances, loads)
    flops = {name for name, (cell, _) in instances.items()
             if family(cell) == "sdf" and not name.lstrip("\\").startswith(SPARE_PREFIX)}
    spares = sum(1 for name in instances if name.lstrip("\\").startswith(SPARE_PREFIX))

    # A broken chain gets length 0, which the simulation then reports against what it measures.
    lines = [f"+scan_flops={len(flops)}"]
    chained = set()
    for chain in range(CHAINS):
        members, inverted, problem = trace(instances, loads, enables, chain)
        chained.update(members)
        length = 0 if problem else len(members)
        state = f"broken, {problem}" if problem else ("inverting" if inverted else "scan_in to scan_out")
        print(f"chain {chain}: {length} flops traced, {state}")
        lines += [f"+traced_length_{chain}={length}", f"+traced_invert_{chain}={inverted if not problem else 0}"]
    print(f"netlist: {len(flops)} scan flops, {len(flops - chained)} in no traced chain, {spares} spare cells left out")

    with open(plusargs, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
