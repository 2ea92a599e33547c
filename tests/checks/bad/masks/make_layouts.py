#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_layouts.py : small GDS pairs for the mask check
# ----------------------------------------------------------------------------

import argparse
import os
from pathlib import Path

import klayout.db as db

KIT_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# A row of the kit's cells: cell, x in um
ROW = [("sg13g2_tielo", 0.0), ("sg13g2_nand2_1", 1.92), ("sg13g2_mux2_1", 3.84), ("sg13g2_sdfrbpq_1", 8.64),
       ("sg13g2_inv_1", 25.44), ("sg13g2_fill_2", 26.88)]
METAL2 = (10, 0)
VIA1 = (19, 0)


def build(path, moved=None, rewired=False):
    """The row with one Metal2 wire and its via, the cell named by moved one
    site east, and with rewired the wire taken to another column."""
    layout = db.Layout()
    layout.read(str(KIT_GDS))
    top = layout.create_cell("mask_case")
    for cell, x in ROW:
        shift = 0.48 if cell == moved else 0.0
        index = layout.cell_by_name(cell)
        top.insert(db.DCellInstArray(index, db.DTrans(x + shift, 0.0)))
    column = 6.0 if rewired else 2.5
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(column - 0.1, 0.5, column + 0.1, 8.0))
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(column - 0.095, 0.6, column + 0.095, 0.79))
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in keep:
            cell.prune_cell()
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description="Writes the mask check's GDS cases from the kit's cells.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build(out / "released.gds")
    build(out / "rewired.gds", rewired=True)
    build(out / "moved.gds", moved="sg13g2_nand2_1")
    (out / "cut.gds").write_bytes((out / "released.gds").read_bytes()[:600])


if __name__ == "__main__":
    main()
