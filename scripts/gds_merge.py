# Streams a routed DEF to GDS with the cells' and blocks' layouts in place of their LEF views
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and blocks")
parser.add_argument("--top", required=True)
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# layouts of the cells
macros = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    macros.append(layout)

config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layouts = macros
# Every macro takes its layout from the GDS files, never from its LEF view.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# Every cell under the top must have drawn shapes, or the GDS would hold an empty view.
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

layout.write(args.out)
print(f"gds_merge: {args.out} with {len(list(top.called_cells()))} cells under {args.top}")
