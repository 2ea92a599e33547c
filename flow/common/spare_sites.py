#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py : places spare islands among the placed logic
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from collections import deque

import numpy as np


class Layout:
    """Rows, obstacles and placed cells from the stage's dump, in DBU."""

    def __init__(self, path):
        self.rows = []
        self.obstacles = []
        self.fixed = []
        self.cells = []
        self.boxes = []
        self.masters = {}
        self.islands = []
        self.settings = {}
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                words = line.split()
                if not words:
                    continue
                kind, values = words[0], words[1:]
                if kind == "dbu":
                    self.dbu = int(values[0])
                elif kind == "core":
                    self.core = tuple(int(v) for v in values)
                elif kind == "site":
                    self.site = int(values[0])
                elif kind == "row":
                    self.rows.append((int(values[0]), int(values[1]), int(values[2]), int(values[3]), values[4]))
                elif kind == "obstacle":
                    self.obstacles.append(tuple(int(v) for v in values))
                elif kind == "fixed":
                    self.fixed.append(tuple(int(v) for v in values))
                elif kind == "cell":
                    self.cells.append((int(values[0]), int(values[1]), int(values[2])))
                    self.boxes.append(tuple(int(v) for v in values[3:7]))
                elif kind == "master":
                    self.masters[values[0]] = int(values[1])
                elif kind == "island":
                    self.islands.append((values[0], values[1:]))
                elif kind == "set":
                    self.settings[values[0]] = float(values[1])
                else:
                    sys.exit(f"{path}:{number}: unknown line '{kind}'")


# ============================================================================
# Distances around obstacles
# ============================================================================

