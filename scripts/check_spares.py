#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare-cell islands, ties and spread
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from array import array
from collections import defaultdict, deque
from pathlib import Path

from check_clock_layers import ReadError, section
from spares import KINDS, MIXES, SPARE, TIE_FANOUT, TIE_NET, TableError, read_edits, read_inserted, used_spares

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

# Spread limits
ISLAND_UM = 200.0
REGISTER_ISLAND_UM = 400.0

# Sequential cells of the kit: flops, latches and clock gates
REGISTERS = re.compile(r"sg13g2_(s?df\w+|dl[hl]r?q?_\d+|s?lgcp_\d+)$")
CLOCK_BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and signal pins (direction) of every macro."""
    sizes, classes, pins = {}, {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, pins


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not unit or not die:
            raise ReadError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(unit[1])
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        self.components = {}
        for entry in section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)(.*)$", entry)
            if not match:
                raise ReadError(f"{path}: unread component: {entry[:100]}")
            place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match[3])
            if match[3].strip() and not place:
                raise ReadError(f"{path}: unread component: {entry[:100]}")
            status = place[1] if place else "UNPLACED"
            location = (int(place[2]), int(place[3]), place[4]) if place and place[2] else None
            self.components[match[1].replace("\\", "")] = (match[2], status, location)

        self.nets = {}
        self.supplies = set()
        self.clock_use = set()
        self.pin_nets = {}
        for special, name in ((True, "SPECIALNETS"), (False, "NETS")):
            for entry in section(text, name):
                net = entry.split()[1].replace("\\", "")
                head = entry.split(" + ")[0]
                ends = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                ends = [(inst, pin) for inst, pin in ends if inst != "*"]
                use = re.search(r"\+ USE (\S+)", entry)
                if special or (use and use[1] in ("POWER", "GROUND")):
                    self.supplies.add(net)
                if use and use[1] == "CLOCK":
                    self.clock_use.add(net)
                self.nets.setdefault(net, []).extend(ends)
                for end in ends:
                    self.pin_nets[end] = net
        if not self.components:
            raise ReadError(f"{path}: no components")

    def box(self, name, sizes):
        """Box of a placed component in um."""
        master, _, (x, y, orientation) = self.components[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def plural(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


class Findings:
    def __init__(self, level):
        self.level = level
        self.items = []

    def item(self, name, faults, text):
        self.items.append((f"spares/{self.level}/{name}", list(faults), text))


def read_spares(layout):
    """Spares by island, and names that start as a spare's but break the form."""
    islands = defaultdict(list)
    misnamed = []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match[3] not in MIXES[match[1]]:
            misnamed.append(name)
            continue
        islands[match[1] + match[2]].append((name, match[3], int(match[4])))
    return islands, misnamed


def check_islands(layout, islands, misnamed, found):
    faults = [f"{name}: not a spare name of the contract" for name in misnamed]
    for kind in MIXES:
        numbers = sorted(int(island[1:]) for island in islands if island[0] == kind)
        if numbers != list(range(len(numbers))):
            faults.append(f"{KINDS[kind]} islands numbered {numbers}, not from 00 without a gap")
    for island, members in sorted(islands.items()):
        mix = MIXES[island[0]]
        for function, (cell, count) in mix.items():
            indices = sorted(index for _, other, index in members if other == function)
            if indices != list(range(count)):
                faults.append(f"spare_{island}: {function} {indices}, expected 0 to {count - 1}")
        for name, function, _ in members:
            master, status, location = layout.components[name]
            if master != mix[function][0]:
                faults.append(f"{name}: {master}, expected {mix[function][0]}")
            if status != "FIXED" or location is None:
                faults.append(f"{name}: {status.lower()}, expected fixed")
    gate = sum(1 for island in islands if island[0] == "g")
    register = len(islands) - gate
    cells = sum(len(members) for members in islands.values())
    found.item("islands", faults, f"{plural(gate, 'gate island')}, {plural(register, 'register island')}, "
                                 f"{plural(cells, 'spare cell')}")


