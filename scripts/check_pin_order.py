#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pin_order.py : routed pins against the pin scripts' intent
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_clock_layers import ReadError, section
from pin_order import SIDES, read_table

EDGES = {"BOTTOM": "south", "TOP": "north", "LEFT": "west", "RIGHT": "east"}

# Positions in pins.txt are the placer's own, so they must be met exactly.
EXACT_UM = 0.001

# The top's pin script names the die edge, and the placer puts each pin's
# centre half its depth inside it.
DEPTH_UM = 1.0


def words_of(text):
    """Words of a Tcl list body, comments left out."""
    return " ".join(line.split("#")[0] for line in text.splitlines()).split()


def tcl_value(text, name, path):
    match = re.search(rf"^\s*set {name}\s+(\S+)", text, re.M)
    if not match:
        raise ReadError(f"no {name} in {path}")
    return match[1]


def tcl_list(text, name, path):
    match = re.search(rf"^\s*set {name}\s+\{{(.*?)\}}", text, re.M | re.S)
    if not match:
        raise ReadError(f"no list {name} in {path}")
    return words_of(match[1])


def bit_key(name):
    """Tcl's dictionary order: digits compare as numbers."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def expand(names, ports):
    """Bits of each listed port or bus, bit 0 first."""
    bits = []
    for name in names:
        found = [port for port in ports if port == name or re.fullmatch(rf"{re.escape(name)}\[\d+\]", port)]
        if not found:
            raise ReadError(f"no port {name}")
        bits += sorted(found, key=bit_key)
    return bits


# ----------------------------------------------------------------------------
# Partition intent
# ----------------------------------------------------------------------------

def partition_intent(placement, order_script, settings, ports):
    """{pin: (side, layer, x, y, along, across)} and the order of each edge,
    with the tolerances along and across the edge."""
    intent = {}
    side = None
    for number, line in enumerate(Path(placement).read_text().splitlines(), 1):
        edge = re.match(r"#Edge: (\w+)", line)
        if edge:
            side = EDGES.get(edge[1])
            continue
        if not line.strip() or line.startswith("#"):
            continue
        place = re.match(r"place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}", line)
        if not place or side is None:
            raise ReadError(f"{placement}:{number}: cannot read '{line.strip()}'")
        intent[place[1]] = (side, place[2], float(place[3]), float(place[4]), EXACT_UM, EXACT_UM)

    text = Path(order_script).read_text()
    clock = tcl_value(text, "pin_clock", order_script)
    layer = tcl_value(Path(settings).read_text(), "pin_layer_v", settings)
    intent[clock] = ("south", layer, None, None, None, None)

    orders = {
        "south": [clock] + expand(tcl_list(text, "pins_south", order_script), ports),
        "north": expand(tcl_list(text, "pins_north", order_script), ports),
        "west": expand(tcl_list(text, "pins_west", order_script), ports),
        "east": expand(tcl_list(text, "pins_east", order_script), ports),
    }
    return intent, orders


# ----------------------------------------------------------------------------
# Top intent
# ----------------------------------------------------------------------------

def read_block_pins(path, block):
    """Size of a LEF macro and the centre of each pin's first shape."""
    text = Path(path).read_text(errors="replace")
    macro = re.search(rf"^MACRO {block}\b(.*?)^END {block}\b", text, re.M | re.S)
    if not macro:
        raise ReadError(f"no macro {block} in {path}")
    size = re.search(r"SIZE (\S+) BY (\S+)", macro[1])
    if not size:
        raise ReadError(f"macro {block} has no size")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", macro[1], re.M | re.S):
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if rect:
            left, bottom, right, top = (float(value) for value in rect.groups())
            pins[name] = ((left + right) / 2, (bottom + top) / 2)
    return (float(size[1]), float(size[2])), pins


def read_top_def(path):
    """Track pitches, block instances and the block pin that each port net reaches."""
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not unit or not die:
        raise ReadError("no UNITS or DIEAREA")
    dbu = int(unit[1])
    pitches = {(axis, layer): int(step) / dbu
               for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)}
    instances = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            instances[words[1]] = (words[2], int(place[1]) / dbu, int(place[2]) / dbu, place[3])
    nets, net_of = {}, {}
    for entry in section(text, "NETS"):
        net = entry.split()[1]
        nets[net] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        for term in nets[net]:
            net_of[term] = net

    # Port buffers come after the pins, so each port is traced through
    # buffers and delay cells (A to X) to the instance pins that it reaches.
    reaches = {}
    for net, terms in nets.items():
        for port in [pin for inst, pin in terms if inst == "PIN"]:
            found, pending = [], [net]
            while pending:
                for inst, pin in nets[pending.pop()]:
                    if inst == "PIN" or pin == "X":
                        continue
                    if pin == "A" and (inst, "X") in net_of and re.match(r"sg13g2_(buf|dlygate)", instances.get(inst, ("",))[0]):
                        pending.append(net_of[(inst, "X")])
                    else:
                        found.append((inst, pin))
            reaches[port] = found
    return [int(value) / dbu for value in die.groups()], pitches, instances, reaches


