"""GDS stream-out"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Load the platform's technology with the LEFs given by absolute path
# The platform's .lyt names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning.
print(f"stream_gds: reading {args.def_file}")
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Empty the cells that the LEFs gave, keeping the vias, and read their layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    print(f"stream_gds: merging {gds}")
    layout.read(gds)

# Copy the top cell and what it uses into a clean layout
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Check that every cell has a layout, except those allowed to be empty
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

# Count the routing vias by layer, from the via cells that the top cell places
# The layer numbers come from the layer map in the platform's technology.
with open(args.tech) as channel:
    via_layers = {(int(layer), int(datatype)): name
                  for name, layer, datatype in re.findall(r"'(V[1-9]) : (\d+)/(\d+)'", channel.read())}
placed = {}
for instance in top.each_inst():
    index = instance.cell_index
    placed[index] = placed.get(index, 0) + instance.cell_inst.size()
vias = {name: 0 for name in sorted(via_layers.values())}
for index, count in placed.items():
    cell = result.cell(index)
    if not cell.name.startswith("VIA_"):
        continue
    for layer_index in result.layer_indexes():
        info = result.get_info(layer_index)
        name = via_layers.get((info.layer, info.datatype))
        if name and not cell.shapes(layer_index).is_empty():
            vias[name] += count
print("stream_gds: vias " + ", ".join(f"{name} {count}" for name, count in vias.items()))
for name in ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]:
    if vias.get(name, 0) == 0:
        print(f"stream_gds: ERROR no {name} via in the layout")
        errors += 1

if errors:
    print(f"stream_gds: {errors} errors, {args.out} not written")
    sys.exit(1)
result.write(args.out)
print(f"stream_gds: wrote {args.out}")