def check_inputs(layout, islands, pins, edited, found):
    """Every spare input that no edit moves on a tie net of its own island,
    flop clocks on the island's gclk."""
    faults = []
    for island, members in sorted(islands.items()):
        for name, function, _ in members:
            master = layout.components[name][0]
            for pin, facts in pins[master].items():
                if facts["direction"] != "INPUT" or facts["use"] not in ("SIGNAL", "CLOCK") or (name, pin) in edited:
                    continue
                net = layout.pin_nets.get((name, pin))
                if function == "gate" and pin == "CLK":
                    continue
                if function == "flop" and pin == "CLK":
                    if net != f"spare_{island}_gclk":
                        faults.append(f"{name}/CLK on {net or 'no net'}, expected spare_{island}_gclk")
                    continue
                tie = TIE_NET.match(net or "")
                if net in layout.supplies:
                    faults.append(f"{name}/{pin} on supply net {net}")
                elif not tie or tie[1] != island:
                    faults.append(f"{name}/{pin} on {net or 'no net'}, not a tie net of spare_{island}")
                elif (f"spare_{island}_tie_{tie[2]}", "L_LO") not in layout.nets[net]:
                    faults.append(f"{name}/{pin} on {net}, which its tie cell does not drive")
    found.item("inputs", faults, f"every spare input{' that no edit moves' if edited else ''} "
                                 f"on a tie net of its own island")


def check_outputs(layout, islands, pins, edited, found):
    """No spare output loaded, but for the ties' and clock gate's own nets and
    the outputs that the edits connect. A tie may also drive the pins that the
    edits put on its net."""
    faults = []
    ties = gclks = 0
    for island, members in sorted(islands.items()):
        flops = {name for name, function, _ in members if function == "flop"}
        for name, function, index in members:
            master = layout.components[name][0]
            for pin, facts in pins[master].items():
                if facts["direction"] != "OUTPUT":
                    continue
                net = layout.pin_nets.get((name, pin))
                others = [end for end in layout.nets.get(net, []) if end != (name, pin)]
                if function == "tie":
                    ties += 1
                    if net != f"spare_{island}_low_{index}":
                        faults.append(f"{name}/{pin} drives {net or 'no net'}, expected spare_{island}_low_{index}")
                        continue
                    if len(others) > TIE_FANOUT:
                        faults.append(f"{net}: {len(others)} loads, at most {TIE_FANOUT}")
                    for inst, load in others:
                        direction = pins.get(layout.components.get(inst, ("",))[0], {}).get(load, {}).get("direction")
                        if edited.get((inst, load)) == net:
                            continue
                        if not inst.startswith(f"spare_{island}_") or direction != "INPUT" or load == "CLK":
                            faults.append(f"{net} loads {inst}/{load}")
                elif function == "gate":
                    gclks += 1
                    loads = sorted(others)
                    if net != f"spare_{island}_gclk" or loads != sorted((flop, "CLK") for flop in flops):
                        faults.append(f"{name}/{pin} drives {net or 'no net'} into "
                                      f"{', '.join(f'{inst}/{load}' for inst, load in loads) or 'nothing'}")
                elif (name, pin) in edited:
                    continue
                elif others:
                    faults.append(f"{name}/{pin} loaded on {net}: "
                                  f"{', '.join(f'{inst}/{load}' for inst, load in others[:3])}")
    found.item("outputs", faults, f"{plural(ties, 'tie net')} and {plural(gclks, 'gated clock')} held to their own island, "
                                  f"every other spare output {'that no edit connects ' if edited else ''}unloaded")


def clock_nets(layout, ports):
    """Nets of the clock networks from the clock ports, through buffers and gates."""
    nets, pending = set(), [net for (inst, pin), net in layout.pin_nets.items() if inst == "PIN" and pin in ports]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" or inst.startswith("spare_"):
                continue
            master = layout.components.get(inst, ("",))[0]
            if CLOCK_BUFFERS.match(master) and pin == "A":
                outputs = ["X", "Y"]
            elif CLOCK_GATES.match(master) and pin == "CLK":
                outputs = ["GCLK"]
            else:
                continue
            pending += [layout.pin_nets[(inst, out)] for out in outputs if (inst, out) in layout.pin_nets]
    return nets


