# ------------------------------------------------------------------
# gds.py  GDS merge of the final DEF with cell layouts
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

technology_file = os.environ["KLAYOUT_TECH"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
design = os.environ["DESIGN"]

# Metal layers whose pin shapes (datatype 16) are also drawn as metal (20)
pin_layers = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# ------------------------------------------------------------------
# DEF with the cell layouts
# ------------------------------------------------------------------

# The LEF files are given by absolute path, so that the vias of the DEF
# resolve wherever the DEF lies. Every macro is taken from the cell GDS
# files, never from its LEF abstract.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in cell_gds_files]
config.macro_resolution_mode = 2

# Placement blockages and regions have no mask layer of the kit.
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# ------------------------------------------------------------------
# Checks of the merge
# ------------------------------------------------------------------

# A cell left empty means that no GDS held its layout.
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty()
)
if empty:
    sys.exit("cells without a layout: " + " ".join(empty))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------

copied = 0
for layer_number in pin_layers:
    pin_index = layout.find_layer(layer_number, PIN_DATATYPE)
    if pin_index is None:
        continue
    drawing_index = layout.layer(layer_number, DRAWING_DATATYPE)
    for shape in top.shapes(pin_index).each():
        top.shapes(drawing_index).insert(shape)
        copied += 1

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)

print(f"{gds_file}: {len(list(top.each_child_cell()))} cells, {copied} pin shapes copied to datatype 20")
