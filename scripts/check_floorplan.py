#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

from spares import TableError, read_edits, read_inserted, spare_flops, used_spares

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_CELLS = re.compile(r"sg13g2_sdf")
FLOPS = re.compile(r"sg13g2_(s?df\w*|dl[lh]\w*)$")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

PARTITION = {
    "aspect": 1.5,
    "shape": "tall",
    "utilization": 0.52,
    "utilization_band": 0.03,
    "halo": (10.0, 10.0),
    "top_layer": "Metal5",
    "chains": 8,
    # north to south, with the orientation that turns the pins to their band
    "macros": [("u_sbuf0", "N"), ("u_sbuf1", "FS"), ("u_work0", "N"), ("u_work1", "FS")],
    "sides": {
        "south": ["clk", "rst_n", "ctl_*", "cfg_*", "bin_*", "scan_en", "scan_mode"],
        "north": ["smp_data"],
        "west": ["scan_in"],
        "east": ["scan_out"],
    },
    "in_strip": ["clk", "rst_n", "ctl_wr_*", "smp_data"],
}

TOP = {
    "aspect": 2.0,
    "shape": "wide",
    "halo": (10.0, 2.0),
    "top_layer": "TopMetal1",
    "chains": 9,
    "channel": 40.0,
    "north_margin": 20.0,
    "partitions": ["u_part0", "u_part1", "u_part2", "u_part3"],
    "memories": [("u_comb", "FS"), ("u_prof", "FS")],
    "sides": {
        "west": ["clk", "rst_n", "res_*", "ring_*", "scan_*"],
        "north": ["smp_data", "smp_valid"],
    },
    "boundary_slack": 1.0,
}


# ----------------------------------------------------------------------------
# Reading LEF and DEF
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match[1].split(";") if part.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        box = [float(value) / self.unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
        self.rows = rows
        self.components = {}
        for entry in statements(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
            location = (float(place[2]) / self.unit, float(place[3]) / self.unit, place[4]) if place else None
            self.components[words[1].replace("\\", "")] = (words[2], location)
        self.pins = {}
        for entry in statements(text, "PINS"):
            words = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            self.pins[words[1]] = {
                "at": (float(place[1]) / self.unit, float(place[2]) / self.unit) if place else None,
                "layer": layer[1] if layer else None,
                "use": use[1] if use else "SIGNAL",
            }
        self.nets = {}
        for entry in statements(text, "NETS"):
            name = entry.split()[1]
            head = entry.split(" + ")[0]
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", "\n".join(
            part for part in statements(text, "NETS"))))

    def core(self):
        if not self.rows:
            return self.die
        xs, ys = [], []
        for x, y, count_x, _, step_x, _ in self.rows:
            x, y = float(x) / self.unit, float(y) / self.unit
            xs += [x, x + int(count_x) * float(step_x) / self.unit]
            ys += [y, y + 3.78]
        return [min(xs), min(ys), max(xs), max(ys)]


def box_of(design, sizes, name):
    master, location = design.components[name]
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def matches(patterns, name):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def side_of(design, pin, slack=1.0):
    x, y = design.pins[pin]["at"]
    x0, y0, x1, y1 = design.die
    for side, far in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if far <= slack:
            return side
    return "inside"


def instances_named(design, prefix):
    return [name for name in design.components if re.match(rf"{re.escape(prefix)}([./]|$)", name)]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self, level):
        self.level = level
        self.items = []

    def item(self, name, passed, text):
        self.items.append((f"floorplan/{self.level}/{name}", passed, text))


def check_outline(design, target, found):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = height / width if target["shape"] == "tall" else width / height
    found.item("aspect", abs(aspect - target["aspect"]) <= 0.02 * target["aspect"],
               f"{width:.2f} x {height:.2f} um, {target['shape']} by {aspect:.3f} against {target['aspect']}")


def check_utilization(design, sizes, classes, target, found):
    cx0, cy0, cx1, cy1 = design.core()
    area = 0.0
    spare_area = 0.0
    for name, (master, _) in design.components.items():
        if classes.get(master) == "CORE" and not re.search(r"fill|decap|tap", master):
            area += sizes[master][0] * sizes[master][1]
            if name.startswith("spare_"):
                spare_area += sizes[master][0] * sizes[master][1]
        elif classes.get(master) in ("BLOCK", "RING"):
            area += sizes[master][0] * sizes[master][1]
    core = (cx1 - cx0) * (cy1 - cy0)
    utilization = area / core
    found.item("utilization", abs(utilization - target["utilization"]) <= target["utilization_band"],
               f"{100 * utilization:.1f}% of the core against {100 * target['utilization']:.0f}%, "
               f"{100 * (area - spare_area) / core:.1f}% without the spare cells")


