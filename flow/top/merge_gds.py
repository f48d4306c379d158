# ============================================================================
# merge_gds.py  Stream the routed top to GDS with tiles and cells
# ============================================================================

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
tile_lef = os.environ["TILE_LEF"]
tile_gds = os.environ["TILE_GDS"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + [tile_lef]
cell_gds = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if name.endswith(".gds") and "_SRAM_" not in name
)

# ----------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The LEF paths are absolute, so the DEF may be read from any folder
# without losing its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = cell_gds + [os.path.abspath(tile_gds)]
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Every instance must have a layout
# ----------------------------------------------------------------------------
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
)
if empty:
    print("cells without layout: " + " ".join(empty))
    sys.exit(1)

tile = layout.cell("fpu_tile")
if tile is None or tile.child_cells() == 0:
    print("the tile has no layout of its own")
    sys.exit(1)
tiles = sum(1 for instance in top.each_inst() if instance.cell.name == "fpu_tile")

# ----------------------------------------------------------------------------
# Pin shapes on drawn metal
# ----------------------------------------------------------------------------
# The layer map puts DEF pins on datatype 251 alone. They are copied to the
# drawn datatype, so that the block's pins are metal at the next level.
metal_layers = (19, 20, 30, 40, 50, 60, 70, 80, 90)
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251 or info.layer not in metal_layers:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

layout.write(gds_file)
print("wrote %s: top %s, %d cells, %d tiles, %d pin shapes copied to drawn metal"
      % (gds_file, top.name, len(list(top.called_cells())), tiles, copied))
