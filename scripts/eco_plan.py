#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_plan.py : registers whose input logic two netlists change
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|rx_partition)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"sg13g2_s?dfr\w+$")
TIES = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  eco_plan  cannot read: {error}")
    cells = []
    for master, name, body in CELL.findall(text):
        pins = dict(PIN.findall(body.replace("\n", " ")))
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        sys.exit(f"FAIL  eco_plan  no cells read from {path}")
    driver = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUTS:
                driver[net] = cell
    return cells, driver


def register_name(name):
    return name.split("$")[0]


def cone(cell, driver):
    """Masters of the combinational cells behind a register's D input, and
    the registers and ports that they start from."""
    masters = collections.Counter()
    sources = set()
    seen = set()
    pending = [cell[2]["D"]]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            sources.add(net.lstrip("\\"))
            continue
        master, name, pins = source
        if master in TIES:
            sources.add(TIES[master])
            continue
        if REGISTER.match(master) or master.startswith(("RM_", "rx_partition")):
            sources.add(register_name(name))
            continue
        masters[master] += 1
        pending.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    return masters, sources


def listed(names, shown=6):
    more = f" and {len(names) - shown} more" if len(names) > shown else ""
    return " ".join(names[:shown]) + more


def main():
    parser = argparse.ArgumentParser(description="Lists the registers whose input logic differs between the "
                                                 "synthesized netlists of a design before and after a change.")
    parser.add_argument("--before", required=True, help="netlist of the frozen design")
    parser.add_argument("--after", required=True, help="netlist of the patched design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, before_driver = read(args.before)
    after, after_driver = read(args.after)
    registers = {}
    for label, cells in (("before", before), ("after", after)):
        registers[label] = {register_name(c[1]): c for c in cells if REGISTER.match(c[0])}
    added = sorted(set(registers["after"]) - set(registers["before"]))
    removed = sorted(set(registers["before"]) - set(registers["after"]))

    # Synthesis of the patched RTL restructures cones far from the change, so
    # a register is listed only when its cone gains or loses a source. A
    # constant that synthesis folds into the logic is not seen here.
    changed = []
    for name in sorted(set(registers["after"]) & set(registers["before"])):
        old_cells, old_sources = cone(registers["before"][name], before_driver)
        new_cells, new_sources = cone(registers["after"][name], after_driver)
        if old_sources != new_sources:
            changed.append((name, sum(old_cells.values()), sum(new_cells.values()),
                            sorted(new_sources - old_sources), sorted(old_sources - new_sources)))

    with open(args.out, "w") as out:
        out.write(f"cells          before {len(before):7d}  after {len(after):7d}  "
                  f"difference {len(after) - len(before):+d}\n")
        out.write(f"registers      before {len(registers['before']):7d}  after {len(registers['after']):7d}  "
                  f"added {len(added)}  removed {len(removed)}\n")
        for name in added:
            out.write(f"added register   {name}\n")
        for name in removed:
            out.write(f"removed register {name}\n")
        out.write(f"registers whose input logic changed: {len(changed)}\n")
        out.write(f"{'register':44s} {'cone before':>11s} {'cone after':>10s}  sources gained and lost\n")
        for name, old, new, gained, lost in changed:
            out.write(f"{name:44s} {old:11d} {new:10d}  {listed(gained)}"
                      f"{'  lost ' + listed(lost) if lost else ''}\n")
    print(f"eco_plan  {len(changed)} registers changed, {len(added)} added, {len(removed)} removed, "
          f"cells {len(before)} -> {len(after)}, in {args.out}")


if __name__ == "__main__":
    main()
