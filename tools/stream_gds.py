# GDS of the final layout
#
# Run it with KLayout from the repository root (make gds):
#   klayout -zz -r tools/stream_gds.py -rd def_file=build/layout/6_final.def -rd gds_file=build/layout/6_final.gds

import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Find the masters that the DEF places
print(f"Reading the components of {def_file}")
masters = set()
with open(def_file) as stream:
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            masters.add(line.split()[2])
print(f"{len(masters)} masters placed")

# Find the LEF files that define them
# The technology LEF comes first; each other LEF of the platform is read if
# it defines a placed master. Every path is absolute, because the reader
# takes relative LEF paths from the DEF's folder and drops the vias of a LEF
# that it cannot find with only a warning.
technology = glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))
lefs = []
defined = set()
for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
    if path in technology:
        continue
    with open(path) as stream:
        names = set(re.findall(r"^MACRO (\S+)", stream.read(), re.M))
    if names & masters:
        lefs.append(path)
        defined |= names
missing = masters - defined
if len(technology) != 1 or missing:
    sys.exit(f"No LEF found for {sorted(missing)[:5]}, or no single technology LEF")

# Find the cell layouts of the threshold-voltage flavours in use
flavours = {master.rsplit("_", 1)[1] for master in masters if master.endswith(("_L", "_SL", "_R"))}
layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in sorted(flavours)]
print("Cell layouts: " + " ".join(os.path.basename(path) for path in layouts))

# Read the DEF with the platform's layer map
technology_file = pya.Technology()
technology_file.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology_file.load_layout_options
options.lefdef_config.lef_files = technology + lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(os.path.splitext(os.path.basename(def_file))[0]) or layout.top_cell()
top_index = top.cell_index()

# Empty the cells that the LEF views made, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for path in layouts:
    layout.read(path)

# Copy the top cell and what it places into a layout of its own
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

# Check that every placed cell has a layout
# The fakeram macros are abstract views that come with no layout in the kit,
# so their cells stay empty.
failed = False
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"Cell {cell.name} has no layout")
        failed = True
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"Cell {cell.name} is placed nowhere")
        failed = True
if failed:
    sys.exit(1)

final.write(gds_file)
print(f"Wrote {gds_file} with {final.cells()} cells")
