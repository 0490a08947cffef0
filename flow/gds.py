# ------------------------------------------------------------------------------
# gds.py
# Stream a routed DEF with its cell layouts into GDS
# ------------------------------------------------------------------------------

# Run as: python3 flow/gds.py DEF OUT.gds TOP --lef FILE... --gds FILE... [--empty REGEX]

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("top")
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--gds", nargs="+", default=[])
parser.add_argument("--empty", default="", help="cells allowed to stay empty")
arguments = parser.parse_args()

# Layer numbers of the kit's stream format
layer_map = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
    "V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95,
}
map_lines = []
for name, number in layer_map.items():
    map_lines.append(f"{name} : {number}/0")
    if name.startswith("M"):
        map_lines.append(f"{name}.PIN : {number}/251")
        map_lines.append(f"{name}.LABEL : {number}/2")
map_lines.append("DIEAREA : 235/0")
map_lines.append("BOUNDARY : 100/0")

options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.produce_via_geometry = True
lefdef.via_geometry_datatype = 0
lefdef.via_geometry_suffix = ""
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 251
lefdef.produce_labels = True
lefdef.labels_suffix = ".LABEL"
lefdef.labels_datatype = 2
lefdef.produce_routing = True
lefdef.routing_datatype = 0
lefdef.routing_suffix = ""
lefdef.produce_special_routing = True
lefdef.special_routing_datatype = 0
lefdef.special_routing_suffix = ""
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "DIEAREA"
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.layer_map = kdb.LayerMap.from_string("\n".join(map_lines))
lefdef.create_other_layers = False
options.lefdef_config = lefdef

layout = kdb.Layout()
layout.dbu = 0.00025
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# Cells read from LEF keep only their outline: clear them and take the
# drawn layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = kdb.LoadLayoutOptions()
gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in arguments.gds:
    layout.read(gds, gds_options)

result = kdb.Layout()
result.dbu = layout.dbu
top = result.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

allowed = re.compile(arguments.empty) if arguments.empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
for cell in result.top_cells():
    if cell.name != arguments.top:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(arguments.out_file)
print(f"wrote {arguments.out_file}: {result.cells()} cells")
sys.exit(1 if errors else 0)