def check_switching(layout, islands, pins, ports, edited, found):
    """No spare pin on a switching net but the clock gates' clock pins and the
    pins that the edits move."""
    clocks = clock_nets(layout, ports)
    faults = []
    if not clocks:
        faults.append(f"no net on the clock ports {', '.join(ports)}")
    gates = 0
    for island, members in sorted(islands.items()):
        own = {f"spare_{island}_gclk"}
        for name, function, _ in members:
            master = layout.components[name][0]
            for pin, facts in pins[master].items():
                if facts["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.pin_nets.get((name, pin))
                if function == "gate" and pin == "CLK":
                    gates += 1
                    if net not in clocks:
                        faults.append(f"{name}/CLK on {net or 'no net'}, not a clock net")
                    continue
                tie = TIE_NET.match(net or "")
                if net is None or net in own or (tie and tie[1] == island) or (name, pin) in edited:
                    continue
                if net in layout.supplies:
                    continue
                if any(end != (name, pin) for end in layout.nets.get(net, [])):
                    faults.append(f"{name}/{pin} on switching net {net}")
    found.item("switching", faults, f"{plural(gates, 'spare clock gate')} on clock nets, "
                                   f"no other spare pin {'that no edit moves ' if edited else ''}on a switching net")


# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------

class Grid:
    """Free cells of the die on a square grid; a cell whose centre lies in a
    macro or hardened block is blocked."""

    def __init__(self, die, obstacles, step):
        self.x0, self.y0, x1, y1 = die
        self.step = step
        self.columns = max(1, math.ceil((x1 - self.x0) / step))
        self.rows = max(1, math.ceil((y1 - self.y0) / step))
        self.blocked = bytearray(self.columns * self.rows)
        for bx0, by0, bx1, by1 in obstacles:
            first_column, last_column = self.span(bx0, bx1, self.x0, self.columns)
            first_row, last_row = self.span(by0, by1, self.y0, self.rows)
            for row in range(first_row, last_row):
                start = row * self.columns
                self.blocked[start + first_column:start + last_column] = b"\x01" * (last_column - first_column)

    def span(self, low, high, origin, count):
        """Cells whose centres lie in [low, high)."""
        first = max(0, math.ceil((low - origin) / self.step - 0.5))
        last = min(count, math.ceil((high - origin) / self.step - 0.5))
        return first, max(first, last)

    def cell(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.step)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.step)))
        return row * self.columns + column

    def cells_of(self, box):
        x0, y0, x1, y1 = box
        first_column, last_column = self.span(x0, x1, self.x0, self.columns)
        first_row, last_row = self.span(y0, y1, self.y0, self.rows)
        if first_column == last_column or first_row == last_row:
            return [self.cell((x0 + x1) / 2, (y0 + y1) / 2)]
        return [row * self.columns + column for row in range(first_row, last_row)
                for column in range(first_column, last_column)]

    def spread(self, sources):
        """Steps to the nearest source around the blocked cells, and which source."""
        size = self.columns * self.rows
        steps = array("i", [-1]) * size
        labels = array("i", [-1]) * size
        queue = deque()
        for label, cells in enumerate(sources):
            for cell in cells:
                if steps[cell] < 0 and not self.blocked[cell]:
                    steps[cell], labels[cell] = 0, label
                    queue.append(cell)
        columns, blocked = self.columns, self.blocked
        while queue:
            cell = queue.popleft()
            column = cell % columns
            after = steps[cell] + 1
            label = labels[cell]
            for neighbour, inside in ((cell - 1, column > 0), (cell + 1, column < columns - 1),
                                      (cell - columns, cell >= columns), (cell + columns, cell + columns < size)):
                if inside and steps[neighbour] < 0 and not blocked[neighbour]:
                    steps[neighbour], labels[neighbour] = after, label
                    queue.append(neighbour)
        return steps, labels

    def reach(self, field, x, y):
        """Steps and source at a point, from the nearest free cell around it."""
        steps, labels = field
        centre = self.cell(x, y)
        best = (steps[centre], labels[centre]) if steps[centre] >= 0 else None
        if best is None:
            for cell in (centre - 1, centre + 1, centre - self.columns, centre + self.columns):
                if 0 <= cell < len(steps) and steps[cell] >= 0 and (best is None or steps[cell] + 1 < best[0]):
                    best = (steps[cell] + 1, labels[cell])
        return best