def placed_point(instance, size, point):
    """A macro pin's centre on the die, for the DEF orientations a block can take."""
    master, x, y, orient = instance
    width, height = size
    px, py = point
    corners = {"N": (px, py), "FN": (width - px, py), "S": (width - px, height - py), "FS": (px, height - py)}
    if orient not in corners:
        raise ReadError(f"block orientation {orient}")
    dx, dy = corners[orient]
    return x + dx, y + dy


def top_intent(script, def_file, block_lef, ports):
    """{pin: (side, layer, x, y, along, across)} and the order of each edge,
    as the top's pin script computes them. A pin may lie up to half a
    routing track from its place, since the placer moves it onto a track."""
    text = Path(script).read_text()
    die, pitches, instances, reaches = read_top_def(def_file)
    size, block_pins = read_block_pins(block_lef, "rx_partition")

    # West edge: a fixed pitch from a start height, in the listed order
    order = re.search(r"set west_order \[list (.*?)\]\s*$", text, re.M | re.S)
    start = re.search(r"^set y ([\d.]+)", text, re.M)
    pitch = re.search(r"^set west_pitch ([\d.]+)", text, re.M)
    layers = re.search(r'\$name eq "(\S+)" \? "(\S+)" : "(\S+)"', text)
    if not (order and start and pitch and layers):
        raise ReadError(f"cannot read the west edge's order, start, pitch and layers in {script}")
    west = []
    for word in re.findall(r"\{\*\}\[port_bits (\S+?)\]|([^\s\\]+)", order[1]):
        pattern, name = word
        if pattern:
            found = sorted((port for port in ports if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port)), key=bit_key)
            if not found:
                raise ReadError(f"no port matches {pattern}")
            west += found
        else:
            west.append(name)
    intent = {}
    for index, name in enumerate(west):
        layer = layers[2] if name == layers[1] else layers[3]
        y = float(start[1]) + index * float(pitch[1])
        intent[name] = ("west", layer, die[0], y, pitches.get(("Y", layer), 0.0) / 2 + EXACT_UM, DEPTH_UM)

    # North edge: each sample bit above the partition pin that it feeds, and
    # the valid bit in the channel between two named partitions
    sample = re.search(r"port_bits (smp_data)\*\].*?place_pin -pin_name \$name -layer (\S+)", text, re.S)
    valid = re.search(r"place_pin -pin_name (smp_valid) -layer (\S+)", text)
    channel = re.findall(r"set (?:west|east)_of_centre \[\$block findInst (\S+)\]", text)
    if not (sample and valid and len(channel) == 2):
        raise ReadError(f"cannot read the north edge's rules in {script}")
    tolerance = pitches.get(("X", sample[2]), 0.0) / 2 + EXACT_UM
    for port in sorted((port for port in ports if re.fullmatch(rf"{sample[1]}\[\d+\]", port)), key=bit_key):
        fed = [(inst, pin) for inst, pin in reaches.get(port, []) if instances.get(inst, ("",))[0] == "rx_partition"]
        if not fed or fed[0][1] not in block_pins:
            raise ReadError(f"{port} reaches no partition pin")
        x, y = placed_point(instances[fed[0][0]], size, block_pins[fed[0][1]])
        intent[port] = ("north", sample[2], x, die[3], tolerance, DEPTH_UM)
    for name in channel:
        if name not in instances:
            raise ReadError(f"no instance {name}")
    west_block, east_block = (instances[name] for name in channel)
    x = (west_block[1] + size[0] + east_block[1]) / 2
    intent[valid[1]] = ("north", valid[2], x, die[3], pitches.get(("X", valid[2]), 0.0) / 2 + EXACT_UM, DEPTH_UM)

    orders = {side: [] for side in SIDES}
    orders["west"] = west
    orders["north"] = sorted((name for name, facts in intent.items() if facts[0] == "north"),
                             key=lambda name: (intent[name][2], bit_key(name)))
    return intent, orders


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(rows, intent, orders):
    faults = []
    table = {row[0]: row for row in rows}
    for name in sorted(set(intent) - set(table), key=bit_key):
        faults.append(f"{name}: missing from the table")
    for name in sorted(set(table) - set(intent), key=bit_key):
        faults.append(f"{name}: placed but meant nowhere")

    for name in sorted(set(table) & set(intent), key=bit_key):
        _, side, layer, x, y, _ = table[name]
        want_side, want_layer, want_x, want_y, along_um, across_um = intent[name]
        if side != want_side or layer != want_layer:
            faults.append(f"{name}: {side} {layer}, expected {want_side} {want_layer}")
        if want_x is None:
            continue
        along = (x, want_x) if want_side in ("south", "north") else (y, want_y)
        across = (y, want_y) if want_side in ("south", "north") else (x, want_x)
        if abs(along[0] - along[1]) > along_um or abs(across[0] - across[1]) > across_um:
            faults.append(f"{name}: at ({x:.3f}, {y:.3f}), expected ({want_x:.3f}, {want_y:.3f}) "
                          f"within {along_um:.3f} um along the edge")

    for side in SIDES:
        placed = [row[0] for row in sorted((row for row in rows if row[1] == side), key=lambda row: row[5])]
        wanted = [name for name in orders[side] if name in table and table[name][1] == side]
        placed_known = [name for name in placed if name in wanted]
        if placed_known != wanted:
            first = next((index for index, (got, meant) in enumerate(zip(placed_known, wanted)) if got != meant),
                         min(len(placed_known), len(wanted)))
            got = placed_known[first] if first < len(placed_known) else "the edge's end"
            meant = wanted[first] if first < len(wanted) else "the edge's end"
            faults.append(f"{side} edge: order departs at position {first + 1}, {got} where {meant} was meant")
    return faults


