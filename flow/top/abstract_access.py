#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_access.py : partition abstract with way in to its pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Spacing that a top wire in a pin's lane keeps from the obstruction beside it
SPACING = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

text = open(args.lef).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
if not size:
    sys.exit(f"{args.lef}: no SIZE")
width, height = float(size[1]), float(size[2])

pins = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            pins.append((name, layer, tuple(float(value) for value in rect)))

obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not obs:
    sys.exit(f"{args.lef}: no OBS")
blocked = {}
for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", obs[1]):
    blocked.setdefault(layer, []).extend(
        tuple(float(value) for value in rect)
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects))

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each pin on the outline gets a lane through the obstruction of its own
# layer, from beyond the outline to the pin's inner edge, one spacing wider
# than the pin on either side. Shapes of the partition that are clean
# against the pin are clean against a top wire that stays inside the pin's
# width.
def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        pieces.append((hx1, middle_y0, x1, middle_y1))
    return pieces

lanes = 0
for name, layer, (x0, y0, x1, y1) in pins:
    if layer not in blocked:
        continue
    space = SPACING.get(layer, 0.21)
    edges = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    edge = min(edges, key=edges.get)
    if edges[edge] > 1.0:
        continue
    if edge == "south":
        hole = (x0 - space, -2.0, x1 + space, y1)
    elif edge == "north":
        hole = (x0 - space, y0, x1 + space, height + 2.0)
    elif edge == "west":
        hole = (-2.0, y0 - space, x1, y1 + space)
    else:
        hole = (x0, y0 - space, width + 2.0, y1 + space)
    blocked[layer] = [piece for rect in blocked[layer] for piece in subtract(rect, hole)]
    lanes += 1

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

lines = ["  OBS"]
for layer, rects in blocked.items():
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)
lines.append("  END\n")
text = text[:obs.start()] + "\n".join(lines) + text[obs.end():]
open(args.out, "w").write(text)
print(f"wrote {args.out}: {lanes} pin lanes, {sum(len(rects) for rects in blocked.values())} obstruction rectangles")
