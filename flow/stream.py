"""GDS stream-out"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEF views, by absolute paths, so that no via or cell is
# looked up relative to the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")
print(f"stream: read {args.def_file}: {layout.cells()} cells")

# Replace each LEF abstract by its layout; the vias from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") \
            and not cell.name.startswith(args.top + "_VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the top cell's tree alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(layout.cell(args.top))

# Every cell must have a layout
missing = sorted(cell.name for cell in result.each_cell()
                 if cell.cell_index() != result_top.cell_index() and cell.is_empty())
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
result.write(args.out)
print(f"stream: wrote {args.out} with {result.cells()} cells")
