#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_layers.py : clock wiring by layer and width
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
TRUNK_LAYERS = ("Metal5", "TopMetal1")
TRUNK_RULE = "trunk_2w2s"

# A trunk leaves its layers only to reach a pin, so no lower segment of a
# trunk net may be longer than this.
ACCESS_UM = 10.0


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_technology(path):
    """Default width and spacing of each routing layer, and each via's metals."""
    widths, spacings, vias = {}, {}, {}
    layer = via = None
    routing = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"] and layer:
            routing = True
        elif words[0] == "WIDTH" and routing and layer not in widths and len(words) == 2:
            widths[layer] = float(words[1])
        elif words[0] == "SPACING" and routing and layer not in spacings and len(words) == 2:
            spacings[layer] = float(words[1])
        elif words[:2] == ["WIDTH", "0.00"] and routing and layer not in spacings:
            spacings[layer] = float(words[2])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer, routing = None, False
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            vias[via].append(words[1])
        elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    return widths, spacings, vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    return [" ".join(part.split()) for part in match[1].split(";") if part.strip().startswith("-")] if match else []


def read_rules(text, dbu):
    rules = {}
    for entry in section(text, "NONDEFAULTRULES"):
        name = entry.split()[1]
        rules[name] = {}
        for layer, rest in re.findall(r"\+ LAYER (\S+) ((?:WIDTH \d+)?(?: SPACING \d+)?(?: WIREEXT \d+)?)", entry):
            width = re.search(r"WIDTH (\d+)", rest)
            spacing = re.search(r"SPACING (\d+)", rest)
            rules[name][layer] = (int(width[1]) / dbu if width else None, int(spacing[1]) / dbu if spacing else None)
    return rules


def wiring(entry, vias, dbu):
    """Segments (layer, length in um, taper rule or None) of one net's routing."""
    segments = []
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", entry, 1)
    if len(body) < 2:
        return segments
    text = re.split(r" \+ (?!SHAPE)[A-Z]+ ", " " + body[1])[0]
    for path in re.split(r"\bNEW\b", text):
        words = re.findall(r"\([^)]*\)|\S+", path)
        if not words:
            continue
        layer, taper, point, index = words[0], None, None, 1
        while index < len(words):
            word = words[index]
            index += 1
            if word == "TAPER":
                taper = "default"
            elif word == "TAPERRULE":
                taper = words[index]
                index += 1
            elif word in ("STYLE", "MASK"):
                index += 1
            elif word == "+":
                continue
            elif word == "SHAPE":
                index += 1
            elif word == "RECT":
                index += 1
            elif word == "VIRTUAL":
                point = None
                index += 1
            elif word.startswith("("):
                values = word[1:-1].split()
                if len(values) not in (2, 3):
                    raise ReadError(f"point {word}")
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None and (x, y) != point:
                    segments.append((layer, (abs(x - point[0]) + abs(y - point[1])) / dbu, taper))
                point = (x, y)
            elif word in vias:
                metals = [name for name in vias[word] if name != layer and not name.startswith(("Via", "TopVia", "Cont"))]
                if layer in vias[word] and metals:
                    layer = metals[-1] if vias[word].index(layer) == 0 else metals[0]
            elif re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", word):
                continue
            else:
                raise ReadError(f"word {word}")
    return segments


def read_def(path, vias):
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        raise ReadError("no UNITS DISTANCE MICRONS")
    dbu = int(unit[1])
    vias = dict(vias)
    for entry in section(text, "VIAS"):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            vias[entry.split()[1]] = list(layers.groups())
        else:
            vias[entry.split()[1]] = list(dict.fromkeys(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)))
    rules = read_rules(text, dbu)
    nets, port_nets = {}, defaultdict(list)
    if not re.search(r"^NETS \d+", text, re.M):
        raise ReadError("no NETS section")
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        head = entry.split(" + ")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                port_nets[pin].append(name)
        if "+ USE CLOCK" not in entry and name not in port_nets.get("clk", []):
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        nets[name] = {"rule": rule[1] if rule else None, "segments": wiring(entry, vias, dbu)}
    return nets, port_nets, rules


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Lists clock wiring by layer and width, and holds trunks to the grade's rule.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF")
    parser.add_argument("--trunk-ports", nargs="*", default=["clk"], help="ports whose nets are trunks")
    parser.add_argument("--report", required=True, help="table of every clock net")
    args = parser.parse_args()
    name = Path(args.def_file).name

    try:
        widths, spacings, vias = read_technology(args.lef)
        missing = [layer for layer in TRUNK_LAYERS if layer not in widths or layer not in spacings]
        if missing:
            raise ReadError(f"no width or spacing for {', '.join(missing)} in {args.lef}")
        nets, port_nets, rules = read_def(args.def_file, vias)
    except (OSError, ReadError) as error:
        print(f"FAIL  clock_layers/{name}  cannot read: {error}")
        return 1

    trunks = {net for net, facts in nets.items() if facts["rule"] == TRUNK_RULE}
    for port in args.trunk_ports:
        if not port_nets.get(port):
            print(f"FAIL  clock_layers/{name}  no net on port {port}")
            return 1
        trunks.update(port_nets[port])

    # Length by layer and width, and the trunk faults
    faults, rows = [], []
    for net, facts in sorted(nets.items()):
        rule = rules.get(facts["rule"] or "", {})
        lengths = defaultdict(float)
        for layer, length, taper in facts["segments"]:
            if taper == "default":
                width = widths.get(layer)
            elif taper:
                width = rules.get(taper, {}).get(layer, (None, None))[0] or widths.get(layer)
            else:
                width = rule.get(layer, (None, None))[0] or widths.get(layer)
            lengths[(layer, width)] += length
            if net not in trunks:
                continue
            if layer not in TRUNK_LAYERS and length > ACCESS_UM:
                faults.append(f"{net}: {length:.1f} um on {layer}")
            if layer in TRUNK_LAYERS and (width is None or width < 2 * widths[layer] - 1e-6):
                faults.append(f"{net}: {width} um wide on {layer}, at least {2 * widths[layer]:.2f}")
        if net in trunks:
            for layer in sorted({layer for layer, _ in lengths if layer in TRUNK_LAYERS}):
                spacing = rule.get(layer, (None, None))[1]
                if spacing is None or spacing < 2 * spacings[layer] - 1e-6:
                    faults.append(f"{net}: spacing {spacing} um on {layer} by rule {facts['rule']}, at least {2 * spacings[layer]:.2f}")
        for (layer, width), length in sorted(lengths.items(), key=lambda item: item[0][0]):
            rows.append((net, "trunk" if net in trunks else "", layer, width, length))

    routed = sum(1 for facts in nets.values() if facts["segments"])
    with open(args.report, "w") as report:
        report.write(f"{'net':40} {'kind':6} {'layer':10} {'width_um':>9} {'length_um':>10}\n")
        for net, kind, layer, width, length in rows:
            report.write(f"{net:40} {kind:6} {layer:10} {width if width is not None else 'none':>9} {length:10.1f}\n")

    if not routed:
        faults.append("no clock net carries routing")
    faults = list(dict.fromkeys(faults))
    for net, kind, layer, width, length in rows:
        if kind:
            print(f"      {net:24} {layer:10} {width} um {length:10.1f} um")
    print(f"{'FAIL' if faults else 'PASS'}  clock_layers/{name}  {len(nets)} clock nets, {routed} routed, "
          f"{len(trunks)} trunk nets, table in {args.report}")
    for fault in faults[:20]:
        print(f"      {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