def check_keepouts(design, sizes, classes, target, found):
    halo_x, halo_y = target["halo"]
    macros = [box_of(design, sizes, name) for name, (master, at) in design.components.items()
              if classes.get(master) == "BLOCK" and at]
    inside = []
    for name, (master, at) in design.components.items():
        if classes.get(master) != "CORE" or not at:
            continue
        x0, y0, x1, y1 = box_of(design, sizes, name)
        for mx0, my0, mx1, my1 in macros:
            if x1 > mx0 - halo_x and x0 < mx1 + halo_x and y1 > my0 - halo_y and y0 < my1 + halo_y:
                inside.append(name)
                break
    found.item("keepout", not inside, f"{len(inside)} cells within {halo_x} um across or {halo_y} um upright of a macro" +
               (f", such as {', '.join(inside[:3])}" if inside else ""))


def check_sides(design, target, found):
    wrong = []
    for side, patterns in target["sides"].items():
        for pin, facts in design.pins.items():
            if facts["use"] in ("POWER", "GROUND") or not matches(patterns, pin):
                continue
            if facts["at"] is None or side_of(design, pin) != side:
                wrong.append(f"{pin} ({side_of(design, pin) if facts['at'] else 'unplaced'})")
    found.item("pin_sides", not wrong, f"{len(wrong)} pins off their edge" + (f": {', '.join(wrong[:4])}" if wrong else ""))


def check_layers(design, target, settings, found):
    allowed = LAYERS[:LAYERS.index(target["top_layer"]) + 1]
    high = sorted({facts["layer"] for facts in design.pins.values()
                   if facts["use"] not in ("POWER", "GROUND") and facts["layer"] not in allowed})
    high += sorted(layer for layer in design.wire_layers if layer in LAYERS and layer not in allowed)
    found.item("pin_layers", not high, f"signal pins and wires up to {target['top_layer']}" + (f", found {high}" if high else ""))
    stated = []
    for path in settings:
        text = Path(path).read_text(errors="replace")
        stated += re.findall(r"set_routing_layers\s+.*?-signal\s+\S+?-(\w+)", text)
        stated += re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*(\w+)", text)
        stated += re.findall(r"set\s+signal_layers\s+\w+-(\w+)", text)
    found.item("routing_layers", bool(stated) and set(stated) == {target["top_layer"]},
               f"the flow's top signal layer is {', '.join(sorted(set(stated))) or 'not set'}, the target {target['top_layer']}")