class Grid:
    """Square cells over the core. A cell whose centre lies in a macro or a
    hardened block is blocked, since no signal wire crosses those."""

    def __init__(self, layout, step):
        self.step = step
        x0, y0, x1, y1 = layout.core
        self.x0, self.y0 = x0, y0
        self.columns = int(math.ceil((x1 - x0) / step))
        self.lines = int(math.ceil((y1 - y0) / step))
        self.blocked = np.zeros((self.columns, self.lines), dtype=bool)
        centres_x = x0 + (np.arange(self.columns) + 0.5) * step
        centres_y = y0 + (np.arange(self.lines) + 0.5) * step
        for bx0, by0, bx1, by1 in layout.obstacles:
            inside_x = (centres_x > bx0) & (centres_x < bx1)
            inside_y = (centres_y > by0) & (centres_y < by1)
            self.blocked[np.ix_(inside_x, inside_y)] = True

    def cell(self, x, y):
        column = min(max(int((x - self.x0) // self.step), 0), self.columns - 1)
        line = min(max(int((y - self.y0) // self.step), 0), self.lines - 1)
        return column, line

    def open_cell(self, x, y):
        """The cell of a point, or the nearest open one where the point lies
        in a blocked cell, as a cell placed globally over a macro does."""
        column, line = self.cell(x, y)
        if not self.blocked[column, line]:
            return column, line
        for radius in range(1, max(self.columns, self.lines)):
            best = None
            for c in range(max(column - radius, 0), min(column + radius + 1, self.columns)):
                for l in range(max(line - radius, 0), min(line + radius + 1, self.lines)):
                    if not self.blocked[c, l]:
                        cx, cy = self.centre(c, l)
                        distance = abs(cx - x) + abs(cy - y)
                        if best is None or distance < best[0]:
                            best = (distance, c, l)
            if best is not None:
                return best[1], best[2]
        sys.exit(f"spare_sites: no open cell near ({x}, {y})")

    def centre(self, column, line):
        return (self.x0 + (column + 0.5) * self.step, self.y0 + (line + 0.5) * self.step)

    def reach(self, start, limit):
        """Cells within limit steps of start, walking around blocked cells,
        as flat indices and step counts."""
        columns, lines = self.columns, self.lines
        seen = {start: 0}
        queue = deque([start])
        while queue:
            column, line = queue.popleft()
            steps = seen[(column, line)]
            if steps == limit:
                continue
            for next_cell in ((column + 1, line), (column - 1, line), (column, line + 1), (column, line - 1)):
                c, l = next_cell
                if 0 <= c < columns and 0 <= l < lines and next_cell not in seen and not self.blocked[c, l]:
                    seen[next_cell] = steps + 1
                    queue.append(next_cell)
        cells = np.fromiter((c * lines + l for c, l in seen), dtype=np.int64, count=len(seen))
        steps = np.fromiter(seen.values(), dtype=np.int32, count=len(seen))
        return cells, steps


# ============================================================================
# Island footprints
# ============================================================================

def pack(widths, rows):
    """Cells of an island into a few rows of like width, widest first."""
    order = sorted(widths, key=lambda entry: -entry[1])
    lines = [[] for _ in range(rows)]
    filled = [0] * rows
    for name, width in order:
        line = filled.index(min(filled))
        lines[line].append((name, width))
        filled[line] += width
    return lines, max(filled)


class Rows:
    """Row spans, the sites that the legalized cells take in each row, and
    the boxes that a new island must not overlap."""

    def __init__(self, layout):
        self.layout = layout
        self.height = None
        self.by_y = {}
        for x0, y0, x1, y1, orient in layout.rows:
            self.by_y.setdefault(y0, []).append((x0, x1, orient))
            self.height = y1 - y0
        self.taken = list(layout.fixed) + list(layout.obstacles)
        self.origin = min(row[0] for row in layout.rows)
        self.sites = int(math.ceil((max(row[2] for row in layout.rows) - self.origin) / layout.site)) + 1
        self.used = {}
        for x0, y0, x1, y1 in layout.boxes:
            line = self.used.setdefault(y0, np.zeros(self.sites + 1, dtype=np.int32))
            first = max((x0 - self.origin) // layout.site, 0)
            last = min(-(-(x1 - self.origin) // layout.site), self.sites)
            line[first:last] = 1
        self.prefix = {y: np.concatenate(([0], np.cumsum(line))) for y, line in self.used.items()}

    def span(self, y, x0, x1):
        for rx0, rx1, orient in self.by_y.get(y, []):
            if rx0 <= x0 and x1 <= rx1:
                return orient
        return None

    def overlap(self, y, x0, x1):
        """Sites between x0 and x1 in row y that legalized cells take."""
        if y not in self.prefix:
            return 0
        site = self.layout.site
        first = (x0 - self.origin) // site
        last = -(-(x1 - self.origin) // site)
        prefix = self.prefix[y]
        return int(prefix[min(last, len(prefix) - 1)] - prefix[max(first, 0)])

    def place(self, centre, lines, width, search, penalty):
        """The footprint within search of centre that overlaps the fewest
        legalized cells, nearest first, as (x, y of the lowest row, row
        orientations), or None. Legalization then moves few cells."""
        site = self.layout.site
        height = self.height
        rows = len(lines)
        gap = 2 * site
        cx, cy = centre
        window = (cx - search - width, cy - search - rows * height,
                  cx + search + width, cy + search + rows * height)
        nearby = [box for box in self.taken
                  if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]]
        start = self.origin + int(round((cx - width / 2 - self.origin) / site)) * site
        best = None
        for y in self.by_y:
            rise = abs(y + rows * height / 2 - cy)
            if rise > search:
                continue
            for shift in range(-int(search // site), int(search // site) + 1):
                x = start + shift * site
                orients = [self.span(y + index * height, x, x + width) for index in range(rows)]
                if None in orients:
                    continue
                box = (x - gap, y, x + width + gap, y + rows * height)
                if any(box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3] for b in nearby):
                    continue
                taken = sum(self.overlap(y + index * height, x, x + width) for index in range(rows))
                score = taken * penalty + rise + abs(shift) * site
                if best is None or score < best[0]:
                    best = (score, x, y, orients)
        if best is None:
            return None
        _, x, y, orients = best
        self.taken.append((x, y, x + width, y + rows * self.height))
        return x, y, orients


# ============================================================================
# Plan
# ============================================================================

def choose(grid, candidates, reaches, weight, current, count, cap):
    """Greedy sites that most cut the capped, weighted distance of the placed
    cells to their nearest island."""
    chosen = []
    for _ in range(count):
        best, best_gain = None, 0.0
        for index, (cells, steps) in enumerate(reaches):
            gain = float(np.sum(weight[cells] * np.maximum(current[cells] - steps, 0)))
            if gain > best_gain:
                best, best_gain = index, gain
        if best is None:
            break
        cells, steps = reaches[best]
        current[cells] = np.minimum(current[cells], steps)
        chosen.append(candidates[best])
    return chosen


def cover(grid, candidates, reaches, registers, current, limit):
    """Further sites until every register's cell is within limit steps."""
    chosen = []
    while True:
        open_cells = registers & (current > limit)
        if not open_cells.any():
            return chosen
        best, best_gain = None, 0
        for index, (cells, steps) in enumerate(reaches):
            gain = int(np.sum(open_cells[cells] & (steps <= limit)))
            if gain > best_gain:
                best, best_gain = index, gain
        if best is None:
            sys.exit(f"spare_sites: {int(open_cells.sum())} register cells out of reach of any site")
        cells, steps = reaches[best]
        current[cells] = np.minimum(current[cells], steps)
        chosen.append(candidates[best])


def main():
    parser = argparse.ArgumentParser(description="Plans spare islands on a placed layout.")
    parser.add_argument("--layout", required=True, help="dump of rows, obstacles, cells and island kinds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.layout)
    settings = layout.settings
    dbu = layout.dbu
    step = int(settings["grid_um"] * dbu)
    margin = settings["margin_um"] * dbu
    grid = Grid(layout, step)

    cells_total = len(layout.cells)
    weight = np.zeros(grid.columns * grid.lines)
    registers = np.zeros(grid.columns * grid.lines, dtype=bool)
    for x, y, register in layout.cells:
        column, line = grid.open_cell(x, y)
        weight[column * grid.lines + line] += 1
        if register:
            registers[column * grid.lines + line] = True

    # Candidate sites every second cell, where rows lie
    rows = Rows(layout)
    row_cells = np.zeros((grid.columns, grid.lines), dtype=bool)
    for x0, y0, x1, y1, _ in layout.rows:
        c0, l0 = grid.cell(x0, y0)
        c1, l1 = grid.cell(x1 - 1, y1 - 1)
        row_cells[c0:c1 + 1, l0:l1 + 1] = True
    candidates = [(c, l) for c in range(0, grid.columns, 2) for l in range(0, grid.lines, 2)
                  if row_cells[c, l] and not grid.blocked[c, l]]

    # An island stands among placed logic, and a register island among
    # registers, whose clock leaves then pass close to its clock gate.
    register_grid = np.zeros((grid.columns, grid.lines))
    for x, y, register in layout.cells:
        if register:
            register_grid[grid.open_cell(x, y)] += 1
    weight_grid = weight.reshape(grid.columns, grid.lines)

    def near(counts, site, span):
        c, l = site
        return counts[max(c - span, 0):c + span + 1, max(l - span, 0):l + span + 1].sum()

    register_reach = int((settings["register_island_um"] * dbu - margin) // step)
    gate_reach = int((settings["island_um"] * dbu - margin) // step)
    reach_of = {site: grid.reach(site, register_reach) for site in candidates}
    register_candidates = [site for site in candidates if near(register_grid, site, 2) >= 2]
    gate_candidates = [site for site in candidates if near(weight_grid, site, 1) >= 2]

    register_count = max(1, round(cells_total / settings["cells_per_register_island"]))
    island_count = max(register_count, round(cells_total / settings["cells_per_island"]))

    # Register islands first, at the register reach, then the rest at the
    # gate reach. Each kind first takes the fewest sites that bring every
    # register within reach, then sites by the placed cells up to its count.
    reaches = [reach_of[site] for site in register_candidates]
    current = np.full(grid.columns * grid.lines, register_reach + 1, dtype=np.int32)
    register_sites = cover(grid, register_candidates, reaches, registers, current, register_reach)
    register_sites += choose(grid, register_candidates, reaches, weight, current,
                             max(0, register_count - len(register_sites)), register_reach)

    def within(site, limit):
        cells, steps = reach_of[site]
        return cells[steps <= limit], steps[steps <= limit]

    current = np.full(grid.columns * grid.lines, gate_reach + 1, dtype=np.int32)
    for site in register_sites:
        cells, steps = within(site, gate_reach)
        current[cells] = np.minimum(current[cells], steps)
    gate_reaches = [within(site, gate_reach) for site in gate_candidates]
    gate_sites = cover(grid, gate_candidates, gate_reaches, registers, current, gate_reach)
    gate_sites += choose(grid, gate_candidates, gate_reaches, weight, current,
                         max(0, island_count - len(register_sites) - len(gate_sites)), gate_reach)

    # Footprints, register islands first since they are the larger
    kinds = {name: values for name, values in layout.islands}
    search = settings["search_um"] * dbu
    with open(args.out, "w") as out:
        for kind, sites in (("register", register_sites), ("gate", gate_sites)):
            masters = kinds[kind]
            row_count = int(masters[0])
            widths = [(f"{index}", layout.masters[master]) for index, master in enumerate(masters[1:])]
            lines, width = pack(widths, row_count)
            for index, site in enumerate(sites):
                centre = grid.centre(*site)
                placed = rows.place(centre, lines, width, search, settings["overlap_um"] * dbu)
                if placed is None:
                    sys.exit(f"spare_sites: no room for a {kind} island near "
                             f"({centre[0] / dbu:.1f}, {centre[1] / dbu:.1f}) um")
                x, y, orients = placed
                print(f"island {kind} {index} {x} {y} {x + width} {y + row_count * rows.height}", file=out)
                for line_index, line in enumerate(lines):
                    cursor = x
                    for slot, cell_width in line:
                        print(f"slot {kind} {index} {slot} {cursor} {y + line_index * rows.height} "
                              f"{orients[line_index]}", file=out)
                        cursor += cell_width
    print(f"spare_sites: {len(register_sites)} register islands and {len(gate_sites)} gate islands "
          f"for {cells_total} cells")


if __name__ == "__main__":
    main()
