#!/usr/bin/env python3
"""Holds a layout's placed signal pins to its pin map and to the bit order of every bus.

    scripts/check_pins.py LAYOUT_DEF PIN_MAP

Checks, each on one line:
- map: every signal pin of the DEF is in the map and every pin of the map in the DEF, on the map's layer, centre
  and size;
- order: the bits of each bus lie on one edge and ascend along it, south to north on the west and east edges and
  west to east on the north and south edges, with no two bits at one place;
- layers: pins on the west and east edges are on Metal3 or Metal5, on the north and south edges on Metal2 or
  Metal4;
- pass-through: thru_in_data[i] and thru_out_data[i], and the two valid pins, at the same height.

The last line is PINS PASS or PINS FAIL. A file that can't be read or a pin statement that isn't understood fails.
"""

import re
import sys

EDGE_LAYERS = {"west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"},
               "north": {"Metal2", "Metal4"}, "south": {"Metal2", "Metal4"}}


class PinError(Exception):
    pass


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        raise PinError(f"{path}: PINS declares {section.group(1)} pins and holds {len(statements)}")
    pins = {}
    for statement in statements:
        tokens = statement.split()
        if tokens[0] != "-":
            raise PinError(f"{path}: pin statement not read: {statement[:60]}")
        name = tokens[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement)
        if len(layers) != 1 or len(places) != 1:
            raise PinError(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, not one of each")
        layer, x1, y1, x2, y2 = layers[0]
        _, x, y = places[0]
        x1, y1, x2, y2, x, y = (int(v) for v in (x1, y1, x2, y2, x, y))
        pins[name] = (layer, x + (x1 + x2) // 2, y + (y1 + y2) // 2, x2 - x1, y2 - y1)
    return int(units.group(1)), tuple(int(v) for v in die.groups()), pins


def read_map(path):
    pins = {}
    units = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif len(fields) == 6:
                pins[fields[0]] = (fields[1], *(int(v) for v in fields[2:]))
            else:
                raise PinError(f"{path}:{number}: line not read: {line.strip()}")
    if units is None or not pins:
        raise PinError(f"{path}: no units line or no pins")
    return units, pins


def edge_of(pin, die):
    _, x, y, _, _ = pin
    if x <= die[0] + 1000:
        return "west", y
    if x >= die[2] - 1000:
        return "east", y
    if y <= die[1] + 1000:
        return "south", x
    if y >= die[3] - 1000:
        return "north", x
    return "inside", 0


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        print("PINS FAIL: usage")
        return 1
    failures = []
    try:
        units, die, placed = read_def(sys.argv[1])
        map_units, mapped = read_map(sys.argv[2])
        if units != map_units:
            raise PinError(f"DEF units {units}, map units {map_units}")
    except (PinError, OSError, ValueError) as error:
        print(f"PINS FAIL: {error}")
        return 1

    # Map
    missing = sorted(set(mapped) - set(placed))
    extra = sorted(set(placed) - set(mapped))
    moved = sorted(name for name in set(mapped) & set(placed) if mapped[name] != placed[name])
    ok = not missing and not extra and not moved
    print(f"{'ok' if ok else 'FAIL':4} map          {len(placed)} placed, {len(mapped)} in the map, "
          f"{len(missing)} missing, {len(extra)} not in the map, {len(moved)} off their place"
          + (f": {(missing + extra + moved)[:5]}" if not ok else ""))
    if not ok:
        failures.append("map")

    # Order of every bus
    buses = {}
    for name in placed:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
    wrong = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        places = [edge_of(placed[name], die) for _, name in bits]
        edges = {edge for edge, _ in places}
        if len(edges) != 1 or "inside" in edges:
            wrong.append(f"{bus} on {sorted(edges)}")
            continue
        for (index, name), (_, along), (_, previous) in zip(bits[1:], places[1:], places[:-1]):
            if along <= previous:
                wrong.append(f"{bus}[{index}] at {along / units:.2f} um, not beyond bit {index - 1} at {previous / units:.2f}")
                break
    ok = not wrong
    print(f"{'ok' if ok else 'FAIL':4} order        {len(buses)} buses, {sum(len(b) for b in buses.values())} bits"
          + (f", out of order: {wrong[:5]}" if wrong else ", each ascending along its edge"))
    if not ok:
        failures.append("order")

    # Layers by edge
    off = [name for name, pin in placed.items() if pin[0] not in EDGE_LAYERS.get(edge_of(pin, die)[0], set())]
    counts = {}
    for name, pin in placed.items():
        counts[(edge_of(pin, die)[0], pin[0])] = counts.get((edge_of(pin, die)[0], pin[0]), 0) + 1
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    print(f"{'ok' if not off else 'FAIL':4} layers       {summary}" + (f"; off their edge's layers: {off[:5]}" if off else ""))
    if off:
        failures.append("layers")

    # Pass-through heights
    pairs = [("thru_in_valid", "thru_out_valid")] + [
        (f"thru_in_data[{i}]", f"thru_out_data[{i}]") for i in range(len(buses.get("thru_in_data", [])))]
    uneven = [a for a, b in pairs if a not in placed or b not in placed or placed[a][2] != placed[b][2]
              or edge_of(placed[a], die)[0] != "west" or edge_of(placed[b], die)[0] != "east"]
    ok = not uneven and len(pairs) > 1 and len(buses.get("thru_in_data", [])) == len(buses.get("thru_out_data", []))
    print(f"{'ok' if ok else 'FAIL':4} pass-through {len(pairs)} pairs" +
          (f", at different heights or edges: {uneven[:5]}" if not ok else ", each input at its output's height"))
    if not ok:
        failures.append("pass-through")

    print(f"PINS {'FAIL: ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
