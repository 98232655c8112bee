import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
top_name = os.environ["GDS_TOP"]
work_dir = os.environ["GDS_WORK"]

# Each hardened block is given as LEF:GDS, and takes the name of its LEF.
blocks = []
for entry in os.environ.get("GDS_BLOCKS", "").split():
    lef, gds = entry.split(":")
    blocks.append((os.path.splitext(os.path.basename(lef))[0], lef, gds))

# CELL SOURCES
# The memories have no layout and stay black boxes, also inside a block.
memories = ["fakeram_256x128", "fakeregfile_64x64"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in memories]
lef_files += [lef for _, lef, _ in blocks]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]
empty_allowed = set(memories)

# DEF WITH THE PLATFORM LAYER MAP
# The LEF paths are given whole, because the technology file would take them
# relative to the DEF, and the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The cells that the DEF made from LEF are emptied and filled from the cell
# GDS, so every cell stays an instance.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# BLOCK LAYOUTS
# A block's own vias and generated cells take its name as a prefix, so that
# none of them can stand in for a cell of the same name here. Its standard
# cells are the kit's and are taken from this level's copy.
if blocks:
    cell_names = set()
    for path in gds_files:
        library = pya.Layout()
        library.read(path)
        cell_names.update(cell.name for cell in library.each_cell())
for name, _, gds in blocks:
    block = pya.Layout()
    block.read(gds)
    for cell in block.each_cell():
        if cell.name not in cell_names and cell.name not in empty_allowed and cell.name != name:
            cell.name = f"{name}_{cell.name}"
    renamed = os.path.join(work_dir, f"{name}_renamed.gds")
    block.write(renamed)

    # The abstract cell becomes a ghost, which the read fills, while every
    # cell that this level already holds is kept as it is.
    layout.cell(name).ghost_cell = True
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(renamed, block_options)
    print(f"{name} layout from {gds}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in empty_allowed:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
for name, _, _ in blocks:
    block_cell = merged.cell(name)
    if block_cell is not None and not block_cell.is_empty():
        print(f"{name}: {block_cell.child_instances()} instances inside")
instances = merged.cell(top_name).child_instances()
print(f"cells: {merged.cells()}, instances in {top_name}: {instances}")
if errors:
    sys.exit(1)

merged.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}")
