"""ERU layout stream"""

import collections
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

# Check that every component of the DEF stands in the top cell, by master
wanted = collections.Counter()
with open(def_path) as stream:
    section = False
    for line in stream:
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            wanted[line.split()[2]] += 1
if not wanted:
    sys.exit("gds: no components read from " + def_path)
found = collections.Counter(instance.cell.name for instance in top.each_inst() if instance.cell.name in wanted)
missing = sorted(name for name in wanted if found[name] != wanted[name])
print("top cell holds", sum(found.values()), "instances of", sum(wanted.values()), "components")
if missing:
    sys.exit("gds: instance counts differ from the DEF for %d masters: %s" % (
        len(missing), ", ".join("%s %d of %d" % (name, found[name], wanted[name]) for name in missing[:5])))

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
