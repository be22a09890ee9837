"""ERU layout stream"""

import os
import sys

import klayout.db as db

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
results = os.environ.get("RESULTS_DIR", "build/eru")
platform = os.path.join(flow_home, "platforms", "sky130hd")
sram_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
srams = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

def_path = os.path.join(results, "final.def")
gds_path = os.path.join(results, "final.gds")
lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")]
lefs += [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
gds_files = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")]
gds_files += [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]
for path in [def_path] + lefs + gds_files:
    if not os.path.exists(path):
        sys.exit("gds: missing input " + path)

# Read the DEF with the kit's layer map.
# Name every LEF by its absolute path, because the technology's paths count from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print("reading", def_path)
layout.read(def_path, options)
top = layout.top_cell()

# Replace each cell's LEF view by its GDS
for path in gds_files:
    print("merging", path)
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, gds_options)

# Drop the library cells that the design does not use.
# Prune rather than delete, because the memories' libraries hold unused cells that share children with the design.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every component of the DEF stands in the top cell
with open(def_path) as stream:
    components = next((int(line.split()[1]) for line in stream if line.startswith("COMPONENTS ")), None)
if components is None:
    sys.exit("gds: no COMPONENTS section in " + def_path)
placed = top.child_instances()
print("top cell holds", placed, "instances of", components, "components")
if placed != components:
    sys.exit("gds: the top cell holds %d instances, the DEF %d components" % (placed, components))

# Copy the block's pin shapes to the drawing datatype, so that the wires reach them in the mask data
copied = 0
for number in range(68, 73):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 20)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
print("copied", copied, "pin shapes from datatype 16 to 20")

# Find the cells that no GDS filled
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA_")]
if empty:
    sys.exit("gds: cells without layout: " + ", ".join(sorted(empty)[:10]))

layout.write(gds_path)
print("wrote", gds_path, "with top cell", top.name)
