# ----------------------------------------------------------------------------
# layout_stream.py  Merged GDS of the final DEF with KLayout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the platform's layer map, and LEF files by absolute path, since
# the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no mask layer
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"layout_stream: the DEF has no cell {args.top}")

# Cells keep their names and become instances of the kit's layouts. The
# shapes that the LEF gave them are dropped first; vias stay as the DEF drew
# them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# Only the design's own tree is written
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

black_box = re.compile(args.black_box) if args.black_box else None
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and not (black_box and black_box.match(cell.name))]
if empty:
    sys.exit(f"layout_stream: no layout for {len(empty)} cells, first {empty[0]}")
orphans = [cell.name for cell in merged.each_cell()
           if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"layout_stream: {len(orphans)} cells outside the top, first {orphans[0]}")

merged.write(args.out)
print(f"layout_stream: {args.out}, {merged.cells()} cells, "
      f"{sum(1 for _ in merged_top.each_inst())} instances in {args.top}")