def manhattan(point, box):
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def check_spread(layout, islands, sizes, classes, step, found):
    """Wire length from every register to the nearest island and register island."""
    obstacles = [layout.box(name, sizes) for name, (master, _, location) in layout.components.items()
                 if classes.get(master) in ("BLOCK", "RING") and location]
    registers = [name for name, (master, _, location) in layout.components.items()
                 if REGISTERS.match(master) and not name.startswith("spare_") and location]
    grid = Grid(layout.die, obstacles, step)
    names = sorted(islands)
    boxes = {island: [layout.box(name, sizes) for name, _, _ in islands[island]] for island in names}
    worst = {}
    for label, limit, kinds in (("island", ISLAND_UM, "gr"), ("register_island", REGISTER_ISLAND_UM, "r")):
        chosen = [island for island in names if island[0] in kinds]
        faults = []
        if not registers:
            faults.append("no register found")
        if not chosen:
            faults.append(f"no {'register ' if kinds == 'r' else ''}island found")
        if faults:
            found.item(label, faults, f"limit {limit:.0f} um")
            continue
        field = grid.spread([[cell for box in boxes[island] for cell in grid.cells_of(box)] for island in chosen])
        far = []
        largest = (-1.0, None, None)
        for register in registers:
            x0, y0, x1, y1 = layout.box(register, sizes)
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            reached = grid.reach(field, *centre)
            if reached is None:
                far.append((math.inf, register, None, centre))
                continue
            island = chosen[reached[1]]
            length = reached[0] * step
            straight = min(manhattan(centre, box) for box in boxes[island])
            if length <= straight + 2 * step:
                length = straight
            if length > largest[0]:
                largest = (length, register, island)
            if length > limit:
                far.append((length, register, island, centre))
        faults = []
        for length, register, island, centre in sorted(far, key=lambda row: -row[0])[:8]:
            straight, nearest = min((min(manhattan(centre, box) for box in boxes[other]), other) for other in chosen)
            reached = f"{length:,.0f} um of wire from spare_{island}" if island else "no island reachable"
            faults.append(f"{register}: {reached}, {straight:,.0f} um straight to spare_{nearest}")
        if len(far) > 8:
            faults.append(f"and {len(far) - 8} more registers beyond {limit:.0f} um")
        worst[label] = largest
        length, register, island = largest
        found.item(label, faults if far else [],
                   f"{plural(len(registers), 'register')}, {len(far)} beyond {limit:.0f} um, largest {length:,.0f} um "
                   f"from {register} to spare_{island}")
    return worst


# ----------------------------------------------------------------------------
# Inserted against final
# ----------------------------------------------------------------------------

def check_inserted(layout, islands, table, found):
    faults = []
    present = {name for members in islands.values() for name, _, _ in members}
    for name in sorted(set(table) - present):
        faults.append(f"{name}: inserted, not in the layout")
    for name in sorted(present - set(table)):
        faults.append(f"{name}: in the layout, not inserted")
    for name in sorted(present & set(table)):
        cell, x, y, orientation, island, kind = table[name]
        master, _, location = layout.components[name]
        match = SPARE.match(name)
        if island.removeprefix("spare_") != match[1] + match[2] or kind.lower() != KINDS[match[1]]:
            faults.append(f"{name}: listed in island {island} of kind {kind}")
        if master != cell:
            faults.append(f"{name}: {master}, inserted as {cell}")
        if location is None:
            continue
        if (location[0], location[1]) != (x, y):
            faults.append(f"{name}: at ({location[0] / layout.dbu:.3f}, {location[1] / layout.dbu:.3f}), "
                          f"inserted at ({x / layout.dbu:.3f}, {y / layout.dbu:.3f})")
        if location[2] != orientation:
            faults.append(f"{name}: {location[2]}, inserted {orientation}")
    found.item("inserted", faults, f"{len(present):,} spares against {len(table):,} inserted, "
                                   f"by name, cell, place and orientation")


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def check_edits(layout, table, edits, found):
    """Every pin of the edit table on its new net, every spare that it uses
    inserted."""
    faults = []
    for instance, pin, _, after in edits:
        if instance not in layout.components:
            faults.append(f"{instance}: in the edit table, not in the layout")
            continue
        net = layout.pin_nets.get((instance, pin))
        if after and net != after:
            faults.append(f"{instance}/{pin} on {net or 'no net'}, the edit table gives {after}")
        elif not after and net and any(end != (instance, pin) for end in layout.nets.get(net, [])):
            faults.append(f"{instance}/{pin} on {net}, the edit table leaves it open")
    used = used_spares(edits)
    for name in sorted(used - set(table)):
        faults.append(f"{name}: used by the edit table, not inserted")
    cells = {instance for instance, _, _, _ in edits} - used
    found.item("edits", faults, f"{plural(len(edits), 'pin move')} on {plural(len(used), 'spare')} and "
                                f"{plural(len(cells), 'design cell')} as the edit table gives")


