# GDS layers and placed cells that differ between a base layout and its metal-only change

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# A metal-only change keeps Metal1 and every layer below it, and the block's signals end on Metal5: the grid
# holds TopMetal1, and TopMetal2 belongs to the chip top
METAL_OR_VIA = ("Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
LISTED = 20

started = time.time()
lines = []


def finish(verdict):
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    report_file = globals().get("report")
    if report_file:
        os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
        with open(report_file, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    # KLayout turns sys.exit with a message into exit code 0, so a failure raises SystemExit(1) itself
    raise SystemExit(0 if verdict.startswith("MASKS PASS") else 1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        finish(f"MASKS FAIL: -rd {name}=... is required")
    return value


base_file = argument("base")
changed_file = argument("changed")
layer_map = argument("layer_map")
layer_properties = argument("layer_properties", os.path.splitext(layer_map)[0] + ".lyp")
argument("report")

# Names: the layer map says which GDS layers are metal or via, the layer properties name the rest
map_names = {}
try:
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            map_names[(int(fields[2]), int(fields[3]))] = name
    property_names = {}
    for entry in ElementTree.parse(layer_properties).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        if source:
            property_names[(int(source[1]), int(source[2]))] = entry.findtext("name", "")
except (OSError, ValueError, ElementTree.ParseError) as error:
    finish(f"MASKS FAIL: cannot read the layer names ({error})")

missing = sorted(set(METAL_OR_VIA + ("Metal1",)) - set(map_names.values()))
contact_layers = {key for key, name in property_names.items() if name.startswith("Cont.")}
if missing or not contact_layers:
    finish(f"MASKS FAIL: no layer {', '.join(missing) or 'Cont'} in {layer_map} or {layer_properties}")


def layer_name(key):
    return f"{property_names.get(key) or map_names.get(key) or 'unnamed'} {key[0]}/{key[1]}"


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(f"MASKS FAIL: cannot read {path} ({str(error).splitlines()[0]})")
    return layout


base = read(base_file)
changed = read(changed_file)
lines += [f"Base: {base_file}", f"Changed: {changed_file}",
          f"Metal or via: {' '.join(METAL_OR_VIA)}, with every datatype that the layer map gives them"]

top_names = sorted(cell.name for cell in base.top_cells())
changed_top_names = sorted(cell.name for cell in changed.top_cells())
if top_names != changed_top_names or not top_names:
    finish(f"MASKS FAIL: top cells {' '.join(top_names) or 'none'} in the base "
           f"and {' '.join(changed_top_names) or 'none'} in the changed layout")
if abs(base.dbu - changed.dbu) > 1e-12:
    finish(f"MASKS FAIL: database units of {base.dbu} and {changed.dbu} um")
dbu = base.dbu
lines.append(f"Top cells: {' '.join(top_names)}")


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


# Cells with a device layer (one that the layer map doesn't give) are library cells, placed and compared as
# instances. Every other cell below the top, such as a via, is routing and is flattened into the top.
def device_cells(layout):
    device_layers = [index for index in layout.layer_indexes() if layer_key(layout, index) not in map_names]
    return {cell.name for cell in layout.each_cell()
            if any(not cell.bbox(index).empty() for index in device_layers)}


library = (device_cells(base) | device_cells(changed)) - set(top_names)


# Placed library cells, named by cell and placement in um (KLayout's notation), since a GDS holds no
# instance names
def placement(name, trans):
    where = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), trans.disp.x * dbu, trans.disp.y * dbu)
    return f"{name} at {where.s_trans() if trans.is_ortho() and trans.mag == 1 else where}"


def placements(layout, cell, trans, found):
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name not in library and child.is_leaf():
            continue
        for member in instance.cell_inst.each_cplx_trans():
            placed = trans * member
            if child.name in library:
                found[placement(child.name, placed)] += 1
            else:
                placements(layout, child, placed, found)


def placed_cells(layout):
    found = Counter()
    for name in top_names:
        placements(layout, layout.cell(name), pya.ICplxTrans(), found)
    return found


base_placed = placed_cells(base)
changed_placed = placed_cells(changed)
placed_only_base = sorted((base_placed - changed_placed).elements())
placed_only_changed = sorted((changed_placed - base_placed).elements())
lines.append(f"Placed cells: {sum(base_placed.values())} in the base, {sum(changed_placed.values())} in the changed "
             f"layout, {len(placed_only_base)} only in the base, {len(placed_only_changed)} only in the changed layout")
for title, entries in (("base", placed_only_base), ("changed layout", placed_only_changed)):
    lines += [f"  only in the {title}: {entry}" for entry in entries[:LISTED]]
    if len(entries) > LISTED:
        lines.append(f"  and {len(entries) - LISTED} more only in the {title}")


# Library cells' own layouts, cell by cell down their hierarchy
def content(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = sorted(f"{layer_key(layout, index)} {shape}"
                    for index in layout.layer_indexes() for shape in cell.shapes(index).each())
    instances = sorted(f"{instance.cell.name} {member}"
                       for instance in cell.each_inst() for member in instance.cell_inst.each_cplx_trans())
    return shapes, instances


def hierarchy(layout, name):
    cell = layout.cell(name)
    return {name} | {layout.cell(index).name for index in cell.called_cells()} if cell else set()


# A cell that only one layout holds shows up as a placement or in its parent's instances
used = {entry.split(" at ")[0] for entry in base_placed.keys() | changed_placed.keys()}
compared = set().union(*(hierarchy(base, name) & hierarchy(changed, name) for name in used))
changed_layouts = sorted(name for name in compared if content(base, name) != content(changed, name))
lines.append(f"Library cell layouts: {len(compared)} compared, {len(changed_layouts)} differ")
lines += [f"  differs: {name}" for name in changed_layouts]


# Routing shapes of each layer, flattened into the top, as sets of polygons and of texts
def routing_cells(layout):
    return [cell for cell in layout.each_cell() if cell.name not in library]


def routing(layout, key, top_name):
    polygons = pya.Region()
    polygons.merged_semantics = False
    texts = set()
    index = layout.find_layer(key[0], key[1])
    if index is None or all(cell.shapes(index).is_empty() for cell in routing_cells(layout)):
        return polygons, texts
    shapes = pya.RecursiveShapeIterator(layout, layout.cell(top_name), index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.name in library])
    polygons.insert(shapes)
    if any(True for cell in routing_cells(layout) for _ in cell.shapes(index).each(pya.Shapes.STexts)):
        texts = {str(text) for text in pya.Texts(shapes).each()}
    return polygons, texts


def where(polygon):
    return str(polygon.bbox().to_dtype(dbu))


keys = sorted({layer_key(base, index) for index in base.layer_indexes()}
              | {layer_key(changed, index) for index in changed.layer_indexes()})
differing = {}
difference_boxes = {}
listing = []
for key in keys:
    counts = [0, 0, 0, 0]
    boxes = pya.Region()
    for top_name in top_names:
        base_polygons, base_texts = routing(base, key, top_name)
        changed_polygons, changed_texts = routing(changed, key, top_name)
        only_base = base_polygons.not_in(changed_polygons)
        only_changed = changed_polygons.not_in(base_polygons)
        counts[0] += base_polygons.count() + len(base_texts)
        counts[1] += changed_polygons.count() + len(changed_texts)
        counts[2] += only_base.count() + len(base_texts - changed_texts)
        counts[3] += only_changed.count() + len(changed_texts - base_texts)
        for polygon in list(only_base.each()) + list(only_changed.each()):
            boxes.insert(polygon.bbox())
        for title, polygons, texts in (("base", only_base, base_texts - changed_texts),
                                       ("changed layout", only_changed, changed_texts - base_texts)):
            entries = [where(polygon) for polygon in polygons.each()] + sorted(texts)
            if entries:
                listing.append(f"Only in the {title}, {layer_name(key)} in {top_name} (bounding boxes in um):")
                listing += [f"  {entry}" for entry in entries[:LISTED]]
                if len(entries) > LISTED:
                    listing.append(f"  and {len(entries) - LISTED} more")
    if counts[2] or counts[3]:
        differing[key] = counts
        difference_boxes[key] = boxes

lines += ["", f"{'layer':24} {'kind':13} {'base':>9} {'changed':>9} {'only base':>10} {'only changed':>13}"]
for key, counts in differing.items():
    kind = "metal or via" if map_names.get(key) in METAL_OR_VIA else "other"
    lines.append(f"{layer_name(key):24} {kind:13} {counts[0]:9} {counts[1]:9} {counts[2]:10} {counts[3]:13}")
if not differing:
    lines.append("(no layer differs)")


# Metal1 and Cont apart, since a change that keeps Via1 and below must leave both alone
def group_summary(title, group):
    members = [key for key in differing if key in group]
    shapes = sum(differing[key][2] + differing[key][3] for key in members)
    if not members:
        return f"{title}: same"
    return (f"{title}: differs on {', '.join(layer_name(key) for key in members)}, "
            f"{shapes} shape{'s' if shapes != 1 else ''} in one layout only")


lines += ["", group_summary("Metal1", {key for key, name in map_names.items() if name == "Metal1"}),
          group_summary("Cont", contact_layers), ""] + listing
lines.append(f"Compared in {time.time() - started:.1f} s")

# Masks of the other layers where their routing shapes differ
# Via1 brings its Metal1 landing with it, on the cell's own pin. Such a layer still makes the same mask when its
# merged shapes, the cells' included, are the same around every differing shape.
def mask_region(layout, key, top_name, window):
    index = layout.find_layer(key[0], key[1])
    region = pya.Region()
    if index is not None:
        region.insert(pya.RecursiveShapeIterator(layout, layout.cell(top_name), index, window, False))
    return region & window


same_mask = []
for key in differing:
    if map_names.get(key) in METAL_OR_VIA:
        continue
    window = difference_boxes[key].sized(int(round(1.0 / dbu))).merged()
    if all((mask_region(base, key, top_name, window) ^ mask_region(changed, key, top_name, window)).is_empty()
           for top_name in top_names):
        same_mask.append(key)
if same_mask:
    lines += ["", "Same mask: the differing shapes of " + ", ".join(layer_name(key) for key in same_mask)
              + " lie inside the merged shapes of both layouts, cells included"]

# Verdict
faults = []
others = [layer_name(key) for key in differing if map_names.get(key) not in METAL_OR_VIA and key not in same_mask]
if others:
    faults.append(f"layers other than metal or via differ ({', '.join(others[:5])})")
if placed_only_base or placed_only_changed:
    examples = [f"base {placed_only_base[0]}"] if placed_only_base else []
    examples += [f"changed {placed_only_changed[0]}"] if placed_only_changed else []
    faults.append(f"placed cells differ, {len(placed_only_base)} only in the base and {len(placed_only_changed)} "
                  f"only in the changed layout (first {' and '.join(examples)})")
if changed_layouts:
    faults.append(f"library cell layouts differ ({', '.join(changed_layouts[:5])})")
if faults:
    finish("MASKS FAIL: " + ", ".join(faults))
finish(f"MASKS PASS: {len(differing) - len(same_mask)} layers differ, all metal or via"
       + (f", and the routing shapes of {len(same_mask)} more change no mask" if same_mask else ""))
