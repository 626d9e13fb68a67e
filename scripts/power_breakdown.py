#!/usr/bin/env python3
"""Workload power by kind and by unit, from sign-off's per-instance power table.

    power_breakdown.py SIGNOFF_DIR [--out FILE]

SIGNOFF_DIR is a sign-off run's folder (build/signoff/NAME). It reads power/instances.tsv (the power of every
instance, in watts), layout/final.v (the netlist that was measured) and activity/activity.tcl (the toggle rate and
duty of every pin that the power was computed with).

Kinds: sram, register, clock (every instance on a clock's path from its port to a register's or an SRAM's clock
pin: tree buffers and inverters, clock gates and the capture of a gate's enable), logic (the rest). Units: the first
part of an instance's name where synthesis kept it (u_window, gen_engine[0]); an instance that the layout or
synthesis named afresh takes the unit that holds most of the registers and SRAMs it feeds, or 'shared' where no unit
holds half of them. Registers are also split by whether their clock is gated and by how often their output
toggles. Any table line, netlist line or activity line that can't be read stops the script with an error, and so
does a kind whose total differs by more than 0.01 mW from sign-off's own figure for it in report.json
(macro_power_mw, sequential_power_mw, clock_power_mw, combinational_power_mw).
"""
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_table(path):
    power = {}
    cells = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            power[fields[0]] = values
            cells[fields[0]] = fields[1]
    if not power:
        fail(f"{path}: no instances")
    return power, cells


