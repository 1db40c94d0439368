import argparse
import os
import sys

import klayout.db as db

# Metal layers of sky130A: drawing on datatype 20, pins on 16.
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("output")
arguments = parser.parse_args()

# DEF WITH ABSTRACTS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map
# The reader looks for relative LEF paths beside the DEF, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.dbu = 0.001
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: the DEF has no cell {arguments.top}")

# CELL LAYOUTS
# The cells of the LEF macros hold only their abstracts; they are emptied, and the GDS files
# fill them again by name. Vias and the top cell stay as the DEF gave them.
macros = set()
for path in arguments.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
abstracts = set()
for cell in layout.each_cell():
    if cell.name in macros and cell.cell_index() != top.cell_index():
        abstracts.add(cell.name)
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# Cells of the libraries that the design does not use come in as top cells of their own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells, first {missing[0]}")

# PIN SHAPES
# Pins come on the pin datatype; the same shapes go on the drawing datatype, so that wires and
# pins are one piece of metal in the decks.
for number in METAL_LAYERS:
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    pins = db.Region(top.shapes(pin_layer))
    top.shapes(drawing_layer).insert(pins)

layout.write(arguments.output)
print(f"stream_gds: {arguments.output}, {len(abstracts)} cells filled from {len(arguments.gds)} GDS files")
