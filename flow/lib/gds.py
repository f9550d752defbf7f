# GDS merge

import os
import re

import pya


# Stop with an error status, which KLayout drops for sys.exit with a message
def fail(message):
    print(f"gds: error: {message}", flush=True)
    os._exit(1)


design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
technology = os.environ["GDS_TECH"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
block_files = os.environ.get("GDS_BLOCKS", "").split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with every LEF named by its full path
# The technology file names its LEF relative to the DEF's folder, which would drop the vias without an error.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty the abstracts, keeping the vias, then read the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    if not os.path.exists(path):
        fail(f"no file {path}")
    layout.read(path)
    print(f"gds: merged {path}")

# Read each block's layout over the cells of the same name
# A block's GDS holds its own copies of the kit's cells, which would otherwise be added to the cells read above.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_files:
    if not os.path.exists(path):
        fail(f"no file {path}")
    layout.read(path, block_options)
    print(f"gds: merged {path}")

# Copy the top and what it uses into a new layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Count the cells that stay empty
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"gds: {cell.name} stays an empty cell")
    else:
        print(f"gds: error: {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} cells without layout")

# Write without timestamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(out_file, save)
print(f"gds: wrote {out_file}")