def read_file(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat structural Verilog netlist."""
    text = read_file(path)
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("input", "output", "wire", "assign", "endmodule", "inout")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            fail(f"{path}: can't read '{chunk[:80]}'")
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        instances[name] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    rates = {}
    line_format = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # Every line that sets an activity is read; the rest is the loop that applies them
    for line in read_file(path).splitlines():
        if not line.startswith("set "):
            continue
        match = line_format.match(line)
        if not match:
            fail(f"{path}: can't read '{line[:80]}'")
        rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        fail(f"{path}: no activity")
    return rates


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dl[lh])", cell) is not None


def unit_of_name(name):
    match = re.match(r"(u_\w+|gen_engine\[\d+\])\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--out")
    args = parser.parse_args()
    base = args.signoff_dir.rstrip("/")
    power, cells = read_table(f"{base}/power/instances.tsv")
    netlist = read_netlist(f"{base}/layout/final.v")
    rates = read_activity(f"{base}/activity/activity.tcl")

    missing = [name for name in power if name not in netlist and power[name][3] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    # Net connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            base_pin = re.sub(r"\[\d+\]$", "", pin)
            if base_pin in OUTPUT_PINS or base_pin in ("A_DOUT", "B_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock network: forward from the clock ports through buffers, inverters and clock gates
    clock = set()
    frontier = [net for net in ("core_clk", "ring_clk")]
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads[net]:
            cell = netlist[name][0]
            if is_register(cell) or cell.startswith("RM_"):
                continue
            if pin not in ("A", "CLK"):
                continue
            clock.add(name)
            for out_pin, out_net in netlist[name][1].items():
                if out_pin in ("X", "Y", "GCLK"):
                    frontier.append(out_net)

    def kind_of(name):
        cell = cells[name]
        if cell.startswith("RM_"):
            return "sram"
        if is_register(cell):
            return "register"
        if name in clock:
            return "clock"
        return "logic"

    # Units of unnamed instances, from the registers and SRAMs they feed
    sinks_memo = {}

    def sink_units(name, depth=0):
        if name in sinks_memo:
            return sinks_memo[name]
        sinks_memo[name] = collections.Counter()
        counter = collections.Counter()
        for pin, net in netlist[name][1].items():
            if re.sub(r"\[\d+\]$", "", pin) not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                unit = unit_of_name(load)
                if unit is not None:
                    counter[unit] += 1
                elif depth < 200:
                    counter.update(sink_units(load, depth + 1))
        sinks_memo[name] = counter
        return counter

    def unit_of(name):
        unit = unit_of_name(name)
        if unit is not None:
            return unit
        counter = sink_units(name)
        total = sum(counter.values())
        if total == 0:
            return "ports"
        unit, count = counter.most_common(1)[0]
        return unit if count * 2 > total else "shared"

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    register_detail = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    core_rate = rates.get("core_clk", (None,))[0]
    if core_rate is None:
        fail("no activity for core_clk")
    for name, values in power.items():
        total = values[3]
        cell = cells[name]
        if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie", "sg13g2_antenna")) and total == 0:
            continue
        kind = kind_of(name)
        unit = unit_of(name)
        table[unit][kind] += total
        counts[unit][kind] += 1
        if kind == "register":
            clock_rate = rates.get(f"{name}.CLK")
            q_rate = rates.get(f"{name}.Q")
            if clock_rate is None or q_rate is None:
                fail(f"no activity for {name}.CLK or .Q")
            detail = register_detail[unit]
            if clock_rate[0] >= 0.99 * core_rate:
                detail[0] += 1
                detail[1] += total
            else:
                detail[2] += 1
                detail[3] += total
            if q_rate[0] == 0:
                detail[4] += 1
                detail[5] += total

    kinds = ["sram", "register", "clock", "logic"]
    report = json.loads(read_file(f"{base}/report.json"))
    figures = report.get("figures", {})
    for kind, figure in zip(kinds, ["macro_power_mw", "sequential_power_mw", "clock_power_mw",
                                    "combinational_power_mw"]):
        if figure not in figures:
            fail(f"{base}/report.json has no {figure}")
        mine = sum(table[unit][kind] for unit in table) * 1e3
        if abs(mine - figures[figure]) > 0.01:
            fail(f"{kind}: {mine:.3f} mW here against sign-off's {figure} {figures[figure]:.3f}")
    lines = []
    say = lines.append
    say(f"Workload power by unit and kind, mW (from {base})")
    say(f"{'unit':<16}" + "".join(f"{kind:>10}" for kind in kinds) + f"{'total':>10}")
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    sums = collections.defaultdict(float)
    for unit in units:
        row = [table[unit][kind] * 1e3 for kind in kinds]
        for kind, value in zip(kinds, row):
            sums[kind] += value
        say(f"{unit:<16}" + "".join(f"{value:10.3f}" for value in row) + f"{sum(row):10.3f}")
    say(f"{'all':<16}" + "".join(f"{sums[kind]:10.3f}" for kind in kinds) + f"{sum(sums.values()):10.3f}")
    say("")
    say("Cells by unit and kind")
    say(f"{'unit':<16}" + "".join(f"{kind:>10}" for kind in kinds))
    for unit in units:
        say(f"{unit:<16}" + "".join(f"{counts[unit][kind]:10d}" for kind in kinds))
    say("")
    say("Registers by clock: free-running (every core_clk edge) or gated; and those whose output never toggled")
    say(f"{'unit':<16}{'free':>8}{'mW':>9}{'uW each':>9}{'gated':>8}{'mW':>9}{'uW each':>9}{'still':>8}{'mW':>9}")
    for unit in units:
        free, free_w, gated, gated_w, still, still_w = register_detail[unit]
        if free + gated == 0:
            continue
        say(f"{unit:<16}{free:8d}{free_w * 1e3:9.3f}{(free_w / free * 1e6 if free else 0):9.2f}"
            f"{gated:8d}{gated_w * 1e3:9.3f}{(gated_w / gated * 1e6 if gated else 0):9.2f}"
            f"{still:8d}{still_w * 1e3:9.3f}")
    say("")
    say("SRAMs")
    for name in sorted(power):
        if cells[name].startswith("RM_"):
            enables = []
            for pin in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"):
                if f"{name}.{pin}" in rates:
                    enables.append(f"{pin} {rates[f'{name}.{pin}'][1]:.3f}")
            say(f"  {name:<34} {power[name][3] * 1e3:7.3f} mW   duty: {', '.join(enables)}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
