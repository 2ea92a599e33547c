#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# long_wire.py : gate inputs on long Metal2/Metal3 wires
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)

WIRE_UM = 100.0
WIRE_WIDTH_UM = 0.2


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, low, high):
    """Metal pads from Metal<low> to Metal<high>, centred on (x, y), with the cuts between them."""
    metals = [METAL1, METAL2, METAL3, METAL4]
    vias = [VIA1, VIA2, VIA3]
    for level in range(low, high + 1):
        box(cell, layout, metals[level - 1], x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if level < high:
            box(cell, layout, vias[level - 1], x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def transistor(cell, layout, x, y):
    """NMOS of W 0.5 um and L 0.13 um, with a contacted poly pad above it.
    Returns the centres of the gate contact and of the drain."""
    box(cell, layout, ACTIV, x, y, x + 1.2, y + 0.5)
    box(cell, layout, GATPOLY, x + 0.535, y - 0.18, x + 0.665, y + 0.68)
    box(cell, layout, GATPOLY, x + 0.4, y + 0.68, x + 0.8, y + 1.08)
    gate = (x + 0.6, y + 0.88)
    drain = (x + 0.95, y + 0.25)
    for cx, cy in (gate, drain):
        box(cell, layout, CONT, cx - 0.08, cy - 0.08, cx + 0.08, cy + 0.08)
    return gate, drain


def main():
    parser = argparse.ArgumentParser(description="Writes a small layout with two unprotected gate inputs.")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    # Receiver block: the gate reaches a Metal4 pin through 100 um of Metal2
    # and 100 um of Metal3, so its net carries no junction below Metal4.
    block = layout.create_cell("antenna_bad_block")
    (gate_x, gate_y), _ = transistor(block, layout, 0.0, 0.0)
    stack(block, layout, gate_x, gate_y, 1, 2)
    end_x = gate_x + WIRE_UM
    half = WIRE_WIDTH_UM / 2
    box(block, layout, METAL2, gate_x, gate_y - half, end_x, gate_y + half)
    stack(block, layout, end_x, gate_y, 2, 3)
    pin_y = gate_y + WIRE_UM
    box(block, layout, METAL3, end_x - half, gate_y, end_x + half, pin_y)
    stack(block, layout, end_x, pin_y, 3, 4)

    # Two copies of the block
    driven = db.DVector(0.0, 0.0)
    floating = db.DVector(0.0, 120.0)
    for offset in (driven, floating):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(offset)))

    # Driver of the first copy, joined to its pin on Metal4 alone
    driver_x, driver_y = end_x + 20.0, pin_y
    _, (drain_x, drain_y) = transistor(top, layout, driver_x, driver_y)
    stack(top, layout, drain_x, drain_y, 1, 4)
    box(top, layout, METAL4, end_x, pin_y - half, drain_x, pin_y + half)
    box(top, layout, METAL4, drain_x - half, pin_y - half, drain_x + half, drain_y + half)

    layout.write(args.out)
    print(f"wrote {args.out}: {top.name} with two gates on {WIRE_UM:.0f} um of Metal2 and of Metal3 each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