def scan_loads(design, by_pin, net, end):
    """Scan inputs and the chain's end port behind a net, through buffers and inverters."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            master = design.components.get(inst, ("", None))[0]
            if inst == "PIN" and pin == end:
                found.append(("end", inst, pin))
            elif SCAN_CELLS.match(master) and pin == "SCD":
                found.append(("flop", inst, pin))
            elif master == "rx_partition" and pin.startswith("scan_in["):
                found.append(("block", inst, pin))
            elif PASS_CELLS.match(master) and pin == "A":
                nets.append(by_pin.get((inst, "X")) or by_pin.get((inst, "Y")))
    return found


def trace_chains(design, sizes, classes, count, found, inserted=None, used=()):
    by_pin = {}
    for net, ends in design.nets.items():
        for inst, pin in ends:
            by_pin[(inst, pin)] = net

    # Spare flops are held in reset on no chain, so they are counted apart.
    # They are known from the inserted table less the cells that the edits
    # use, or without a table from their island's wiring.
    pins = {name: (master, {}) for name, (master, _) in design.components.items()}
    for net, ends in design.nets.items():
        for inst, pin in ends:
            if inst in pins and len(ends) > 1:
                pins[inst][1][pin] = net
    spares = spare_flops(pins, inserted, used)
    flops = {name for name, (master, _) in design.components.items() if FLOPS.match(master) and name not in spares}
    plain = sorted(name for name in flops if not SCAN_CELLS.match(design.components[name][0]))
    found.item("scan_flops", not plain, f"{len(flops)} flops, {len(plain)} of them without scan, "
               f"{len(spares)} spare flops apart" + (f", such as {', '.join(plain[:3])}" if plain else ""))
    chained, broken = set(), []
    for index in range(count):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net, fault = by_pin.get(("PIN", start)), None
        while fault is None:
            loads = [load for load in scan_loads(design, by_pin, net, end) if load[1] not in chained and load[1:] not in chained]
            steps = [load for load in loads if load[0] != "end"]
            if len(steps) > 1:
                fault = f"{start} forks at net {net}"
            elif steps:
                kind, inst, pin = steps[0]
                chained.add(inst if kind == "flop" else (inst, pin))
                net = by_pin.get((inst, "Q") if kind == "flop" else (inst, pin.replace("scan_in", "scan_out")))
            elif loads:
                break
            else:
                fault = f"{start} does not reach {end}"
        if fault:
            broken.append(fault)
    loose = sorted(name for name in flops if SCAN_CELLS.match(design.components[name][0]) and name not in chained)
    joined = sorted(name for name in spares if name in chained)
    found.item("chains", not broken and not loose and not joined,
               f"{count - len(broken)} of {count} chains run from scan_in to scan_out, {len(loose)} scan flops on none" +
               (f", such as {', '.join(loose[:3])}" if loose else "") +
               (f", {len(joined)} spare flops on a chain without an edit, such as {', '.join(joined[:3])}"
                if joined else "") + (f": {'; '.join(broken[:3])}" if broken else ""))


def check_partition(design, sizes, classes, found):
    target = PARTITION
    x0, y0, x1, y1 = design.die
    stack = []
    for prefix, orient in target["macros"]:
        names = [name for name in instances_named(design, prefix) if classes.get(design.components[name][0]) == "BLOCK"]
        if len(names) != 1:
            found.item(f"macro/{prefix}", False, f"{len(names)} macros named {prefix}")
            continue
        master, (x, y, placed) = design.components[names[0]]
        found.item(f"orientation/{prefix}", placed == orient, f"{prefix} is {placed}, planned {orient}")
        stack.append((prefix, box_of(design, sizes, names[0])))
    heights = [box[1] for _, box in stack]
    found.item("macro_order", heights == sorted(heights, reverse=True),
               "north to south: " + ", ".join(prefix for prefix, _ in sorted(stack, key=lambda item: -item[1][1])))
    # The outline follows the placed cell area, so the east strip is what the
    # macro column leaves, and only the column's place against the west edge
    # is held.
    core_west = design.core()[0]
    apart = [box[0] - core_west for _, box in stack]
    strip = min((x1 - box[2] for _, box in stack), default=0)
    found.item("west_stack", bool(apart) and all(gap <= target["halo"][0] + 1.0 for gap in apart),
               f"macros {max(apart, default=0):.1f} um at most from the west edge, east strip {strip:.1f} um")
    wrong = [pin for pin, facts in design.pins.items() if matches(target["in_strip"], pin) and facts["at"]
             and facts["at"][0] < max((box[2] for _, box in stack), default=x1)]
    found.item("strip_pins", not wrong, f"{len(wrong)} strip pins west of the east strip" + (f": {', '.join(wrong[:4])}" if wrong else ""))


def check_top(design, sizes, classes, boundary, found):
    target = TOP
    x0, y0, x1, y1 = design.die
    row = []
    for name in target["partitions"]:
        if name not in design.components:
            found.item(f"partition/{name}", False, f"{name} is missing")
            continue
        master, (x, y, placed) = design.components[name]
        found.item(f"orientation/{name}", placed == "N", f"{name} is {placed}, planned N")
        row.append((name, box_of(design, sizes, name)))
    order = [name for name, _ in sorted(row, key=lambda item: item[1][0])]
    found.item("partition_order", order == target["partitions"], "west to east: " + ", ".join(order))
    channels = [row[index + 1][1][0] - row[index][1][2] for index in range(len(row) - 1)]
    found.item("channels", all(0 < width <= target["channel"] for width in channels),
               "channels " + ", ".join(f"{width:.2f}" for width in channels) + f" um, at most {target['channel']}")
    margins = [y1 - box[3] for _, box in row]
    found.item("north_margin", all(abs(margin - target["north_margin"]) <= 1.0 for margin in margins),
               f"north margin {min(margins, default=0):.2f} to {max(margins, default=0):.2f} um, planned {target['north_margin']}")
    core = design.core()
    spine = []
    for prefix, orient in target["memories"]:
        names = [name for name in instances_named(design, prefix) if classes.get(design.components[name][0]) == "BLOCK"]
        if len(names) != 1:
            found.item(f"macro/{prefix}", False, f"{len(names)} macros named {prefix}")
            continue
        master, (x, y, placed) = design.components[names[0]]
        box = box_of(design, sizes, names[0])
        found.item(f"orientation/{prefix}", placed == orient, f"{prefix} is {placed}, planned {orient}")
        found.item(f"south_edge/{prefix}", box[1] - core[1] <= 1.0, f"{prefix} stands {box[1] - core[1]:.2f} um above the core's south edge")
        spine.append(box)
    if spine:
        middle = (min(box[0] for box in spine) + max(box[2] for box in spine)) / 2
        found.item("spine_centre", abs(middle - (x0 + x1) / 2) <= 0.02 * (x1 - x0),
                   f"memories centred at {middle:.1f} um, die centre {(x0 + x1) / 2:.1f}")
    west = sorted((facts["at"][1], pin) for pin, facts in design.pins.items()
                  if facts["at"] and facts["use"] not in ("POWER", "GROUND") and side_of(design, pin) == "west")
    found.item("clock_corner", bool(west) and west[0][1] == "clk", f"southernmost west pin is {west[0][1] if west else 'none'}")
    wrong = []
    for bit in range(256):
        pin = f"smp_data[{bit}]"
        part = dict(row).get(f"u_part{bit // 64}")
        facts = design.pins.get(pin)
        if not part or not facts or not facts["at"] or not part[0] <= facts["at"][0] <= part[2]:
            wrong.append(pin)
    found.item("sample_pins", not wrong, f"{256 - len(wrong)} of 256 sample bits above their partition" +
               (f", not {', '.join(wrong[:4])}" if wrong else ""))
    valid = design.pins.get("smp_valid", {}).get("at")
    centre = len(row) == 4 and valid and row[1][1][2] <= valid[0] <= row[2][1][0]
    found.item("valid_pin", bool(centre), "smp_valid " + ("in" if centre else "not in") + " the centre channel")
    if boundary:
        slacks = dict(line.split() for line in Path(boundary).read_text().splitlines() if len(line.split()) == 2)
        for name, least in (("into", target["boundary_slack"]), ("out_of", target["boundary_slack"]), ("sample_feed", 0.0)):
            value = slacks.get(name, "none")
            found.item(f"slack/{name}", value != "none" and float(value) >= least,
                       f"worst {name.replace('_', ' ')} path {value} ns, at least {least}")


# ----------------------------------------------------------------------------
# Pending misses
# ----------------------------------------------------------------------------

def read_pending(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="flow scripts or make files that set the routing layers")
    parser.add_argument("--boundary", help="slack of paths to and from the partitions, from the placement stage; "
                                           "without it the slack items are skipped")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--only", nargs="*", help="check only these items")
    parser.add_argument("--inserted", help="inserted spare table, from which the spare flops are known")
    parser.add_argument("--edits", nargs="+", help="edit tables of the ECOs in their order, whose spares are design cells (needs --inserted)")
    args = parser.parse_args()

    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", *sorted((KIT / "sg13g2_sram/lef").glob("*.lef")), *args.lef]
    try:
        sizes, classes = read_lef_sizes(lefs)
        design = Design(args.def_file)
        if args.edits and not args.inserted:
            raise TableError("--edits needs --inserted")
        inserted = read_inserted(args.inserted) if args.inserted else None
        used = used_spares(read_edits(args.edits)) if args.edits else set()
    except (OSError, TableError) as error:
        print(f"FAIL  floorplan/{args.level}  cannot read: {error}")
        return 1
    missing = sorted({master for master, _ in design.components.values() if master not in sizes})
    if missing:
        print(f"ERROR no LEF for {', '.join(missing)}")
        return 2

    found = Findings(args.level)
    target = PARTITION if args.level == "partition" else TOP
    check_outline(design, target, found)
    if args.level == "partition":
        check_utilization(design, sizes, classes, target, found)
        check_partition(design, sizes, classes, found)
    else:
        check_top(design, sizes, classes, args.boundary, found)
    check_keepouts(design, sizes, classes, target, found)
    check_sides(design, target, found)
    check_layers(design, target, args.settings, found)
    trace_chains(design, sizes, classes, target["chains"], found, inserted, used)

    pending = read_pending(args.pending)
    failed = open_items = 0
    for name, passed, text in found.items:
        if args.only and not any(name.split("/")[2].startswith(item) for item in args.only):
            continue
        waived = not passed and any(re.fullmatch(key.replace("*", ".*"), name) for key in pending)
        print(f"{'PASS' if passed else 'OPEN' if waived else 'FAIL'}  {name:40} {text}")
        failed += not passed and not waived
        open_items += waived
    if args.level == "top" and not args.boundary and not args.only:
        print(f"SKIP  {'floorplan/top/slack':40} no boundary slack report given")
    stale = [key for key in pending if key.startswith(f"floorplan/{args.level}/")
             and not any(re.fullmatch(key.replace("*", ".*"), name) and not passed for name, passed, _ in found.items)]
    for key in stale if not args.only else []:
        print(f"FAIL  {key:40} a pending row under which nothing fails")
        failed += 1
    print(f"FLOORPLAN {'FAIL' if failed else 'OPEN' if open_items else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
