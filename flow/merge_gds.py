# ============================================================================
# merge_gds.py  Stream a routed DEF to GDS with cells and blocks
# ============================================================================

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()
block_cells = os.environ.get("BLOCK_CELLS", "").split()
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + block_lefs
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
config.macro_layout_files = cell_gds + [os.path.abspath(path) for path in block_gds]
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

placed_blocks = []
for name in block_cells:
    block = layout.cell(name)
    if block is None or block.child_cells() == 0:
        print("block %s has no layout of its own" % name)
        sys.exit(1)
    count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    placed_blocks.append("%d %s" % (count, name))

# ----------------------------------------------------------------------------
# Pin shapes on drawn metal
# ----------------------------------------------------------------------------
# The layer map puts DEF pins on datatype 251 alone. They are copied to the
# drawn datatype, so a parent's wire that ends on a pin meets metal.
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

# ----------------------------------------------------------------------------
# Write without dates
# ----------------------------------------------------------------------------
# The GDS header holds the time of writing unless told otherwise. The
# fields are written as zero, so that a rebuild gives the same bytes and
# its checksum still matches the sign-off run's record.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
blocks = ", " + ", ".join(placed_blocks) if placed_blocks else ""
print("wrote %s: top %s, %d cells%s, %d pin shapes copied to drawn metal"
      % (gds_file, top.name, len(list(top.called_cells())), blocks, copied))