def place_of(row):
    _, side, layer, x, y, order = row
    return f"{side} {layer} ({x:.3f}, {y:.3f}) order {order}"


def compare_tables(rows, reference):
    """Every pin's side, layer, centre and order against another table."""
    faults = []
    table = {row[0]: row for row in rows}
    kept = {row[0]: row for row in reference}
    for name in sorted(set(kept) - set(table), key=bit_key):
        faults.append(f"{name}: missing from the table")
    for name in sorted(set(table) - set(kept), key=bit_key):
        faults.append(f"{name}: not in the reference")
    for name in sorted(set(table) & set(kept), key=bit_key):
        if place_of(table[name]) != place_of(kept[name]):
            faults.append(f"{name}: {place_of(table[name])}, reference {place_of(kept[name])}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compares a pin order table with what the pin scripts meant to place.")
    parser.add_argument("--level", required=True, choices=["rx_partition", "rx_top"])
    parser.add_argument("--pins", required=True, help="pin order table under check")
    parser.add_argument("--placement", default="build/partition/pins.txt", help="partition: the pin placer's commands")
    parser.add_argument("--order", default="flow/partition/pin_order.tcl", help="partition: pin order by edge")
    parser.add_argument("--settings", default="flow/partition/settings.tcl", help="partition: flow settings")
    parser.add_argument("--script", default="flow/top/pins.tcl", help="top: pin script")
    parser.add_argument("--def", dest="def_file", default="build/top_flow/final.def", help="top: placed or routed DEF")
    parser.add_argument("--block-lef", default="build/top_flow/rx_partition_access.lef", help="top: partition abstract")
    parser.add_argument("--reference", help="a committed table that this one must equal, in place of the scripts' intent")
    args = parser.parse_args()
    name = f"pin_order/{args.level}"

    try:
        rows = read_table(args.pins)
        ports = [row[0] for row in rows]
        if args.reference:
            reference = read_table(args.reference)
        elif args.level == "rx_partition":
            intent, orders = partition_intent(args.placement, args.order, args.settings, ports)
        else:
            intent, orders = top_intent(args.script, args.def_file, args.block_lef, ports)
    except (OSError, ReadError) as error:
        print(f"FAIL  {name}  cannot read: {error}")
        return 1

    if args.reference:
        faults = compare_tables(rows, reference)
        against = f" against {args.reference}"
    else:
        faults = compare(rows, intent, orders)
        against = ""
    print(f"{'FAIL' if faults else 'PASS'}  {name}  {len(rows)} pins in {args.pins}{against}, {len(faults)} differences")
    for fault in faults:
        print(f"      {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
