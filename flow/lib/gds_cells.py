#!/usr/bin/env python3
# Placements and empty cells of a GDS

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="List the placements of each cell in a GDS and the cells with no shapes")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"gds cells: {args.gds} has the top cells {tops}, expected {args.top} alone")
top = layout.cell(args.top)

# Count the placements of every cell below the top, flattened
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if not count:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * instance.size()

# Report every cell with its placements, and whether it holds any shape at all
lines = [f"top {args.top}"]
for index, count in sorted(placements.items(), key=lambda item: layout.cell(item[0]).name):
    cell = layout.cell(index)
    if index == top.cell_index():
        continue
    state = "empty" if cell.bbox().empty() else "drawn"
    parents = sorted({layout.cell(parent).name for parent in cell.each_parent_cell()})
    lines.append(f"{state} {cell.name} {count} {','.join(parents)}")
with open(args.out, "w") as report:
    report.write("\n".join(lines) + "\n")
empty = [line.split()[1] for line in lines if line.startswith("empty ")]
print(f"gds cells: {args.gds}: {len(placements) - 1} cells below {args.top}, empty: {', '.join(empty) or 'none'}")