# ----------------------------------------------------------------------------
# Register island clocks
# ----------------------------------------------------------------------------

def clock_source(layout, pins, net):
    """What a clock net comes from through buffers and inverters: ("port",
    name), ("gate", instance), or ("other", instance or net)."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in layout.nets.get(net, [])
                   if inst == "PIN" or pins.get(layout.components.get(inst, ("",))[0], {}).get(pin, {})
                   .get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            return "other", net
        inst, pin = drivers[0]
        if inst == "PIN":
            return "port", pin
        master = layout.components[inst][0]
        if CLOCK_GATES.match(master):
            return "gate", inst
        if not CLOCK_BUFFERS.match(master):
            return "other", inst
        net = layout.pin_nets.get((inst, "A"))
    return "other", net or "no net"


def island_clocks(layout, islands, pins):
    """Clock net of every register island's gate and what lies ahead of it."""
    rows = []
    for island in sorted(name for name in islands if name[0] == "r"):
        gate = f"spare_{island}_gate_0"
        net = layout.pin_nets.get((gate, "CLK"))
        kind, source = clock_source(layout, pins, net)
        if kind == "gate":
            ahead = f"{source} ({layout.components[source][0]})"
        elif kind == "port":
            ahead = f"free-running {source} leaf"
        else:
            ahead = f"no clock port or gate, stops at {source}"
        rows.append((island, net or "no net", kind, source, ahead))
    return rows


