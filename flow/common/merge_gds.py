# -----------------------------------------------------------------------------
# merge_gds.py : final DEF with the kit's cell layouts into GDS
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# =============================================================================
# Reader settings
# =============================================================================

# The technology's map file and every LEF are given by absolute path, because
# the reader resolves relative ones from the DEF's folder and then drops the
# vias with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
lefdef.read_lef_with_def = False

# Cells and macros take their drawn layouts instead of their LEF views.
cell_layouts = []
for gds in args.gds:
    layout = db.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts

# =============================================================================
# Merge
# =============================================================================

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.top_cell()
drawn = set()
for cell_layout in cell_layouts:
    drawn.update(cell.name for cell in cell_layout.each_cell())

# Every instance must have a drawn layout.
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name not in drawn and not cell.name.startswith("VIA_"):
        missing.add(cell.name)
if missing:
    sys.exit(f"cells without a layout: {sorted(missing)[:10]}")

layout.write(args.out)
print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
