#!/usr/bin/env python3
"""Compares two releases of a Liberty file, table by table.

    liberty_compare.py OLD.lib NEW.lib [--top N]

Prints the header of each file, then by kind (delay, transition, constraint, capacitance) how many entries changed
and by how much, and the arcs and pins that moved most. A table is compared point by point where both files give it
the same indices; otherwise it is counted as re-indexed and compared at the points of the old indices by bilinear
interpolation. An entry in one file only is counted, never skipped silently. Exits 1 on a file that it cannot read.
"""

import argparse
import re
import sys
from bisect import bisect_right

TABLES = {
    "cell_rise": "delay", "cell_fall": "delay",
    "rise_transition": "transition", "fall_transition": "transition",
    "rise_constraint": "constraint", "fall_constraint": "constraint",
}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(path):
    try:
        return parse_groups(path)
    except (IndexError, ValueError) as error:
        sys.exit(f"LIBERTY COMPARE FAIL: {path} ends or breaks inside a statement ({error})")


def parse_groups(path):
    """Nested groups as dicts: {'type', 'args', 'attrs', 'groups'}."""
    try:
        with open(path) as channel:
            stream = list(tokens(channel.read()))
    except OSError as error:
        sys.exit(f"LIBERTY COMPARE FAIL: {error}")
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(stream):
        word = stream[i]
        if word == "}":
            stack.pop()
            i += 1
            continue
        if i + 1 < len(stream) and stream[i + 1] == ":":
            # a simple attribute's value is one token: a quoted string, a number or a name
            stack[-1]["attrs"][word] = stream[i + 2].strip('"')
            i = i + 4 if i + 3 < len(stream) and stream[i + 3] == ";" else i + 3
            continue
        if i + 1 < len(stream) and stream[i + 1] == "(":
            j = i + 2
            args = []
            while stream[j] != ")":
                if stream[j] != ",":
                    args.append(stream[j].strip('"'))
                j += 1
            j += 1
            if j < len(stream) and stream[j] == "{":
                group = {"type": word, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i = j + 1
            else:
                stack[-1]["attrs"].setdefault(word, []).append(args)
                i = j + 1 if j < len(stream) and stream[j] == ";" else j
            continue
        i += 1
    if len(stack) != 1 or not root["groups"]:
        sys.exit(f"LIBERTY COMPARE FAIL: {path} did not parse into one library")
    return root["groups"][0]


def numbers(rows):
    return [[float(value) for value in row.replace(",", " ").split()] for row in rows]


def table_of(group, templates):
    attrs = group["attrs"]
    values = numbers(sum(attrs.get("values", []), []))
    template = templates.get(group["args"][0] if group["args"] else "", {})
    index_1 = numbers(sum(attrs.get("index_1", []), []))
    index_2 = numbers(sum(attrs.get("index_2", []), []))
    index_1 = index_1[0] if index_1 else template.get("index_1", [0.0])
    index_2 = index_2[0] if index_2 else template.get("index_2", [0.0])
    if len(values) == 1 and len(index_1) > 1 and len(values[0]) == len(index_1) * len(index_2):
        flat = values[0]
        values = [flat[k * len(index_2):(k + 1) * len(index_2)] for k in range(len(index_1))]
    return index_1, index_2, values


def interpolate(index_1, index_2, values, x, y):
    def bracket(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        k = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
        return k, k + 1, (point - axis[k]) / (axis[k + 1] - axis[k])
    a0, a1, fa = bracket(index_1, x)
    b0, b1, fb = bracket(index_2, y)
    row = lambda a: values[a][b0] + (values[a][b1] - values[a][b0]) * fb if len(values[a]) > 1 else values[a][0]
    return row(a0) + (row(a1) - row(a0)) * fa


def entries(library):
    """(cell, pin, related, type, when, table) -> table, and (cell, pin, kind) -> capacitance."""
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"][0]] = {
                key: numbers(group["attrs"][key][0])[0] for key in ("index_1", "index_2") if key in group["attrs"]}
    tables, caps, limits = {}, {}, {}
    for cell in (g for g in library["groups"] if g["type"] == "cell"):
        pins = []
        for group in cell["groups"]:
            if group["type"] == "pin":
                pins.append(group)
            elif group["type"] == "bus":
                pins.extend(g for g in group["groups"] if g["type"] == "pin")
                pins.append(group)
        for pin in pins:
            pin_name = pin["args"][0] if pin["args"] else "?"
            for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                if key in pin["attrs"]:
                    caps[(cell["args"][0], pin_name, key)] = float(pin["attrs"][key])
            for key in ("max_capacitance", "min_capacitance", "max_transition"):
                if key in pin["attrs"]:
                    limits[(cell["args"][0], pin_name, key)] = float(pin["attrs"][key])
            for key in ("rise_capacitance_range", "fall_capacitance_range"):
                if key in pin["attrs"]:
                    low, high = (float(v) for v in pin["attrs"][key][0])
                    caps[(cell["args"][0], pin_name, key + " low")] = low
                    caps[(cell["args"][0], pin_name, key + " high")] = high
            seen = {}
            for timing in (g for g in pin["groups"] if g["type"] == "timing"):
                attrs = timing["attrs"]
                base = (cell["args"][0], pin_name, attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"),
                        attrs.get("when", ""))
                count = seen.get(base, 0)
                seen[base] = count + 1
                for table in (g for g in timing["groups"] if g["type"] in TABLES):
                    tables[base + (table["type"], count)] = table_of(table, templates)
    return tables, caps, limits


def header(library):
    attrs = library["attrs"]
    return f"{library['args'][0]}, revision {attrs.get('revision', '?').strip('$ ')}, {attrs.get('date', '?').strip('$ ')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=12)
    options = parser.parse_args()
    old_library, new_library = parse(options.old), parse(options.new)
    print(f"old: {options.old}\n  {header(old_library)}")
    print(f"new: {options.new}\n  {header(new_library)}")
    old_tables, old_caps, old_limits = entries(old_library)
    new_tables, new_caps, new_limits = entries(new_library)
    if not old_tables or not new_tables:
        sys.exit("LIBERTY COMPARE FAIL: no timing tables read")

    moved = {"delay": [], "transition": [], "constraint": []}
    reindexed = {kind: 0 for kind in moved}
    counted = {kind: 0 for kind in moved}
    for key in sorted(set(old_tables) & set(new_tables), key=str):
        kind = TABLES[key[5]]
        counted[kind] += 1
        o1, o2, old_values = old_tables[key]
        n1, n2, new_values = new_tables[key]
        if (o1, o2) != (n1, n2):
            reindexed[kind] += 1
        worst = 0.0
        for a, x in enumerate(o1):
            for b, y in enumerate(o2):
                if a >= len(old_values) or b >= len(old_values[a]):
                    continue
                new_value = new_values[a][b] if (o1, o2) == (n1, n2) else interpolate(n1, n2, new_values, x, y)
                if abs(new_value - old_values[a][b]) > abs(worst):
                    worst = new_value - old_values[a][b]
        # the change at the first index pair that a placed cell meets (second slew, second load)
        a, b = min(1, len(o1) - 1), min(1, len(o2) - 1)
        near = (new_values[a][b] if (o1, o2) == (n1, n2) else interpolate(n1, n2, new_values, o1[a], o2[b])) \
            - old_values[a][b]
        moved[kind].append((abs(worst), worst, near, key))

    only_old = set(old_tables) - set(new_tables)
    only_new = set(new_tables) - set(old_tables)
    print(f"\ntables: {len(old_tables)} old, {len(new_tables)} new, {len(only_old)} only in old, {len(only_new)} only in new")
    for kind, rows in moved.items():
        changed = [row for row in rows if row[0] > 1e-6]
        if not rows:
            continue
        rows.sort(key=lambda row: -row[0])
        largest = rows[0][0] * 1000
        nears = sorted(abs(row[2]) for row in rows)
        print(f"{kind}: {counted[kind]} tables compared, {len(changed)} changed, {reindexed[kind]} re-indexed; "
              f"largest change {largest:.1f} ps, median change near the origin {nears[len(nears) // 2] * 1000:.2f} ps")
        for size, worst, near, key in [row for row in rows if row[0] > 1e-6][:options.top]:
            cell, pin, related, timing_type, when, table, count = key
            when_text = f" when {when}" if when else ""
            print(f"  {cell} {related}->{pin} {timing_type} {table}{when_text}: largest {worst * 1000:+.1f} ps, "
                  f"near the origin {near * 1000:+.2f} ps")

    for title, ranged in (("capacitance", False), ("capacitance ranges", True)):
        keys = [key for key in set(old_caps) & set(new_caps) if ("range" in key[2]) == ranged]
        cap_rows = sorted(((abs(new_caps[key] - old_caps[key]) / old_caps[key], new_caps[key] - old_caps[key], key)
                           for key in keys if old_caps[key]), key=lambda row: -row[0])
        changed = [row for row in cap_rows if row[0] > 1e-6]
        shares = sorted(row[0] for row in changed)
        median = f", median change {shares[len(shares) // 2] * 100:.1f}%" if shares else ""
        print(f"{title}: {len(cap_rows)} values compared, {len(changed)} changed{median}; only in old "
              f"{len([k for k in set(old_caps) - set(new_caps) if ('range' in k[2]) == ranged])}, only in new "
              f"{len([k for k in set(new_caps) - set(old_caps) if ('range' in k[2]) == ranged])}")
        for share, difference, key in changed[:options.top]:
            print(f"  {key[0]} {key[1]} {key[2]}: {difference * 1000:+.3f} fF "
                  f"({difference / old_caps[key] * 100:+.1f}% of the old)")

    limit_rows = [(key, old_limits[key], new_limits[key]) for key in sorted(set(old_limits) & set(new_limits))
                  if abs(new_limits[key] - old_limits[key]) > 1e-9 * max(abs(old_limits[key]), 1e-12)]
    print(f"pin limits: {len(set(old_limits) & set(new_limits))} compared, {len(limit_rows)} changed; "
          f"only in old {len(set(old_limits) - set(new_limits))}, only in new {len(set(new_limits) - set(old_limits))}")
    for key, old, new in limit_rows[:options.top]:
        print(f"  {key[0]} {key[1]} {key[2]}: {old:g} -> {new:g}")


if __name__ == "__main__":
    main()
