#!/usr/bin/env python3
"""Holds revision B's final DEF to revision A's floorplan: outline, rows, pins, macros and supply grid."""

import argparse
import os
import re
import sys
import time
from collections import Counter

RAIL_LAYER = "Metal1"
GRID_LAYERS = ("Metal5", "TopMetal1")
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Sections read in full, and those passed over line by line
READ_SECTIONS = ("VIAS", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "PINPROPERTIES", "SLOTS", "FILLS",
                    "NETS", "SCANCHAINS", "GROUPS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "NAMESCASESENSITIVE", "GCELLGRID", "COMPONENTMASKSHIFT")


class DefError(Exception):
    pass


class Reader:
    def __init__(self, stream, path):
        self.stream = stream
        self.path = path
        self.number = 0
        self.pending = []

    def fail(self, message, number=None):
        raise DefError(f"{self.path}:{number or self.number}: {message}")

    def _fill(self):
        line = self.stream.readline()
        if not line:
            return False
        self.number += 1
        tokens = line.split()
        for index, token in enumerate(tokens):
            if token.startswith("#"):
                tokens = tokens[:index]
                break
        self.pending = tokens[::-1]
        return True

    def statement(self):
        """Returns the next statement's tokens and first line, ['END', NAME] for a section end, or None at the end."""
        tokens = []
        start = None
        while True:
            while not self.pending:
                if not self._fill():
                    if tokens:
                        self.fail("file ends inside a statement", start)
                    return None, self.number
            token = self.pending.pop()
            if start is None:
                start = self.number
            if not tokens and token == "END":
                if not self.pending:
                    self.fail("END without a name")
                return ["END", self.pending.pop()], start
            if token == ";":
                return tokens, start
            if token.endswith(";"):
                tokens.append(token[:-1])
                return tokens, start
            tokens.append(token)

    def skip(self, section):
        if self.pending:
            self.fail(f"text after the {section} header")
        for line in self.stream:
            self.number += 1
            if line.split()[:2] == ["END", section]:
                return
        self.fail(f"no END {section}")

    def section(self, name):
        while True:
            tokens, number = self.statement()
            if tokens is None:
                self.fail(f"no END {name}")
            if tokens[0] == "END":
                if tokens[1] != name:
                    self.fail(f"END {tokens[1]} inside {name}", number)
                return
            if tokens[0] != "-":
                self.fail(f"unparsed statement in {name}: {' '.join(tokens[:6])}", number)
            yield tokens, number


def read_point(tokens, index, previous, reader, number):
    if tokens[index] != "(":
        reader.fail(f"expected a point at '{tokens[index]}'", number)
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        reader.fail(f"unparsed point ( {' '.join(values)} )", number)
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                reader.fail("'*' in the first point of a path", number)
            point.append(previous[axis])
        else:
            point.append(int(value))
    if len(values) == 3:
        point.append(int(values[2]))
    return tuple(point), close + 1


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


class Layout:
    def __init__(self, path, macro_masters):
        self.path = path
        self.macro_masters = macro_masters
        self.units = None
        self.die = None
        self.rows = Counter()
        self.tracks = Counter()
        self.vias = {}
        self.via_layers = {}
        self.regions = {}
        self.blockages = Counter()
        self.macros = {}
        self.pins = {}
        self.supply_nets = set()
        self.rails = Counter()
        self.grid = {layer: Counter() for layer in GRID_LAYERS}
        self.grid_vias = Counter()
        self.other_special = Counter()
        self.component_count = 0

    def read(self):
        with open(self.path) as stream:
            reader = Reader(stream, self.path)
            seen = set()
            while True:
                tokens, number = reader.statement()
                if tokens is None:
                    reader.fail("no END DESIGN")
                keyword = tokens[0]
                seen.add(keyword)
                if tokens == ["END", "DESIGN"]:
                    break
                elif keyword in READ_SECTIONS:
                    self.read_section(reader, tokens, number)
                elif keyword in SKIPPED_SECTIONS:
                    reader.skip(keyword)
                elif keyword in ("UNITS", "DIEAREA", "ROW", "TRACKS"):
                    self.parse(self.read_header, tokens, reader, number)
                elif keyword not in HEADER_STATEMENTS:
                    reader.fail(f"unparsed statement {' '.join(tokens[:4])}", number)
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS statement")
        if self.die is None:
            raise DefError(f"{self.path}: no DIEAREA statement")
        for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            if section not in seen:
                raise DefError(f"{self.path}: no {section} section")
        return self

    @staticmethod
    def parse(method, tokens, reader, number):
        try:
            method(tokens, reader, number)
        except (ValueError, IndexError):
            reader.fail(f"unparsed statement {' '.join(tokens[:8])}", number)

    def read_section(self, reader, tokens, number):
        name = tokens[0]
        count = int(tokens[1]) if len(tokens) == 2 and tokens[1].isdigit() else None
        if count is None:
            reader.fail(f"unparsed section header {' '.join(tokens)}", number)
        entries = 0
        for entry, entry_number in reader.section(name):
            self.parse(getattr(self, "read_" + name.lower()), entry, reader, entry_number)
            entries += 1
        if entries != count:
            reader.fail(f"{name} announces {count} entries and holds {entries}", number)

    def read_header(self, tokens, reader, number):
        keyword = tokens[0]
        if keyword == "UNITS":
            self.units = int(tokens[3])
        elif keyword == "DIEAREA":
            self.die = self.points(tokens, 1, reader, number)
        elif keyword == "ROW":
            self.read_row(tokens, reader, number)
        else:
            self.tracks[tuple(tokens[1:])] += 1

    @staticmethod
    def points(tokens, index, reader, number):
        points = []
        while index < len(tokens) and tokens[index] == "(":
            point, index = read_point(tokens, index, None, reader, number)
            points.append(point)
        if index != len(tokens) or len(points) < 2:
            reader.fail(f"unparsed shape {' '.join(tokens)}", number)
        return tuple(points)

    def read_row(self, tokens, reader, number):
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        if len(tokens) < 6 or tokens[5] not in ORIENTATIONS:
            reader.fail(f"unparsed row {' '.join(tokens)}", number)
        count, step = (1, 1), (0, 0)
        rest = tokens[6:]
        if rest[:1] == ["DO"]:
            count = (int(rest[1]), int(rest[3]))
            if rest[4:5] == ["STEP"]:
                step = (int(rest[5]), int(rest[6]))
        self.rows[(tokens[2], int(tokens[3]), int(tokens[4]), tokens[5], count, step)] += 1

    def core_box(self):
        # The DEF holds no site height, so the pitch of the row origins stands in for it
        heights = sorted({row[2] for row in self.rows})
        pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
        boxes = []
        for site, x, y, orientation, count, step in self.rows:
            boxes.append((x, y, x + count[0] * step[0], y + max(count[1] * step[1], pitch)))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def read_vias(self, tokens, reader, number):
        name = tokens[1]
        self.vias[name] = tuple(tokens[2:])
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            self.via_layers[name] = (tokens[index + 1], tokens[index + 3])
        else:
            layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "RECT"]
            self.via_layers[name] = tuple(layers)

    def read_regions(self, tokens, reader, number):
        self.regions[tokens[1]] = tuple(tokens[2:])

    def read_blockages(self, tokens, reader, number):
        self.blockages[tuple(tokens[1:])] += 1

    def read_components(self, tokens, reader, number):
        self.component_count += 1
        if len(tokens) < 3 or not self.macro_masters.search(tokens[2]):
            return
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                point, after = read_point(tokens, index + 1, None, reader, number)
                if after >= len(tokens) or tokens[after] not in ORIENTATIONS:
                    reader.fail(f"unparsed place of {name}", number)
                place = (token, point, tokens[after])
            elif token == "UNPLACED" and tokens[index - 1] == "+":
                place = ("UNPLACED", None, None)
        if place is None:
            reader.fail(f"no place for macro {name}", number)
        self.macros[name] = (master,) + place

    def read_pins(self, tokens, reader, number):
        name = tokens[1]
        attributes = {}
        ports = []
        shapes = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                reader.fail(f"unparsed pin {name} at '{tokens[index]}'", number)
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                attributes[keyword] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                attributes[keyword] = True
            elif keyword == "PORT":
                shapes = []
                ports.append({"shapes": shapes, "place": None})
            elif keyword == "LAYER":
                if shapes is None:
                    shapes = []
                    ports.append({"shapes": shapes, "place": None})
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                first, index = read_point(tokens, index, None, reader, number)
                second, index = read_point(tokens, index, None, reader, number)
                shapes.append((layer, first, second))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    reader.fail(f"pin {name} is placed before any shape", number)
                point, index = read_point(tokens, index, None, reader, number)
                if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                    reader.fail(f"unparsed place of pin {name}", number)
                ports[-1]["place"] = (keyword, point, tokens[index])
                index += 1
            elif keyword.startswith("ANTENNA") or keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                reader.fail(f"unparsed pin {name} at '+ {keyword}'", number)

        # Shapes in die coordinates, so that a pin is compared by where its metal lies
        drawn = []
        for port in ports:
            if port["place"] is None:
                drawn.extend(("unplaced", layer, first, second) for layer, first, second in port["shapes"])
                continue
            status, origin, orientation = port["place"]
            for layer, first, second in port["shapes"]:
                corners = [transform(x, y, orientation) for x, y in (first[:2], second[:2])]
                xs = [origin[0] + corner[0] for corner in corners]
                ys = [origin[1] + corner[1] for corner in corners]
                drawn.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not drawn:
            reader.fail(f"pin {name} has no shape", number)
        # The net is left out because it follows the netlist, which revision B changes
        self.pins[name] = {
            "key": (attributes.get("DIRECTION"), attributes.get("USE"), "SPECIAL" in attributes, tuple(sorted(drawn))),
            "ports": ports,
        }

    def read_specialnets(self, tokens, reader, number):
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        use = None
        shapes = []
        vias = []
        while index < len(tokens):
            if tokens[index] != "+":
                reader.fail(f"unparsed special net {net} at '{tokens[index]}'", number)
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                use = tokens[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = self.read_routing(tokens, index, net, shapes, vias, reader, number)
            elif keyword == "RECT":
                layer = tokens[index]
                index += 1
                first, index = read_point(tokens, index, None, reader, number)
                second, index = read_point(tokens, index, None, reader, number)
                shapes.append((layer, "RECT", None) + tuple(sorted((first, second))))
            elif keyword == "VIA":
                via = tokens[index]
                index += 1
                orientation = None
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                while index < len(tokens) and tokens[index] == "(":
                    point, index = read_point(tokens, index, None, reader, number)
                    vias.append((via, None, point, orientation, None))
            elif keyword in ("SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                reader.fail(f"unparsed special net {net} at '+ {keyword}'", number)

        supply = use in SUPPLY_USES
        if supply:
            self.supply_nets.add(net)
        for layer, shape, width, first, second in shapes:
            record = (net, layer, width, shape, first, second)
            if supply and layer == RAIL_LAYER and shape == "FOLLOWPIN":
                self.rails[record] += 1
            elif supply and layer in GRID_LAYERS:
                self.grid[layer][record] += 1
            else:
                self.other_special[("wire",) + record] += 1
        for via, layer, point, orientation, array in vias:
            record = (net, via, layer, point, orientation, array)
            if supply:
                self.grid_vias[record] += 1
            else:
                self.other_special[("via",) + record] += 1

    def read_routing(self, tokens, index, net, shapes, vias, reader, number):
        while True:
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            shape = None
            while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                elif tokens[index + 1] == "STYLE":
                    reader.fail(f"special net {net} has a STYLE, which is not read", number)
                index += 3
            previous = None
            points = 0
            path_vias = 0
            while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                token = tokens[index]
                if token == "(":
                    point, index = read_point(tokens, index, previous, reader, number)
                    if previous is not None:
                        shapes.append((layer, shape, width) + tuple(sorted((previous, point))))
                    previous = point
                    points += 1
                elif token == "MASK":
                    index += 2
                else:
                    if previous is None:
                        reader.fail(f"via {token} of {net} has no point", number)
                    index += 1
                    orientation = None
                    if index < len(tokens) and tokens[index] in ORIENTATIONS:
                        orientation = tokens[index]
                        index += 1
                    array = None
                    if index < len(tokens) and tokens[index] == "DO":
                        array = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                        index += 7
                    vias.append((token, layer, previous[:2], orientation, array))
                    path_vias += 1

                    # A path that goes on past a via continues on the via's other layer
                    if index < len(tokens) and tokens[index] == "(":
                        layers = self.via_layers.get(token, ())
                        if layer not in layers or len(layers) != 2:
                            reader.fail(f"path of {net} goes on past via {token}, whose layers are unknown", number)
                        layer = layers[1] if layers[0] == layer else layers[0]
            if points == 0 or (points == 1 and path_vias == 0):
                reader.fail(f"path of {net} on {layer} has no wire and no via", number)
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def point_text(point, units):
    text = f"({microns(point[0], units)}, {microns(point[1], units)}"
    if len(point) > 2:
        text += f" ext {microns(point[2], units)}"
    return text + ")"


def compare_keyed(reference, candidate, describe, key=lambda item: item):
    lines = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            lines.append(f"only in A  {name}: {describe(reference[name])}")
        elif name not in reference:
            lines.append(f"only in B  {name}: {describe(candidate[name])}")
        elif key(reference[name]) != key(candidate[name]):
            lines.append(f"differs    {name}: {describe(reference[name])} in A, {describe(candidate[name])} in B")
    return lines


def compare_counted(reference, candidate, describe):
    lines = []
    for record, count in sorted((reference - candidate).items(), key=lambda item: repr(item[0])):
        lines.append(f"only in A  {describe(record)}" + (f" ({count} times)" if count > 1 else ""))
    for record, count in sorted((candidate - reference).items(), key=lambda item: repr(item[0])):
        lines.append(f"only in B  {describe(record)}" + (f" ({count} times)" if count > 1 else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare a level's final DEF with the reference revision A's.")
    parser.add_argument("reference", help="the reference revision A's final DEF")
    parser.add_argument("candidate", help="the compared level's final DEF")
    parser.add_argument("--lines", type=int, default=10, help="differences printed per class")
    parser.add_argument("--macro-masters", default=r"^RM_IHPSG13_", help="pattern of the SRAM masters")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        if stop.code:
            print("COMPARE FAIL: bad arguments")
            sys.exit(1)
        raise

    # Both layouts
    layouts = []
    for label, path in (("A", arguments.reference), ("B", arguments.candidate)):
        start = time.monotonic()
        try:
            layout = Layout(path, re.compile(arguments.macro_masters)).read()
        except (OSError, UnicodeDecodeError, DefError) as error:
            print(f"{label}: cannot read {path}: {error}")
            print("COMPARE FAIL")
            sys.exit(1)
        size = os.path.getsize(path) / 1e6
        print(f"{label}: {path} ({size:.1f} MB, {layout.component_count} components, "
              f"read in {time.monotonic() - start:.1f} s)")
        layouts.append(layout)
    a, b = layouts

    if a.units != b.units:
        print(f"units differ: {a.units} per um in A, {b.units} in B")
        print("COMPARE FAIL")
        sys.exit(1)
    units = a.units

    def box_text(box):
        return f"{point_text(box[:2], units)} to {point_text(box[2:], units)}"

    def row_text(row):
        site, x, y, orientation, count, step = row
        return f"{site} at ({microns(x, units)}, {microns(y, units)}) {orientation}, {count[0]} x {count[1]} sites"

    def pin_text(pin):
        places = []
        for port in pin["ports"]:
            layers = "/".join(sorted({shape[0] for shape in port["shapes"]}))
            if port["place"] is None:
                places.append(f"{layers} unplaced")
            else:
                status, origin, orientation = port["place"]
                places.append(f"{layers} at {point_text(origin, units)} {orientation}")
        direction, use, special, drawn = pin["key"]
        shapes = f", {len(drawn)} shapes" if len(drawn) > 1 else ""
        return f"{direction} {'; '.join(places)}{shapes}"

    def macro_text(macro):
        master, status, point, orientation = macro
        if point is None:
            return f"{master} {status}"
        return f"{master} {status} {point_text(point, units)} {orientation}"

    def wire_text(record):
        net, layer, width, shape, first, second = record
        width_text = f" {microns(width, units)}" if width is not None else ""
        return f"{net} {layer}{width_text} {shape} {point_text(first, units)} to {point_text(second, units)}"

    def via_text(record):
        net, via, layer, point, orientation, array = record
        text = f"{net} {via} at {point_text(point, units)}"
        if orientation:
            text += f" {orientation}"
        if array:
            text += f" DO {array[0]} BY {array[1]}"
        return text

    def other_text(record):
        return wire_text(record[1:]) if record[0] == "wire" else via_text(record[1:])

    def used_vias(layout):
        names = {record[1] for record in layout.grid_vias}
        return {name: layout.vias.get(name, ("from the technology LEF",)) for name in names}

    if a.rows:
        die = " to ".join(point_text(point, units) for point in a.die)
        print(f"A: die {die}, core {box_text(a.core_box())} um")

    die_a = {"die area": a.die}
    die_b = {"die area": b.die}
    core_a = {"core box": a.core_box()} if a.rows else {}
    core_b = {"core box": b.core_box()} if b.rows else {}

    def compare_pins(reference, candidate, describe):
        lines = compare_keyed(reference, candidate, describe, key=lambda pin: pin["key"])

        # Where the place reads the same, name the first shape that moved
        for number, line in enumerate(lines):
            name = line.split()[1].rstrip(":")
            if not line.startswith("differs") or describe(reference[name]) != describe(candidate[name]):
                continue
            shapes_a = set(reference[name]["key"][-1])
            shapes_b = set(candidate[name]["key"][-1])
            moved = []
            for side, shapes in (("A", shapes_a - shapes_b), ("B", shapes_b - shapes_a)):
                moved += [f"{shape[0]} {box_text(shape[1:])} in {side}" for shape in sorted(shapes)[:1]]
            lines[number] = f"differs    {name}: {describe(reference[name])}, {', '.join(moved) or 'direction or use'}"
        return lines

    # Classes: title, A, B, way of comparing, text of one item, may be empty
    classes = [
        ("die area", die_a, die_b, compare_keyed, lambda die: " to ".join(point_text(point, units) for point in die),
         False),
        ("core area", core_a, core_b, compare_keyed, box_text, False),
        ("rows", a.rows, b.rows, compare_counted, row_text, False),
        ("tracks", a.tracks, b.tracks, compare_counted, " ".join, False),
        ("pins", a.pins, b.pins, compare_pins, pin_text, False),
        ("macros", a.macros, b.macros, compare_keyed, macro_text, False),
        ("pass-through regions", a.regions, b.regions, compare_keyed, " ".join, False),
        # The street blockages guide global placement only and are gone from the final layouts; make
        # revb-carried-grid compares them at the grid stage.
        ("placement blockages", a.blockages, b.blockages, compare_counted, " ".join, True),
        ("supply nets", {net: True for net in a.supply_nets}, {net: True for net in b.supply_nets},
         compare_keyed, lambda value: "supply net", False),
        (f"{RAIL_LAYER} rails", a.rails, b.rails, compare_counted, wire_text, False),
    ]
    for layer in GRID_LAYERS:
        classes.append((f"{layer} grid", a.grid[layer], b.grid[layer], compare_counted, wire_text, False))
    classes += [
        ("grid vias", a.grid_vias, b.grid_vias, compare_counted, via_text, False),
        ("grid via definitions", used_vias(a), used_vias(b), compare_keyed, " ".join, False),
        ("other special wiring", a.other_special, b.other_special, compare_counted, other_text, True),
    ]

    failed = 0
    for title, reference, candidate, compare, describe, may_be_empty in classes:
        count_a = sum(reference.values()) if isinstance(reference, Counter) else len(reference)
        count_b = sum(candidate.values()) if isinstance(candidate, Counter) else len(candidate)
        lines = compare(reference, candidate, describe)
        empty = not may_be_empty and (count_a == 0 or count_b == 0)
        if empty:
            verdict = "EMPTY"
        elif lines:
            verdict = f"{len(lines)} differ"
        else:
            verdict = "same"
        print(f"{title:<22} {count_a:>7} in A {count_b:>7} in B   {verdict}")
        for line in lines[:arguments.lines]:
            print(f"    {line}")
        if len(lines) > arguments.lines:
            print(f"    and {len(lines) - arguments.lines} more")
        if empty or lines:
            failed += 1

    if failed:
        print(f"COMPARE FAIL: {failed} of {len(classes)} classes differ or are empty")
        sys.exit(1)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
