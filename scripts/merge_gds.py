# Final DEF to GDS, with the kit's layouts of the standard cells and SRAMs

import re
import sys

import pya


# KLayout turns sys.exit with a message into exit code 0, so failures raise SystemExit(1) themselves
def fail(message):
    sys.stderr.write(f"merge_gds: {message}\n")
    raise SystemExit(1)


# Arguments come as KLayout's -rd variables
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is required")
    return value


def_file = argument("def")
gds_file = argument("gds")
lef_files = argument("lefs").split()
cell_files = argument("cells").split()
layer_map = argument("layer_map")
allow_empty = re.compile(argument("allow_empty", "^$"))

# Cell layouts, read once and handed to the DEF reader
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# DEF with every LEF named by its full path, so vias and pins don't depend on the DEF's folder
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = libraries
# Macros are taken from the cell layouts alone. One without a layout stays empty and is caught below.
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
if len(layout.top_cells()) != 1:
    fail(f"{def_file} gives {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()

# Every placed cell must have a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.search(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:5])}")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, top cell {top.name}, {len(list(top.each_inst()))} instances")
