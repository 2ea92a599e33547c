#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : workload power by unit and register class
# ----------------------------------------------------------------------------
"""Splits the sign-off power report of one level by unit and by class.

Classes are gated flops (clocked behind a clock gate), free-running flops,
memories, hardened blocks, clock tree (buffers, inverters and gates on clock
nets), spare cells and other logic. A free-running flop whose output changes
in fewer than 10% (or 1%) of cycles is counted as low-activity.
"""

import argparse
import collections
import re
import sys

from spares import TableError, read_edits, read_inserted, spare_cells, used_spares

FLOP = re.compile(r"sg13g2_s?dfr")
GATE = "sg13g2_slgcp_1"
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv)_")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ============================================================================
# Inputs
# ============================================================================

def read_netlist(path, top):
    """Returns {instance: (cell, {pin: net})} of the top module."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in statement.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = unescape(net)
        instances[unescape(name)] = (cell, connections)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unexpected header in {path}: {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: cannot parse")
            power[unescape(fields[0])] = float(fields[column])
    if not power:
        fail(f"no instance in {path}")
    return power


def read_activity(path):
    """Returns {pin: transitions per second}."""
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = line_form.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


# ============================================================================
# Clock network
# ============================================================================

def classify(instances, clock_ports, inserted=None, used=()):
    """Returns {instance: class} and {flop: clock} for the clock networks."""
    readers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            readers[net].append((name, pin))

    # Spare cells are known from the inserted table less the cells that an
    # ECO uses, or without a table by name and island wiring. Their clock gate
    # is held closed, so the trace stops there, and a flop on its gated clock
    # that is not a spare has no clock.
    kinds = {name: "spares" for name in spare_cells(instances, inserted, used)}
    clocks = {}
    pending = [(port, port, False) for port in clock_ports]
    seen = set()
    while pending:
        clock, net, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in readers[net]:
            cell, pins = instances[name]
            if kinds.get(name) == "spares":
                continue
            if cell == GATE and pin == "CLK":
                kinds[name] = "clock tree"
                pending.append((clock, pins["GCLK"], True))
            elif CLOCK_CELL.match(cell) and pin == "A":
                kinds[name] = "clock tree"
                pending.append((clock, pins["X"] if "X" in pins else pins["Y"], gated))
            elif FLOP.match(cell) and pin == "CLK":
                kinds[name] = "gated flops" if gated else "free-running flops"
                clocks[name] = clock
            elif cell.startswith("RM_IHPSG13"):
                kinds[name] = "memories"
    for name, (cell, pins) in instances.items():
        if name in kinds:
            continue
        if cell.startswith("RM_IHPSG13"):
            kinds[name] = "memories"
        elif cell == "rx_partition":
            kinds[name] = "partitions"
        elif FLOP.match(cell):
            fail(f"flop {name} has no clock from {', '.join(clock_ports)}")
    return kinds, clocks


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("u_") and "." in name:
        return first
    if first.startswith("u_part"):
        return first
    return "(level)"


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", action="append", help="clock port (repeat), first is the main clock")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", help="also list free-running registers by name and activity")
    parser.add_argument("--inserted", help="the level's inserted spare table")
    parser.add_argument("--edits", nargs="+", help="edit tables of the ECOs in their order, whose spares are design cells (needs --inserted)")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist, args.top)
        power = read_power(args.power)
        activity = read_activity(args.activity)
        if args.edits and not args.inserted:
            raise TableError("--edits needs --inserted")
        inserted = read_inserted(args.inserted) if args.inserted else None
        used = used_spares(read_edits(args.edits)) if args.edits else set()
    except (OSError, TableError) as error:
        fail(f"cannot read: {error}")
    clock_ports = args.clock or ["clk"]
    for port in clock_ports:
        if port not in activity or activity[port] <= 0.0:
            fail(f"no activity on {port}")
    cycles_per_second = activity[clock_ports[0]] / 2.0
    kinds, clocks = classify(instances, clock_ports, inserted, used)

    missing = [name for name in power if name not in instances and power[name] > 0.0]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, e.g. {missing[0]}")

    classes = collections.Counter()
    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    unit_counts = collections.defaultdict(collections.Counter)
    quiet = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    unread = 0
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, pins) in instances.items():
        watts = power.get(name, 0.0)
        kind = kinds.get(name, "other logic")
        classes[kind] += watts
        counts[kind] += 1
        unit = unit_of(name)
        units[unit][kind] += watts
        unit_counts[unit][kind] += 1
        if kind == "free-running flops":
            key = f"{name}.Q"
            if key not in activity:
                unread += 1
                continue
            rate = activity[key] / (activity[clocks[name]] / 2.0)
            register = re.sub(r"(\[\d+\])?\$_\w+$", "", name)
            registers[register][0] += 1
            registers[register][1] += rate
            registers[register][2] += watts
            if rate < 0.10:
                quiet[unit][0] += 1
                quiet[unit][1] += watts
            if rate < 0.01:
                quiet[unit][2] += 1
                quiet[unit][3] += watts
    if unread:
        fail(f"{unread} free-running flops without activity on Q")

    total = sum(power.values())
    if abs(sum(classes.values()) - total) > 1e-9 + 1e-6 * total:
        fail("classes do not add up to the total")

    order = ["gated flops", "free-running flops", "memories", "partitions", "clock tree", "spares", "other logic"]
    lines = [f"total {total * 1e3:.3f} mW, {len(instances)} instances, clock {cycles_per_second / 1e6:.1f} MHz", ""]
    lines.append(f"{'class':<20} {'cells':>7} {'mW':>9}")
    for kind in order:
        if counts[kind]:
            lines.append(f"{kind:<20} {counts[kind]:>7} {classes[kind] * 1e3:>9.3f}")
    lines.append("")
    lines.append(f"{'unit':<18} {'mW':>8} {'gated':>6} {'free':>6} {'flops mW':>9} "
                 f"{'<10%':>6} {'<10% mW':>8} {'<1%':>6} {'<1% mW':>7}")
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        flops_mw = (units[unit]["gated flops"] + units[unit]["free-running flops"]) * 1e3
        q = quiet[unit]
        lines.append(f"{unit:<18} {sum(units[unit].values()) * 1e3:>8.3f} "
                     f"{unit_counts[unit]['gated flops']:>6} {unit_counts[unit]['free-running flops']:>6} "
                     f"{flops_mw:>9.3f} {q[0]:>6} {q[1] * 1e3:>8.3f} {q[2]:>6} {q[3] * 1e3:>7.3f}")
    total_quiet = [sum(q[i] for q in quiet.values()) for i in range(4)]
    lines.append(f"{'all':<18} {total * 1e3:>8.3f} {counts['gated flops']:>6} {counts['free-running flops']:>6} "
                 f"{(classes['gated flops'] + classes['free-running flops']) * 1e3:>9.3f} "
                 f"{total_quiet[0]:>6} {total_quiet[1] * 1e3:>8.3f} {total_quiet[2]:>6} {total_quiet[3] * 1e3:>7.3f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write(f"{'register':<48} {'bits':>5} {'changes':>8} {'uW':>8}\n")
            for register, (bits, rates, watts) in sorted(registers.items(), key=lambda item: -item[1][2]):
                handle.write(f"{register:<48} {bits:>5} {rates / bits:>8.4f} {watts * 1e6:>8.1f}\n")
    print(text, end="")


if __name__ == "__main__":
    main()
