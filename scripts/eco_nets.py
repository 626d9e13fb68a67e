#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry given functions of named registers and ports.

A metal-only change has to tap logic that synthesis left without names. Each wanted net is searched in the
fan-in cone of an anchor pin and proved by its truth table over the sources: every cell's function comes from
the Liberty file, and all assignments of the sources are evaluated at once, one bit each.
"""

import re
import sys

sys.setrecursionlimit(100000)

# Wanted nets: anchor register and pin, cone depth, sources (registers by their Q net, or ports), function
# PARAMS reads the engine count in its low bits, so its address decode is found in the cone of bit 0 of a
# response. The ring node is NODE_ID 1, so a read for it has the header 10_000001, and a message is done in the cycle that
# takes its third byte.
WANTED = {
    "params_select": {
        "anchor": (r"u_ring\.out_shift\[0\]", "D"),
        "depth": 10,
        "sources": [f"u_ring.in_address[{bit}]" for bit in range(8)],
        "function": lambda v: v["u_ring.in_address"] == 0x01,
    },
    "read_hit": {
        "anchor": (r"u_ring\.out_shift\[3\]", "D"),
        "depth": 10,
        "sources": [f"u_ring.in_header[{bit}]" for bit in range(8)]
        + ["u_ring.in_position[0]", "u_ring.in_position[1]", "u_ring.ring_running", "u_ring.out_busy",
           "ring_in_valid", "ring_in_first"],
        "function": lambda v: (v["ring_in_valid"] and v["u_ring.ring_running"] and not v["u_ring.out_busy"]
                               and not v["ring_in_first"] and v["u_ring.in_position"] == 2
                               and v["u_ring.in_header"] == 0x81),
    },
    "publish_load": {
        "anchor": (r"u_ring\.publish_bank\[0\]", "D"),
        "depth": 6,
        "sources": ["u_ring.publish_pending", "u_ring.publish_flipped", "u_ring.publish_settle[1]"],
        "function": lambda v: (v["u_ring.publish_pending"] and not v["u_ring.publish_flipped"]
                               and not v["u_ring.publish_settle"]),
    },
    # The copy's registers load through clock gates, whose enables lie in no register's data cone
    "config_capture": {
        "anchor": None,
        "depth": 0,
        "sources": ["u_ring.u_publish_sync.sync_stage2", "u_ring.publish_seen"],
        "function": lambda v: v["u_ring.u_publish_sync.sync_stage2"] != v["u_ring.publish_seen"],
    },
}

OUTPUT_PINS = {"Q", "X", "Y", "L_LO", "L_HI", "GCLK"}


def liberty_functions(path):
    """Output function of every cell, as a Python expression over its input pins' bit masks."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth, index = 1, cell.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[cell.end():index]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "FULL", re.sub(r"\b0\b", "0", expression))
            functions[(cell.group(1), pin.group(1))] = expression
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def plain(net):
    return net.lstrip("\\").strip()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_nets.py NETLIST LIBERTY OUTPUT")
    netlist, liberty, output = sys.argv[1:]
    functions = liberty_functions(liberty)
    instances = read_netlist(netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[plain(net)] = (name, pin)

    lines = []
    for key, wanted in WANTED.items():
        sources = wanted["sources"]
        count = 1 << len(sources)
        full = (1 << count) - 1
        # Source i takes the value of bit i of the assignment number
        masks = {}
        for index, source in enumerate(sources):
            mask = 0
            for assignment in range(count):
                if assignment >> index & 1:
                    mask |= 1 << assignment
            masks[source] = mask

        # Source nets: a register's Q net, or a port's own net
        source_net = {}
        for source in sources:
            register = [name for name in instances
                        if re.fullmatch(re.escape(source) + r"(\$\S*)?", name) and "dfrbp" in instances[name][0]]
            if register:
                # A register that resets to 1 is held inverted in a reset flop
                inverted = re.search(r"_PN1", register[0]) is not None
                source_net[plain(instances[register[0]][1]["Q"])] = ("~" if inverted else "") + source
            else:
                source_net[source] = source

        target = 0
        for assignment in range(count):
            values = {}
            for index, source in enumerate(sources):
                bit = assignment >> index & 1
                vector = re.match(r"(.+)\[(\d+)\]$", source)
                if vector:
                    values[vector.group(1)] = values.get(vector.group(1), 0) | bit << int(vector.group(2))
                values[source] = bool(bit)
            if wanted["function"](values):
                target |= 1 << assignment

        memo = {}

        def value(net, depth):
            net = plain(net)
            if net in memo:
                return memo[net]
            if net in source_net:
                source = source_net[net]
                result = full ^ masks[source[1:]] if source.startswith("~") else masks[source]
            elif net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = full
            elif net not in drivers or depth > 30:
                result = None
            else:
                name, pin = drivers[net]
                cell, pins = instances[name]
                expression = functions.get((cell, pin))
                if expression is None or "dfrbp" in cell:
                    result = None
                else:
                    inputs = {}
                    for input_pin, input_net in pins.items():
                        if input_pin in OUTPUT_PINS:
                            continue
                        inputs[input_pin] = value(input_net, depth + 1)
                        if inputs[input_pin] is None:
                            result = None
                            break
                    else:
                        result = eval(expression, {"FULL": full}, inputs) & full
            memo[net] = result
            return result

        # Candidates: the anchor's fan-in cone, or every driven net
        if wanted["anchor"] is None:
            seen = set(drivers)
        else:
            pattern, anchor_pin = wanted["anchor"]
            anchors = [name for name in instances
                       if re.fullmatch(pattern + r"(\$\S*)?", name) and "dfrbp" in instances[name][0]]
            if len(anchors) != 1:
                sys.exit(f"{key}: {len(anchors)} instances match the anchor {pattern}")
            frontier = [plain(instances[anchors[0]][1][anchor_pin])]
            seen = set()
            for _ in range(wanted["depth"]):
                following = []
                for net in frontier:
                    if net in seen or net not in drivers:
                        continue
                    seen.add(net)
                    cell, pins = instances[drivers[net][0]]
                    if "dfrbp" in cell:
                        continue
                    following += [plain(n) for p, n in pins.items() if p not in OUTPUT_PINS]
                frontier = following
        found = sorted(net for net in seen if value(net, 0) == target)
        if not found:
            sys.exit(f"{key}: no net carries the function")
        # Unbuffered first: the net that synthesis made, then the copies that repair added
        found.sort(key=lambda net: (net.startswith("net"), net))
        print(f"{key}: {', '.join(found)}")
        lines.append(f"{key} {found[0]}")

    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