def check_gate_clocks(layout, rows, used, groups, found):
    """A used register island's gate on a free-running leaf or on the gated
    clock of the group that its register joins."""
    faults = []
    taken = set()
    for island, net, kind, source, _ in rows:
        if not {f"spare_{island}_gate_0", f"spare_{island}_flop_0", f"spare_{island}_flop_1"} & used:
            continue
        taken.add(island)
        group = groups.get(island)
        if kind == "port" or (kind == "gate" and source == group):
            continue
        behind = f"behind {source}" if kind == "gate" else f"from {source}"
        faults.append(f"spare_{island}_gate_0/CLK on {net}, {behind}, not a free-running leaf or the gated clock of "
                      f"{group or 'a group given to the island'}")
    for island, group in sorted(groups.items()):
        if island not in taken:
            faults.append(f"{island}: given the group of {group}, but no flop or gate of it is used")
        master = layout.components.get(group, ("",))[0]
        if not CLOCK_GATES.match(master):
            faults.append(f"{island}: group gate {group} is {master or 'not in the layout'}, not a clock gate")
    found.item("gate_clocks", faults, f"{plural(len(taken), 'used register island')} on a free-running leaf "
                                      f"or its group's gated clock")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Holds a layout's spare-cell islands to the insertion contract: island mix, ties, unloaded "
                    "outputs, clock pins, spread and the inserted table. Spread is the wire length from each "
                    "register's centre to the nearest cell of an island, counted on a square grid around the "
                    "macros and hardened blocks, so each figure is within two grid steps of the shortest route. "
                    "Where that route is no longer than the straight (Manhattan) distance plus two steps, the "
                    "straight distance is given, which is then exact. With an ECO's edit table, the pins that it moves "
                    "must be on their new nets, the other spare pins as inserted, and a used register island's gate "
                    "on a free-running leaf or on the gated clock of the group given to it.")
    parser.add_argument("--level", choices=["rx_partition", "rx_top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--inserted", required=True, help="table that the insertion stage wrote")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beyond the kit's cells and memories")
    parser.add_argument("--clock", nargs="+", help="clock ports (default clk, and ring_clk at the top)")
    parser.add_argument("--grid", type=float, default=2.0, help="grid step in um")
    parser.add_argument("--edits", nargs="+", help="edit tables of the ECOs in their order, whose pin moves the layout must hold")
    parser.add_argument("--group", nargs="*", default=[], metavar="ISLAND=GATE",
                        help="register island whose new register joins the group behind that clock gate")
    args = parser.parse_args()
    ports = args.clock or (["clk", "ring_clk"] if args.level == "rx_top" else ["clk"])
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", *sorted((KIT / "sg13g2_sram/lef").glob("*.lef")), *args.lef]

    try:
        sizes, classes, pins = read_lefs(lefs)
        layout = Layout(args.def_file)
        table = read_inserted(args.inserted)
        edits = read_edits(args.edits) if args.edits else []
        groups = dict(item.split("=", 1) for item in args.group if "=" in item)
        if len(groups) != len(args.group):
            raise ReadError(f"--group takes ISLAND=GATE, not {' '.join(args.group)}")
        if groups and not edits:
            raise ReadError("--group needs --edits")
        unknown = sorted({master for master, _, _ in layout.components.values() if master not in sizes})
        if unknown:
            raise ReadError(f"no LEF for {', '.join(unknown[:5])}")
    except (OSError, ReadError, TableError, UnicodeDecodeError) as error:
        print(f"FAIL  spares/{args.level}  cannot read: {error}")
        return 1
    islands, misnamed = read_spares(layout)
    if not islands:
        print(f"FAIL  spares/{args.level}  no spare found in {args.def_file}")
        return 1

    found = Findings(args.level)
    edited = {(instance, pin): after for instance, pin, _, after in edits}
    check_islands(layout, islands, misnamed, found)
    check_inputs(layout, islands, pins, edited, found)
    check_outputs(layout, islands, pins, edited, found)
    check_switching(layout, islands, pins, ports, edited, found)
    worst = check_spread(layout, islands, sizes, classes, args.grid, found)
    check_inserted(layout, islands, table, found)
    clocks = island_clocks(layout, islands, pins)
    if edits:
        check_edits(layout, table, edits, found)
        check_gate_clocks(layout, clocks, used_spares(edits), {island.removeprefix("spare_"): gate
                                                               for island, gate in groups.items()}, found)

    failed = False
    for name, faults, text in found.items:
        print(f"{'FAIL' if faults else 'PASS'}  {name:36} {text}")
        for fault in faults[:12]:
            print(f"      {fault}")
        if len(faults) > 12:
            print(f"      and {len(faults) - 12} more")
        failed |= bool(faults)

    # Register island clocks
    behind = sum(1 for row in clocks if row[2] == "gate")
    print(f"CLOCKS {args.level}: {behind} of {plural(len(clocks), 'register island')} behind a functional clock gate")
    width = max([len(row[1]) for row in clocks] + [22])
    print(f"      {'island':8} {'spare gate clock net':{width}}  ahead of the spare gate")
    for island, net, _, _, ahead in clocks:
        print(f"      {island:8} {net:{width}}  {ahead}")

    # Figures
    gate = sum(1 for island in islands if island[0] == "g")
    cells = [name for members in islands.values() for name, _, _ in members]
    area = sum(sizes[layout.components[name][0]][0] * sizes[layout.components[name][0]][1] for name in cells)
    figures = [plural(gate, "gate island"), plural(len(islands) - gate, "register island"),
               plural(len(cells), "spare cell"), f"{area:,.1f} um2"]
    if edits:
        figures.append(f"{len(used_spares(edits))} used by the edits")
    for label, words in (("island", "to an island"), ("register_island", "to a register island")):
        if label in worst and worst[label][1]:
            figures.append(f"{worst[label][0]:,.0f} um {words}")
    print(f"SPARES {'FAIL' if failed else 'PASS'} {args.level}: {', '.join(figures)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
